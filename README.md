# Candytuft-MF

Candytuft-MF is the replica correlator for one quarter of a 32-beam sonar
receiver. It takes blocks of 256 complex beam samples on an AXI4-Stream,
correlates each block with the up- and down-sweep replicas of the selected
waveform (HFM or LFM) by overlap-save FFT convolution, and reports paired
peaks as range and Doppler on a 64-bit AXI4-Stream. It is hardened as one flat
IHP SG13G2 block, `candytuft_mf`, at 117.5 MHz with eight SRAM macros.

![Routed layout of run r16](runs/images/r16_final_layout.png)

## Release 1.1

Release 1.1 is the commit tagged `release-1.1`. Its layout is run r16,
made by one `make signoff THREADS=14 SIGNOFF_FLAGS=--record` from a clean
checkout of commit 427f9d5 (RTL frozen at commit 0fbb48b, on the outline
fixed at RTL freeze). The RTL and the layout flow are the same at the tag;
the commits after 427f9d5 add run records, documents and a report target.
The figures below come from run r16.

The block is **signed off**: the sign-off command gave SIGNOFF PASS, with
all 29 applicable checks passing and nothing in `signoff/pending`, and its
release check (`signoff run --release`) on the same database gave SIGNOFF
PASS with the recorded figures. One of
the project's own checks misses its target. The idle power ratio is 15.4%
of full load against at most 15%, so `make signoff` still ends with an
error. That miss and its four attempts are listed under Open items.
Release 1.0 (run r10, SIGNOFF OPEN on clock-pin slew and capacitance) is
superseded. The run records are in `runs/`.

Flat timing across a hierarchy does not apply, because the block is signed
off flat at one level.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 8.51 ns at slow corner | setup and hold met at every corner in both modes; worst setup +0.337 ns slow with maximum RC, worst hold +0.017 ns fast | r16 sign-off |
| Block interval | ≤ 6,000 cycles | 5,531 cycles | r16 sign-off, bench `throughput` |
| Detection latency | ≤ 9,000 cycles | 7,430 cycles | r16 sign-off, bench `workload` |
| Cells | about 32,000 | 35,834 synthesized, 33,636 without buffers and ties (PEAK_DEPTH 4); 48,627 placed after the tree and repairs | r16 |
| Utilization | 53% in a 1.5:1 outline | die 2,186.40 × 1,459.08 µm (1.498:1), core 2,166.24 × 1,436.40 µm; 52.9% placed, 56.2% routed | r16, `check-floorplan` |
| Beam input, TREADY | 5.53 ns each way | met at every corner | r16 sign-off |
| Detection output | 3.4 ns each way | met at every corner | r16 sign-off |
| Register port | 11.25 ns each way | met at every corner | r16 sign-off |
| Clock-pin slew | 150 ps at typical | within 150 ps on every register and gate clock pin, both modes | r16 sign-off |
| Capacitance, slew, fanout | Liberty limits | no pin over at any corner | r16 sign-off |
| Flops behind clock gates | ≥ 92% | 95.3% on the final netlist | r16, `gated-flops` |
| Multiplier inputs | no toggles without a valid operation | 0 outside valid cycles on all four multipliers | r16, `multiplier-toggles` |
| Idle power | ≤ 15% of full load | 15.4% on the routed netlist (4.68 of 30.34 mW), missed | r16, `power-ratio` |
| Quarter-load power | ≤ 40% of full load | 37.3% on the routed netlist (11.31 mW) | r16, `power-ratio` |
| Power | | 28.91 mW on the workload run, typical corner | r16 sign-off |
| Static IR drop | 3% per rail | 0.11% VDD, 0.09% VSS | r16 sign-off |
| Grid current density | DC limits of the technology LEF | worst 15.9% of its limit | r16, `grid-current` |
| Mutants | 26 of 30, 14 of 20 in control logic | 29 of 30, 18 of 20 | r16 sign-off |
| Coverage | 90% of lines and branches | 99.4% lines, 99.3% branches | r16 sign-off |

