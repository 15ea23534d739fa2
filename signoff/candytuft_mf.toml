include = ["signoff/candytuft_mf.limits.toml", "signoff/candytuft_mf.sources.toml"]
design = "design.json"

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

# Scan chains are stitched in the layout; the RTL ties scan_out low.
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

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

[power]
workload = "test=workload"
