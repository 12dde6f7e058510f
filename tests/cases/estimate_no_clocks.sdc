# no clocks: every slack is left without a path
