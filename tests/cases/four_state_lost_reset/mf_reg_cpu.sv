// Bad input for the four-state check: mf_reg_cpu with the reset of reg_ack removed
// Register port, cpu_clk side: four-phase request and acknowledge into clk
//
// A request is taken only while the clk side is idle. We keep reg_we, reg_addr
// and reg_wdata in flops, raise request_level and wait for the synchronized
// ack, which gives reg_ack for one cycle with the read data. After the
// acknowledge, and after our own reset, the next request waits until the
// processor has dropped reg_req and the clk side shows neither ack nor busy.
module mf_reg_cpu (
  input  logic        cpu_clk,
  input  logic        cpu_rst_n,
  input  logic        test_enable,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        request_level,
  output logic        held_we,
  output logic [7:0]  held_addr,
  output logic [31:0] held_wdata,
  input  logic        ack_level,
  input  logic        busy_level,
  input  logic [31:0] core_rdata
);

  logic       ack_sync;
  logic       busy_sync;
  logic       released;
  logic [1:0] settle_count;
  logic       launch;
  logic       acknowledge;
  logic       held_clk;
  logic       rdata_clk;

  mf_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk      (cpu_clk),
    .rst_n    (cpu_rst_n),
    .async_in (ack_level),
    .sync_out (ack_sync)
  );

  mf_sync #(
    .WIDTH (1)
  ) u_busy_sync (
    .clk      (cpu_clk),
    .rst_n    (cpu_rst_n),
    .async_in (busy_level),
    .sync_out (busy_sync)
  );

  // handshake
  // The synchronizers leave reset at zero, so busy_sync only means something
  // two cycles after our reset ends. settle_count covers those two cycles.
  assign launch      = reg_req & ~request_level & released & (settle_count == 2'd0) & ~ack_sync & ~busy_sync;
  assign acknowledge = request_level & ack_sync;

  always_ff @(posedge cpu_clk or negedge cpu_rst_n) begin
    if (!cpu_rst_n) begin
      request_level <= 1'b0;
      released      <= 1'b1;
      settle_count  <= 2'd2;
    end else begin
      reg_ack <= acknowledge;
      if (settle_count != 2'd0) begin
        settle_count <= settle_count - 2'd1;
      end
      if (launch) begin
        request_level <= 1'b1;
      end else if (acknowledge) begin
        request_level <= 1'b0;
      end
      if (acknowledge) begin
        released <= 1'b0;
      end else if (!reg_req) begin
        released <= 1'b1;
      end
    end
  end

  // held request, stable while request_level is high
  mf_clock_gate held_gate (
    .clk         (cpu_clk),
    .enable      (launch),
    .test_enable (test_enable),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_we    <= reg_we;
    held_addr  <= reg_addr;
    held_wdata <= reg_wdata;
  end

  // read data
  mf_clock_gate rdata_gate (
    .clk         (cpu_clk),
    .enable      (acknowledge),
    .test_enable (test_enable),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    reg_rdata <= core_rdata;
  end

endmodule
