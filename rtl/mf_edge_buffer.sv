// Edge buffer for lags 256 to 274, a shift register read from the head
module mf_edge_buffer #(
  parameter int DEPTH = 19
) (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        shift_enable,
  input  logic [31:0] data_in,
  output logic [31:0] head
);

  logic [DEPTH-1:0][31:0] entries;
  logic                   buffer_clk;

  mf_clock_gate buffer_gate (
    .clk         (clk),
    .enable      (shift_enable),
    .test_enable (test_enable),
    .gated_clk   (buffer_clk)
  );

  // Writes and reads never overlap, so one shift serves both and the oldest
  // lag reaches the head after DEPTH writes.
  always_ff @(posedge buffer_clk) begin
    entries <= {data_in, entries[DEPTH-1:1]};
  end

  assign head = entries[0];

endmodule
