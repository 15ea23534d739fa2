// Loader: block framing, overlap store and the pair stream into the forward engine
//
// Each popped beat of a block is sample n. At even n we read the beam's word
// n/2 from the overlap store, and at odd n we write the word back with the two
// new samples, so the single port does one access per beat. The beat travels
// three stages until the read data is there and then leaves as the pair
// (old n, new n). A framing error turns the beat into an abort instead.
module mf_loader (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        fifo_valid,
  input  logic [31:0] fifo_data,
  input  logic [2:0]  fifo_beam,
  input  logic        fifo_last,
  output logic        fifo_ready,
  input  logic        forward_idle,
  output logic        load_valid,
  output logic [7:0]  load_index,
  output logic [31:0] load_old,
  output logic [31:0] load_new,
  output logic        load_last,
  output logic [1:0]  load_slot,
  output logic        load_abort,
  output logic        discard_valid,
  output logic [1:0]  discard_slot,
  output logic        framing_error,
  output logic        overlap0_req_en,
  output logic        overlap0_req_we,
  output logic [8:0]  overlap0_req_addr,
  output logic [63:0] overlap0_req_wdata,
  input  logic [63:0] overlap0_rd_data,
  output logic        overlap1_req_en,
  output logic        overlap1_req_we,
  output logic [8:0]  overlap1_req_addr,
  output logic [63:0] overlap1_req_wdata,
  input  logic [63:0] overlap1_rd_data
);

  typedef enum logic [1:0] {
    WAIT_START,
    STREAM,
    DROP
  } state_t;

  state_t      state;
  state_t      next_state;
  logic [7:0]  sample_index;
  logic [2:0]  block_beam;
  logic [1:0]  block_slot;
  logic        block_history;
  logic [1:0]  slot_pointer;
  logic [7:0]  history;

  logic        first_beat;
  logic [7:0]  beat_index;
  logic [2:0]  beat_beam;
  logic        pop;
  logic        take;
  logic        end_of_block;
  logic        bad_block;
  logic        finished;
  logic        discard;
  logic        pipeline_busy;
  logic        settle;

  logic        next_discard_valid;
  logic [1:0]  next_discard_slot;
  logic        next_framing_error;
  logic        next_stage1_valid;
  logic        next_stage2_valid;
  logic        next_stage3_valid;
  logic        next_settle;
  logic        next_load_valid;
  logic        next_load_last;
  logic        next_load_abort;

  logic        overlap_access;
  logic [8:0]  overlap_address;
  logic [63:0] overlap_wdata;

  logic        stage1_valid;
  logic        stage1_abort;
  logic        stage1_last;
  logic [7:0]  stage1_index;
  logic [31:0] stage1_data;
  logic        stage2_valid;
  logic        stage2_abort;
  logic        stage2_last;
  logic [7:0]  stage2_index;
  logic [31:0] stage2_data;
  logic        stage3_valid;
  logic        stage3_abort;
  logic        stage3_last;
  logic [7:0]  stage3_index;
  logic [31:0] stage3_data;
  logic        stage3_pair;

  logic [63:0] overlap_word;
  logic [31:0] old_sample;

  logic        coarse_enable;
  logic        unit_clk;
  logic        block_clk;
  logic        history_clk;
  logic        stage1_clk;
  logic        stage2_clk;
  logic        stage3_clk;
  logic        output_clk;

  // unit clock
  // The first term covers every pop. The others hold the gate open until the
  // pair pipeline and the discard pulse have drained.
  assign coarse_enable = (fifo_valid & ((state != WAIT_START) | forward_idle))
                       | stage1_valid | stage2_valid | stage3_valid
                       | load_valid | load_last | load_abort | settle
                       | discard_valid | framing_error;

  mf_clock_gate coarse_gate (
    .clk         (clk),
    .enable      (coarse_enable),
    .test_enable (test_enable),
    .gated_clk   (unit_clk)
  );

  // pop and framing
  // A block opens only with the pipeline drained and one quiet cycle after
  // the last pair or abort, so forward_idle already reflects the block before.
  assign pipeline_busy = stage1_valid | stage2_valid | stage3_valid | load_valid | load_abort | settle;
  assign fifo_ready    = (state != WAIT_START) | (forward_idle & ~pipeline_busy);
  assign pop           = fifo_valid & fifo_ready;

  assign first_beat   = (state == WAIT_START);
  assign beat_index   = first_beat ? 8'd0 : sample_index;
  assign beat_beam    = first_beat ? fifo_beam : block_beam;
  assign end_of_block = (beat_index == 8'd255);
  assign bad_block    = fifo_last ^ end_of_block;
  assign take         = pop & (state != DROP);
  assign finished     = take & fifo_last & end_of_block;
  assign discard      = take & bad_block;

  always_comb begin
    next_state = state;
    if (pop) begin
      if (fifo_last) begin
        next_state = WAIT_START;
      end else if (take && end_of_block) begin
        next_state = DROP;
      end else if (take) begin
        next_state = STREAM;
      end
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= WAIT_START;
    end else begin
      state <= next_state;
    end
  end

  mf_clock_gate block_gate (
    .clk         (unit_clk),
    .enable      (take),
    .test_enable (test_enable),
    .gated_clk   (block_clk)
  );

  always_ff @(posedge block_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_index  <= '0;
      block_beam    <= '0;
      block_slot    <= '0;
      block_history <= 1'b0;
      slot_pointer  <= '0;
    end else begin
      sample_index <= beat_index + 8'd1;
      if (first_beat) begin
        block_beam    <= fifo_beam;
        block_slot    <= slot_pointer;
        block_history <= history[fifo_beam];
        slot_pointer  <= (slot_pointer == 2'd2) ? 2'd0 : slot_pointer + 2'd1;
      end
    end
  end

  // beam history
  mf_clock_gate history_gate (
    .clk         (unit_clk),
    .enable      (finished | discard),
    .test_enable (test_enable),
    .gated_clk   (history_clk)
  );

  always_ff @(posedge history_clk or negedge rst_n) begin
    if (!rst_n) begin
      history <= '0;
    end else begin
      history[beat_beam] <= finished;
    end
  end

  // discard
  always_comb begin
    next_discard_valid = discard;
    next_framing_error = discard;
    next_discard_slot  = discard_slot;
    if (discard) begin
      next_discard_slot = first_beat ? slot_pointer : block_slot;
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      discard_valid <= 1'b0;
      discard_slot  <= '0;
      framing_error <= 1'b0;
    end else begin
      discard_valid <= next_discard_valid;
      discard_slot  <= next_discard_slot;
      framing_error <= next_framing_error;
    end
  end

  // overlap store access
  // Sample n sits at word beam[1:0]*128 + n/2, even n in the low half. The odd
  // beat writes itself with the even beat still held in stage 1.
  assign overlap_access  = take & ~bad_block;
  assign overlap_address = {beat_beam[1:0], beat_index[7:1]};
  assign overlap_wdata   = {fifo_data, stage1_data};

  assign overlap0_req_en    = overlap_access & ~beat_beam[2];
  assign overlap0_req_we    = beat_index[0];
  assign overlap0_req_addr  = overlap_address;
  assign overlap0_req_wdata = overlap_wdata;
  assign overlap1_req_en    = overlap_access & beat_beam[2];
  assign overlap1_req_we    = beat_index[0];
  assign overlap1_req_addr  = overlap_address;
  assign overlap1_req_wdata = overlap_wdata;

  // pair pipeline
  // The abort and last bits travel with the data registers, because they are
  // read only together with their stage's valid bit and would otherwise
  // follow the FIFO head while the unit is idle.
  always_comb begin
    next_stage1_valid = take;
    next_stage2_valid = stage1_valid;
    next_stage3_valid = stage2_valid;
    next_settle       = load_valid | load_abort;
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      settle       <= 1'b0;
    end else begin
      stage1_valid <= next_stage1_valid;
      stage2_valid <= next_stage2_valid;
      stage3_valid <= next_stage3_valid;
      settle       <= next_settle;
    end
  end

  mf_clock_gate stage1_gate (
    .clk         (unit_clk),
    .enable      (pop),
    .test_enable (test_enable),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_index <= beat_index;
    stage1_data  <= fifo_data;
    stage1_abort <= bad_block;
    stage1_last  <= fifo_last & end_of_block;
  end

  mf_clock_gate stage2_gate (
    .clk         (unit_clk),
    .enable      (stage1_valid),
    .test_enable (test_enable),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_index <= stage1_index;
    stage2_data  <= stage1_data;
    stage2_abort <= stage1_abort;
    stage2_last  <= stage1_last;
  end

  mf_clock_gate stage3_gate (
    .clk         (unit_clk),
    .enable      (stage2_valid),
    .test_enable (test_enable),
    .gated_clk   (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    stage3_index <= stage2_index;
    stage3_data  <= stage2_data;
    stage3_abort <= stage2_abort;
    stage3_last  <= stage2_last;
  end

  // old sample
  // The overlap read data arrives exactly when the even beat reaches stage 3,
  // and it is still there when the odd beat follows, because the next read
  // is issued after the odd beat.
  assign overlap_word = block_beam[2] ? overlap1_rd_data : overlap0_rd_data;
  assign old_sample   = stage3_index[0] ? overlap_word[63:32] : overlap_word[31:0];
  assign stage3_pair  = stage3_valid & ~stage3_abort;

  // output register
  always_comb begin
    next_load_valid = stage3_pair;
    next_load_last  = stage3_pair & stage3_last;
    next_load_abort = stage3_valid & stage3_abort;
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      load_valid <= 1'b0;
      load_last  <= 1'b0;
      load_abort <= 1'b0;
    end else begin
      load_valid <= next_load_valid;
      load_last  <= next_load_last;
      load_abort <= next_load_abort;
    end
  end

  mf_clock_gate output_gate (
    .clk         (unit_clk),
    .enable      (stage3_pair),
    .test_enable (test_enable),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    load_index <= stage3_index;
    load_new   <= stage3_data;
    load_old   <= block_history ? old_sample : 32'd0;
  end

  assign load_slot = block_slot;

  // closed coarse gate
  assert property (@(posedge clk) disable iff (!rst_n)
    (!coarse_enable && !test_enable) |->
      (!take && !(finished | discard) && !pop && !stage1_valid && !stage2_valid && !stage3_pair
       && next_state == state
       && {next_discard_valid, next_discard_slot, next_framing_error}
          == {discard_valid, discard_slot, framing_error}
       && {next_stage1_valid, next_stage2_valid, next_stage3_valid, next_settle}
          == {stage1_valid, stage2_valid, stage3_valid, settle}
       && {next_load_valid, next_load_last, next_load_abort}
          == {load_valid, load_last, load_abort}));

endmodule
