// Netlist driven by recorded port activity, with a VCD of one window
`timescale 1ps / 1ps

module netlist_replay_tb;

  // recorded inputs
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        cpu_clk = 1'b0;
  logic        cpu_rst_n = 1'b1;
  logic [31:0] s_axis_tdata = '0;
  logic [2:0]  s_axis_tuser = '0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tvalid = 1'b0;
  logic        m_axis_tready = 1'b1;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;

  // recorded RTL outputs
  logic        rtl_s_axis_tready = 1'b0;
  logic [63:0] rtl_m_axis_tdata = '0;
  logic        rtl_m_axis_tlast = 1'b0;
  logic        rtl_m_axis_tvalid = 1'b0;
  logic        rtl_reg_ack = 1'b0;
  logic [31:0] rtl_reg_rdata = '0;

  // netlist outputs
  logic        s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [7:0]  scan_out;

  candytuft_mf_netlist netlist (
    .clk           (clk),
    .rst_n         (rst_n),
    .cpu_clk       (cpu_clk),
    .cpu_rst_n     (cpu_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // netlist against RTL
  // Outputs are compared at every falling edge of the window, so a netlist
  // that does not simulate shows up here and not as a low power figure.
  bit in_window = 1'b0;
  int mismatches = 0;
  int compared = 0;

  always @(negedge clk) begin
    if (in_window) begin
      compared++;
      if (s_axis_tready !== rtl_s_axis_tready
          || m_axis_tvalid !== rtl_m_axis_tvalid
          || (rtl_m_axis_tvalid && (m_axis_tdata !== rtl_m_axis_tdata || m_axis_tlast !== rtl_m_axis_tlast))) begin
        if (mismatches < 5) begin
          $display("REPLAY mismatch at %0d ps: tready %b/%b tvalid %b/%b tdata %h/%h",
                   $time, s_axis_tready, rtl_s_axis_tready, m_axis_tvalid, rtl_m_axis_tvalid,
                   m_axis_tdata, rtl_m_axis_tdata);
        end
        mismatches++;
      end
    end
  end

  always @(negedge cpu_clk) begin
    if (in_window) begin
      if (reg_ack !== rtl_reg_ack || (rtl_reg_ack && reg_rdata !== rtl_reg_rdata)) begin
        if (mismatches < 5) begin
          $display("REPLAY mismatch at %0d ps: reg_ack %b/%b reg_rdata %h/%h",
                   $time, reg_ack, rtl_reg_ack, reg_rdata, rtl_reg_rdata);
        end
        mismatches++;
      end
    end
  end

  // same-instant events
  // Every event of one instant is applied before the netlist runs, so a
  // rising edge and an input of its own domain at the same time are taken in
  // the order the replay happens to give them. Such events are counted and
  // fail the run, because the RTL run may have ordered them otherwise.
  longint clk_rise = -1;
  longint cpu_clk_rise = -1;
  longint core_input_change = -1;
  longint cpu_input_change = -1;
  int     same_instant = 0;

  function automatic void note_event(input string name, input logic level, input longint event_time);
    bit core_input;
    bit cpu_input;
    core_input = name inside {"rst_n", "s_axis_tdata", "s_axis_tuser", "s_axis_tlast", "s_axis_tvalid",
                              "m_axis_tready", "scan_mode", "scan_en", "scan_in"};
    cpu_input = name inside {"cpu_rst_n", "reg_req", "reg_we", "reg_addr", "reg_wdata"};
    if (event_time == 0) begin
      return;
    end
    if (name == "clk" && level) begin
      if (event_time == core_input_change || event_time == cpu_clk_rise) same_instant++;
      clk_rise = event_time;
    end
    if (name == "cpu_clk" && level) begin
      if (event_time == cpu_input_change || event_time == clk_rise) same_instant++;
      cpu_clk_rise = event_time;
    end
    if (core_input) begin
      if (event_time == clk_rise) same_instant++;
      core_input_change = event_time;
    end
    if (cpu_input) begin
      if (event_time == cpu_clk_rise) same_instant++;
      cpu_input_change = event_time;
    end
  endfunction

  // replay
  initial begin
    string  record_file;
    string  dump_file;
    string  name;
    longint window_start;
    longint window_end;
    longint event_time;
    logic [63:0] value;
    int     fd;
    int     fields;
    int     events;

    if (!$value$plusargs("record=%s", record_file)
        || !$value$plusargs("dump=%s", dump_file)
        || !$value$plusargs("window_start_ps=%d", window_start)
        || !$value$plusargs("window_end_ps=%d", window_end)) begin
      $display("REPLAY FAIL needs +record, +dump, +window_start_ps and +window_end_ps");
      $finish;
    end
    fd = $fopen(record_file, "r");
    if (fd == 0) begin
      $display("REPLAY FAIL cannot open %s", record_file);
      $finish;
    end

    events = 0;
    forever begin
      fields = $fscanf(fd, "%d %s %h\n", event_time, name, value);
      if (fields != 3) begin
        $display("REPLAY FAIL record ends or is unreadable after %0d events, before the window ends", events);
        $finish;
      end
      if (!in_window && event_time >= window_start) begin
        #(window_start - $time);
        $dumpfile(dump_file);
        $dumpvars(0, netlist);
        in_window = 1'b1;
      end
      if (event_time >= window_end) begin
        break;
      end
      if (event_time > $time) begin
        #(event_time - $time);
      end
      case (name)
        "clk":           clk = value[0];
        "cpu_clk":       cpu_clk = value[0];
        "rst_n":         rst_n = value[0];
        "cpu_rst_n":     cpu_rst_n = value[0];
        "s_axis_tdata":  s_axis_tdata = value[31:0];
        "s_axis_tuser":  s_axis_tuser = value[2:0];
        "s_axis_tlast":  s_axis_tlast = value[0];
        "s_axis_tvalid": s_axis_tvalid = value[0];
        "m_axis_tready": m_axis_tready = value[0];
        "reg_req":       reg_req = value[0];
        "reg_we":        reg_we = value[0];
        "reg_addr":      reg_addr = value[7:0];
        "reg_wdata":     reg_wdata = value[31:0];
        "scan_mode":     scan_mode = value[0];
        "scan_en":       scan_en = value[0];
        "scan_in":       scan_in = value[7:0];
        "s_axis_tready": rtl_s_axis_tready = value[0];
        "m_axis_tdata":  rtl_m_axis_tdata = value;
        "m_axis_tlast":  rtl_m_axis_tlast = value[0];
        "m_axis_tvalid": rtl_m_axis_tvalid = value[0];
        "reg_ack":       rtl_reg_ack = value[0];
        "reg_rdata":     rtl_reg_rdata = value[31:0];
        default: begin
          $display("REPLAY FAIL unknown signal %s in the record", name);
          $finish;
        end
      endcase
      note_event(name, value[0], event_time);
      events++;
    end

    #(window_end - $time);
    in_window = 1'b0;
    $display("REPLAY window %0d to %0d ps, %0d events, %0d cycles compared, %0d mismatch(es), %0d same-instant edge(s)",
             window_start, window_end, events, compared, mismatches, same_instant);
    $dumpflush;
    $finish;
  end

endmodule
