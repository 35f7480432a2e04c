// ============================================================================
// lmap_store.sv : luma map port and its two banks
// ============================================================================

module lmap_store
  import lfnst_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  // Memory BIST
  input  bist_request_t [1:0]  bist_requests,
  output logic [1:0]           bist_fail,
  input  logic                 march_active,
  input  logic                 bist_done,

  // Luma map stream
  input  logic                 lmap_valid,
  output logic                 lmap_ready,
  input  logic [31:0]          lmap_data,

  // Lookup side
  output logic                 map_complete,
  input  logic                 map_read_enable,
  input  logic [7:0]           map_read_address,
  output logic [31:0]          map_read_data,
  input  logic                 map_release
);

  typedef enum logic [1:0] {
    EMPTY,
    FILLING,
    COMPLETE
  } bank_state_t;

  bank_state_t            bank_state [2];
  bank_state_t            bank_state_next [2];
  logic                   write_bank;
  logic [7:0]             write_address;
  logic                   lookup_bank;

  // ==========================================================================
  // Port
  // ==========================================================================

  logic                   accept;
  logic                   word_last;
  logic                   ready_hold;
  logic                   ready_accept;

  // Both next values of ready come from registers, so the port inputs only
  // steer the final choice. A word that completes a bank sends the next one
  // to the other bank.
  assign accept       = lmap_valid & lmap_ready;
  assign word_last    = write_address == 8'd255;
  assign ready_hold   = !march_active & !bist_done & (bank_state_next[write_bank] != COMPLETE);
  assign ready_accept = word_last ? !march_active & !bist_done & (bank_state_next[!write_bank] != COMPLETE)
                                  : ready_hold;

  always_ff @(posedge clk) begin
    if (rst || bist_done) begin
      lmap_ready    <= 1'b0;
      write_bank    <= 1'b0;
      write_address <= 8'd0;
    end else begin
      lmap_ready <= accept ? ready_accept : ready_hold;
      if (accept) begin
        write_address <= write_address + 8'd1;
        if (word_last) begin
          write_bank <= !write_bank;
        end
      end
    end
  end

  // Word register
  logic                   word_valid;
  logic                   word_bank;
  logic [7:0]             word_address;
  logic [31:0]            word_data;

  always_ff @(posedge clk) begin
    if (rst || bist_done) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= accept;
    end
  end

  // Loaded whenever ready, so the valid input steers no enable
  always_ff @(posedge clk) begin
    if (lmap_ready) begin
      word_bank    <= write_bank;
      word_address <= write_address;
      word_data    <= lmap_data;
    end
  end

  // ==========================================================================
  // Bank states
  // ==========================================================================

  // A bank turns complete with the write of its last word, so a lookup
  // that sees it complete reads after that write has landed
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_state_next[bank] = bank_state[bank];
      if (word_valid && word_bank == 1'(bank)) begin
        bank_state_next[bank] = (word_address == 8'd255) ? COMPLETE : FILLING;
      end
      if (map_release && lookup_bank == 1'(bank)) begin
        bank_state_next[bank] = EMPTY;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || bist_done) begin
      bank_state[0] <= EMPTY;
      bank_state[1] <= EMPTY;
      lookup_bank   <= 1'b0;
    end else begin
      bank_state[0] <= bank_state_next[0];
      bank_state[1] <= bank_state_next[1];
      if (map_release) begin
        lookup_bank <= !lookup_bank;
      end
    end
  end

  assign map_complete = bank_state[lookup_bank] == COMPLETE;

  // ==========================================================================
  // Macros
  // ==========================================================================

  logic [1:0]             bank_enable;
  logic [1:0]             bank_write;
  logic [7:0]             bank_address [2];
  logic [31:0]            bank_read_data [2];

  // Words go only to an empty or filling bank and lookups read only a
  // complete one, so the two never meet on a bank
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    assign bank_write[bank]   = word_valid & (word_bank == 1'(bank));
    assign bank_enable[bank]  = bank_write[bank] | (map_read_enable & (lookup_bank == 1'(bank)));
    assign bank_address[bank] = bank_write[bank] ? word_address : map_read_address;
  end

  lmap_ram u_lmap_ram0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .bist       (bist_requests[0]),
    .ce         (bank_enable[0]),
    .we         (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (word_data),
    .read_data  (bank_read_data[0]),
    .bist_fail  (bist_fail[0])
  );

  lmap_ram u_lmap_ram1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .bist       (bist_requests[1]),
    .ce         (bank_enable[1]),
    .we         (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (word_data),
    .read_data  (bank_read_data[1]),
    .bist_fail  (bist_fail[1])
  );

  // The lookup bank holds still while a read is in flight, because the
  // lookup stage releases a bank only between messages
  assign map_read_data = bank_read_data[lookup_bank];

endmodule
