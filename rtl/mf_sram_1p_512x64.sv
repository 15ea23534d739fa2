// Wrapper for the 512x64 single-port SRAM
//
// A request in cycle c is registered at the pins, performed by the macro at the
// next edge, and its read data is captured straight from DOUT, so rd_data
// holds it from cycle c+3 until the next read.
module mf_sram_1p_512x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        req_en,
  input  logic        req_we,
  input  logic [8:0]  req_addr,
  input  logic [63:0] req_wdata,
  output logic [63:0] rd_data
);

  logic        men_q;
  logic        wen_q;
  logic        ren_q;
  logic        capture_q;
  logic [8:0]  addr_q;
  logic [63:0] din_q;
  logic [63:0] dout;
  logic        request_clk;
  logic        capture_clk;

  // pin flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      men_q     <= 1'b0;
      wen_q     <= 1'b0;
      ren_q     <= 1'b0;
      capture_q <= 1'b0;
    end else begin
      men_q     <= req_en;
      wen_q     <= req_en & req_we;
      ren_q     <= req_en & ~req_we;
      capture_q <= men_q & ren_q;
    end
  end

  mf_clock_gate request_gate (
    .clk         (clk),
    .enable      (req_en),
    .test_enable (test_enable),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    addr_q <= req_addr;
    din_q  <= req_wdata;
  end

  RM_IHPSG13_1P_512x64_c2_bm_bist macro (
    .A_CLK       (clk),
    .A_MEN       (men_q),
    .A_WEN       (wen_q),
    .A_REN       (ren_q),
    .A_ADDR      (addr_q),
    .A_DIN       (din_q),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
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
