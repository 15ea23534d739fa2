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

  input  logic        in_valid,
  input  logic [63:0] in_data,
  input  logic        in_last,
  output logic        in_ready,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready
);

  localparam int UsedWidth = 42;

  logic                 spare_valid;
  logic [UsedWidth-1:0] spare_data;
  logic [UsedWidth-1:0] output_data;
  logic                 spare_last;
  logic                 in_accept;
  logic                 output_open;
  logic                 output_load;
  logic                 spare_load;
  logic                 output_clk;
  logic                 spare_clk;

  assign in_ready    = !spare_valid;
  assign in_accept   = in_valid && !spare_valid;
  assign output_open = m_axis_tready || !m_axis_tvalid;
  assign output_load = output_open && (spare_valid || in_accept);
  assign spare_load  = !output_open && in_accept;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast  <= 1'b0;
      spare_valid   <= 1'b0;
    end else begin
      if (output_load) begin
        m_axis_tlast <= spare_valid ? spare_last : in_last;
      end
      if (output_open) begin
        m_axis_tvalid <= spare_valid || in_accept;
        spare_valid   <= 1'b0;
      end else if (in_accept) begin
        spare_valid <= 1'b1;
      end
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

endmodule
