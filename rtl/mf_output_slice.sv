// Two-entry register slice on m_axis
//
// The output register drives the pins. A word that arrives while the output
// is stalled waits in the spare register, and in_ready is simply "spare
// empty", so m_axis_tready reaches only register loads. TLAST is reset with
// TVALID, because a control output must never be unknown after reset.
// Only the report's 42 bits are registered; the reserved bits [63:42] are
// constant zero (interface description, Output word), so no flop drives them
// and they hold their value from power-up on.
module mf_output_slice (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        free_clk,
  input  logic        coarse_enable,

  input  logic        in_valid,
  input  logic [63:0] in_data,
  input  logic        in_last,
  output logic        in_ready,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  output logic        spare_valid
);

  localparam int UsedWidth = 42;

  logic [UsedWidth-1:0] spare_data;
  logic [UsedWidth-1:0] output_data;
  logic                 spare_last;
  logic                 in_accept;
  logic                 output_open;
  logic                 output_load;
  logic                 spare_load;
  logic                 output_clk;
  logic                 spare_clk;
  logic                 next_output_valid;
  logic                 next_output_last;
  logic                 next_spare_valid;

  assign in_ready    = !spare_valid;
  assign in_accept   = in_valid && !spare_valid;
  assign output_open = m_axis_tready || !m_axis_tvalid;
  assign output_load = output_open && (spare_valid || in_accept);
  assign spare_load  = !output_open && in_accept;

  always_comb begin
    next_output_valid = m_axis_tvalid;
    next_output_last  = m_axis_tlast;
    next_spare_valid  = spare_valid;
    if (output_load) begin
      next_output_last = spare_valid ? spare_last : in_last;
    end
    if (output_open) begin
      next_output_valid = spare_valid || in_accept;
      next_spare_valid  = 1'b0;
    end else if (in_accept) begin
      next_spare_valid = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast  <= 1'b0;
      spare_valid   <= 1'b0;
    end else begin
      m_axis_tvalid <= next_output_valid;
      m_axis_tlast  <= next_output_last;
      spare_valid   <= next_spare_valid;
    end
  end

  // output register
  mf_clock_gate output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (test_enable),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (spare_valid) begin
      output_data <= spare_data;
    end else begin
      output_data <= in_data[UsedWidth-1:0];
    end
  end

  assign m_axis_tdata = {{(64 - UsedWidth){1'b0}}, output_data};

  // spare register
  mf_clock_gate spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (test_enable),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_data <= in_data[UsedWidth-1:0];
    spare_last <= in_last;
  end

  // The slice runs on pairing's unit clock, so its closed-gate check takes
  // the free clock and pairing's coarse enable.
  assert property (@(posedge free_clk) disable iff (!rst_n)
    (!coarse_enable && !test_enable) |->
      (!output_load && !spare_load
       && {next_output_valid, next_output_last, next_spare_valid}
          == {m_axis_tvalid, m_axis_tlast, spare_valid}));

endmodule
