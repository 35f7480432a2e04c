// ============================================================================
// lfnst_tb_ahb.sv : AHB-Lite master and bus monitor
// ============================================================================

`timescale 1ns/1ps

module lfnst_tb_ahb (
  input  logic        hclk,
  output logic        hresetn,
  output logic        hsel,
  output logic [15:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic        hready,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  localparam logic [1:0] IDLE   = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [2:0] WORD   = 3'd2;

  // Inputs are driven at the falling edge and the slave is sampled just
  // after it, so every decision is made half a cycle before the rising edge.
  localparam real SAMPLE_NS  = 0.3;
  localparam real MONITOR_NS = 0.5;

  // Longest wait of any transfer at the nominal clocks, the first cycle of
  // an ERROR response included (a bridge transfer cut off by a core reset)
  localparam int WAIT_LIMIT = 9;

  int   error_count = 0;
  logic data_phase  = 1'b0;
  logic monitor_on  = 1'b0;
  logic trace       = 1'b0;

  initial trace = $test$plusargs("trace");

  initial begin
    hresetn = 1'b0;
    hsel    = 1'b0;
    haddr   = '0;
    htrans  = IDLE;
    hwrite  = 1'b0;
    hsize   = WORD;
    hwdata  = '0;
  end

  task automatic fail(input string message);
    error_count++;
    $display("BENCH FAIL %0.1f ns ahb: %s", $realtime, message);
  endtask

  // --------------------------------------------------------------------------
  // Bus reset
  // --------------------------------------------------------------------------

  // Returns in the cycle in which hresetn rises, so that a transfer started
  // next is the first one after the reset.
  task automatic bus_reset(input int cycles);
    @(negedge hclk);
    hresetn = 1'b0;
    hsel    = 1'b0;
    htrans  = IDLE;
    hwrite  = 1'b0;
    repeat (cycles) @(negedge hclk);
    hresetn    = 1'b1;
    monitor_on = 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // Wait states
  // --------------------------------------------------------------------------

  // Past the limit the slave is taken as hung, and the run stops here rather
  // than at the watchdog.
  task automatic wait_ready(input logic [15:0] address, output int waits);
    waits = 0;
    #(SAMPLE_NS);
    while (hready !== 1'b1) begin
      if (waits == WAIT_LIMIT) begin
        fail($sformatf("wait limit: transfer at 0x%04h still waiting after %0d wait states",
                       address, WAIT_LIMIT));
        $display("BENCH FAIL ahb: run stopped at the wait limit");
        $finish;
        wait (error_count < 0);
      end
      @(negedge hclk);
      #(SAMPLE_NS);
      waits++;
    end
  endtask

  // --------------------------------------------------------------------------
  // One transfer
  // --------------------------------------------------------------------------

  task automatic transfer(input  logic [1:0]  trans,
                          input  logic        write,
                          input  logic [15:0] address,
                          input  logic [2:0]  size,
                          input  logic [31:0] write_data,
                          output logic [31:0] read_data,
                          output logic        error,
                          output int          waits);
    int address_waits;

    // Address phase
    @(negedge hclk);
    hsel   = 1'b1;
    htrans = trans;
    haddr  = address;
    hwrite = write;
    hsize  = size;
    wait_ready(address, address_waits);

    // Data phase
    @(negedge hclk);
    data_phase = 1'b1;
    hsel   = 1'b0;
    htrans = IDLE;
    hwrite = 1'b0;
    hwdata = write ? write_data : 32'h0;
    wait_ready(address, waits);
    read_data  = hrdata;
    error      = hresp;
    data_phase = 1'b0;
    if (trace)
      $display("bench: %0.1f ns ahb write %b 0x%04h size %0d data %08h response %b after %0d waits",
               $realtime, write, address, size, write ? write_data : read_data, error, waits);
    if ($isunknown(hresp) || (!write && !hresp && $isunknown(hrdata)))
      fail($sformatf("unknown response or read data at 0x%04h", address));
  endtask

  // Two word transfers back to back: the address phase of the second one
  // lies in the data phase of the first, as AHB-Lite pipelines them. The
  // second one goes on after an ERROR of the first.
  task automatic transfer_pair(input  logic        first_write,
                               input  logic [15:0] first_address,
                               input  logic [31:0] first_data,
                               input  logic        second_write,
                               input  logic [15:0] second_address,
                               input  logic [31:0] second_data,
                               output logic [31:0] first_read,
                               output logic        first_error,
                               output logic [31:0] second_read,
                               output logic        second_error);
    int waits;

    // First address phase
    @(negedge hclk);
    hsel   = 1'b1;
    htrans = NONSEQ;
    haddr  = first_address;
    hwrite = first_write;
    hsize  = WORD;
    wait_ready(first_address, waits);

    // First data phase, second address phase
    @(negedge hclk);
    data_phase = 1'b1;
    haddr  = second_address;
    hwrite = second_write;
    hwdata = first_write ? first_data : 32'h0;
    wait_ready(first_address, waits);
    first_read  = hrdata;
    first_error = hresp;

    // Second data phase
    @(negedge hclk);
    hsel   = 1'b0;
    htrans = IDLE;
    hwrite = 1'b0;
    hwdata = second_write ? second_data : 32'h0;
    wait_ready(second_address, waits);
    second_read  = hrdata;
    second_error = hresp;
    data_phase   = 1'b0;
    if (trace)
      $display("bench: %0.1f ns ahb pair %b 0x%04h response %b, %b 0x%04h response %b",
               $realtime, first_write, first_address, first_error, second_write,
               second_address, second_error);
    if ($isunknown({first_error, second_error}) ||
        (!first_write && !first_error && $isunknown(first_read)) ||
        (!second_write && !second_error && $isunknown(second_read)))
      fail($sformatf("unknown response or read data at 0x%04h and 0x%04h", first_address,
                     second_address));
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] data, output logic error);
    int waits;
    transfer(NONSEQ, 1'b0, address, WORD, 32'h0, data, error, waits);
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data, output logic error);
    logic [31:0] unused;
    int waits;
    transfer(NONSEQ, 1'b1, address, WORD, data, unused, error, waits);
  endtask

  // --------------------------------------------------------------------------
  // Monitor
  // --------------------------------------------------------------------------

  logic last_hresetn    = 1'b0;
  logic last_hready     = 1'b1;
  logic last_hresp      = 1'b0;
  logic idle_data_phase = 1'b0;

  always begin
    @(negedge hclk);
    #(MONITOR_NS);
    if (monitor_on && last_hresetn === 1'b1 && hresetn === 1'b1) begin
      if ($isunknown(hready) || $isunknown(hresp))
        fail("hreadyout or hresp unknown");
      if (hresp === 1'b1 && hready === 1'b1 && !(last_hresp === 1'b1 && last_hready === 1'b0))
        fail("ERROR response without its first cycle (hreadyout 0, hresp 1)");
      if (last_hresp === 1'b1 && last_hready === 1'b0 && !(hresp === 1'b1 && hready === 1'b1))
        fail("ERROR response not completed in its second cycle");
      if (idle_data_phase && !(hready === 1'b1 && hresp === 1'b0))
        fail("IDLE, BUSY or unselected cycle not answered with OKAY and no wait state");
    end
    if (monitor_on && last_hresetn === 1'b0 && hready !== 1'b1)
      fail("hreadyout is not 1 during hresetn");
    if (hready === 1'b1)
      idle_data_phase = hresetn === 1'b1 && !(hsel === 1'b1 && htrans[1] === 1'b1);
    else
      idle_data_phase = 1'b0;
    last_hresetn = hresetn;
    last_hready  = hready;
    last_hresp   = hresp;
  end

endmodule
