// Top of the coarse gate proof case
module toy_top (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       scan_mode,
  input  logic       start,
  input  logic [7:0] data_in,
  output logic       busy,
  output logic [7:0] result,
  output logic [7:0] total
);

  logic reset_n;

  mf_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (reset_n)
  );

  toy_unit u_unit (
    .clk         (clk),
    .rst_n       (reset_n),
    .test_enable (scan_en),
    .start       (start),
    .data_in     (data_in),
    .busy        (busy),
    .result      (result),
    .total       (total)
  );

endmodule
