// ============================================================================
// kernel_store.sv : four kernel macros and the bridge access
// ============================================================================

module kernel_store
  import lfnst_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,

  // Memory BIST
  input  bist_request_t [3:0]       bist_requests,
  output logic [3:0]                bist_fail,

  // Sequencer reads
  input  logic                      read_enable,
  input  logic                      read_index,
  input  logic [7:0]                read_address,
  output logic [COLUMNS*8-1:0]      read_data,

  // Bridge access
  input  logic                      c_request,
  input  logic                      c_write,
  input  logic                      c_command,
  input  logic [1:0]                c_macro,
  input  logic [7:0]                c_address,
  input  logic [63:0]               c_write_data,
  output logic                      c_done,
  output logic [63:0]               c_read_data
);

  localparam int READ_LATENCY = 3;

  // ==========================================================================
  // Macros
  // ==========================================================================

  logic                   access;
  logic [3:0]             macro_enable;
  logic [3:0]             macro_write;
  logic [7:0]             macro_address;
  logic [63:0]            macro_read_data [4];

  // Bridge requests come only while the lane is drained, so they never
  // meet a sequencer read. KCMD requests are answered by the core control.
  assign access        = c_request & !c_command;
  assign macro_address = access ? c_address : read_address;

  for (genvar macro = 0; macro < 4; macro++) begin : g_macro
    assign macro_enable[macro] = (access & (c_macro == 2'(macro)))
                               | (read_enable & (read_index == 1'(macro / 2)));
    assign macro_write[macro]  = access & c_write & (c_macro == 2'(macro));
  end

  kernel_ram u_kernel_ram0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .bist       (bist_requests[0]),
    .ce         (macro_enable[0]),
    .we         (macro_write[0]),
    .address    (macro_address),
    .write_data (c_write_data),
    .read_data  (macro_read_data[0]),
    .bist_fail  (bist_fail[0])
  );

  kernel_ram u_kernel_ram1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .bist       (bist_requests[1]),
    .ce         (macro_enable[1]),
    .we         (macro_write[1]),
    .address    (macro_address),
    .write_data (c_write_data),
    .read_data  (macro_read_data[1]),
    .bist_fail  (bist_fail[1])
  );

  kernel_ram u_kernel_ram2 (
    .clk        (clk),
    .scan_en    (scan_en),
    .bist       (bist_requests[2]),
    .ce         (macro_enable[2]),
    .we         (macro_write[2]),
    .address    (macro_address),
    .write_data (c_write_data),
    .read_data  (macro_read_data[2]),
    .bist_fail  (bist_fail[2])
  );

  kernel_ram u_kernel_ram3 (
    .clk        (clk),
    .scan_en    (scan_en),
    .bist       (bist_requests[3]),
    .ce         (macro_enable[3]),
    .we         (macro_write[3]),
    .address    (macro_address),
    .write_data (c_write_data),
    .read_data  (macro_read_data[3]),
    .bist_fail  (bist_fail[3])
  );

  // ==========================================================================
  // Sequencer read data
  // ==========================================================================

  logic                   index_delay [READ_LATENCY];

  always_ff @(posedge clk) begin
    index_delay[0] <= read_index;
    for (int stage = 1; stage < READ_LATENCY; stage++) begin
      index_delay[stage] <= index_delay[stage-1];
    end
  end

  // Columns 0 to 7 take the even macro of the index
  assign read_data = index_delay[READ_LATENCY-1] ? {macro_read_data[3], macro_read_data[2]}
                                                 : {macro_read_data[1], macro_read_data[0]};

  // ==========================================================================
  // Bridge completion
  // ==========================================================================

  logic                   request_delay [READ_LATENCY];
  logic [1:0]             macro_delay [READ_LATENCY];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int stage = 0; stage < READ_LATENCY; stage++) begin
        request_delay[stage] <= 1'b0;
      end
      c_done <= 1'b0;
    end else begin
      request_delay[0] <= access;
      for (int stage = 1; stage < READ_LATENCY; stage++) begin
        request_delay[stage] <= request_delay[stage-1];
      end
      c_done <= request_delay[READ_LATENCY-1];
    end
  end

  always_ff @(posedge clk) begin
    macro_delay[0] <= c_macro;
    for (int stage = 1; stage < READ_LATENCY; stage++) begin
      macro_delay[stage] <= macro_delay[stage-1];
    end
  end

  always_ff @(posedge clk) begin
    if (request_delay[READ_LATENCY-1]) begin
      c_read_data <= macro_read_data[macro_delay[READ_LATENCY-1]];
    end
  end

endmodule
