// Forward engine: 512-point DIF FFT in place, then the product pass
//
// Pass 0 takes the loader's pairs (old n, new n) as they arrive and writes
// both outputs, and passes 1 to 8 read and write forward_bank0/1 with one
// butterfly per cycle and a full drain between passes. The product pass
// multiplies every index by the conjugate down bin in place while the inverse
// engine runs the same steps in lockstep for the up bin. The RAM then holds
// the down products until the inverse engine's down sweep has read them
// through our read ports, and only then do we take the next block.
module mf_forward_engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // loader
  input  logic        load_valid,
  input  logic [7:0]  load_index,
  input  logic [31:0] load_old,
  input  logic [31:0] load_new,
  input  logic        load_last,
  input  logic [1:0]  load_slot,
  input  logic        load_abort,
  output logic        forward_idle,

  // forward RAM
  output logic        forward_bank0_rd_en,
  output logic [7:0]  forward_bank0_rd_addr,
  input  logic [31:0] forward_bank0_rd_data,
  output logic        forward_bank0_wr_en,
  output logic [7:0]  forward_bank0_wr_addr,
  output logic [31:0] forward_bank0_wr_data,
  output logic        forward_bank1_rd_en,
  output logic [7:0]  forward_bank1_rd_addr,
  input  logic [31:0] forward_bank1_rd_data,
  output logic        forward_bank1_wr_en,
  output logic [7:0]  forward_bank1_wr_addr,
  output logic [31:0] forward_bank1_wr_data,

  // replica bank and slot release
  output logic        replica_rd_en,
  output logic        replica_rd_bank,
  output logic [8:0]  replica_rd_addr,
  input  logic [63:0] replica_rd_data,
  input  logic [2:0]  slot_waveform,
  output logic        product_done_valid,
  output logic [1:0]  product_done_slot,

  // inverse engine
  input  logic        product_ready,
  output logic        product_start,
  output logic [1:0]  product_slot,
  output logic [1:0]  product_shift,
  output logic [5:0]  product_exponent,
  output logic [1:0]  down_class,
  input  logic        down_start
);

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    FLUSH,
    READ,
    DRAIN,
    WAIT_PRODUCT,
    HOLD,
    DOWN_READ
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        product_phase;
  logic        product_phase_next;
  logic [3:0]  pass_number;
  logic [3:0]  pass_number_next;
  logic [1:0]  slot;
  logic [1:0]  slot_next;
  logic [1:0]  shift;
  logic [1:0]  shift_next;
  logic        product_done_valid_next;
  logic [5:0]  exponent;
  logic [1:0]  pass_class;

  logic [8:0]  read_count;
  logic        load_accept;
  logic        load_first;
  logic        issue;
  logic        issue_butterfly;
  logic        last_read;
  logic        pass_begin;
  logic        drained;
  logic        pipeline_empty;

  logic [2:0]  read_valid;
  logic [2:0]  read_valid_next;
  logic        load_stage_valid;
  logic        load_stage_valid_next;
  logic        butterfly_busy;
  logic        butterfly_steady;
  logic        class_steady;
  logic        result_valid;
  logic [31:0] result_upper;
  logic [31:0] result_lower;

  assign load_accept     = load_valid && (state == IDLE || state == LOAD);
  assign load_first      = load_valid && state == IDLE;
  assign issue           = state == READ || state == DOWN_READ;
  assign issue_butterfly = state == READ;
  assign pass_begin      = issue_butterfly && read_count == 9'd0;
  assign drained         = !(|read_valid) && !load_stage_valid && !butterfly_busy;
  assign pipeline_empty  = drained && !result_valid;

  // coarse gate
  // WAIT_PRODUCT and HOLD count as idle, because the engine only waits there
  // with its pipeline empty. The gate opens again on product_start and
  // down_start, the same terms that end the wait. product_done_valid rises on
  // the edge into HOLD and keeps the gate open for the edge on which it falls.
  logic coarse_enable;
  logic unit_clk;
  logic engine_busy;

  assign engine_busy   = !(state == IDLE || state == WAIT_PRODUCT || state == HOLD);
  assign coarse_enable = engine_busy || load_valid || load_abort || product_start || down_start
                      || product_done_valid || !pipeline_empty;

  mf_clock_gate coarse_gate (
    .clk         (clk),
    .enable      (coarse_enable),
    .test_enable (test_enable),
    .gated_clk   (unit_clk)
  );

  // control
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (load_valid && load_abort) begin
          state_next = FLUSH;
        end else if (load_valid) begin
          state_next = LOAD;
        end
      end
      LOAD: begin
        if (load_abort) begin
          state_next = FLUSH;
        end else if (load_valid && load_last) begin
          state_next = DRAIN;
        end
      end
      FLUSH: begin
        if (pipeline_empty) begin
          state_next = IDLE;
        end
      end
      READ: begin
        if (last_read) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (drained) begin
          if (product_phase) begin
            state_next = HOLD;
          end else if (pass_number == 4'd8) begin
            state_next = WAIT_PRODUCT;
          end else begin
            state_next = READ;
          end
        end
      end
      WAIT_PRODUCT: begin
        if (product_ready) begin
          state_next = READ;
        end
      end
      HOLD: begin
        if (down_start) begin
          state_next = DOWN_READ;
        end
      end
      DOWN_READ: begin
        if (last_read) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  always_comb begin
    product_phase_next      = product_phase;
    pass_number_next        = pass_number;
    slot_next               = slot;
    shift_next              = shift;
    product_done_valid_next = state == DRAIN && drained && product_phase;
    if (load_first) begin
      slot_next        = load_slot;
      pass_number_next = 4'd0;
      shift_next       = 2'd2;
    end
    if (state == DRAIN && drained && !product_phase && pass_number != 4'd8) begin
      pass_number_next = pass_number + 4'd1;
    end
    if (product_start) begin
      product_phase_next = 1'b1;
    end
    if (state == DRAIN && drained && product_phase) begin
      product_phase_next = 1'b0;
    end
    if (pass_begin) begin
      shift_next = pass_class;
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      state              <= IDLE;
      product_phase      <= 1'b0;
      pass_number        <= 4'd0;
      slot               <= 2'd0;
      shift              <= 2'd0;
      product_done_valid <= 1'b0;
    end else begin
      state              <= state_next;
      product_phase      <= product_phase_next;
      pass_number        <= pass_number_next;
      slot               <= slot_next;
      shift              <= shift_next;
      product_done_valid <= product_done_valid_next;
    end
  end

  assign forward_idle = state == IDLE;

  // block exponent
  logic exponent_enable;
  logic exponent_clk;

  assign exponent_enable = load_first || pass_begin;

  mf_clock_gate exponent_gate (
    .clk         (unit_clk),
    .enable      (exponent_enable),
    .test_enable (test_enable),
    .gated_clk   (exponent_clk)
  );

  always_ff @(posedge exponent_clk or negedge rst_n) begin
    if (!rst_n) begin
      exponent <= 6'd0;
    end else if (load_first) begin
      exponent <= 6'd2;
    end else begin
      exponent <= exponent + 6'(pass_class);
    end
  end

  // read counter, also counts pairs during pass 0
  logic       read_count_clear;
  logic       read_count_enable;
  logic       read_count_clk;

  assign last_read         = product_phase ? read_count == 9'd511 : read_count[7:0] == 8'd255;
  assign read_count_clear  = (load_accept && load_last) || (issue && last_read) || (state == FLUSH && pipeline_empty);
  assign read_count_enable = load_accept || issue || read_count_clear;

  mf_clock_gate read_count_gate (
    .clk         (unit_clk),
    .enable      (read_count_enable),
    .test_enable (test_enable),
    .gated_clk   (read_count_clk)
  );

  always_ff @(posedge read_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_count <= 9'd0;
    end else if (read_count_clear) begin
      read_count <= 9'd0;
    end else begin
      read_count <= read_count + 9'd1;
    end
  end

  // read requests
  logic [1:0] read_enable;
  logic [7:0] read_bank0_address;
  logic [7:0] read_bank1_address;
  logic       read_upper_bank;
  logic [7:0] read_twiddle_index;

  mf_pass_address read_address (
    .count         (read_count),
    .pass_number   (state == DOWN_READ ? 4'd0 : pass_number),
    .inverse       (state == DOWN_READ),
    .product       (product_phase),
    .bank_enable   (read_enable),
    .bank0_address (read_bank0_address),
    .bank1_address (read_bank1_address),
    .upper_bank    (read_upper_bank),
    .twiddle_index (read_twiddle_index)
  );

  assign forward_bank0_rd_en   = issue && read_enable[0];
  assign forward_bank0_rd_addr = read_bank0_address;
  assign forward_bank1_rd_en   = issue && read_enable[1];
  assign forward_bank1_rd_addr = read_bank1_address;

  always_comb begin
    for (int bit_index = 0; bit_index < 9; bit_index++) begin
      replica_rd_addr[bit_index] = read_count[8 - bit_index];
    end
  end

  assign replica_rd_en   = issue_butterfly && product_phase;
  assign replica_rd_bank = slot_waveform[slot];

  // read pipeline, three cycles to the read data register
  logic [7:0] twiddle_index1;
  logic [7:0] twiddle_index2;
  logic       upper_bank1;
  logic       upper_bank2;
  logic       stage1_clk;
  logic       stage2_clk;

  assign read_valid_next = {read_valid[1:0], issue_butterfly};

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 3'b000;
    end else begin
      read_valid <= read_valid_next;
    end
  end

  mf_clock_gate stage1_gate (
    .clk         (unit_clk),
    .enable      (issue_butterfly),
    .test_enable (test_enable),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    twiddle_index1 <= read_twiddle_index;
    upper_bank1    <= read_upper_bank;
  end

  mf_clock_gate stage2_gate (
    .clk         (unit_clk),
    .enable      (read_valid[0]),
    .test_enable (test_enable),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    twiddle_index2 <= twiddle_index1;
    upper_bank2    <= upper_bank1;
  end

  // loaded pairs, registered so that they line up with RAM read data
  logic [31:0] load_old_q;
  logic [31:0] load_new_q;
  logic        load_clk;

  mf_clock_gate load_gate (
    .clk         (unit_clk),
    .enable      (load_accept),
    .test_enable (test_enable),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk) begin
    load_old_q <= load_old;
    load_new_q <= load_new;
  end

  assign load_stage_valid_next = load_accept;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      load_stage_valid <= 1'b0;
    end else begin
      load_stage_valid <= load_stage_valid_next;
    end
  end

  // Operand selects are one-hot over the load register, bank 0 and bank 1 and
  // come from flops, so the wide muxes ahead of the subtractor see no decode.
  logic [2:0] upper_select;
  logic [2:0] lower_select;
  logic       select_enable;
  logic       select_clk;

  assign select_enable = load_accept || read_valid[1];

  mf_clock_gate select_gate (
    .clk         (unit_clk),
    .enable      (select_enable),
    .test_enable (test_enable),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    if (load_accept) begin
      upper_select <= 3'b001;
      lower_select <= 3'b001;
    end else begin
      upper_select <= upper_bank2 ? 3'b100 : 3'b010;
      lower_select <= product_phase ? 3'b000 : (upper_bank2 ? 3'b010 : 3'b100);
    end
  end

  // twiddle, looked up one cycle before the operand registers
  logic [15:0] rom_cosine;
  logic [15:0] rom_sine;
  logic        loading;
  logic        rom_enable;

  assign loading    = state == IDLE || state == LOAD;
  assign rom_enable = load_accept || (read_valid[1] && !product_phase);

  mf_twiddle_rom twiddle_rom (
    .clk         (unit_clk),
    .test_enable (test_enable),
    .enable      (rom_enable),
    .index       (loading ? read_count[7:0] : twiddle_index2),
    .conjugate   (1'b0),
    .cosine      (rom_cosine),
    .sine        (rom_sine)
  );

  // operands
  logic [31:0] operand_upper;
  logic [31:0] operand_lower;
  logic [15:0] operand_cosine;
  logic [15:0] operand_sine;
  logic        butterfly_valid;

  assign butterfly_valid = load_stage_valid || read_valid[2];

  always_comb begin
    operand_upper = ({32{upper_select[0]}} & load_old_q)
                  | ({32{upper_select[1]}} & forward_bank0_rd_data)
                  | ({32{upper_select[2]}} & forward_bank1_rd_data);
    operand_lower = ({32{lower_select[0]}} & load_new_q)
                  | ({32{lower_select[1]}} & forward_bank0_rd_data)
                  | ({32{lower_select[2]}} & forward_bank1_rd_data);
    operand_cosine = product_phase ? replica_rd_data[47:32] : rom_cosine;
    operand_sine   = product_phase ? replica_rd_data[63:48] : rom_sine;
  end

  mf_butterfly butterfly (
    .clk         (unit_clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .in_valid    (butterfly_valid),
    .inverse     (1'b0),
    .shift       (shift),
    .upper_in    (operand_upper),
    .lower_in    (operand_lower),
    .cosine      (operand_cosine),
    .sine        (operand_sine),
    .busy        (butterfly_busy),
    .steady      (butterfly_steady),
    .out_valid   (result_valid),
    .upper_out   (result_upper),
    .lower_out   (result_lower)
  );

  // write back in place
  logic [8:0] write_count;
  logic       last_write;
  logic       write_count_clear;
  logic       write_count_enable;
  logic       write_count_clk;
  logic [1:0] write_enable;
  logic [7:0] write_bank0_address;
  logic [7:0] write_bank1_address;
  logic       write_upper_bank;

  assign last_write         = product_phase ? write_count == 9'd511 : write_count[7:0] == 8'd255;
  assign write_count_clear  = (result_valid && last_write) || (state == FLUSH && pipeline_empty);
  assign write_count_enable = result_valid || write_count_clear;

  mf_clock_gate write_count_gate (
    .clk         (unit_clk),
    .enable      (write_count_enable),
    .test_enable (test_enable),
    .gated_clk   (write_count_clk)
  );

  always_ff @(posedge write_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_count <= 9'd0;
    end else if (write_count_clear) begin
      write_count <= 9'd0;
    end else begin
      write_count <= write_count + 9'd1;
    end
  end

  mf_pass_address write_address (
    .count         (write_count),
    .pass_number   (pass_number),
    .inverse       (1'b0),
    .product       (product_phase),
    .bank_enable   (write_enable),
    .bank0_address (write_bank0_address),
    .bank1_address (write_bank1_address),
    .upper_bank    (write_upper_bank),
    .twiddle_index ()
  );

  assign forward_bank0_wr_en   = result_valid && write_enable[0];
  assign forward_bank0_wr_addr = write_bank0_address;
  assign forward_bank0_wr_data = (!write_upper_bank && !product_phase) ? result_upper : result_lower;
  assign forward_bank1_wr_en   = result_valid && write_enable[1];
  assign forward_bank1_wr_addr = write_bank1_address;
  assign forward_bank1_wr_data = (write_upper_bank && !product_phase) ? result_upper : result_lower;

  // class of the values written, kept through HOLD for the down sweep
  mf_class_tracker class_tracker (
    .clk           (unit_clk),
    .rst_n         (rst_n),
    .clear         (load_first || pass_begin),
    .sample        (result_valid),
    .include_upper (!product_phase),
    .include_lower (1'b1),
    .upper         (result_upper),
    .lower         (result_lower),
    .pass_class    (pass_class),
    .steady        (class_steady)
  );

  // inverse engine handshake
  assign product_start     = state == WAIT_PRODUCT && product_ready;
  assign product_slot      = slot;
  assign product_shift     = pass_class;
  assign product_exponent  = exponent + 6'(pass_class);
  assign down_class        = pass_class;
  assign product_done_slot = slot;

  // With the coarse gate closed, every fine gate below it must be closed and
  // every directly clocked flop must hold, which keeps the gate proof one
  // cycle deep.
  assert property (@(posedge clk) disable iff (!rst_n)
    (!coarse_enable && !test_enable) |->
      !(exponent_enable || read_count_enable || issue_butterfly || read_valid[0] || load_accept
        || select_enable || rom_enable || butterfly_valid || butterfly_busy || write_count_enable)
      && state_next == state && product_phase_next == product_phase && pass_number_next == pass_number
      && slot_next == slot && shift_next == shift && product_done_valid_next == product_done_valid
      && read_valid_next == read_valid && load_stage_valid_next == load_stage_valid
      && butterfly_steady && class_steady);

  // The write addresses of pass 0 count pairs, so the loader must send n in order.
  always @(posedge clk) begin
    if (rst_n) begin
      if (load_accept) begin
        assert (load_index == read_count[7:0]);
      end
      if (load_valid || load_abort) begin
        assert (loading);
      end
      if (down_start) begin
        assert (state == HOLD);
      end
    end
  end

endmodule
