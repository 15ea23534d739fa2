// Peak list of one sweep, strongest first
//
// Every entry compares its magnitude with the candidate at once. Entries at
// least as strong stay, the candidate takes the next position, and the entries
// behind it move down by one, so a full list drops its last entry.
module mf_peak_list #(
  parameter int DEPTH = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,
  input  logic                  free_clk,
  input  logic                  coarse_enable,
  input  logic                  clear,
  input  logic                  insert_valid,
  input  logic [8:0]            insert_lag,
  input  logic [31:0]           insert_magnitude,
  output logic [DEPTH-1:0]      entry_valid,
  output logic [DEPTH-1:0][8:0] entry_lag
);

  logic [DEPTH-1:0][31:0] entry_magnitude;
  logic [DEPTH-1:0]       keep;
  logic [DEPTH-1:0]       take;
  logic [DEPTH-1:0]       next_valid;
  logic [DEPTH-1:0]       next_entry_valid;
  logic [DEPTH-1:0]       entry_load;

  // position of the candidate
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      keep[i] = entry_valid[i] && entry_magnitude[i] >= insert_magnitude;
    end
    take[0] = !keep[0];
    for (int i = 1; i < DEPTH; i++) begin
      take[i] = keep[i-1] && !keep[i];
    end
    next_valid[0] = 1'b1;
    for (int i = 1; i < DEPTH; i++) begin
      next_valid[i] = keep[i] || take[i] || entry_valid[i-1];
    end
  end

  always_comb begin
    next_entry_valid = entry_valid;
    if (clear) begin
      next_entry_valid = '0;
    end else if (insert_valid) begin
      next_entry_valid = next_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= next_entry_valid;
    end
  end

  // entry registers
  // Each entry has its own gate, so entries that keep their place are not
  // clocked and need no recirculating mux.
  for (genvar i = 0; i < DEPTH; i++) begin : entry
    logic        entry_clk;
    logic [8:0]  source_lag;
    logic [31:0] source_magnitude;
    logic [8:0]  lag;
    logic [31:0] magnitude;

    assign entry_load[i] = insert_valid && !keep[i];

    if (i == 0) begin : head
      assign source_lag       = insert_lag;
      assign source_magnitude = insert_magnitude;
    end else begin : tail
      assign source_lag       = take[i] ? insert_lag : entry_lag[i-1];
      assign source_magnitude = take[i] ? insert_magnitude : entry_magnitude[i-1];
    end

    mf_clock_gate gate (
      .clk         (clk),
      .enable      (entry_load[i]),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      lag       <= source_lag;
      magnitude <= source_magnitude;
    end

    assign entry_lag[i]       = lag;
    assign entry_magnitude[i] = magnitude;
  end

  assert property (@(posedge clk) disable iff (!rst_n) !(clear && insert_valid));

  // The list runs on the detector's unit clock, so its closed-gate check
  // takes the free clock and the detector's coarse enable.
  assert property (@(posedge free_clk) disable iff (!rst_n)
    (!coarse_enable && !test_enable) |-> (entry_load == '0 && next_entry_valid == entry_valid));

endmodule
