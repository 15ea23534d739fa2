// Inverse engine: up products, then the up and down DIT sweeps
//
// The product pass runs in lockstep with the forward engine, which issues the
// RAM and replica reads, and we write X * conj(U) into inverse_bank0/1. The up
// sweep then runs nine DIT passes on our own RAM. The down sweep reads its
// first pass from the forward RAM, again through the forward engine's read
// ports, and continues here. The last pass of each sweep streams lags 0 to 255
// to the detector and parks lags 256 to 274 in the edge buffer, which drains
// right after lag 255.
module mf_inverse_engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        backend_idle,

  // inverse RAM
  output logic        inverse_bank0_rd_en,
  output logic [7:0]  inverse_bank0_rd_addr,
  input  logic [31:0] inverse_bank0_rd_data,
  output logic        inverse_bank0_wr_en,
  output logic [7:0]  inverse_bank0_wr_addr,
  output logic [31:0] inverse_bank0_wr_data,
  output logic        inverse_bank1_rd_en,
  output logic [7:0]  inverse_bank1_rd_addr,
  input  logic [31:0] inverse_bank1_rd_data,
  output logic        inverse_bank1_wr_en,
  output logic [7:0]  inverse_bank1_wr_addr,
  output logic [31:0] inverse_bank1_wr_data,

  // forward RAM and replica read data, requested by the forward engine
  input  logic [31:0] forward_bank0_rd_data,
  input  logic [31:0] forward_bank1_rd_data,
  input  logic [63:0] replica_rd_data,

  // forward engine
  output logic        product_ready,
  input  logic        product_start,
  input  logic [1:0]  product_slot,
  input  logic [1:0]  product_shift,
  input  logic [5:0]  product_exponent,
  input  logic [1:0]  down_class,
  output logic        down_start,

  // lags to the detector
  output logic        lag_valid,
  output logic [8:0]  lag_index,
  output logic [15:0] lag_re,
  output logic [15:0] lag_im,
  output logic        lag_sweep,
  output logic [5:0]  lag_exponent,
  output logic [1:0]  lag_slot
);

  typedef enum logic [1:0] {
    IDLE,
    READ,
    DRAIN,
    FINISH
  } state_t;

  typedef enum logic [1:0] {
    PRODUCT,
    UP,
    DOWN
  } phase_t;

  state_t      state;
  state_t      state_next;
  phase_t      phase;
  phase_t      phase_next;
  logic [3:0]  pass_number;
  logic [3:0]  pass_number_next;
  logic [1:0]  slot;
  logic [1:0]  slot_next;
  logic [1:0]  shift;
  logic [1:0]  shift_next;
  logic [5:0]  base_exponent;
  logic [5:0]  exponent;
  logic [5:0]  exponent_next;
  logic [1:0]  pass_class;

  logic [8:0]  read_count;
  logic        product;
  logic        from_forward;
  logic        last_pass;
  logic        issue;
  logic        own_read;
  logic        last_read;
  logic        pass_begin;
  logic        pass_done;
  logic        drained;
  logic        edge_streaming;
  logic        edge_streaming_next;
  logic        lag_valid_next;

  logic [2:0]  read_valid;
  logic [2:0]  read_valid_next;
  logic        butterfly_busy;
  logic        butterfly_steady;
  logic        class_steady;
  logic        result_valid;
  logic [31:0] result_upper;
  logic [31:0] result_lower;

  assign product      = phase == PRODUCT;
  assign from_forward = product || (phase == DOWN && pass_number == 4'd0);
  assign last_pass    = !product && pass_number == 4'd8;
  assign issue        = state == READ;
  assign own_read     = issue && !from_forward;
  assign pass_begin   = issue && !product && read_count == 9'd0;
  assign drained      = !(|read_valid) && !butterfly_busy;
  assign pass_done    = state == DRAIN && drained;

  // coarse gate
  // The engine is woken by product_start from the forward engine, on the same
  // edge that opens the forward engine's gate. The lag register and the edge
  // stream keep it open until the last lag has left.
  logic coarse_enable;
  logic unit_clk;

  assign coarse_enable = state != IDLE || product_start || |read_valid || butterfly_busy || result_valid
                      || edge_streaming || lag_valid;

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
        if (product_start) begin
          state_next = READ;
        end
      end
      READ: begin
        if (last_read) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (drained && phase == DOWN && pass_number == 4'd8) begin
          state_next = FINISH;
        end else if (drained) begin
          state_next = READ;
        end
      end
      FINISH: begin
        if (!edge_streaming) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  always_comb begin
    phase_next       = phase;
    pass_number_next = pass_number;
    slot_next        = slot;
    shift_next       = shift;
    if (product_start) begin
      phase_next       = PRODUCT;
      pass_number_next = 4'd0;
      slot_next        = product_slot;
      shift_next       = product_shift;
    end
    if (pass_done) begin
      if (product) begin
        phase_next = UP;
      end else if (phase == UP && pass_number == 4'd8) begin
        phase_next       = DOWN;
        pass_number_next = 4'd0;
      end else if (pass_number != 4'd8) begin
        pass_number_next = pass_number + 4'd1;
      end
    end
    if (pass_begin) begin
      shift_next = (phase == DOWN && pass_number == 4'd0) ? down_class : pass_class;
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      phase       <= PRODUCT;
      pass_number <= 4'd0;
      slot        <= 2'd0;
      shift       <= 2'd0;
    end else begin
      state       <= state_next;
      phase       <= phase_next;
      pass_number <= pass_number_next;
      slot        <= slot_next;
      shift       <= shift_next;
    end
  end

  assign product_ready = state == IDLE && backend_idle;
  assign down_start    = pass_done && phase == UP && pass_number == 4'd8;

  // Each sweep restarts from the product exponent and takes its first shift
  // from its own products, so the down sweep never inherits the up sweep's class.
  logic exponent_enable;
  logic exponent_clk;

  always_comb begin
    if (phase == UP && pass_number == 4'd0) begin
      exponent_next = base_exponent + 6'(pass_class);
    end else if (phase == DOWN && pass_number == 4'd0) begin
      exponent_next = base_exponent + 6'(down_class);
    end else begin
      exponent_next = exponent + 6'(pass_class);
    end
  end

  assign exponent_enable = product_start || pass_begin;

  mf_clock_gate exponent_gate (
    .clk         (unit_clk),
    .enable      (exponent_enable),
    .test_enable (test_enable),
    .gated_clk   (exponent_clk)
  );

  always_ff @(posedge exponent_clk or negedge rst_n) begin
    if (!rst_n) begin
      base_exponent <= 6'd0;
      exponent      <= 6'd0;
    end else if (product_start) begin
      base_exponent <= product_exponent;
    end else begin
      exponent <= exponent_next;
    end
  end

  // read counter
  logic read_count_clk;

  assign last_read = product ? read_count == 9'd511 : read_count[7:0] == 8'd255;

  mf_clock_gate read_count_gate (
    .clk         (unit_clk),
    .enable      (issue),
    .test_enable (test_enable),
    .gated_clk   (read_count_clk)
  );

  always_ff @(posedge read_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_count <= 9'd0;
    end else if (last_read) begin
      read_count <= 9'd0;
    end else begin
      read_count <= read_count + 9'd1;
    end
  end

  // read requests, real ones only when the data is in our own RAM
  logic [1:0] read_enable;
  logic [7:0] read_bank0_address;
  logic [7:0] read_bank1_address;
  logic       read_upper_bank;
  logic [7:0] read_twiddle_index;

  mf_pass_address read_address (
    .count         (read_count),
    .pass_number   (pass_number),
    .inverse       (!product),
    .product       (product),
    .bank_enable   (read_enable),
    .bank0_address (read_bank0_address),
    .bank1_address (read_bank1_address),
    .upper_bank    (read_upper_bank),
    .twiddle_index (read_twiddle_index)
  );

  assign inverse_bank0_rd_en   = own_read && read_enable[0];
  assign inverse_bank0_rd_addr = read_bank0_address;
  assign inverse_bank1_rd_en   = own_read && read_enable[1];
  assign inverse_bank1_rd_addr = read_bank1_address;

  // read pipeline, three cycles to the read data register
  logic [7:0] twiddle_index1;
  logic [7:0] twiddle_index2;
  logic       upper_bank1;
  logic       upper_bank2;
  logic [3:0] upper_source;
  logic [3:0] lower_source;
  logic [3:0] upper_select;
  logic [3:0] lower_select;
  logic       stage1_clk;
  logic       stage2_clk;
  logic       stage3_clk;

  assign read_valid_next = {read_valid[1:0], issue};

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 3'b000;
    end else begin
      read_valid <= read_valid_next;
    end
  end

  mf_clock_gate stage1_gate (
    .clk         (unit_clk),
    .enable      (issue),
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

  // Operand selects are decoded a cycle early and kept one-hot over inverse
  // bank 0, inverse bank 1, forward bank 0 and forward bank 1, so the read
  // data, which comes from across the die in the product pass and the first
  // down pass, meets only an AND-OR on its way to the operand registers.
  always_comb begin
    if (from_forward) begin
      upper_source = upper_bank2 ? 4'b1000 : 4'b0100;
      lower_source = upper_bank2 ? 4'b0100 : 4'b1000;
    end else begin
      upper_source = upper_bank2 ? 4'b0010 : 4'b0001;
      lower_source = upper_bank2 ? 4'b0001 : 4'b0010;
    end
  end

  mf_clock_gate stage3_gate (
    .clk         (unit_clk),
    .enable      (read_valid[1]),
    .test_enable (test_enable),
    .gated_clk   (stage3_clk)
  );

  // The product runs as a DIT butterfly with a = 0 and b = X, whose upper
  // output rshift(X * conj(U), 15 + shift) is the same value as the DIF
  // lower output with d = X, so this butterfly needs only the DIT form.
  always_ff @(posedge stage3_clk) begin
    upper_select <= product ? 4'b0000 : upper_source;
    lower_select <= product ? upper_source : lower_source;
  end

  // conjugate twiddle
  logic [15:0] rom_cosine;
  logic [15:0] rom_sine;
  logic        rom_enable;

  assign rom_enable = read_valid[1] && !product;

  mf_twiddle_rom twiddle_rom (
    .clk         (unit_clk),
    .test_enable (test_enable),
    .enable      (rom_enable),
    .index       (twiddle_index2),
    .conjugate   (1'b1),
    .cosine      (rom_cosine),
    .sine        (rom_sine)
  );

  // operands
  logic [31:0] operand_upper;
  logic [31:0] operand_lower;
  logic [15:0] operand_cosine;
  logic [15:0] operand_sine;

  always_comb begin
    operand_upper = ({32{upper_select[0]}} & inverse_bank0_rd_data)
                  | ({32{upper_select[1]}} & inverse_bank1_rd_data)
                  | ({32{upper_select[2]}} & forward_bank0_rd_data)
                  | ({32{upper_select[3]}} & forward_bank1_rd_data);
    operand_lower = ({32{lower_select[0]}} & inverse_bank0_rd_data)
                  | ({32{lower_select[1]}} & inverse_bank1_rd_data)
                  | ({32{lower_select[2]}} & forward_bank0_rd_data)
                  | ({32{lower_select[3]}} & forward_bank1_rd_data);
    operand_cosine = product ? replica_rd_data[15:0] : rom_cosine;
    operand_sine   = product ? replica_rd_data[31:16] : rom_sine;
  end

  mf_butterfly butterfly (
    .clk         (unit_clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .in_valid    (read_valid[2]),
    .inverse     (1'b1),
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

  // write back in place, except in the last pass of a sweep
  logic [8:0] write_count;
  logic       last_write;
  logic       write_count_clk;
  logic [1:0] write_enable;
  logic [7:0] write_bank0_address;
  logic [7:0] write_bank1_address;
  logic       write_upper_bank;
  logic       write_back;

  assign last_write = product ? write_count == 9'd511 : write_count[7:0] == 8'd255;
  assign write_back = result_valid && !last_pass;

  mf_clock_gate write_count_gate (
    .clk         (unit_clk),
    .enable      (result_valid),
    .test_enable (test_enable),
    .gated_clk   (write_count_clk)
  );

  always_ff @(posedge write_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_count <= 9'd0;
    end else if (last_write) begin
      write_count <= 9'd0;
    end else begin
      write_count <= write_count + 9'd1;
    end
  end

  mf_pass_address write_address (
    .count         (write_count),
    .pass_number   (pass_number),
    .inverse       (!product),
    .product       (product),
    .bank_enable   (write_enable),
    .bank0_address (write_bank0_address),
    .bank1_address (write_bank1_address),
    .upper_bank    (write_upper_bank),
    .twiddle_index ()
  );

  assign inverse_bank0_wr_en   = write_back && write_enable[0];
  assign inverse_bank0_wr_addr = write_bank0_address;
  assign inverse_bank0_wr_data = write_upper_bank ? result_lower : result_upper;
  assign inverse_bank1_wr_en   = write_back && write_enable[1];
  assign inverse_bank1_wr_addr = write_bank1_address;
  assign inverse_bank1_wr_data = write_upper_bank ? result_upper : result_lower;

  mf_class_tracker class_tracker (
    .clk           (unit_clk),
    .rst_n         (rst_n),
    .clear         (product_start || pass_begin),
    .sample        (result_valid),
    .include_upper (1'b1),
    .include_lower (!product),
    .upper         (result_upper),
    .lower         (result_lower),
    .pass_class    (pass_class),
    .steady        (class_steady)
  );

  // edge buffer, lower outputs of butterflies 0 to 18 of the last pass
  logic        edge_write;
  logic        edge_shift;
  logic [31:0] edge_head;

  assign edge_write = result_valid && last_pass && write_count < 9'd19;
  assign edge_shift = edge_write || edge_streaming;

  mf_edge_buffer edge_buffer (
    .clk          (unit_clk),
    .test_enable  (test_enable),
    .shift_enable (edge_shift),
    .data_in      (result_lower),
    .head         (edge_head)
  );

  // lag stream
  logic       lag_load;
  logic       last_pass_begin;
  logic       lag_count_enable;
  logic [8:0] lag_count;
  logic       lag_count_clk;
  logic       lag_clk;
  logic       sweep_clk;

  assign lag_load         = (result_valid && last_pass) || edge_streaming;
  assign last_pass_begin  = pass_begin && last_pass;
  assign lag_count_enable = lag_load || last_pass_begin;

  mf_clock_gate lag_count_gate (
    .clk         (unit_clk),
    .enable      (lag_count_enable),
    .test_enable (test_enable),
    .gated_clk   (lag_count_clk)
  );

  always_ff @(posedge lag_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      lag_count <= 9'd0;
    end else if (last_pass_begin) begin
      lag_count <= 9'd0;
    end else begin
      lag_count <= lag_count + 9'd1;
    end
  end

  always_comb begin
    lag_valid_next      = lag_load;
    edge_streaming_next = edge_streaming;
    if (lag_load && lag_count == 9'd255) begin
      edge_streaming_next = 1'b1;
    end
    if (lag_load && lag_count == 9'd274) begin
      edge_streaming_next = 1'b0;
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_streaming <= 1'b0;
      lag_valid      <= 1'b0;
    end else begin
      edge_streaming <= edge_streaming_next;
      lag_valid      <= lag_valid_next;
    end
  end

  mf_clock_gate lag_gate (
    .clk         (unit_clk),
    .enable      (lag_load),
    .test_enable (test_enable),
    .gated_clk   (lag_clk)
  );

  always_ff @(posedge lag_clk) begin
    lag_index <= lag_count;
    lag_re    <= edge_streaming ? edge_head[15:0] : result_upper[15:0];
    lag_im    <= edge_streaming ? edge_head[31:16] : result_upper[31:16];
  end

  // The up sweep's edge lags leave during the down sweep's first pass, so
  // these are loaded only when a last pass begins.
  mf_clock_gate sweep_gate (
    .clk         (unit_clk),
    .enable      (last_pass_begin),
    .test_enable (test_enable),
    .gated_clk   (sweep_clk)
  );

  always_ff @(posedge sweep_clk) begin
    lag_sweep    <= phase == DOWN;
    lag_exponent <= exponent_next;
    lag_slot     <= slot;
  end

  // With the coarse gate closed, every fine gate below it must be closed and
  // every directly clocked flop must hold, which keeps the gate proof one
  // cycle deep.
  assert property (@(posedge clk) disable iff (!rst_n)
    (!coarse_enable && !test_enable) |->
      !(exponent_enable || issue || read_valid[0] || read_valid[1] || rom_enable || read_valid[2]
        || butterfly_busy || result_valid || edge_shift || lag_count_enable || lag_load || last_pass_begin)
      && state_next == state && phase_next == phase && pass_number_next == pass_number
      && slot_next == slot && shift_next == shift && read_valid_next == read_valid
      && edge_streaming_next == edge_streaming && lag_valid_next == lag_valid
      && butterfly_steady && class_steady);

  always @(posedge clk) begin
    if (lag_load) begin
      assert (!(edge_streaming && result_valid && last_pass));
    end
  end

endmodule
