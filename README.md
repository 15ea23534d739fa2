# Candytuft-MF

Candytuft-MF is the replica correlator for one quarter of a 32-beam sonar
receiver. It takes blocks of 256 complex beam samples on an AXI4-Stream,
correlates each block with the up- and down-sweep replicas of the selected
waveform (HFM or LFM) by overlap-save FFT convolution, and reports paired
peaks as range and Doppler on a 64-bit AXI4-Stream. It is hardened as one flat
IHP SG13G2 block, `candytuft_mf`, at 117.5 MHz with eight SRAM macros.

![Routed layout of run r18](runs/images/r18_final_layout.png)

## Release 1.2

Release 1.2 is the commit tagged `release-1.2`. Its layout is run r18,
made by one `make signoff THREADS=11 SIGNOFF_FLAGS=--record` from a clean
checkout of the flow at commit 7e45818 (RTL frozen at commit 0fbb48b, on
the outline fixed at RTL freeze). The checkout began at 5b8e08c and was
fast-forwarded to 7e45818 while the routing stage ran, and only the ECO
stage's script changed in between, as the run record explains. Run r19,
the same command from a clean checkout of the tagged commit, repeated r18
exactly (the same sign-off and own-check figures, and the same GDS apart
from its header dates). The commits after 7e45818 add run
records, documents and a help-text fix in the drop-map script. The figures
below come from run r18.

The block is **signed off**: the sign-off command gave SIGNOFF PASS, with
all 29 applicable checks passing and nothing in `signoff/pending`, and
every one of the project's own checks passes, so `make signoff` ends
without an error. The release check (`signoff run --release`, from a
clean checkout of commit c026e05 whose `runs/signoff.csv` holds r18's
recorded figures) gave SIGNOFF PASS on the same database, 30 checks with
the record 18 of 18. Release 1.1 (run r16, idle power 15.4% of
full load against 15%) and release 1.0 (run r10, SIGNOFF OPEN) are
superseded. The run records are in `runs/`.

Flat timing across a hierarchy does not apply, because the block is signed
off flat at one level.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 8.51 ns at slow corner | setup and hold met at every corner in both modes; worst setup +0.609 ns slow with maximum RC, worst hold +0.038 ns fast | r18 sign-off |
| Block interval | ≤ 6,000 cycles | 5,531 cycles | r18 sign-off, bench `throughput` |
| Detection latency | ≤ 9,000 cycles | 7,430 cycles | r18 sign-off, bench `workload` |
| Cells | about 32,000 | 35,834 synthesized, 33,636 without buffers and ties (PEAK_DEPTH 4); 49,192 placed after the tree and repairs | r18 |
| Utilization | 53% in a 1.5:1 outline | die 2,186.40 × 1,459.08 µm (1.498:1), core 2,166.24 × 1,436.40 µm; 52.9% placed, 56.5% routed | r18, `check-floorplan` |
| Beam input, TREADY | 5.53 ns each way | met at every corner | r18 sign-off |
| Detection output | 3.4 ns each way | met at every corner | r18 sign-off |
| Register port | 11.25 ns each way | met at every corner | r18 sign-off |
| Port skew | 0.5 ns (`func`), 1.2 ns (`shift`) from the mean | 0.308 and 0.742 ns at slow | r18 sign-off |
| Clock-pin slew | 150 ps at typical | 81.6 ps worst, both modes | r18 sign-off |
| Capacitance, slew, fanout | Liberty limits | no pin over at any corner | r18 sign-off |
| Flops behind clock gates | ≥ 92% | 95.3% on the final netlist | r18, `gated-flops` |
| Multiplier inputs | no toggles without a valid operation | 0 outside valid cycles on all four multipliers | r18, `multiplier-toggles` |
| Idle power | ≤ 15% of full load | 13.6% on the routed netlist (4.08 of 30.00 mW) | r18, `power-ratio` |
| Quarter-load power | ≤ 40% of full load | 35.9% on the routed netlist (10.78 mW) | r18, `power-ratio` |
| Power | | 28.53 mW on the workload run, typical corner | r18 sign-off |
| Static IR drop | 3% per rail | 0.10% VDD, 0.10% VSS | r18 sign-off |
| Grid current density | DC limits of the technology LEF | worst 15.8% of its limit | r18, `grid-current` |
| Mutants | 26 of 30, 14 of 20 in control logic | 29 of 30, 18 of 20 | r18 sign-off |
| Coverage | 90% of lines and branches | 99.4% lines, 99.3% branches | r18 sign-off |

The size check of the sign-off command holds the synthesized count to 1.5
times its planned-size setting of 64,000 cells. That setting is set high on
purpose, since synthesis settings alone move the count by up to half, and
it does not restate the specification's estimate of about 32,000 cells,
against which the table above compares the count.

## Closed since release 1.1

- Idle power. The tree builder had put `sg13g2_buf_8` and `sg13g2_buf_16`
  at every always-on level above the clock gates, most of them driving a
  few short wires, and they toggle in every cycle. The clock stage now
  downsizes those buffers from the leaves up, to the smallest size that
  keeps the clock slew at their loads within 0.12 ns at the slow corner,
  before the branches are balanced. The idle trunk fell from 3.26 to 2.67
  mW and idle power from 15.4% to 13.6% of full load (r16 against r18).
  The tree's insertion delay grew by about 1.1 ns, which the views give to
  the chip.
- The smaller trunk took hold margin after routing (−0.123 ns on 45
  endpoints at fast in r17). The ECO stage repairs it. Its fallback for
  endpoints that hold repair leaves short had never run before and stopped
  twice on r17's database, on a method name and then because each path
  search frees the paths of the one before. Both are fixed, and the stage
  now counts every net that it routes again, including those whose wires
  the resizer had already removed (163 in r18).

