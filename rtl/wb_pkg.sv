// ============================================================================
// wb_pkg.sv
// Sizes and field positions shared by both levels
// ============================================================================

package wb_pkg;

    // Sizing
    localparam int SKID_DEPTH   = 4;
    localparam int REC_CREDITS  = 4;

    // Widths
    localparam int ADDR_BITS    = 46;
    localparam int LINE_BITS    = 512;
    localparam int SLOT_BITS    = 8;
    localparam int RECORD_BITS  = 64;
    localparam int SLICE_RECORD_BITS = 62;

    // PU control
    localparam int CLOSE_SETTLE = 6;
    localparam int PU_LINES     = 256;
    localparam int QUARTER_LINES = 64;

    // Stream numbers
    localparam bit COLD = 1'b0;
    localparam bit HOT  = 1'b1;

endpackage
