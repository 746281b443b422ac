// ============================================================================
// dq_pkg.sv: shared sizes, tag and entry fields
// ============================================================================

package dq_pkg;

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int THREADS       = 4;
  localparam int REGS          = 64;
  localparam int MISS_IDS      = 8;
  localparam int ROOT_RESERVE  = 8;
  localparam int TAG_BITS      = 34;
  localparam int ENTRY_BITS    = 128;
  localparam int WORD_BITS     = 64;
  localparam int WRITE_QUEUE   = 4;
  localparam int FILL_QUEUE    = 4;

  // Rows of the SRAM macros
  localparam int SLICE_SRAM_ROWS = 128;
  localparam int STORE_SRAM_ROWS = 64;

  // Store-check entries index the rows of the store SRAMs, one row each.
  localparam int STORE_INDEX = $clog2(STORE_SRAM_ROWS);

  // ==========================================================================
  // Drain tag
  // ==========================================================================

  typedef struct packed {
    logic [2:0] miss;
    logic       root;
    logic       store;
    logic       mem_base;
    logic       src2_valid;
    logic [5:0] src2;
    logic       src1_valid;
    logic [5:0] src1;
    logic       src0_valid;
    logic [5:0] src0;
    logic       dest_valid;
    logic [5:0] dest;
  } drain_tag_t;

  // ==========================================================================
  // Entry fields read by the unit
  // ==========================================================================

  localparam int ENTRY_ADDR_LSB = 67;
  localparam int ENTRY_ADDR_MSB = 103;
  localparam int ENTRY_MASK_LSB = 104;
  localparam int ENTRY_MASK_MSB = 111;

  // Store SRAM B row
  localparam int STORE_MASK_LSB  = 0;
  localparam int STORE_KNOWN_BIT = 8;

endpackage
