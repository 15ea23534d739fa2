# Candytuft-MF

Candytuft-MF is the replica correlator for one quarter of a 32-beam sonar
receiver. It takes blocks of 256 complex beam samples on an AXI4-Stream,
correlates each block with the up- and down-sweep replicas of the selected
waveform (HFM or LFM) by overlap-save FFT convolution, and reports paired
peaks as range and Doppler on a 64-bit AXI4-Stream. It is hardened as one flat
IHP SG13G2 block, `candytuft_mf`, at 117.5 MHz with eight SRAM macros.

![Routed layout of the first pass](runs/images/r04_final_layout.png)

## Status

The RTL, the reference model, the bench and the flow through placement are
in and pass CI. A first pass through clock tree, routing and GDS (run r04)
gave a routed GDS with no router DRC marker. The full sign-off run on it
passes 21 checks, DRC and LVS among them, and misses slack, electrical,
clock-pin slew, crossings, rtl, power, IR and record; those stand in
`signoff/pending`. The block is **not
signed off**, and the RTL is not frozen yet. Figures below name the run that
gave them; the run records are in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 8.51 ns at slow corner | routed: setup −0.441 ns (24 endpoints), hold −0.158 ns slow, −0.109 ns fast, sign-off extraction | r04, commit f5c22d6 |
| Block interval | ≤ 6,000 cycles | 5,531 cycles | bench `throughput`, commit f5c22d6 |
| Detection latency | ≤ 9,000 cycles | 7,430 cycles | bench `workload`, commit f5c22d6 |
| Cells | about 32,000 | 36,083 synthesized (33,886 without buffers and ties), PEAK_DEPTH 4 | r02 |
| Utilization | 53% in a 1.5:1 outline | 55.5% at placement, 58.4% routed, 2,118.2 × 1,402.4 µm core | r02, r04 |
| Beam input, TREADY | 5.53 ns each way | met after routing: worst setup +1.164 ns (`s_axis_tvalid`), worst hold +0.022 ns (fast corner) | r04 |
| Detection output | 3.4 ns each way | met after routing, every `m_axis` path positive at both corners | r04 |
| Register port | 11.25 ns each way | met after routing, every `reg_` path positive at both corners | r04 |
| Flops behind clock gates | ≥ 92% | 95.3% (4,792 of 5,028), placed netlist | `make gated-flops`, commit f5c22d6 |
| Multiplier inputs | no toggles without a valid operation | 0 toggles outside valid cycles on all four multipliers | `make multiplier-toggles`, commit f5c22d6 |
| Idle power | ≤ 15% of full load | 7.0%, estimate on the placed netlist, check fails its replay comparison | `make power-ratio`, commit f5c22d6 |
| Quarter-load power | ≤ 40% of full load | 31.3%, same estimate | `make power-ratio`, commit f5c22d6 |
| Static IR drop | 3% per rail | not measured yet | |
| Mutants | 26 of 30, 14 of 20 in control logic | 26 of 30, control draw passed | r03 |
| Coverage | 90% of lines and branches | 99.4% lines, 99.3% branches | r03 |

## Using the repository

| Command | What it does |
|---|---|
| `make test` | the CI checks: model and script tests, bench with coverage and mutants on the sign-off tool, flow through placement with its checks, early sign-off on the placed database, floorplan check, power feed points |
| `make signoff` | layout to GDS, hand-off views, the full sign-off run and the project's own checks, from a clean checkout |
| `make layout` | synthesis, floorplan, power grid, placement, clock tree, routing and GDS under `build/` |
| `make views` | LEF, Liberty, Verilog, SPEF, SDC and GDS for the chip in `build/views/` |
| `make cases` | rewrites the bench cases from the reference model |
| `make rom` | rewrites the twiddle ROM from the model's table |

The test command is `make test`; `.ci/run` installs what it needs and calls
it. It takes about 12 minutes on 6 threads. `build/` may be a link to a cache
folder, and every stage reruns when the content of its inputs changes.

The project's own checks, beyond the sign-off command:

| Target | Check |
|---|---|
| `four-state` | Icarus simulation from unknown inputs: no control output unknown after reset |
| `scan-shift` | a pattern through every scan chain of the stitched netlist |
| `gds-layers` | no shape on TopMetal2 |
| `grid-current` | every grid segment and via within the technology LEF's DC current limits |
| `gated-flops` | share of flops behind clock gates |
| `multiplier-toggles` | multiplier operands change only with a valid operation |
| `power-ratio` | idle and quarter-load standard-cell power against full load, typical corner |
| `check-floorplan` | utilization, outline, keep-outs, pin sides, macro orientation, layers, scan chains |

Flat timing across a hierarchy does not apply, because the block is signed
off flat at one level. The SDC sets no slew limit on clock paths, so no own
clock-slew check is needed.

Tools the project needs: the `signoff` command (the project's sign-off),
OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout, Python 3 with NumPy and pytest, and the
IHP SG13G2 PDK in `$PDK_ROOT`.

## Documents

- `doc/specification.rst`: the specification with floorplan and clocking
- `doc/interface.rst`: ports, registers, protocols and outcomes
- `doc/integration.rst`: what the chip needs to place, supply and time the block
- `doc/design_review.rst`: review findings and the tests that cover them
- `tb/README.rst`: the bench's test plan
- `runs/README.rst`: the run table

## Open items

Every miss of the full sign-off run stands in `signoff/pending` with its
figure: setup and hold slack after routing, slew, capacitance and fanout,
clock-pin slew behind wide clock gates, and the crossings, power and IR
checks that the first run could not judge. Beyond those:

- The locked planned size of 64,000 cells is twice the requirements'
  estimate of about 32,000, so the size check is looser than the plan. The
  count is compared with 32,000 here.
- The power-ratio script replays the bench's port activity on the netlist,
  and the replay differs from the RTL in a few cycles of the quarter and
  full windows, so the check fails although both ratios are within target.
- Four mutants over all modules and two in control logic survive
  (run record r03).
- IR drop and grid current density are not measured yet, nor are the power
  ratios on the routed netlist.
- The hand-off views have a make target but have not been built from a
  signed-off layout.
