// Memory macro of the proof case, read as a black box
module toy_macro (
  input  logic       A_CLK,
  input  logic       A_MEN,
  input  logic [7:0] A_DIN,
  output logic [7:0] A_DOUT
);
endmodule
