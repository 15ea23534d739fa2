// Beam input: capture register at the pins, then an 8-entry FIFO
//
// The pins go straight into the capture register, and a captured beat counts
// as accepted when the captured valid and the TREADY of the same cycle were
// both high. TREADY is a flop computed one beat ahead: it falls when the FIFO
// could not store every beat already on its way, or when the next beat could
// open a block and the settings slot that block would get is not free.
module mf_input_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic [31:0] s_axis_tdata,
  input  logic [2:0]  s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        enable,
  input  logic [2:0]  slot_available,
  output logic        alloc_valid,
  output logic [2:0]  alloc_beam,
  output logic        fifo_valid,
  output logic [31:0] fifo_data,
  output logic [2:0]  fifo_beam,
  output logic        fifo_last,
  input  logic        fifo_ready
);

  localparam int DEPTH = 8;

  logic [31:0] capture_data;
  logic [2:0]  capture_user;
  logic        capture_last;
  logic        capture_valid;
  logic        capture_ready;
  logic        capture_accepted;

  logic        block_start;
  logic        next_is_first;

  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [3:0]  count;
  logic        pop;

  logic [31:0] entry_data [DEPTH];
  logic [2:0]  entry_beam [DEPTH];
  logic        entry_last [DEPTH];

  logic [3:0]  in_transit;
  logic        room;
  logic        could_start;
  logic [1:0]  slot_offset;
  logic        slot_free;
  logic        ready_next;

  // capture register
  // Data, user and last take the pins with no logic in front and no clock
  // gate, because the pin-to-flop budget is only about 2.7 ns.
  always_ff @(posedge clk) begin
    capture_data <= s_axis_tdata;
    capture_user <= s_axis_tuser;
    capture_last <= s_axis_tlast;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      capture_ready <= 1'b0;
    end else begin
      capture_valid <= s_axis_tvalid;
      capture_ready <= s_axis_tready;
    end
  end

  assign capture_accepted = capture_valid & capture_ready;

  // block framing and slot allocation
  assign alloc_valid   = capture_accepted & block_start;
  assign alloc_beam    = capture_user;
  assign next_is_first = capture_accepted ? capture_last : block_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_start <= 1'b1;
    end else begin
      block_start <= next_is_first;
    end
  end

  // storage
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic        entry_clk;
    logic [31:0] stored_data;
    logic [2:0]  stored_beam;
    logic        stored_last;

    mf_clock_gate entry_gate (
      .clk         (clk),
      .enable      (capture_accepted && (write_pointer == index)),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_data <= capture_data;
      stored_beam <= capture_user;
      stored_last <= capture_last;
    end

    assign entry_data[index] = stored_data;
    assign entry_beam[index] = stored_beam;
    assign entry_last[index] = stored_last;
  end

  assign fifo_valid = (count != 4'd0);
  assign fifo_data  = entry_data[read_pointer];
  assign fifo_beam  = entry_beam[read_pointer];
  assign fifo_last  = entry_last[read_pointer];
  assign pop        = fifo_valid & fifo_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (capture_accepted) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      count <= count + {3'd0, capture_accepted} - {3'd0, pop};
    end
  end

  // TREADY for the next cycle
  // Pops of this cycle are left out of the fill count to keep the path short.
  // The beat that may arrive now is counted as accepted, and it may carry
  // TLAST, so while TREADY is high the next beat is taken to open a block.
  // Its slot lies one further ahead for every first beat not yet allocated.
  assign in_transit  = count + {3'd0, capture_accepted} + {3'd0, s_axis_tready};
  assign room        = (in_transit < 4'(DEPTH));
  assign could_start = s_axis_tready | next_is_first;
  assign slot_offset = {1'b0, alloc_valid} + {1'b0, s_axis_tready & next_is_first};
  assign slot_free   = slot_available[slot_offset];
  assign ready_next  = enable & room & (~could_start | slot_free);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= ready_next;
    end
  end

  // no overflow
  assert property (@(posedge clk) disable iff (!rst_n) !(capture_accepted && (count == 4'(DEPTH)) && !pop));

endmodule
