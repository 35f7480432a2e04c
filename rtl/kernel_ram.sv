// ============================================================================
// kernel_ram.sv : kernel macro wrapper with BIST multiplexer
// ============================================================================

module kernel_ram
  import lfnst_pkg::*;
(
  input  logic          clk,
  input  logic          scan_en,
  input  bist_request_t bist,
  input  logic          ce,
  input  logic          we,
  input  logic [7:0]    address,
  input  logic [63:0]   write_data,
  output logic [63:0]   read_data,
  output logic          bist_fail
);

  // --------------------------------------------------------------------------
  // Pin registers
  // --------------------------------------------------------------------------

  logic        ce_q;
  logic        we_q;
  logic [7:0]  address_q;
  logic [63:0] write_data_q;

  logic        bist_select_q;
  logic [7:0]  bist_address_q;
  logic        bist_write_bit_q;

  // The enables pass the BIST multiplexer ahead of their registers, because
  // the chip enable also opens the macro's clock gate and must reach it one
  // gate after a register.
  always_ff @(posedge clk) begin
    ce_q          <= bist.select ? (bist.read | bist.write) : ce;
    we_q          <= bist.select ? bist.write : we;
    bist_select_q <= bist.select;
  end

  always_ff @(posedge clk) begin
    if (ce) begin
      address_q <= address;
    end
    if (ce && we) begin
      write_data_q <= write_data;
    end
    if (bist.read || bist.write) begin
      bist_address_q   <= bist.address;
      bist_write_bit_q <= bist.write_bit;
    end
  end

  // --------------------------------------------------------------------------
  // BIST multiplexer and macro
  // --------------------------------------------------------------------------

  logic        macro_ce;
  logic        macro_we;
  logic [7:0]  macro_address;
  logic [63:0] macro_write_data;
  logic [63:0] macro_read_data;

  // The enables are forced low while scan_en is high, so that shifting never
  // disturbs the contents.
  assign macro_ce         = ~scan_en & ce_q;
  assign macro_we         = ~scan_en & we_q;
  assign macro_address    = bist_select_q ? bist_address_q : address_q;
  assign macro_write_data = bist_select_q ? {64{bist_write_bit_q}} : write_data_q;

  logic macro_clk;

  clock_gate u_clock_gate_clk (
    .clk       (clk),
    .enable    (macro_ce),
    .scan_en   (scan_en),
    .gated_clk (macro_clk)
  );

  fakeram_256x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_address),
    .wd_in   (macro_write_data),
    .rd_out  (macro_read_data)
  );

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  logic        read_stage_q;
  logic [63:0] read_data_q;
  logic        all_zero_q;
  logic        all_one_q;

  always_ff @(posedge clk) begin
    read_stage_q <= macro_ce & ~macro_we;
  end

  // Both reductions are taken from the macro output, so the compare in the
  // next cycle is one gate behind the BIST request.
  always_ff @(posedge clk) begin
    if (read_stage_q) begin
      read_data_q <= macro_read_data;
      all_zero_q  <= ~|macro_read_data;
      all_one_q   <= &macro_read_data;
    end
  end

  // --------------------------------------------------------------------------
  // BIST compare
  // --------------------------------------------------------------------------

  logic bist_fail_q;

  always_ff @(posedge clk) begin
    bist_fail_q <= bist.compare & (bist.expect_bit ? ~all_one_q : ~all_zero_q);
  end

  assign read_data = read_data_q;
  assign bist_fail = bist_fail_q;

endmodule
