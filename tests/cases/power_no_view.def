# hand-written case for scripts/power_groups.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN esw ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 10 ;
    - clkbuf_0_core_clk BUFx16f_ASAP7_75t_L + PLACED ( 2160 2160 ) N ;
    - u_unit.u_gate.u_cell ICGx1_ASAP7_75t_L + PLACED ( 4320 2160 ) N ;
    - u_unit.count\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 6480 2160 ) N ;
    - hold1 HB1xp67_ASAP7_75t_L + PLACED ( 8640 2160 ) N ;
    - _100_ NAND9xp5_ASAP7_75t_L + PLACED ( 10800 2160 ) N ;
    - clkbuf_1_0__f_core_clk BUFx12_ASAP7_75t_L + PLACED ( 2160 2430 ) N ;
    - u_unit.u_sram.u_macro fakeram7_256x256 + FIXED ( 2160 4320 ) N ;
    - spare_01_nand2_0 NAND2x1_ASAP7_75t_L + FIRM ( 12960 2160 ) N ;
    - FILLER_0_1 DECAPx10_ASAP7_75t_L + SOURCE DIST + PLACED ( 15120 2160 ) N ;
    - TAP_TAPCELL_ROW_0_1 TAPCELL_ASAP7_75t_L + SOURCE DIST + PLACED ( 17280 2160 ) N ;
END COMPONENTS
PINS 2 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL ;
    - out + NET n3 + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 6 ;
    - core_clk ( PIN core_clk ) ( clkbuf_0_core_clk A ) + USE CLOCK ;
    - clk_root ( clkbuf_0_core_clk Y ) ( clkbuf_1_0__f_core_clk A ) + USE CLOCK
      + ROUTED M4 ( 2200 2200 ) ( 2200 2500 ) ;
    - clk_leaf ( clkbuf_1_0__f_core_clk Y ) ( u_unit.u_gate.u_cell CLK )
      ( u_unit.u_sram.u_macro clk ) + USE CLOCK
      + ROUTED M4 ( 2200 2500 ) ( 4400 2500 ) ;
    - gated ( u_unit.u_gate.u_cell GCLK ) ( u_unit.count\[0\]$_DFF_P_ CLK ) + USE CLOCK ;
    - n1 ( u_unit.count\[0\]$_DFF_P_ QN ) ( hold1 A ) + USE SIGNAL
      + ROUTED M2 ( 6500 2200 ) ( 8700 * ) ;
    - n3 ( PIN out ) ( hold1 Y ) ( _100_ A ) ( _100_ B ) ;
END NETS
END DESIGN
