# ============================================================================
# clock_tree.def
# Unrouted clock tree of six gates for the router cases
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wb_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 40000 ) ;
ROW ROW_0 asap7sc7p5t 1080 5130 N DO 1070 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 10260 N DO 1070 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 20250 N DO 1070 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 30240 N DO 1070 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 35100 N DO 1070 BY 1 STEP 54 0 ;
COMPONENTS 19 ;
    - clk_root BUFx4_ASAP7_75t_R + PLACED ( 30024 20250 ) N ;
    - g0 ICGx1_ASAP7_75t_R + PLACED ( 5022 5130 ) N ;
    - g1 ICGx1_ASAP7_75t_R + PLACED ( 50004 5130 ) N ;
    - g2 ICGx1_ASAP7_75t_R + PLACED ( 5022 35100 ) N ;
    - g3 ICGx1_ASAP7_75t_R + PLACED ( 50004 35100 ) N ;
    - g4 ICGx1_ASAP7_75t_R + PLACED ( 27000 10260 ) N ;
    - g5 ICGx1_ASAP7_75t_R + PLACED ( 33048 30240 ) N ;
    - r0a DFFHQNx1_ASAP7_75t_R + PLACED ( 7182 5130 ) N ;
    - r0b DFFHQNx1_ASAP7_75t_R + PLACED ( 9342 5130 ) N ;
    - r1a DFFHQNx1_ASAP7_75t_R + PLACED ( 52164 5130 ) N ;
    - r1b DFFHQNx1_ASAP7_75t_R + PLACED ( 54324 5130 ) N ;
    - r2a DFFHQNx1_ASAP7_75t_R + PLACED ( 7182 35100 ) N ;
    - r2b DFFHQNx1_ASAP7_75t_R + PLACED ( 9342 35100 ) N ;
    - r3a DFFHQNx1_ASAP7_75t_R + PLACED ( 52164 35100 ) N ;
    - r3b DFFHQNx1_ASAP7_75t_R + PLACED ( 54324 35100 ) N ;
    - r4a DFFHQNx1_ASAP7_75t_R + PLACED ( 29160 10260 ) N ;
    - r4b DFFHQNx1_ASAP7_75t_R + PLACED ( 31320 10260 ) N ;
    - r5a DFFHQNx1_ASAP7_75t_R + PLACED ( 35208 30240 ) N ;
    - r5b DFFHQNx1_ASAP7_75t_R + PLACED ( 37368 30240 ) N ;
END COMPONENTS
PINS 1 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
      + LAYER M5 ( -12 0 ) ( 12 200 ) + FIXED ( 30024 0 ) N ;
END PINS
NETS 8 ;
    - core_clk ( PIN core_clk ) ( clk_root A ) + USE CLOCK ;
    - clk_trunk ( clk_root Y ) ( g0 CLK ) ( g1 CLK ) ( g2 CLK ) ( g3 CLK ) ( g4 CLK ) ( g5 CLK ) + USE CLOCK ;
    - gclk0 ( g0 GCLK ) ( r0a CLK ) ( r0b CLK ) + USE CLOCK ;
    - gclk1 ( g1 GCLK ) ( r1a CLK ) ( r1b CLK ) + USE CLOCK ;
    - gclk2 ( g2 GCLK ) ( r2a CLK ) ( r2b CLK ) + USE CLOCK ;
    - gclk3 ( g3 GCLK ) ( r3a CLK ) ( r3b CLK ) + USE CLOCK ;
    - gclk4 ( g4 GCLK ) ( r4a CLK ) ( r4b CLK ) + USE CLOCK ;
    - gclk5 ( g5 GCLK ) ( r5a CLK ) ( r5b CLK ) + USE CLOCK ;
END NETS
END DESIGN
