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

  logic        block_clk;
  logic        history_clk;
  logic        stage1_clk;
  logic        stage2_clk;
  logic        stage3_clk;
  logic        output_clk;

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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= WAIT_START;
    end else if (pop) begin
      if (fifo_last) begin
        state <= WAIT_START;
      end else if (take && end_of_block) begin
        state <= DROP;
      end else if (take) begin
        state <= STREAM;
      end
    end
  end

  mf_clock_gate block_gate (
    .clk         (clk),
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
    .clk         (clk),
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
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discard_valid <= 1'b0;
      discard_slot  <= '0;
      framing_error <= 1'b0;
    end else begin
      discard_valid <= discard;
      framing_error <= discard;
      if (discard) begin
        discard_slot <= first_beat ? slot_pointer : block_slot;
      end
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
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_abort <= 1'b0;
      stage1_last  <= 1'b0;
      stage2_valid <= 1'b0;
      stage2_abort <= 1'b0;
      stage2_last  <= 1'b0;
      stage3_valid <= 1'b0;
      stage3_abort <= 1'b0;
      stage3_last  <= 1'b0;
      settle       <= 1'b0;
    end else begin
      stage1_valid <= take;
      stage1_abort <= bad_block;
      stage1_last  <= fifo_last & end_of_block;
      stage2_valid <= stage1_valid;
      stage2_abort <= stage1_abort;
      stage2_last  <= stage1_last;
      stage3_valid <= stage2_valid;
      stage3_abort <= stage2_abort;
      stage3_last  <= stage2_last;
      settle       <= load_valid | load_abort;
    end
  end

  mf_clock_gate stage1_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (test_enable),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_index <= beat_index;
    stage1_data  <= fifo_data;
  end

  mf_clock_gate stage2_gate (
    .clk         (clk),
    .enable      (stage1_valid),
    .test_enable (test_enable),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_index <= stage1_index;
    stage2_data  <= stage1_data;
  end

  mf_clock_gate stage3_gate (
    .clk         (clk),
    .enable      (stage2_valid),
    .test_enable (test_enable),
    .gated_clk   (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    stage3_index <= stage2_index;
    stage3_data  <= stage2_data;
  end

  // old sample
  // The overlap read data arrives exactly when the even beat reaches stage 3,
  // and it is still there when the odd beat follows, because the next read
  // is issued after the odd beat.
  assign overlap_word = block_beam[2] ? overlap1_rd_data : overlap0_rd_data;
  assign old_sample   = stage3_index[0] ? overlap_word[63:32] : overlap_word[31:0];
  assign stage3_pair  = stage3_valid & ~stage3_abort;

  // output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_valid <= 1'b0;
      load_last  <= 1'b0;
      load_abort <= 1'b0;
    end else begin
      load_valid <= stage3_pair;
      load_last  <= stage3_pair & stage3_last;
      load_abort <= stage3_valid & stage3_abort;
    end
  end

  mf_clock_gate output_gate (
    .clk         (clk),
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

endmodule
