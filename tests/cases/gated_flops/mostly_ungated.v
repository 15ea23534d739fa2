// One register of four behind a clock gate
module mostly_ungated (clk, rst_n, enable, test_enable, d, q);
  input clk;
  input rst_n;
  input enable;
  input test_enable;
  input [3:0] d;
  output [3:0] q;
  wire gated_clk;
  wire gated_clk_n;
  wire gated_clk_buffered;

  sg13g2_slgcp_1 gate (.CLK(clk), .GATE(enable), .SCE(test_enable), .GCLK(gated_clk));
  sg13g2_inv_1 clock_inverter (.A(gated_clk), .Y(gated_clk_n));
  sg13g2_inv_1 clock_restore (.A(gated_clk_n), .Y(gated_clk_buffered));

  sg13g2_dfrbpq_1 register_0 (.D(d[0]), .CLK(gated_clk_buffered), .RESET_B(rst_n), .Q(q[0]));
  sg13g2_dfrbpq_1 register_1 (.D(d[1]), .CLK(clk), .RESET_B(rst_n), .Q(q[1]));
  sg13g2_dfrbpq_1 register_2 (.D(d[2]), .CLK(clk), .RESET_B(rst_n), .Q(q[2]));
  sg13g2_dfrbpq_1 register_3 (.D(d[3]), .CLK(clk), .RESET_B(rst_n), .Q(q[3]));

endmodule