The size check of the sign-off command holds the synthesized count to 1.5
times its planned-size setting of 64,000 cells. That setting is set high on
purpose, since synthesis settings alone move the count by up to half, and
it does not restate the specification's estimate of about 32,000 cells,
against which the table above compares the count.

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
  cells moved (run r15: 4 nets, 11 minutes). Before, it rerouted every
  signal net, which in r14 cost 0.48 ns of setup. The antenna diodes come
  off their nets while it repairs, because Liberty's fanout limit counts
  them and the resizer then chained buffers onto the slowest path. The
  routed database is extracted in an OpenROAD run of its own, because the
  extractor rewrites the wires of the database it reads and the router
  then stopped on them (DRT-1010).
- The check that gates detailed routing reads a fresh global route, since
  incremental routes had left stale estimates (run r13).
- The power-ratio check propagates the clocks. Before, a placement
  estimate gave the clock wires no capacitance, which is why r08 put the
  clock stage at 13.8% idle.
- Hold at the SRAM inputs: with each SRAM's clock tap on its pin edge,
  every routed SRAM clock arrives 0.1 to 0.4 ns earlier than the global-route
  estimate that the last hold repair uses (`make sram-clocks`, run r16),
  so routing only adds margin there.
- Everything that release 1.0 had closed still passes in r16: timing,
  IR drop, DRC, LVS, antenna, gate-level simulation, equivalence, the rtl
  comparison, crossings, the bench's mutants and coverage, and every own
  check but the idle power ratio.

## Since release 1.1

The clock stage now downsizes the always-on clock buffers, from the leaves
up, to the smallest size that keeps the clock slew at their loads within
0.12 ns at the slow corner, before the branches are balanced. The tree
builder had used its largest buffers at every level above the gates. Run
r17, the clock stage alone on the r16 placement, gives 13.4% idle and
35.8% quarter load there (r16: 15.4% and 37.3%), with setup +0.148 ns and
hold +0.040 ns after repair. Routed, it reads setup +0.601 ns and hold
−0.107 ns at slow and −0.123 ns at fast (16 and 45 endpoints) before the ECO
stage, which then stopped on a method name in its delay-cell fallback,
fixed since but not run again. No sign-off run has been made of this flow,
so the release figures above stand.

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
passes on r16.

- Idle power is 15.4% of full load on the routed netlist of r16 (target
  15%; quarter load 37.3% meets its 40%). In the idle window the always-on
  clock trunk takes 3.26 mW of 4.68 mW (r16), and the clock pins of the 236
  registers outside the gates 1.17 mW (r10). Four attempts missed: the r05
  tree (23.1%), the r08 tree of r10 (15.4%), registers outside the gates
  left early (r11, 13.8% but port skew fails), and a partial balance within
  the shift-mode limit (r13, 0.11 mW at the clock stage of the 0.16 mW
  needed). The fifth, downsized always-on buffers at the current commit,
  gives 13.4% at the clock stage (r17) and has not been routed or signed
  off. A coarse clock gate at the head of each large unit, an RTL change
  after freeze, stays the step after that.
- In the ECO stage the router, reading the routed database in a new
  OpenROAD run, starts from about 2,000 markers in wires it was not asked to
  touch and clears them by routing neighbours again (five passes in r15
  and r16). How many nets it moved was not measured.
- The flow's final report counts 9 fanout pins over 8 on r16, because it
  takes the antenna diodes as loads. Sign-off does not, and passes fanout.
- Two clock drivers stay above the slow-corner limit of the slew repair on
  the global routes (0.15 ns, r16); sign-off's clock-pin slew at typical
  passes. The repair does not split a wire whose far load lies beyond its
  reach while the load groups' centres do not.
- The power ratios of the own check and of the views' power reports are
  read on the flow's own typical extraction, so that they run beside the
  sign-off run.
- The Liberty views read optimistic at the inputs against the netlist timed
  with the same parasitics, beyond the resets by up to 0.158 ns on setup and
  0.223 ns on hold in the slow view and 0.081 and 0.080 ns in the fast view
  (r16, see the integration notes). The views report the
  difference and fail only on a view that does not load or time.
- Three mutants survive (15, 98, 108), each argued in `tb/README.rst`
  without a proof.
