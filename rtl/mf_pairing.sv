// Pairing of up and down peaks into detection words
//
// A one-hot position walks the up list, one entry per cycle, and each up entry
// takes the first allowed down entry that is not yet taken. We hold every pair
// in a pending register until the next pair or the end of the walk, so TLAST
// goes with the last word. The slot is freed once the last word (or the empty
// word of a block without pairs) is in the output slice.
module mf_pairing #(
  parameter int PEAK_DEPTH = 8
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_enable,

  input  logic                       pair_start,
  input  logic [1:0]                 pair_slot,
  input  logic [PEAK_DEPTH-1:0]      up_valid,
  input  logic [PEAK_DEPTH-1:0][8:0] up_lag,
  input  logic [PEAK_DEPTH-1:0]      down_valid,
  input  logic [PEAK_DEPTH-1:0][8:0] down_lag,

  input  logic [2:0]                 slot_waveform,
  input  logic [2:0][3:0]            slot_window,
  input  logic [2:0][15:0]           slot_scale,
  input  logic [2:0][2:0]            slot_beam,

  output logic                       word_valid,
  output logic [63:0]                word_data,
  output logic                       word_last,
  input  logic                       word_ready,

  output logic                       free_valid,
  output logic [1:0]                 free_slot,

  output logic                       slice_clk,
  output logic                       slice_clk_enable,
  input  logic                       slice_output_valid,
  input  logic                       slice_spare_valid
);

  logic advance;

  // unit clock
  // The gate also clocks the output slice, and the slice's two valid flags
  // hold it open while a word waits on m_axis. free_valid rises on the edge
  // where flush falls, and needs a term of its own to fall again.
  logic                  coarse_enable;
  logic                  unit_clk;
  logic [PEAK_DEPTH-1:0] position;
  logic                  up_entry_valid;
  logic                  match_step;
  logic                  match_found;
  logic                  match_last;
  logic                  flush;

  assign coarse_enable = pair_start | (position != '0) | up_entry_valid
                       | match_step | match_found | match_last | flush | free_valid
                       | slice_output_valid | slice_spare_valid;

  mf_clock_gate coarse_gate (
    .clk         (clk),
    .enable      (coarse_enable),
    .test_enable (test_enable),
    .gated_clk   (unit_clk)
  );

  assign slice_clk        = unit_clk;
  assign slice_clk_enable = coarse_enable;

  // block settings
  logic               block_waveform;
  logic [3:0]         block_window;
  logic signed [15:0] block_scale;
  logic [2:0]         block_beam;
  logic               settings_clk;

  mf_clock_gate settings_gate (
    .clk         (unit_clk),
    .enable      (pair_start),
    .test_enable (test_enable),
    .gated_clk   (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    block_waveform <= slot_waveform[pair_slot];
    block_window   <= slot_window[pair_slot];
    block_scale    <= slot_scale[pair_slot];
    block_beam     <= slot_beam[pair_slot];
    free_slot      <= pair_slot;
  end

  // walk over the up list
  logic [PEAK_DEPTH-1:0] next_position;

  always_comb begin
    next_position = position;
    if (pair_start) begin
      next_position = PEAK_DEPTH'(1);
    end else if (advance) begin
      next_position = position << 1;
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
    end else begin
      position <= next_position;
    end
  end

  // up entry register
  logic       next_up_entry_valid;
  logic       up_entry_last;
  logic       up_entry_present;
  logic [8:0] up_entry_lag;
  logic [8:0] selected_up_lag;
  logic       up_entry_clk;
  logic       up_entry_load;

  always_comb begin
    selected_up_lag = '0;
    for (int i = 0; i < PEAK_DEPTH; i++) begin
      selected_up_lag |= position[i] ? up_lag[i] : 9'd0;
    end
  end

  assign up_entry_load = advance && position != '0;

  always_comb begin
    next_up_entry_valid = up_entry_valid;
    if (advance) begin
      next_up_entry_valid = position != '0;
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      up_entry_valid <= 1'b0;
    end else begin
      up_entry_valid <= next_up_entry_valid;
    end
  end

  mf_clock_gate up_entry_gate (
    .clk         (unit_clk),
    .enable      (up_entry_load),
    .test_enable (test_enable),
    .gated_clk   (up_entry_clk)
  );

  always_ff @(posedge up_entry_clk) begin
    up_entry_lag     <= selected_up_lag;
    up_entry_present <= (position & up_valid) != '0;
    up_entry_last    <= position[PEAK_DEPTH-1];
  end

  // compare with every down entry
  logic [PEAK_DEPTH-1:0]       allowed;
  logic [PEAK_DEPTH-1:0]       first;
  logic [PEAK_DEPTH-1:0]       taken;
  logic [PEAK_DEPTH-1:0]       next_taken;
  logic [PEAK_DEPTH-1:0][9:0]  sum;
  logic [PEAK_DEPTH-1:0][9:0]  difference;
  logic [9:0]                  selected_sum;
  logic [4:0]                  selected_difference;
  logic                        found;

  always_comb begin
    for (int j = 0; j < PEAK_DEPTH; j++) begin
      sum[j]        = {1'b0, up_entry_lag} + {1'b0, down_lag[j]};
      difference[j] = {1'b0, up_entry_lag} - {1'b0, down_lag[j]};
      allowed[j]    = up_entry_present
                   && down_valid[j]
                   && !taken[j]
                   && $signed(difference[j]) <= $signed({6'd0, block_window})
                   && $signed(difference[j]) >= -$signed({6'd0, block_window})
                   && sum[j] >= 10'd14
                   && sum[j] <= 10'd529;
    end
    first = allowed & (~allowed + PEAK_DEPTH'(1));
    found = allowed != '0;
    selected_sum        = '0;
    selected_difference = '0;
    for (int j = 0; j < PEAK_DEPTH; j++) begin
      selected_sum        |= first[j] ? sum[j] : 10'd0;
      selected_difference |= first[j] ? difference[j][4:0] : 5'd0;
    end
  end

  always_comb begin
    next_taken = taken;
    if (pair_start) begin
      next_taken = '0;
    end else if (advance && up_entry_valid) begin
      next_taken = taken | first;
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      taken <= '0;
    end else begin
      taken <= next_taken;
    end
  end

  // match register
  logic              next_match_step;
  logic              next_match_found;
  logic              next_match_last;
  logic [9:0]        match_sum;
  logic signed [4:0] match_difference;
  logic signed [15:0] match_scale;
  logic              match_clk;
  logic              match_load;

  assign match_load = advance && up_entry_valid && found;

  always_comb begin
    next_match_step  = match_step;
    next_match_found = match_found;
    next_match_last  = match_last;
    if (advance) begin
      next_match_step  = up_entry_valid;
      next_match_found = up_entry_valid && found;
      next_match_last  = up_entry_valid && up_entry_last;
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      match_step  <= 1'b0;
      match_found <= 1'b0;
      match_last  <= 1'b0;
    end else begin
      match_step  <= next_match_step;
      match_found <= next_match_found;
      match_last  <= next_match_last;
    end
  end

  mf_clock_gate match_gate (
    .clk         (unit_clk),
    .enable      (match_load),
    .test_enable (test_enable),
    .gated_clk   (match_clk)
  );

  // The scale is copied with each match, so that the Doppler multiplier's
  // operands change only when a pair is found.
  always_ff @(posedge match_clk) begin
    match_sum        <= selected_sum;
    match_difference <= selected_difference;
    match_scale      <= block_scale;
  end

  // pending word
  logic               pending_valid;
  logic [9:0]         pending_sum;
  logic [4:0]         pending_difference;
  logic signed [20:0] pending_doppler;
  logic               pending_edge;
  logic               pending_clk;
  logic               pending_load;
  logic               accepted;
  logic               next_pending_valid;
  logic               next_flush;
  logic               next_free_valid;

  assign pending_load = advance && match_step && match_found;

  mf_clock_gate pending_gate (
    .clk         (unit_clk),
    .enable      (pending_load),
    .test_enable (test_enable),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_sum        <= match_sum;
    pending_difference <= match_difference;
    pending_doppler    <= match_difference * match_scale;
    pending_edge       <= match_sum == 10'd14
                       || match_sum == 10'd15
                       || match_sum == 10'd528
                       || match_sum == 10'd529;
  end

  // A word leaves the pending register when the next pair replaces it, or
  // with TLAST in the flush cycle after the walk.
  assign word_valid = (match_step && match_found && pending_valid) || flush;
  assign word_last  = flush;
  assign advance    = !word_valid || word_ready;
  assign accepted   = flush && word_ready;

  always_comb begin
    word_data        = '0;
    word_data[38:36] = block_beam;
    word_data[39]    = block_waveform;
    word_data[41]    = !pending_valid;
    if (pending_valid) begin
      word_data[9:0]   = pending_sum;
      word_data[14:10] = pending_difference;
      word_data[35:15] = pending_doppler;
      word_data[40]    = pending_edge;
    end
  end

  always_comb begin
    next_pending_valid = pending_valid;
    next_flush         = flush;
    if (accepted) begin
      next_pending_valid = 1'b0;
    end else if (pending_load) begin
      next_pending_valid = 1'b1;
    end
    if (accepted) begin
      next_flush = 1'b0;
    end else if (advance && match_step && match_last) begin
      next_flush = 1'b1;
    end
    next_free_valid = accepted;
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      flush         <= 1'b0;
      free_valid    <= 1'b0;
    end else begin
      pending_valid <= next_pending_valid;
      flush         <= next_flush;
      free_valid    <= next_free_valid;
    end
  end

  // one block at a time
  assert property (@(posedge clk) disable iff (!rst_n)
    !(pair_start && (position != '0 || up_entry_valid || match_step || flush)));

  // closed coarse gate
  assert property (@(posedge clk) disable iff (!rst_n)
    (!coarse_enable && !test_enable) |->
      (!pair_start && !up_entry_load && !match_load && !pending_load
       && next_position == position && next_up_entry_valid == up_entry_valid && next_taken == taken
       && {next_match_step, next_match_found, next_match_last} == {match_step, match_found, match_last}
       && {next_pending_valid, next_flush, next_free_valid} == {pending_valid, flush, free_valid}));

endmodule
