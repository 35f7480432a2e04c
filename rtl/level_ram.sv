// ============================================================================
// level_ram.sv : candidate level macro wrapper with BIST multiplexer
// ============================================================================

module level_ram
  import lfnst_pkg::*;
(
  input  logic          clk,
  input  logic          scan_en,
  input  bist_request_t bist,
  input  logic          read_enable,
  input  logic [5:0]    read_address,
  input  logic          write_enable,
  input  logic [5:0]    write_address,
  input  logic [63:0]   write_data,
  output logic [63:0]   read_data,
  output logic          bist_fail
);

  // --------------------------------------------------------------------------
  // Pin registers
  // --------------------------------------------------------------------------

  logic        read_enable_q;
  logic [5:0]  read_address_q;
  logic        write_enable_q;
  logic [5:0]  write_address_q;
  logic [63:0] write_data_q;

  logic        bist_select_q;
  logic [5:0]  bist_address_q;
  logic        bist_write_bit_q;

  // The enables pass the BIST multiplexer ahead of their registers, because
  // each one also opens its port's clock gate and must reach it one gate
  // after a register.
  always_ff @(posedge clk) begin
    read_enable_q  <= bist.select ? bist.read : read_enable;
    write_enable_q <= bist.select ? bist.write : write_enable;
    bist_select_q  <= bist.select;
  end

  always_ff @(posedge clk) begin
    if (read_enable) begin
      read_address_q <= read_address;
    end
    if (write_enable) begin
      write_address_q <= write_address;
      write_data_q    <= write_data;
    end
    if (bist.read || bist.write) begin
      bist_address_q   <= bist.address[5:0];
      bist_write_bit_q <= bist.write_bit;
    end
  end

  // --------------------------------------------------------------------------
  // BIST multiplexer and macro
  // --------------------------------------------------------------------------

  logic        macro_read_enable;
  logic        macro_write_enable;
  logic [5:0]  macro_read_address;
  logic [5:0]  macro_write_address;
  logic [63:0] macro_write_data;
  logic [63:0] macro_read_data;

  // The enables are forced low while scan_en is high, so that shifting never
  // disturbs the contents.
  assign macro_read_enable   = ~scan_en & read_enable_q;
  assign macro_write_enable  = ~scan_en & write_enable_q;
  assign macro_read_address  = bist_select_q ? bist_address_q : read_address_q;
  assign macro_write_address = bist_select_q ? bist_address_q : write_address_q;
  assign macro_write_data    = bist_select_q ? {64{bist_write_bit_q}} : write_data_q;

  logic read_clk;
  logic write_clk;

  clock_gate u_clock_gate_read (
    .clk       (clk),
    .enable    (macro_read_enable),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  clock_gate u_clock_gate_write (
    .clk       (clk),
    .enable    (macro_write_enable),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  fakeregfile_64x64 u_macro (
    .rclk      (read_clk),
    .ren_in    (macro_read_enable),
    .raddr_in  (macro_read_address),
    .rdata_out (macro_read_data),
    .wclk      (write_clk),
    .wen_in    (macro_write_enable),
    .waddr_in  (macro_write_address),
    .wdata_in  (macro_write_data),
    .wmask_in  ({64{1'b1}})
  );

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  logic        read_stage_q;
  logic [63:0] read_data_q;
  logic        all_zero_q;
  logic        all_one_q;

  always_ff @(posedge clk) begin
    read_stage_q <= macro_read_enable;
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
