// Bank addresses and twiddle index of one butterfly or product step
module mf_pass_address (
  input  logic [8:0] count,
  input  logic [3:0] pass_number,
  input  logic       inverse,
  input  logic       product,
  output logic [1:0] bank_enable,
  output logic [7:0] bank0_address,
  output logic [7:0] bank1_address,
  output logic       upper_bank,
  output logic [7:0] twiddle_index
);

  logic [3:0] split_bit;
  logic [8:0] low_mask;
  logic [8:0] butterfly;
  logic [8:0] upper_index;
  logic [8:0] lower_index;

  // insert0(j, q) with q = p for DIT and 8 - p for DIF
  assign split_bit   = inverse ? pass_number : 4'd8 - pass_number;
  assign low_mask    = (9'd1 << split_bit) - 9'd1;
  assign butterfly   = {1'b0, count[7:0]};
  assign upper_index = product ? count : (((butterfly & ~low_mask) << 1) | (butterfly & low_mask));
  assign lower_index = upper_index | (9'd1 << split_bit);
  assign upper_bank  = ^upper_index;

  // A product step touches only the bank of its own index.
  assign bank_enable   = product ? {upper_bank, ~upper_bank} : 2'b11;
  assign bank0_address = (upper_bank && !product) ? lower_index[7:0] : upper_index[7:0];
  assign bank1_address = (!upper_bank && !product) ? lower_index[7:0] : upper_index[7:0];

  // k = (i mod h) * 2^p for DIF and (i mod h) * 2^(8-p) for DIT
  assign twiddle_index = count[7:0] << (inverse ? 4'd8 - pass_number : pass_number);

endmodule