## Closed since release 1.0

- Clock-pin slew and capacitance, the two rows that release 1.0 left open.
  The tree's slew repair runs again on the global routes, which know the
  detours around the macros, checks the inputs of the tree's buffers too,
  and puts a buffer halfway along a clock wire that runs far from its
  driver. Repair at global route keeps 50% of the capacitance limit as
  margin and the ECO stage 30%, since the resizer buffers along straight
  lines while loader outputs routed around a macro came out 2.5 times as
  long.
- The ECO stage routes again only the nets whose pins changed or whose
  cells moved. Before, it rerouted every signal net, which in r14 cost
  0.48 ns of setup. The antenna diodes come off their nets while it
  repairs, because Liberty's fanout limit counts them and the resizer then
  chained buffers onto the slowest path. The routed database is extracted
  in an OpenROAD run of its own, because the extractor rewrites the wires
  of the database it reads and the router then stopped on them (DRT-1010).
- The check that gates detailed routing reads a fresh global route, since
  incremental routes had left stale estimates (run r13).
- The power-ratio check propagates the clocks. Before, a placement
  estimate gave the clock wires no capacitance, which is why r08 put the
  clock stage at 13.8% idle.
- Hold at the SRAM inputs: with each SRAM's clock tap on its pin edge,
  every routed SRAM clock arrives earlier than the global-route estimate
  that the last hold repair before the ECO uses (0.1 to 0.4 ns at slow in
  r16, 0.2 to 0.7 ns in r18, `make sram-clocks`), so routing only adds
  margin there.

## Using the repository

| Command | What it does |
|---|---|
| `make test` | the CI checks: model and script tests, bench with coverage and mutants on the sign-off tool, flow through placement with its checks, early sign-off on the placed database, floorplan check, power feed points |
| `make signoff` | layout to GDS, then the full sign-off run beside the project's own checks and the hand-off views, then the grid-current check and the drop maps, from a clean checkout (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make layout` | synthesis, floorplan, power grid, placement, clock tree, routing, ECO and GDS under `build/` |
| `make views` | GDS, LEF, netlists, Liberty, SPEF, standalone SDC and power reports for the chip in `build/views/` |
| `make sram-clocks` | clock arrival at the SRAM clock pins on the clock stage's estimate, a fresh global route and the routed extraction, for the run records |
| `make cases` | rewrites the bench cases from the reference model |
| `make rom` | rewrites the twiddle ROM from the model's table |

The test command is `make test`; `.ci/run` installs what it needs and calls
it. It takes about 15 minutes on 3 threads. `build/` may be a link to a cache
folder, and every stage reruns when the content of its inputs changes. The
layout stages write `build/candytuft_mf/reports/*_summary.rpt`, and the ECO
stage (`5_2_eco`) keeps the routed database as it is when its extraction
meets every check. Otherwise it repairs and routes again only the nets
that the repair touched.

The project's own checks, beyond the sign-off command:

| Target | Check |
|---|---|
| `check-floorplan`, `check-floorplan-routed` | outline, utilization, keep-outs, pin sides, macro orientation, layers, scan chains, on the placed and the routed design |
| `four-state` | Icarus simulation from unknown inputs: no control output unknown after reset |
| `scan-shift` | a pattern through every scan chain of the stitched netlist |
| `gds-layers` | no shape on TopMetal2 |
| `grid-current` | every grid segment and via within the technology LEF's DC current limits |
| `gated-flops` | share of flops behind clock gates |
| `multiplier-toggles` | multiplier operands change only with a valid operation |
| `power-ratio` | idle and quarter-load standard-cell power against full load, typical corner, with the clock network's split |

The SDC sets no slew limit on clock paths, so no own clock-slew check is
needed; the sign-off command holds clock-pin slew to 150 ps at typical.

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

`signoff/pending` is empty, since every check of the sign-off command
passes on r18, and every own check passes too. What remains are weaknesses
of the flow:

- In the ECO stage the router, reading the routed database in a new
  OpenROAD run, starts from about 2,700 markers in wires it was not asked to
  touch and clears them by routing neighbours again (seven passes in r18).
  How many nets it moved beyond the 163 that the stage routes again was not
  measured.
- The flow's final report counts 4 fanout pins over 8 on r18, because it
  takes the antenna diodes as loads. Sign-off does not, and passes fanout.
- Four clock drivers stay above the slow-corner limit of the slew repair on
  the global routes (0.15 ns, r18); sign-off's clock-pin slew at typical
  passes with 81.6 ps. The repair does not split a wire whose far load lies
  beyond its reach while the load groups' centres do not.
- Idle power has 1.4 points of margin (13.6% against 15%). The downsizing
  slows the trunk, so balancing adds delay cells and gives back part of
  the saving (0.65 of the 0.97 mW that a trial without rebalancing saved,
  r17). A downsizing that also bounds each buffer's delay would keep more.
- The power ratios of the own check and of the views' power reports are
  read on the flow's own typical extraction, so that they run beside the
  sign-off run.
- The Liberty views read optimistic at the inputs against the netlist timed
  with the same parasitics, beyond the resets by up to 0.222 ns on setup and
  0.289 ns on hold in the slow view and 0.103 and 0.102 ns in the fast view
  (r18, see the integration notes). The slower tree raised these from
  0.158 and 0.223 ns at slow (r16). The views report the difference and fail
  only on a view that does not load or time.
- Three mutants survive (15, 98, 108), each argued in `tb/README.rst`
  without a proof.
