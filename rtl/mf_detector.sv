// Detector: squared magnitude, threshold, local maxima and the two peak lists
//
// Lags pass through operand, partial product and magnitude registers, and the
// sweep's effective threshold follows lag 0 through the same stages. Lag n is
// judged when lag n+1 reaches the magnitude register and enters its sweep's
// list one cycle later. Pairing starts once the down sweep's lag 273 is in,
// and backend_idle is low from the up sweep's lag 0 until pairing is done.
module mf_detector #(
  parameter int PEAK_DEPTH = 8
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_enable,

  input  logic                       lag_valid,
  input  logic [8:0]                 lag_index,
  input  logic [15:0]                lag_re,
  input  logic [15:0]                lag_im,
  input  logic                       lag_sweep,
  input  logic [5:0]                 lag_exponent,
  input  logic [1:0]                 lag_slot,

  input  logic [2:0][23:0]           slot_thr_mantissa,
  input  logic [2:0][6:0]            slot_thr_exponent,

  input  logic                       pairing_done,
  output logic                       backend_idle,

  output logic                       pair_start,
  output logic [1:0]                 pair_slot,
  output logic [PEAK_DEPTH-1:0]      up_valid,
  output logic [PEAK_DEPTH-1:0][8:0] up_lag,
  output logic [PEAK_DEPTH-1:0]      down_valid,
  output logic [PEAK_DEPTH-1:0][8:0] down_lag
);

  localparam logic [8:0] LAST_LAG = 9'd274;

  // unit clock
  // Pairing's done pulse is a term of its own, because backend_idle waits
  // for it long after the lag pipeline has drained.
  logic coarse_enable;
  logic unit_clk;
  logic operand_valid;
  logic partial_valid;
  logic magnitude_valid;
  logic candidate_up;
  logic candidate_down;
  logic clear_up;
  logic clear_down;
  logic lists_complete;

  assign coarse_enable = lag_valid | operand_valid | partial_valid | magnitude_valid
                       | candidate_up | candidate_down | clear_up | clear_down
                       | lists_complete | pair_start | pairing_done;

  mf_clock_gate coarse_gate (
    .clk         (clk),
    .enable      (coarse_enable),
    .test_enable (test_enable),
    .gated_clk   (unit_clk)
  );

  // operand registers
  logic               next_operand_valid;
  logic signed [15:0] operand_re;
  logic signed [15:0] operand_im;
  logic [8:0]         operand_index;
  logic               operand_sweep;
  logic [5:0]         operand_exponent;
  logic [1:0]         operand_slot;
  logic               operand_clk;

  assign next_operand_valid = lag_valid;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= next_operand_valid;
    end
  end

  mf_clock_gate operand_gate (
    .clk         (unit_clk),
    .enable      (lag_valid),
    .test_enable (test_enable),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_re       <= lag_re;
    operand_im       <= lag_im;
    operand_index    <= lag_index;
    operand_sweep    <= lag_sweep;
    operand_exponent <= lag_exponent;
    operand_slot     <= lag_slot;
  end

  // partial products
  // With re = h*256 + l (h signed high byte, l unsigned low byte) the square
  // is h*h*2^16 + h*l*2^9 + l*l, so every product is only 8 by 8 bits.
  logic               next_partial_valid;
  logic [14:0]        partial_re_high;
  logic signed [15:0] partial_re_cross;
  logic [15:0]        partial_re_low;
  logic [14:0]        partial_im_high;
  logic signed [15:0] partial_im_cross;
  logic [15:0]        partial_im_low;
  logic [8:0]         partial_index;
  logic               partial_sweep;
  logic               partial_clk;
  logic signed [7:0]  re_high;
  logic signed [8:0]  re_low;
  logic signed [7:0]  im_high;
  logic signed [8:0]  im_low;

  assign re_high = operand_re[15:8];
  assign re_low  = {1'b0, operand_re[7:0]};
  assign im_high = operand_im[15:8];
  assign im_low  = {1'b0, operand_im[7:0]};

  assign next_partial_valid = operand_valid;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= next_partial_valid;
    end
  end

  mf_clock_gate partial_gate (
    .clk         (unit_clk),
    .enable      (operand_valid),
    .test_enable (test_enable),
    .gated_clk   (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial_re_high  <= 15'(re_high * re_high);
    partial_re_cross <= 16'(re_high * re_low);
    partial_re_low   <= 16'(re_low * re_low);
    partial_im_high  <= 15'(im_high * im_high);
    partial_im_cross <= 16'(im_high * im_low);
    partial_im_low   <= 16'(im_low * im_low);
    partial_index    <= operand_index;
    partial_sweep    <= operand_sweep;
  end

  // magnitude
  // The cross terms are signed, so the sum is formed modulo 2^32. The true
  // result lies in 0 to 2^31 and comes out exact.
  logic        next_magnitude_valid;
  logic [31:0] magnitude;
  logic [31:0] next_magnitude;
  logic [8:0]  magnitude_index;
  logic        magnitude_sweep;
  logic        magnitude_clk;

  assign next_magnitude = ({17'd0, partial_re_high} << 16)
                        + ({17'd0, partial_im_high} << 16)
                        + (32'(partial_re_cross) << 9)
                        + (32'(partial_im_cross) << 9)
                        + {16'd0, partial_re_low}
                        + {16'd0, partial_im_low};

  assign next_magnitude_valid = partial_valid;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude_valid <= 1'b0;
    end else begin
      magnitude_valid <= next_magnitude_valid;
    end
  end

  mf_clock_gate magnitude_gate (
    .clk         (unit_clk),
    .enable      (partial_valid),
    .test_enable (test_enable),
    .gated_clk   (magnitude_clk)
  );

  always_ff @(posedge magnitude_clk) begin
    magnitude       <= next_magnitude;
    magnitude_index <= partial_index;
    magnitude_sweep <= partial_sweep;
  end

  // threshold shift and mantissa
  logic              shift_first;
  logic signed [7:0] shift;
  logic [23:0]       shift_mantissa;
  logic [1:0]        sweep_slot;
  logic              shift_clk;

  assign shift_first = operand_valid && operand_index == 9'd0;

  mf_clock_gate shift_gate (
    .clk         (unit_clk),
    .enable      (shift_first),
    .test_enable (test_enable),
    .gated_clk   (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    shift          <= $signed({1'b0, operand_exponent, 1'b0}) - $signed({1'b0, slot_thr_exponent[operand_slot]});
    shift_mantissa <= slot_thr_mantissa[operand_slot];
    sweep_slot     <= operand_slot;
  end

  // effective threshold
  // A negative shift moves the mantissa left by up to 127 bits. Anything that
  // reaches 2^32 is kept as a separate flag, because no magnitude can pass it.
  // The register loads together with the sweep's lag 0 magnitude, after the
  // previous sweep's last judgement.
  logic        threshold_first;
  logic [7:0]  left_shift;
  logic [54:0] left_value;
  logic [31:0] next_threshold;
  logic        next_unreachable;
  logic [31:0] threshold;
  logic        unreachable;
  logic        threshold_clk;

  assign threshold_first = partial_valid && partial_index == 9'd0;
  assign left_shift      = 8'(-shift);
  assign left_value      = {31'd0, shift_mantissa} << left_shift[4:0];

  always_comb begin
    if (shift >= 0) begin
      next_threshold   = shift >= 24 ? 32'd0 : 32'(shift_mantissa >> shift[4:0]);
      next_unreachable = 1'b0;
    end else if (left_shift >= 8'd32) begin
      next_threshold   = 32'd0;
      next_unreachable = shift_mantissa != 24'd0;
    end else begin
      next_threshold   = left_value[31:0];
      next_unreachable = left_value[54:32] != 23'd0;
    end
  end

  mf_clock_gate threshold_gate (
    .clk         (unit_clk),
    .enable      (threshold_first),
    .test_enable (test_enable),
    .gated_clk   (threshold_clk)
  );

  always_ff @(posedge threshold_clk) begin
    threshold   <= next_threshold;
    unreachable <= next_unreachable;
  end

  // local maximum window
  logic [31:0] current_magnitude;
  logic [31:0] previous_magnitude;
  logic [8:0]  current_lag;
  logic [8:0]  previous_lag;
  logic        window_clk;
  logic        is_peak;

  assign is_peak = magnitude_index >= 9'd2
                && current_magnitude > previous_magnitude
                && current_magnitude >= magnitude
                && current_magnitude > threshold
                && !unreachable;

  mf_clock_gate window_gate (
    .clk         (unit_clk),
    .enable      (magnitude_valid),
    .test_enable (test_enable),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    previous_magnitude <= current_magnitude;
    current_magnitude  <= magnitude;
    previous_lag       <= current_lag;
    current_lag        <= magnitude_index;
  end

  // list control
  // The judged lag has moved into the previous slot of the window by the time
  // it is inserted.
  logic next_candidate_up;
  logic next_candidate_down;
  logic next_clear_up;
  logic next_clear_down;
  logic next_lists_complete;
  logic next_pair_start;

  always_comb begin
    next_candidate_up   = magnitude_valid && !magnitude_sweep && is_peak;
    next_candidate_down = magnitude_valid && magnitude_sweep && is_peak;
    next_clear_up       = magnitude_valid && !magnitude_sweep && magnitude_index == 9'd0;
    next_clear_down     = magnitude_valid && magnitude_sweep && magnitude_index == 9'd0;
    next_lists_complete = magnitude_valid && magnitude_sweep && magnitude_index == LAST_LAG;
    next_pair_start     = lists_complete;
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_up   <= 1'b0;
      candidate_down <= 1'b0;
      clear_up       <= 1'b0;
      clear_down     <= 1'b0;
      lists_complete <= 1'b0;
      pair_start     <= 1'b0;
    end else begin
      candidate_up   <= next_candidate_up;
      candidate_down <= next_candidate_down;
      clear_up       <= next_clear_up;
      clear_down     <= next_clear_down;
      lists_complete <= next_lists_complete;
      pair_start     <= next_pair_start;
    end
  end

  assign pair_slot = sweep_slot;

  mf_peak_list #(
    .DEPTH (PEAK_DEPTH)
  ) up_list (
    .clk              (unit_clk),
    .rst_n            (rst_n),
    .test_enable      (test_enable),
    .free_clk         (clk),
    .coarse_enable    (coarse_enable),
    .clear            (clear_up),
    .insert_valid     (candidate_up),
    .insert_lag       (previous_lag),
    .insert_magnitude (previous_magnitude),
    .entry_valid      (up_valid),
    .entry_lag        (up_lag)
  );

  mf_peak_list #(
    .DEPTH (PEAK_DEPTH)
  ) down_list (
    .clk              (unit_clk),
    .rst_n            (rst_n),
    .test_enable      (test_enable),
    .free_clk         (clk),
    .coarse_enable    (coarse_enable),
    .clear            (clear_down),
    .insert_valid     (candidate_down),
    .insert_lag       (previous_lag),
    .insert_magnitude (previous_magnitude),
    .entry_valid      (down_valid),
    .entry_lag        (down_lag)
  );

  // block interlock
  logic next_backend_idle;

  always_comb begin
    next_backend_idle = backend_idle;
    if (lag_valid && !lag_sweep && lag_index == 9'd0) begin
      next_backend_idle = 1'b0;
    end else if (pairing_done) begin
      next_backend_idle = 1'b1;
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      backend_idle <= 1'b1;
    end else begin
      backend_idle <= next_backend_idle;
    end
  end

  // The lists are read by pairing until it is done, so a new up sweep must
  // wait for backend_idle.
  assert property (@(posedge clk) disable iff (!rst_n)
    !(lag_valid && !lag_sweep && lag_index == 9'd0 && !backend_idle));

  // closed coarse gate
  assert property (@(posedge clk) disable iff (!rst_n)
    (!coarse_enable && !test_enable) |->
      (!lag_valid && !operand_valid && !partial_valid && !shift_first && !threshold_first && !magnitude_valid
       && {next_operand_valid, next_partial_valid, next_magnitude_valid}
          == {operand_valid, partial_valid, magnitude_valid}
       && {next_candidate_up, next_candidate_down, next_clear_up, next_clear_down, next_lists_complete, next_pair_start}
          == {candidate_up, candidate_down, clear_up, clear_down, lists_complete, pair_start}
       && next_backend_idle == backend_idle));

endmodule
