// Wrapper for the 256x32 two-port SRAM, port A reads and port B writes
//
// Timing as in the single-port wrapper: a read requested in cycle c is in
// rd_data from cycle c+3, and a write requested in cycle c lands at the edge
// that ends cycle c+1.
module mf_sram_2p_256x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [31:0] rd_data,
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_data
);

  logic        read_men_q;
  logic        write_men_q;
  logic        capture_q;
  logic [7:0]  read_addr_q;
  logic [7:0]  write_addr_q;
  logic [31:0] write_data_q;
  logic [31:0] dout;
  logic        read_clk;
  logic        write_clk;
  logic        capture_clk;

  // pin flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_men_q  <= 1'b0;
      write_men_q <= 1'b0;
      capture_q   <= 1'b0;
    end else begin
      read_men_q  <= rd_en;
      write_men_q <= wr_en;
      capture_q   <= read_men_q;
    end
  end

  mf_clock_gate read_gate (
    .clk         (clk),
    .enable      (rd_en),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_addr_q <= rd_addr;
  end

  mf_clock_gate write_gate (
    .clk         (clk),
    .enable      (wr_en),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_addr_q <= wr_addr;
    write_data_q <= wr_data;
  end

  RM_IHPSG13_2P_256x32_c2_bm_bist macro (
    .A_CLK       (clk),
    .A_MEN       (read_men_q),
    .A_WEN       (1'b0),
    .A_REN       (read_men_q),
    .A_ADDR      (read_addr_q),
    .A_DIN       (32'd0),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (write_men_q),
    .B_WEN       (write_men_q),
    .B_REN       (1'b0),
    .B_ADDR      (write_addr_q),
    .B_DIN       (write_data_q),
    .B_DLY       (1'b1),
    .B_DOUT      (),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  // read register at the DOUT pins
  mf_clock_gate capture_gate (
    .clk         (clk),
    .enable      (capture_q),
    .test_enable (test_enable),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    rd_data <= dout;
  end

endmodule
