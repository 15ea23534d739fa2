// Register port, clk side: register file, settings slots and replica access
//
// The request level from the cpu_clk side is synchronized here, and the held
// write, address and data are stable while it is high. We perform the access,
// put any read data in core_rdata and raise ack_level, then wait for the
// request to fall. A replica read waits for a cycle in which the product pass
// leaves its bank free, and is dropped if the request falls first.
module mf_reg_core (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,
  input  logic                  request_level,
  input  logic                  held_we,
  input  logic [7:0]            held_addr,
  input  logic [31:0]           held_wdata,
  output logic                  ack_level,
  output logic                  busy_level,
  output logic [31:0]           core_rdata,
  output logic                  control_enable,
  input  logic                  alloc_valid,
  input  logic [2:0]            alloc_beam,
  output logic [2:0]            slot_available,
  input  logic                  discard_valid,
  input  logic [1:0]            discard_slot,
  input  logic                  product_done_valid,
  input  logic [1:0]            product_done_slot,
  input  logic                  free_valid,
  input  logic [1:0]            free_slot,
  input  logic                  framing_error,
  output logic [2:0]            slot_waveform,
  output logic [2:0][23:0]      slot_thr_mantissa,
  output logic [2:0][6:0]       slot_thr_exponent,
  output logic [2:0][3:0]       slot_window,
  output logic [2:0][15:0]      slot_scale,
  output logic [2:0][2:0]       slot_beam,
  output logic                  access_valid,
  output logic                  access_we,
  output logic                  access_bank,
  output logic [8:0]            access_addr,
  output logic [63:0]           access_wdata,
  input  logic                  access_grant,
  input  logic                  access_rdata_valid,
  input  logic [63:0]           access_rdata
);

  localparam logic [7:0] ADDR_CONTROL         = 8'h00;
  localparam logic [7:0] ADDR_THRESHOLD       = 8'h01;
  localparam logic [7:0] ADDR_PAIR_WINDOW     = 8'h02;
  localparam logic [7:0] ADDR_DOPPLER_SCALE   = 8'h03;
  localparam logic [7:0] ADDR_REPLICA_ADDR    = 8'h04;
  localparam logic [7:0] ADDR_REPLICA_DATA_LO = 8'h05;
  localparam logic [7:0] ADDR_REPLICA_DATA_HI = 8'h06;
  localparam logic [7:0] ADDR_STATUS          = 8'h07;

  typedef enum logic [2:0] {
    IDLE,
    REPLICA_GRANT,
    REPLICA_DATA,
    ACKNOWLEDGE,
    RELEASE
  } state_t;

  logic        request_sync;
  state_t      state;
  state_t      state_next;

  logic        control_waveform;
  logic [23:0] threshold_mantissa;
  logic [6:0]  threshold_exponent;
  logic [3:0]  pair_window;
  logic [15:0] doppler_scale;
  logic [8:0]  replica_bin;
  logic        replica_bank;
  logic [31:0] write_stage;
  logic [31:0] read_stage;
  logic        status_framing;
  logic        status_refused;
  logic        status_address_lost;
  logic        status_active;

  logic [2:0]  slot_busy;
  logic [2:0]  slot_product_done;
  logic [1:0]  alloc_pointer;
  logic [1:0]  pointer_plus1;
  logic [1:0]  pointer_plus2;

  logic        start;
  logic        register_access;
  logic        register_write;
  logic        replica_read;
  logic        replica_write;
  logic        replica_stage;
  logic        refused;
  logic        bank_in_flight;
  logic        address_write;
  logic        bin_increment;
  logic        read_data_load;
  logic [31:0] register_value;
  logic [31:0] rdata_next;

  logic        address_clk;
  logic        threshold_clk;
  logic        scale_clk;
  logic        write_stage_clk;
  logic        read_stage_clk;
  logic        rdata_clk;

  // request
  mf_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (request_level),
    .sync_out (request_sync)
  );

  // decode
  assign start           = (state == IDLE) & request_sync;
  assign replica_read    = ~held_we & (held_addr == ADDR_REPLICA_DATA_LO);
  assign replica_write   = held_we & (held_addr == ADDR_REPLICA_DATA_HI);
  assign register_access = start & ~replica_read & ~replica_write;
  assign register_write  = register_access & held_we;

  // replica write refusal
  // A block allocated in this very cycle counts as in flight with the
  // waveform it is copying now.
  always_comb begin
    bank_in_flight = alloc_valid & (control_waveform == replica_bank);
    for (int slot = 0; slot < 3; slot++) begin
      if (slot_busy[slot] && !slot_product_done[slot] && (slot_waveform[slot] == replica_bank)) begin
        bank_in_flight = 1'b1;
      end
    end
  end

  assign refused = status_address_lost | (control_enable & (control_waveform == replica_bank)) | bank_in_flight;

  // replica access
  assign replica_stage = request_sync & ((state == IDLE) | (state == REPLICA_GRANT));
  assign access_valid  = replica_stage & (replica_read | (replica_write & ~refused));
  assign access_we     = held_we;
  assign access_bank   = replica_bank;
  assign access_addr   = replica_bin;
  assign access_wdata  = {held_wdata, write_stage};

  // handshake
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (request_sync) begin
          if (replica_read) begin
            state_next = access_grant ? REPLICA_DATA : REPLICA_GRANT;
          end else if (replica_write && !refused && !access_grant) begin
            state_next = REPLICA_GRANT;
          end else begin
            state_next = ACKNOWLEDGE;
          end
        end
      end
      REPLICA_GRANT: begin
        if (!request_sync) begin
          state_next = RELEASE;
        end else if (replica_read) begin
          state_next = access_grant ? REPLICA_DATA : REPLICA_GRANT;
        end else if (refused || access_grant) begin
          state_next = ACKNOWLEDGE;
        end
      end
      REPLICA_DATA: begin
        if (access_rdata_valid) begin
          state_next = ACKNOWLEDGE;
        end
      end
      ACKNOWLEDGE: begin
        if (!request_sync) begin
          state_next = RELEASE;
        end
      end
      RELEASE: begin
        state_next = IDLE;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // Busy falls one cycle after ack, so the cpu_clk side never sees busy low
  // with a stale ack still in its synchronizer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      ack_level  <= 1'b0;
      busy_level <= 1'b0;
    end else begin
      state      <= state_next;
      ack_level  <= (state_next == ACKNOWLEDGE);
      busy_level <= (state_next != IDLE);
    end
  end

  // read data
  always_comb begin
    case (held_addr)
      ADDR_CONTROL:         register_value = {30'd0, control_waveform, control_enable};
      ADDR_THRESHOLD:       register_value = {1'b0, threshold_exponent, threshold_mantissa};
      ADDR_PAIR_WINDOW:     register_value = {28'd0, pair_window};
      ADDR_DOPPLER_SCALE:   register_value = {16'd0, doppler_scale};
      ADDR_REPLICA_ADDR:    register_value = {22'd0, replica_bank, replica_bin};
      ADDR_REPLICA_DATA_HI: register_value = read_stage;
      ADDR_STATUS:          register_value = {28'd0, status_active, status_address_lost, status_refused, status_framing};
      default:              register_value = 32'd0;
    endcase
  end

  assign read_data_load = start | ((state == REPLICA_DATA) & access_rdata_valid);
  assign rdata_next     = (state == REPLICA_DATA) ? access_rdata[31:0] : (held_we ? 32'd0 : register_value);

  mf_clock_gate rdata_gate (
    .clk         (clk),
    .enable      (read_data_load),
    .test_enable (test_enable),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    core_rdata <= rdata_next;
  end

  mf_clock_gate read_stage_gate (
    .clk         (clk),
    .enable      ((state == REPLICA_DATA) & access_rdata_valid),
    .test_enable (test_enable),
    .gated_clk   (read_stage_clk)
  );

  always_ff @(posedge read_stage_clk) begin
    read_stage <= access_rdata[63:32];
  end

  // settings registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control_enable   <= 1'b0;
      control_waveform <= 1'b0;
      pair_window      <= '0;
    end else begin
      if (register_write && (held_addr == ADDR_CONTROL)) begin
        control_enable   <= held_wdata[0];
        control_waveform <= held_wdata[1];
      end
      if (register_write && (held_addr == ADDR_PAIR_WINDOW)) begin
        pair_window <= held_wdata[3:0];
      end
    end
  end

  mf_clock_gate threshold_gate (
    .clk         (clk),
    .enable      (register_write & (held_addr == ADDR_THRESHOLD)),
    .test_enable (test_enable),
    .gated_clk   (threshold_clk)
  );

  always_ff @(posedge threshold_clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold_mantissa <= '0;
      threshold_exponent <= '0;
    end else begin
      threshold_mantissa <= held_wdata[23:0];
      threshold_exponent <= held_wdata[30:24];
    end
  end

  mf_clock_gate scale_gate (
    .clk         (clk),
    .enable      (register_write & (held_addr == ADDR_DOPPLER_SCALE)),
    .test_enable (test_enable),
    .gated_clk   (scale_clk)
  );

  always_ff @(posedge scale_clk or negedge rst_n) begin
    if (!rst_n) begin
      doppler_scale <= '0;
    end else begin
      doppler_scale <= held_wdata[15:0];
    end
  end

  // replica address and staging
  // BIN counts on after a performed high-half write and after a high-half
  // read. A refused write leaves it alone.
  assign address_write = register_write & (held_addr == ADDR_REPLICA_ADDR);
  assign bin_increment = (replica_write & access_grant) | (register_access & ~held_we & (held_addr == ADDR_REPLICA_DATA_HI));

  mf_clock_gate address_gate (
    .clk         (clk),
    .enable      (address_write | bin_increment),
    .test_enable (test_enable),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk or negedge rst_n) begin
    if (!rst_n) begin
      replica_bin  <= '0;
      replica_bank <= 1'b0;
    end else if (address_write) begin
      replica_bin  <= held_wdata[8:0];
      replica_bank <= held_wdata[9];
    end else begin
      replica_bin <= replica_bin + 9'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_address_lost <= 1'b1;
    end else if (address_write) begin
      status_address_lost <= 1'b0;
    end
  end

  mf_clock_gate write_stage_gate (
    .clk         (clk),
    .enable      (register_write & (held_addr == ADDR_REPLICA_DATA_LO)),
    .test_enable (test_enable),
    .gated_clk   (write_stage_clk)
  );

  always_ff @(posedge write_stage_clk) begin
    write_stage <= held_wdata;
  end

  // status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_framing <= 1'b0;
      status_refused <= 1'b0;
    end else begin
      if (framing_error) begin
        status_framing <= 1'b1;
      end else if (register_write && (held_addr == ADDR_STATUS) && held_wdata[0]) begin
        status_framing <= 1'b0;
      end
      if (replica_stage && replica_write && refused) begin
        status_refused <= 1'b1;
      end else if (register_write && (held_addr == ADDR_STATUS) && held_wdata[1]) begin
        status_refused <= 1'b0;
      end
    end
  end

  assign status_active = (slot_busy != 3'd0) | alloc_valid;

  // settings slots
  // Slots are handed out in turn, and bit k of slot_available tells whether
  // the k-th slot from the pointer is free.
  assign pointer_plus1 = (alloc_pointer == 2'd2) ? 2'd0 : alloc_pointer + 2'd1;
  assign pointer_plus2 = (alloc_pointer == 2'd0) ? 2'd2 : alloc_pointer - 2'd1;

  assign slot_available[0] = ~slot_busy[alloc_pointer];
  assign slot_available[1] = ~slot_busy[pointer_plus1];
  assign slot_available[2] = ~slot_busy[pointer_plus2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_pointer     <= '0;
      slot_busy         <= '0;
      slot_product_done <= '0;
    end else begin
      if (alloc_valid) begin
        alloc_pointer                    <= pointer_plus1;
        slot_busy[alloc_pointer]         <= 1'b1;
        slot_product_done[alloc_pointer] <= 1'b0;
      end
      if (product_done_valid) begin
        slot_product_done[product_done_slot] <= 1'b1;
      end
      if (discard_valid) begin
        slot_busy[discard_slot] <= 1'b0;
      end
      if (free_valid) begin
        slot_busy[free_slot] <= 1'b0;
      end
    end
  end

  for (genvar slot = 0; slot < 3; slot++) begin : g_slot
    logic        slot_clk;
    logic        waveform;
    logic [23:0] thr_mantissa;
    logic [6:0]  thr_exponent;
    logic [3:0]  window;
    logic [15:0] scale;
    logic [2:0]  beam;

    mf_clock_gate slot_gate (
      .clk         (clk),
      .enable      (alloc_valid && (alloc_pointer == slot)),
      .test_enable (test_enable),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      waveform     <= control_waveform;
      thr_mantissa <= threshold_mantissa;
      thr_exponent <= threshold_exponent;
      window       <= pair_window;
      scale        <= doppler_scale;
      beam         <= alloc_beam;
    end

    assign slot_waveform[slot]     = waveform;
    assign slot_thr_mantissa[slot] = thr_mantissa;
    assign slot_thr_exponent[slot] = thr_exponent;
    assign slot_window[slot]       = window;
    assign slot_scale[slot]        = scale;
    assign slot_beam[slot]         = beam;
  end

  // slot bookkeeping
  assert property (@(posedge clk) disable iff (!rst_n) !(alloc_valid && slot_busy[alloc_pointer]));
  assert property (@(posedge clk) disable iff (!rst_n) !(free_valid && !slot_busy[free_slot]));
  assert property (@(posedge clk) disable iff (!rst_n) !(discard_valid && !slot_busy[discard_slot]));

endmodule
