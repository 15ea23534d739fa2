include = ["signoff/candytuft_mf.limits.toml", "signoff/candytuft_mf.sources.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/candytuft_mf/1_synth.v"
odb = "build/candytuft_mf/6_final.odb"
gds = "build/candytuft_mf/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/candytuft_mf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/candytuft_mf_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv"]

# Output backpressure bench. It holds m_axis_tready low while pairing has a
# match in hand and the output slice is full, which the main bench's runs
# never do.
[[extra_bench]]
top = "candytuft_mf_stall_tb"
files = ["tb/candytuft_mf_stall_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+case=threshold +first_hold=15000 +hold=6000 +gap=20 +verilator+rand+reset+2 +verilator+seed+21"]

# Class 2 blocks: the main testbench's overflow run on a second case, whose
# blocks are the only ones that need a shift of 2 after a class 2 pass to
# report their echo. The main testbench has its twelve runs already.
[[extra_bench]]
top = "candytuft_mf_tb"
files = ["tb/candytuft_mf_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=overflow +case=class_two +verilator+rand+reset+2 +verilator+seed+22"]

# Scan chains are stitched in the layout; the RTL ties scan_out low.
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

# Lockup latches between the clock gate groups of a scan chain
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each lockup latch holds the last bit of one gate group while that group's gated clock is high, so the next group takes it half a shift period later; its output reaches scan data inputs only"

# Reserved bits of the output word
[[allow]]
what = "constant_output"
names = [
  "m_axis_tdata[42]", "m_axis_tdata[43]", "m_axis_tdata[44]", "m_axis_tdata[45]", "m_axis_tdata[46]", "m_axis_tdata[47]",
  "m_axis_tdata[48]", "m_axis_tdata[49]", "m_axis_tdata[50]", "m_axis_tdata[51]", "m_axis_tdata[52]", "m_axis_tdata[53]",
  "m_axis_tdata[54]", "m_axis_tdata[55]", "m_axis_tdata[56]", "m_axis_tdata[57]", "m_axis_tdata[58]", "m_axis_tdata[59]",
  "m_axis_tdata[60]", "m_axis_tdata[61]", "m_axis_tdata[62]", "m_axis_tdata[63]",
]
reason = "bits 63 to 42 of the output word are reserved and always zero (interface description, Output word)"

# Ports that the specification gives no budget in functional mode. The scan
# ports carry half a period each way so that the stitched chain ends stay
# timed; clocks and resets get the common driver.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*clk"
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*rst_n"
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 10

# Register port crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_core.ack_level", "u_reg_core.busy_level", "u_reg_cpu.request_level"]
reason = "four-phase request and acknowledge levels, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_cpu.held_addr", "u_reg_cpu.held_wdata", "u_reg_cpu.held_we"]
reason = "held by the cpu_clk side from the request until the acknowledge, read only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_reg_core.core_rdata"]
to = ["u_reg_cpu.reg_rdata"]
reason = "held by the clk side while the acknowledge level is high, captured only once the synchronized acknowledge is seen"

# Resets, synchronized on both edges; scan_mode bypasses them only in test
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stage1"]
modes = ["func"]
reason = "core reset pin, asserted asynchronously"

[[crossing]]
scheme = "reset"
from = ["cpu_rst_n"]
to = ["u_cpu_reset_sync.stage1"]
modes = ["func"]
reason = "register-port reset pin, asserted asynchronously"

[power]
workload = "test=workload,verilator+rand+reset+2,verilator+seed+11"
