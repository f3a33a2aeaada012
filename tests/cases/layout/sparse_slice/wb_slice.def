# ============================================================================
# wb_slice.def
# Sparse slice with a trunk on M5 and M6
# ============================================================================
# Fault: three cells in a 58 x 38 um core, far below the planned 52%. The
# trunk keeps to M5 and M6 apart from via stacks and short jogs at the pins,
# and must pass.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wb_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 40000 ) ;
ROW ROW_0 asap7sc7p5t 1080 20250 N DO 1070 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 38610 FS DO 1070 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1080 N DO 1070 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - clk_root BUFx4_ASAP7_75t_R + PLACED ( 10044 20250 ) N ;
    - u_gate ICGx1_ASAP7_75t_R + PLACED ( 40014 20250 ) N ;
    - r0 DFFHQNx1_ASAP7_75t_R + PLACED ( 45036 20250 ) N ;
END COMPONENTS
PINS 1 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
      + LAYER M5 ( -12 0 ) ( 12 200 ) + FIXED ( 10080 0 ) N ;
END PINS
NETS 3 ;
    - core_clk ( PIN core_clk ) ( clk_root A )
      + ROUTED M5 ( 10080 100 ) ( * 20394 ) VIA45
        NEW M4 ( 10080 20394 ) VIA34
        NEW M3 ( 10080 20394 ) ( * 20340 ) VIA23
        NEW M2 ( 10080 20340 ) VIA12
      + USE CLOCK ;
    - clk_trunk ( clk_root Y ) ( u_gate CLK )
      + ROUTED M1 ( 10395 20394 ) VIA12
        NEW M2 ( 10395 20394 ) VIA23
        NEW M3 ( 10395 20394 ) VIA34
        NEW M4 ( 10395 20394 ) ( 10800 * ) VIA45
        NEW M5 ( 10800 20394 ) VIA56
        NEW M6 ( 10800 20394 ) ( 40500 * ) VIA56
        NEW M5 ( 40500 20394 ) VIA45
        NEW M4 ( 40500 20394 ) ( 40450 * ) VIA34
        NEW M3 ( 40450 20394 ) VIA23
        NEW M2 ( 40450 20394 ) ( * 20403 )
      + USE CLOCK ;
    - clk_gated ( u_gate GCLK ) ( r0 CLK )
      + ROUTED M1 ( 40959 20394 ) VIA12
        NEW M2 ( 40959 20394 ) ( 45126 * ) VIA12
      + USE CLOCK ;
END NETS
END DESIGN
