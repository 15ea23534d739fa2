// Counts eight cycles after each start and then loads a result
module toy_unit (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_enable,
  input  logic       start,
  input  logic [7:0] data_in,
  output logic       busy,
  output logic [7:0] result,
  output logic [7:0] total
);

  logic       coarse_enable;
  logic       unit_clk;
  logic [2:0] count;
  logic       started;
  logic       load_clk;
  logic       sum_clk;

  assign coarse_enable = start;

  mf_clock_gate coarse_gate (
    .clk         (clk),
    .enable      (coarse_enable),
    .test_enable (test_enable),
    .gated_clk   (unit_clk)
  );

  // sequencer
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy  <= 1'b0;
      count <= 3'd0;
    end else begin
      if (start) begin
        busy <= 1'b1;
      end else if (count == 3'd7) begin
        busy <= 1'b0;
      end
      if (busy) begin
        count <= count + 3'd1;
      end
    end
  end

  // synchronous reset from the reset synchronizer
  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      started <= 1'b0;
    end else if (start) begin
      started <= 1'b1;
    end
  end

  // result register
  mf_clock_gate load_gate (
    .clk         (unit_clk),
    .enable      (start || (busy && count == 3'd7)),
    .test_enable (test_enable),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk) begin
    result <= start ? data_in : result + {7'd0, started};
  end

  // running total, gated again below the result gate
  mf_clock_gate sum_gate (
    .clk         (load_clk),
    .enable      (started),
    .test_enable (test_enable),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    total <= total + data_in;
  end

endmodule
