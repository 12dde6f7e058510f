# The repair after placement reads no don't-use list of its own, and then sizes
# cells into the weak, hold and regular-threshold flavours that the rest of the
# flow keeps out.
set_dont_use $::env(DONT_USE_CELLS)
