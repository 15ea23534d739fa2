// Scan shift testbench for the stitched candytuft_mf netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam real HALF_PERIOD = 20.0;
  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 4096;

  logic        clk;
  logic        rst_n;
  logic        cpu_clk;
  logic        cpu_rst_n;
  logic [31:0] s_axis_tdata;
  logic [2:0]  s_axis_tuser;
  logic        s_axis_tlast;
  logic        s_axis_tvalid;
  logic        s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic        m_axis_tready;
  logic        reg_req;
  logic        reg_we;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        scan_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  candytuft_mf dut (.*);

  int unsigned cycles;
  int unsigned seed;
  logic [MAX_CYCLES-1:0] shifted_in [CHAINS];
  logic [MAX_CYCLES-1:0] shifted_out [CHAINS];
  logic [31:0] lfsr [CHAINS];
  string text;

  // Both clocks run at the shift period and in phase, because chain 7 is
  // the only one on cpu_clk and no chain crosses domains.
  initial begin
    clk = 1'b0;
    forever #(HALF_PERIOD) clk = ~clk;
  end

  assign cpu_clk = clk;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 1024;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN FAIL cycles=%0d is over %0d", cycles, MAX_CYCLES);
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h1234_5678 ^ (seed * 32'h9e37_79b9) ^ (chain * 32'h0100_0193);
    end

    // shift mode, functional inputs quiet
    scan_mode = 1'b1;
    scan_en = 1'b1;
    rst_n = 1'b1;
    cpu_rst_n = 1'b1;
    scan_in = '0;
    s_axis_tdata = '0;
    s_axis_tuser = '0;
    s_axis_tlast = 1'b0;
    s_axis_tvalid = 1'b0;
    m_axis_tready = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;

    // Inputs change and outputs are read at the falling edge, half a period
    // away from the capture edge.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        shifted_out[chain][cycle] = scan_out[chain];
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        shifted_in[chain][cycle] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
      end
    end

    // Bit n of a line is the value at falling edge n.
    for (int chain = 0; chain < CHAINS; chain++) begin
      text = "";
      for (int cycle = 0; cycle < cycles; cycle++) text = {text, shifted_in[chain][cycle] ? "1" : "0"};
      $display("SCAN IN %0d %s", chain, text);
      text = "";
      for (int cycle = 0; cycle < cycles; cycle++) text = {text, shifted_out[chain][cycle] === 1'b1 ? "1" : shifted_out[chain][cycle] === 1'b0 ? "0" : "x"};
      $display("SCAN OUT %0d %s", chain, text);
    end
    $display("SCAN DONE");
    $finish;
  end

endmodule
