// Sign-off bench with a dump of every multiplier's operand registers
`timescale 1ns / 1ps

module multiplier_trace_tb;

  candytuft_mf_tb bench ();

  // Each name is <multiplier>__<signal>. The valid signal is high in the
  // cycles in which the multiplier's operand stage holds a valid operation,
  // and every other signal of the group is an operand register.
  wire        clock = bench.clk;
  wire        core_reset_n = bench.dut.core_reset_n;

  // forward engine butterfly
  wire        forward_butterfly__valid = bench.dut.u_forward_engine.butterfly.operand_valid;
  wire [16:0] forward_butterfly__x_re = bench.dut.u_forward_engine.butterfly.x_re;
  wire [16:0] forward_butterfly__x_im = bench.dut.u_forward_engine.butterfly.x_im;
  wire [15:0] forward_butterfly__c = bench.dut.u_forward_engine.butterfly.c;
  wire [15:0] forward_butterfly__s = bench.dut.u_forward_engine.butterfly.s;

  // inverse engine butterfly
  wire        inverse_butterfly__valid = bench.dut.u_inverse_engine.butterfly.operand_valid;
  wire [16:0] inverse_butterfly__x_re = bench.dut.u_inverse_engine.butterfly.x_re;
  wire [16:0] inverse_butterfly__x_im = bench.dut.u_inverse_engine.butterfly.x_im;
  wire [15:0] inverse_butterfly__c = bench.dut.u_inverse_engine.butterfly.c;
  wire [15:0] inverse_butterfly__s = bench.dut.u_inverse_engine.butterfly.s;

  // detector squares
  wire        detector_squares__valid = bench.dut.u_detector.operand_valid;
  wire [15:0] detector_squares__operand_re = bench.dut.u_detector.operand_re;
  wire [15:0] detector_squares__operand_im = bench.dut.u_detector.operand_im;

  // Doppler product in pairing
  // The product is taken while the match register holds a found pair, so
  // that is its valid operation.
  wire        pairing_doppler__valid = bench.dut.u_pairing.match_step & bench.dut.u_pairing.match_found;
  wire [4:0]  pairing_doppler__match_difference = bench.dut.u_pairing.match_difference;
  wire [15:0] pairing_doppler__match_scale = bench.dut.u_pairing.match_scale;

  initial begin
    string dump_file;
    if (!$value$plusargs("dump=%s", dump_file)) begin
      dump_file = "multiplier_trace.vcd";
    end
    $dumpfile(dump_file);
    $dumpvars(1, multiplier_trace_tb);
  end

endmodule
