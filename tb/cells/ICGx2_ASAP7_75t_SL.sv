// ============================================================================
// ICGx2_ASAP7_75t_SL.sv : behavioural clock gate cell for simulation
// ============================================================================

module ICGx2_ASAP7_75t_SL (
  input  logic ENA,
  input  logic SE,
  input  logic CLK,
  output logic GCLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
