// Four-state reset testbench for candytuft_mf under Icarus
`timescale 1ns/1ps

module four_state_tb;

  localparam real CLK_HALF = 4.255;
  localparam real CPU_CLK_HALF = 12.5;
  localparam int RESET_CYCLES = 4;
  localparam int REPORT_LIMIT = 5;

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
  string       leave_out;
  bit          core_watch;
  bit          cpu_watch;
  int unsigned core_samples;
  int unsigned cpu_samples;
  int unsigned unknowns;
  int unsigned accepted;
  int unsigned acks;
  int unsigned unknown_count [7];

  // clocks
  // cpu_clk starts off phase so that the two domains never share an edge.
  initial begin
    clk = 1'b0;
    forever #(CLK_HALF) clk = ~clk;
  end

  initial begin
    cpu_clk = 1'b0;
    #3.1;
    forever #(CPU_CLK_HALF) cpu_clk = ~cpu_clk;
  end

  function automatic string output_name(input int index);
    case (index)
      0: return "s_axis_tready";
      1: return "m_axis_tvalid";
      2: return "m_axis_tlast";
      3: return "m_axis_tdata";
      4: return "scan_out";
      5: return "reg_ack";
      default: return "reg_rdata";
    endcase
  endfunction

  task automatic unknown(input int index, input string clock_name, input int unsigned sample);
    unknowns++;
    if (unknown_count[index] < REPORT_LIMIT) begin
      $display("UNKNOWN %s at %0.3f ns, %s sample %0d", output_name(index), $realtime, clock_name, sample);
    end
    unknown_count[index]++;
  endtask

  // sampled checks
  always @(posedge clk) begin
    if (core_watch) begin
      core_samples++;
      if ($isunknown(s_axis_tready)) unknown(0, "clk", core_samples);
      if ($isunknown(m_axis_tvalid)) unknown(1, "clk", core_samples);
      if ($isunknown(m_axis_tlast)) unknown(2, "clk", core_samples);
      if (m_axis_tvalid === 1'b1 && $isunknown(m_axis_tdata)) unknown(3, "clk", core_samples);
      if ($isunknown(scan_out[6:0])) unknown(4, "clk", core_samples);
      if (s_axis_tvalid && s_axis_tready) accepted++;
    end
  end

  always @(posedge cpu_clk) begin
    if (cpu_watch) begin
      cpu_samples++;
      if ($isunknown(reg_ack)) unknown(5, "cpu_clk", cpu_samples);
      if (reg_ack === 1'b1 && $isunknown(reg_rdata)) unknown(6, "cpu_clk", cpu_samples);
      if ($isunknown(scan_out[7])) unknown(4, "cpu_clk", cpu_samples);
      if (reg_ack === 1'b1) acks++;
    end
  end

  // resets
  // Each reset is held for its minimum length, and the domain counts as in
  // reset from the second rising edge after the fall, so checks start there.
  task automatic pulse_core_reset();
    @(negedge clk);
    if (leave_out != "rst_n") rst_n = 1'b0;
    else rst_n = 1'b1;
    repeat (2) @(posedge clk);
    core_watch = 1'b1;
    repeat (RESET_CYCLES - 2) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic pulse_cpu_reset();
    @(negedge cpu_clk);
    if (leave_out != "cpu_rst_n") cpu_rst_n = 1'b0;
    else cpu_rst_n = 1'b1;
    repeat (2) @(posedge cpu_clk);
    cpu_watch = 1'b1;
    repeat (RESET_CYCLES - 2) @(posedge cpu_clk);
    @(negedge cpu_clk);
    cpu_rst_n = 1'b1;
  endtask

  // register access, held until acknowledged
  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] data);
    @(negedge cpu_clk);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = write ? data : 32'bx;
    do @(posedge cpu_clk); while (reg_ack !== 1'b1);
    @(negedge cpu_clk);
    reg_req = 1'b0;
    reg_we = 1'bx;
    reg_addr = 8'bx;
    reg_wdata = 32'bx;
    repeat ($urandom_range(3)) @(negedge cpu_clk);
  endtask

  // beam input with data unknown between beats
  task automatic drive_beams();
    forever begin
      @(negedge clk);
      if (s_axis_tvalid !== 1'b1 || s_axis_tready === 1'b1) begin
        s_axis_tvalid = ($urandom_range(3) != 0);
        if (s_axis_tvalid) begin
          s_axis_tdata = $urandom;
          s_axis_tuser = $urandom_range(7);
          s_axis_tlast = ($urandom_range(63) == 0);
        end else begin
          s_axis_tdata = 32'bx;
          s_axis_tuser = 3'bx;
          s_axis_tlast = 1'bx;
        end
      end
      m_axis_tready = $urandom_range(1);
    end
  endtask

  task automatic drive_registers();
    access(1'b0, 8'h07, 32'h0);
    access(1'b1, 8'h00, 32'h1);
    access(1'b0, 8'h00, 32'h0);
    access(1'b1, 8'h02, $urandom);
    access(1'b0, 8'h02, 32'h0);
    // Replica words have no reset value, so reads of them are left out.
    forever begin
      logic [7:0] address;
      bit         write;
      address = $urandom_range(8'h09);
      write = $urandom_range(1);
      if (write || (address != 8'h05 && address != 8'h06)) begin
        access(write, address, $urandom);
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 600;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("leave_out=%s", leave_out)) leave_out = "";
    void'($urandom(seed));

    // unknown start, clocks running
    repeat (3) @(posedge cpu_clk);

    // static and handshake inputs take values as the resets go low
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = $urandom;
    s_axis_tvalid = 1'b0;
    m_axis_tready = $urandom_range(1);
    reg_req = 1'b0;
    fork
      pulse_core_reset();
      pulse_cpu_reset();
    join

    // traffic, then each reset alone in mid-traffic
    fork
      drive_beams();
      drive_registers();
    join_none
    repeat (cycles) @(posedge clk);
    pulse_core_reset();
    repeat (cycles) @(posedge clk);
    disable drive_registers;
    @(negedge cpu_clk);
    reg_req = 1'b0;
    pulse_cpu_reset();
    fork
      drive_registers();
    join_none
    repeat (cycles) @(posedge clk);
    disable fork;

    for (int index = 0; index < 7; index++) begin
      if (unknown_count[index] != 0) begin
        $display("UNKNOWN_SAMPLES %s %0d", output_name(index), unknown_count[index]);
      end
    end
    $display("FIGURE four_state_clk_samples %0d", core_samples);
    $display("FIGURE four_state_cpu_clk_samples %0d", cpu_samples);
    $display("FIGURE four_state_beats_accepted %0d", accepted);
    $display("FIGURE four_state_register_acks %0d", acks);
    $display("FIGURE four_state_unknown_samples %0d", unknowns);
    $display("FOUR-STATE DONE");
    $finish;
  end

endmodule
