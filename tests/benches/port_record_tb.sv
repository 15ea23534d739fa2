// Sign-off bench on the RTL, recording every port change for a netlist replay
`timescale 1ps / 1ps

module port_record_tb;

  candytuft_mf_tb bench ();

  // Times come from $time in this module's 1 ps unit. Verilator 5.046 cuts
  // $realtime * 1000.0 down to whole nanoseconds, which put clk and cpu_clk
  // edges less than 1 ns apart on the same instant in the replay.
  int fd;

  function automatic longint now_ps();
    return longint'($time);
  endfunction

  initial begin
    string record_file;
    if (!$value$plusargs("record=%s", record_file)) begin
      record_file = "ports.txt";
    end
    fd = $fopen(record_file, "w");
    if (fd == 0) begin
      $display("RECORD FAIL cannot open %s", record_file);
      $finish;
    end
  end

  // inputs
  always @(bench.clk) $fwrite(fd, "%0d clk %h\n", now_ps(), bench.clk);
  always @(bench.cpu_clk) $fwrite(fd, "%0d cpu_clk %h\n", now_ps(), bench.cpu_clk);
  always @(bench.rst_n) $fwrite(fd, "%0d rst_n %h\n", now_ps(), bench.rst_n);
  always @(bench.cpu_rst_n) $fwrite(fd, "%0d cpu_rst_n %h\n", now_ps(), bench.cpu_rst_n);
  always @(bench.s_axis_tdata) $fwrite(fd, "%0d s_axis_tdata %h\n", now_ps(), bench.s_axis_tdata);
  always @(bench.s_axis_tuser) $fwrite(fd, "%0d s_axis_tuser %h\n", now_ps(), bench.s_axis_tuser);
  always @(bench.s_axis_tlast) $fwrite(fd, "%0d s_axis_tlast %h\n", now_ps(), bench.s_axis_tlast);
  always @(bench.s_axis_tvalid) $fwrite(fd, "%0d s_axis_tvalid %h\n", now_ps(), bench.s_axis_tvalid);
  always @(bench.m_axis_tready) $fwrite(fd, "%0d m_axis_tready %h\n", now_ps(), bench.m_axis_tready);
  always @(bench.reg_req) $fwrite(fd, "%0d reg_req %h\n", now_ps(), bench.reg_req);
  always @(bench.reg_we) $fwrite(fd, "%0d reg_we %h\n", now_ps(), bench.reg_we);
  always @(bench.reg_addr) $fwrite(fd, "%0d reg_addr %h\n", now_ps(), bench.reg_addr);
  always @(bench.reg_wdata) $fwrite(fd, "%0d reg_wdata %h\n", now_ps(), bench.reg_wdata);
  always @(bench.scan_mode) $fwrite(fd, "%0d scan_mode %h\n", now_ps(), bench.scan_mode);
  always @(bench.scan_en) $fwrite(fd, "%0d scan_en %h\n", now_ps(), bench.scan_en);
  always @(bench.scan_in) $fwrite(fd, "%0d scan_in %h\n", now_ps(), bench.scan_in);

  // outputs, for the replay to compare against
  always @(bench.s_axis_tready) $fwrite(fd, "%0d s_axis_tready %h\n", now_ps(), bench.s_axis_tready);
  always @(bench.m_axis_tdata) $fwrite(fd, "%0d m_axis_tdata %h\n", now_ps(), bench.m_axis_tdata);
  always @(bench.m_axis_tlast) $fwrite(fd, "%0d m_axis_tlast %h\n", now_ps(), bench.m_axis_tlast);
  always @(bench.m_axis_tvalid) $fwrite(fd, "%0d m_axis_tvalid %h\n", now_ps(), bench.m_axis_tvalid);
  always @(bench.reg_ack) $fwrite(fd, "%0d reg_ack %h\n", now_ps(), bench.reg_ack);
  always @(bench.reg_rdata) $fwrite(fd, "%0d reg_rdata %h\n", now_ps(), bench.reg_rdata);

  // first reset
  // TREADY comes from a flop, which starts at a random value and can be high
  // before the first core reset. Beats and TREADY are therefore only counted
  // once rst_n has been low and is high again.
  bit reset_low_seen = 1'b0;
  bit out_of_reset = 1'b0;

  always @(negedge bench.rst_n) reset_low_seen = 1'b1;

  always @(posedge bench.rst_n) begin
    if (reset_low_seen) begin
      out_of_reset = 1'b1;
    end
  end

  // block count
  // Beats are sampled just after the falling edge, where the bench has set
  // its inputs and TREADY has settled, so the count does not race the bench.
  int blocks_started = 0;
  bit in_block = 1'b0;
  bit ready_seen = 1'b0;

  always @(negedge bench.clk) begin
    #100;
    if (out_of_reset && bench.s_axis_tvalid === 1'b1 && bench.s_axis_tready === 1'b1) begin
      if (!in_block) begin
        blocks_started++;
      end
      in_block = !bench.s_axis_tlast;
    end
    if (out_of_reset && bench.s_axis_tready === 1'b1) begin
      ready_seen = 1'b1;
    end
  end

  // window
  // With +window_from_block and +window_to_block the window runs from the
  // first beat of one block to the first beat of a later one (blocks count
  // from 0). With +window_idle_cycles it starts 1,000 cycles after TREADY
  // first rises out of reset, once the register writes of the idle run are
  // over. The bench runs on to its own end.
  int     from_block;
  int     to_block;
  int     idle_cycles;
  longint start_ps;

  initial begin
    if ($value$plusargs("window_idle_cycles=%d", idle_cycles)) begin
      wait (ready_seen);
      repeat (1000) @(negedge bench.clk);
      #100;
      start_ps = now_ps();
      repeat (idle_cycles) @(negedge bench.clk);
      #100;
    end else if ($value$plusargs("window_from_block=%d", from_block)
                 && $value$plusargs("window_to_block=%d", to_block)) begin
      wait (blocks_started == from_block + 1);
      start_ps = now_ps();
      wait (blocks_started == to_block + 1);
    end else begin
      $display("WINDOW FAIL no window given");
      $finish;
    end
    $display("WINDOW %0d %0d ps", start_ps, now_ps());
    $fflush(fd);
  end

endmodule
