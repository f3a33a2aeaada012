# ============================================================================
# wb_slice.def
# Slice floorplan with planted faults
# ============================================================================
# Faults: bank 1 is mirrored the wrong way, only two banks, bank 0 has no
# keep-out, a row runs under both, and scan_out[0] sits on the north edge.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wb_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 75000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 1800 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 73440 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 30240 N DO 1800 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - u_banks.g_bank[0].u_bank.u_macro fakeram_256x64 + FIXED ( 2160 25000 ) FN ;
    - u_banks.g_bank[1].u_bank.u_macro fakeram_256x64 + FIXED ( 40000 25000 ) FN + HALO 2160 2160 2160 2160 ;
END COMPONENTS
PINS 2 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 200 ) + FIXED ( 50004 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 -200 ) ( 12 0 ) + FIXED ( 52020 75000 ) N ;
END PINS
NETS 2 ;
    - core_clk ( PIN core_clk ) ;
    - scan_out[0] ( PIN scan_out[0] ) ;
END NETS
END DESIGN
