// Sign-off bench with a VCD of the netlist over one window of traffic
`timescale 1ns / 1ps

module power_activity_tb;

  candytuft_mf_tb bench ();

  // Beats are sampled just after the falling edge, where the bench has set
  // its inputs and TREADY has settled, so the count does not race the bench.
  int  blocks_started = 0;
  bit  in_block = 1'b0;
  bit  ready_seen = 1'b0;
  real ready_time = 0.0;

  always @(negedge bench.clk) begin
    #0.1;
    if (bench.s_axis_tvalid === 1'b1 && bench.s_axis_tready === 1'b1) begin
      if (!in_block) begin
        blocks_started++;
      end
      in_block = !bench.s_axis_tlast;
    end
    if (!ready_seen && bench.s_axis_tready === 1'b1) begin
      ready_seen = 1'b1;
      ready_time = $realtime;
    end
  end

  // window
  // With +window_from_block and +window_to_block the window runs from the
  // first beat of one block to the first beat of a later one (blocks count
  // from 0). With +window_idle_cycles it starts 1,000 cycles after TREADY
  // first rises, once the register writes of the idle run are over.
  int  from_block;
  int  to_block;
  int  idle_cycles;
  real start_time;

  initial begin
    string dump_file;
    if (!$value$plusargs("dump=%s", dump_file)) begin
      dump_file = "power_activity.vcd";
    end

    if ($value$plusargs("window_idle_cycles=%d", idle_cycles)) begin
      wait (ready_seen);
      repeat (1000) @(negedge bench.clk);
      #0.1;
      start_window(dump_file);
      repeat (idle_cycles) @(negedge bench.clk);
      #0.1;
    end else if ($value$plusargs("window_from_block=%d", from_block)
                 && $value$plusargs("window_to_block=%d", to_block)) begin
      wait (blocks_started == from_block + 1);
      start_window(dump_file);
      wait (blocks_started == to_block + 1);
    end else begin
      $display("WINDOW FAIL no window given");
      $finish;
    end

    $display("WINDOW %0.3f %0.3f ns", start_time, $realtime);
    $dumpflush;
    $finish;
  end

  task automatic start_window(input string dump_file);
    start_time = $realtime;
    $dumpfile(dump_file);
    $dumpvars(0, bench.dut);
  endtask

endmodule
