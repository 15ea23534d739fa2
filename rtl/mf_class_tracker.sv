// Block floating point class of the values a pass writes
module mf_class_tracker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        sample,
  input  logic        include_upper,
  input  logic        include_lower,
  input  logic [31:0] upper,
  input  logic [31:0] lower,
  output logic [1:0]  pass_class,
  output logic        steady
);

  logic signed [15:0] parts [4];
  logic [3:0]         over_half;
  logic [3:0]         over_quarter;
  logic               half_seen;
  logic               half_seen_next;
  logic               quarter_seen;
  logic               quarter_seen_next;

  assign parts[0] = upper[15:0];
  assign parts[1] = upper[31:16];
  assign parts[2] = lower[15:0];
  assign parts[3] = lower[31:16];

  // |v| >= 16384 and |v| >= 8192, so -16384 and -8192 count as well
  always_comb begin
    for (int part = 0; part < 4; part++) begin
      over_half[part]    = (parts[part] >= 16'sd16384) || (parts[part] <= -16'sd16384);
      over_quarter[part] = (parts[part] >= 16'sd8192) || (parts[part] <= -16'sd8192);
    end
    if (!include_upper) begin
      over_half[1:0]    = 2'b00;
      over_quarter[1:0] = 2'b00;
    end
    if (!include_lower) begin
      over_half[3:2]    = 2'b00;
      over_quarter[3:2] = 2'b00;
    end
  end

  always_comb begin
    half_seen_next    = half_seen;
    quarter_seen_next = quarter_seen;
    if (clear) begin
      half_seen_next    = 1'b0;
      quarter_seen_next = 1'b0;
    end else if (sample) begin
      half_seen_next    = half_seen | (|over_half);
      quarter_seen_next = quarter_seen | (|over_quarter);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_seen    <= 1'b0;
      quarter_seen <= 1'b0;
    end else begin
      half_seen    <= half_seen_next;
      quarter_seen <= quarter_seen_next;
    end
  end

  assign pass_class = half_seen ? 2'd2 : (quarter_seen ? 2'd1 : 2'd0);

  // for the engine's coarse gate check
  assign steady = half_seen_next == half_seen && quarter_seen_next == quarter_seen;

endmodule
