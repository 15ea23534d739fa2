// Complex radix-2 butterfly of both engines
//
// One operation enters per cycle and its outputs are registered five cycles
// later: operand registers, 17x8 partial products, their sums, add and
// subtract, and rounding. The multiplier always forms x * (c - j*s), with
// x = a - b in the DIF form and x = b in the DIT form, so the inverse engine
// feeds the conjugate twiddle. A product step feeds the replica bin as (c, s)
// with b = 0 in the DIF form or a = 0 in the DIT form. Each operation
// carries its own form and shift.
module mf_butterfly (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        in_valid,
  input  logic        inverse,
  input  logic [1:0]  shift,
  input  logic [31:0] upper_in,
  input  logic [31:0] lower_in,
  input  logic [15:0] cosine,
  input  logic [15:0] sine,
  output logic        busy,
  output logic        steady,
  output logic        out_valid,
  output logic [31:0] upper_out,
  output logic [31:0] lower_out
);

  logic               operand_valid;
  logic               partial_valid;
  logic               product_valid;
  logic               sum_valid;
  logic               operand_clk;
  logic               partial_clk;
  logic               product_clk;
  logic               sum_clk;
  logic               result_clk;

  // input forms
  logic signed [15:0] a_re;
  logic signed [15:0] a_im;
  logic signed [15:0] b_re;
  logic signed [15:0] b_im;
  logic signed [16:0] a_re_wide;
  logic signed [16:0] a_im_wide;
  logic signed [16:0] b_re_wide;
  logic signed [16:0] b_im_wide;

  assign a_re      = upper_in[15:0];
  assign a_im      = upper_in[31:16];
  assign b_re      = lower_in[15:0];
  assign b_im      = lower_in[31:16];
  assign a_re_wide = 17'(a_re);
  assign a_im_wide = 17'(a_im);
  assign b_re_wide = 17'(b_re);
  assign b_im_wide = 17'(b_im);

  // operand registers
  logic signed [16:0] x_re;
  logic signed [16:0] x_im;
  logic signed [16:0] u_re;
  logic signed [16:0] u_im;
  logic signed [15:0] c;
  logic signed [15:0] s;
  logic               operand_inverse;
  logic [1:0]         operand_shift;

  mf_clock_gate operand_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (test_enable),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    x_re            <= inverse ? b_re_wide : a_re_wide - b_re_wide;
    x_im            <= inverse ? b_im_wide : a_im_wide - b_im_wide;
    u_re            <= inverse ? a_re_wide : a_re_wide + b_re_wide;
    u_im            <= inverse ? a_im_wide : a_im_wide + b_im_wide;
    c               <= cosine;
    s               <= sine;
    operand_inverse <= inverse;
    operand_shift   <= shift;
  end

  // partial products, twiddle split into a signed high byte and an unsigned low byte
  logic signed [7:0]  c_high;
  logic signed [8:0]  c_low;
  logic signed [7:0]  s_high;
  logic signed [8:0]  s_low;
  logic signed [24:0] real_cos_high;
  logic signed [24:0] real_cos_low;
  logic signed [24:0] imag_sin_high;
  logic signed [24:0] imag_sin_low;
  logic signed [24:0] imag_cos_high;
  logic signed [24:0] imag_cos_low;
  logic signed [24:0] real_sin_high;
  logic signed [24:0] real_sin_low;
  logic signed [16:0] partial_u_re;
  logic signed [16:0] partial_u_im;
  logic               partial_inverse;
  logic [1:0]         partial_shift;

  assign c_high = c[15:8];
  assign c_low  = {1'b0, c[7:0]};
  assign s_high = s[15:8];
  assign s_low  = {1'b0, s[7:0]};

  mf_clock_gate partial_gate (
    .clk         (clk),
    .enable      (operand_valid),
    .test_enable (test_enable),
    .gated_clk   (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    real_cos_high   <= x_re * c_high;
    real_cos_low    <= x_re * c_low;
    imag_sin_high   <= x_im * s_high;
    imag_sin_low    <= x_im * s_low;
    imag_cos_high   <= x_im * c_high;
    imag_cos_low    <= x_im * c_low;
    real_sin_high   <= x_re * s_high;
    real_sin_low    <= x_re * s_low;
    partial_u_re    <= u_re;
    partial_u_im    <= u_im;
    partial_inverse <= operand_inverse;
    partial_shift   <= operand_shift;
  end

  // complex product x * (c - j*s)
  logic signed [33:0] product_re;
  logic signed [33:0] product_im;
  logic signed [16:0] product_u_re;
  logic signed [16:0] product_u_im;
  logic               product_inverse;
  logic [1:0]         product_shift;
  logic signed [33:0] real_cos;
  logic signed [33:0] imag_sin;
  logic signed [33:0] imag_cos;
  logic signed [33:0] real_sin;

  assign real_cos = (34'(real_cos_high) <<< 8) + 34'(real_cos_low);
  assign imag_sin = (34'(imag_sin_high) <<< 8) + 34'(imag_sin_low);
  assign imag_cos = (34'(imag_cos_high) <<< 8) + 34'(imag_cos_low);
  assign real_sin = (34'(real_sin_high) <<< 8) + 34'(real_sin_low);

  mf_clock_gate product_gate (
    .clk         (clk),
    .enable      (partial_valid),
    .test_enable (test_enable),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_re      <= real_cos + imag_sin;
    product_im      <= imag_cos - real_sin;
    product_u_re    <= partial_u_re;
    product_u_im    <= partial_u_im;
    product_inverse <= partial_inverse;
    product_shift   <= partial_shift;
  end

  // add and subtract at 2^15 scale
  logic signed [34:0] upper_sum_re;
  logic signed [34:0] upper_sum_im;
  logic signed [34:0] lower_sum_re;
  logic signed [34:0] lower_sum_im;
  logic [1:0]         sum_shift;
  logic signed [34:0] scaled_u_re;
  logic signed [34:0] scaled_u_im;
  logic signed [34:0] wide_product_re;
  logic signed [34:0] wide_product_im;

  assign scaled_u_re     = 35'(product_u_re) <<< 15;
  assign scaled_u_im     = 35'(product_u_im) <<< 15;
  assign wide_product_re = 35'(product_re);
  assign wide_product_im = 35'(product_im);

  mf_clock_gate sum_gate (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (test_enable),
    .gated_clk   (sum_clk)
  );

  // The DIF upper output a + b is scaled by 2^15 as well, so one rounding
  // by 15 + shift serves all four outputs.
  always_ff @(posedge sum_clk) begin
    if (product_inverse) begin
      upper_sum_re <= scaled_u_re + wide_product_re;
      upper_sum_im <= scaled_u_im + wide_product_im;
      lower_sum_re <= scaled_u_re - wide_product_re;
      lower_sum_im <= scaled_u_im - wide_product_im;
    end else begin
      upper_sum_re <= scaled_u_re;
      upper_sum_im <= scaled_u_im;
      lower_sum_re <= wide_product_re;
      lower_sum_im <= wide_product_im;
    end
    sum_shift <= product_shift;
  end

  // rounding to nearest, ties to even
  function automatic logic signed [19:0] round_shift(input logic signed [34:0] value, input logic [1:0] amount);
    logic signed [34:0] biased;
    case (amount)
      2'd0:    biased = value + 35'h3FFF + 35'(value[15]);
      2'd1:    biased = value + 35'h7FFF + 35'(value[16]);
      default: biased = value + 35'hFFFF + 35'(value[17]);
    endcase
    case (amount)
      2'd0:    round_shift = biased[34:15];
      2'd1:    round_shift = {biased[34], biased[34:16]};
      default: round_shift = {{2{biased[34]}}, biased[34:17]};
    endcase
  endfunction

  logic signed [19:0] rounded [4];
  logic [3:0]         fits;

  always_comb begin
    rounded[0] = round_shift(upper_sum_re, sum_shift);
    rounded[1] = round_shift(upper_sum_im, sum_shift);
    rounded[2] = round_shift(lower_sum_re, sum_shift);
    rounded[3] = round_shift(lower_sum_im, sum_shift);
    for (int part = 0; part < 4; part++) begin
      fits[part] = (rounded[part] >= -20'sd32768) && (rounded[part] <= 20'sd32767);
    end
  end

  // Only 16 bits of each quotient are stored. The shift rule keeps every
  // result in range, and this check stops the bench if one would wrap.
  always @(posedge clk) begin
    if (sum_valid) begin
      assert (&fits);
    end
  end

  mf_clock_gate result_gate (
    .clk         (clk),
    .enable      (sum_valid),
    .test_enable (test_enable),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    upper_out <= {rounded[1][15:0], rounded[0][15:0]};
    lower_out <= {rounded[3][15:0], rounded[2][15:0]};
  end

  // stage valids
  logic operand_valid_next;
  logic partial_valid_next;
  logic product_valid_next;
  logic sum_valid_next;
  logic out_valid_next;

  always_comb begin
    operand_valid_next = in_valid;
    partial_valid_next = operand_valid;
    product_valid_next = partial_valid;
    sum_valid_next     = product_valid;
    out_valid_next     = sum_valid;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      partial_valid <= 1'b0;
      product_valid <= 1'b0;
      sum_valid     <= 1'b0;
      out_valid     <= 1'b0;
    end else begin
      operand_valid <= operand_valid_next;
      partial_valid <= partial_valid_next;
      product_valid <= product_valid_next;
      sum_valid     <= sum_valid_next;
      out_valid     <= out_valid_next;
    end
  end

  assign busy = operand_valid | partial_valid | product_valid | sum_valid;

  // for the engine's coarse gate check
  assign steady = operand_valid_next == operand_valid && partial_valid_next == partial_valid
               && product_valid_next == product_valid && sum_valid_next == sum_valid
               && out_valid_next == out_valid;

endmodule
