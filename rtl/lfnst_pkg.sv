// ============================================================================
// lfnst_pkg.sv : shared sizes and types of the lane
// ============================================================================

package lfnst_pkg;

  // Sizes
  localparam int COLUMNS     = 16;
  localparam int SLOTS       = 8;
  localparam int SLOT_BITS   = 3;
  localparam int SUM_BITS    = 30;
  localparam int MACROS      = 10;
  localparam int TAG_BITS    = 6;

  // BIST macro numbering, as in the status register
  localparam int MACRO_KERNEL0 = 0;
  localparam int MACRO_LMAP0   = 4;
  localparam int MACRO_COEF0   = 6;
  localparam int MACRO_LEVEL1  = 8;

  // Per-pair parameters held in the slot descriptor
  typedef struct packed {
    logic [5:0]  qp_cb;
    logic [5:0]  qp_cr;
    logic        class8;
    logic        keep8;
    logic [1:0]  kernel_set;
    logic        transpose;
    logic [30:0] cost0;
    logic [36:0] region_energy_cb;
    logic [36:0] rest_energy_cb;
    logic [31:0] outside_energy_cb;
    logic [36:0] region_energy_cr;
    logic [36:0] rest_energy_cr;
    logic [31:0] outside_energy_cr;
  } pair_params_t;

  // Product tag carried through the multiply-accumulate array
  typedef struct packed {
    logic [SLOT_BITS-1:0] slot;
    logic                 component;
    logic                 index;
    logic                 last;
  } product_tag_t;

  // One macro's BIST request, aligned to the wrapper's inputs
  typedef struct packed {
    logic       select;
    logic       read;
    logic       write;
    logic [7:0] address;
    logic       write_bit;
    logic       compare;
    logic       expect_bit;
  } bist_request_t;

endpackage
