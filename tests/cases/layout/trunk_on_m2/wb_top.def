# ============================================================================
# wb_top.def
# Top clock tree with a trunk net on M2
# ============================================================================
# Faults: the net from the root buffer to the clock gate runs 19.7 um on M2,
# and three of the four logic cells are SLVT. The tap and the SLVT filler are
# left out of the share.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wb_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 30000 ) ;
ROW ROW_0 asap7sc7p5t 1080 15120 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 15390 FS DO 700 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - clk_root BUFx4_ASAP7_75t_SL + PLACED ( 5022 15120 ) N ;
    - u_gate ICGx1_ASAP7_75t_SL + PLACED ( 25002 15120 ) N ;
    - r0 DFFHQNx1_ASAP7_75t_SL + PLACED ( 30024 15120 ) N ;
    - r1 DFFHQNx1_ASAP7_75t_R + PLACED ( 30024 15390 ) FS ;
    - tap TAPCELL_ASAP7_75t_R + PLACED ( 1080 15120 ) N ;
    - fill FILLERxp5_ASAP7_75t_SL + PLACED ( 1188 15120 ) N ;
END COMPONENTS
PINS 1 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
      + LAYER M6 ( 0 -72 ) ( 200 72 ) + FIXED ( 0 15192 ) N ;
END PINS
NETS 3 ;
    - core_clk ( PIN core_clk ) ( clk_root A )
      + ROUTED M6 ( 100 15192 ) ( 5049 * ) VIA56
        NEW M5 ( 5049 15192 ) VIA45
        NEW M4 ( 5049 15192 ) VIA34
        NEW M3 ( 5049 15192 ) VIA23
        NEW M2 ( 5049 15192 ) VIA12
      + USE CLOCK ;
    - clk_trunk ( clk_root Y ) ( u_gate CLK )
      + ROUTED M1 ( 5328 15192 ) VIA12
        NEW M2 ( 5328 15192 ) ( 25209 * ) VIA12
      + USE CLOCK ;
    - clk_gated ( u_gate GCLK ) ( r0 CLK ) ( r1 CLK )
      + ROUTED M1 ( 25947 15192 ) VIA12
        NEW M2 ( 25947 15192 ) ( 30132 * ) VIA12
        NEW M2 ( 30132 15192 ) ( * 15480 ) VIA12
      + USE CLOCK ;
END NETS
END DESIGN
