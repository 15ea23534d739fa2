# Candytuft-MF

Candytuft-MF is the replica correlator for one quarter of a 32-beam sonar
receiver. It takes blocks of 256 complex beam samples on an AXI4-Stream,
correlates each block with the up- and down-sweep replicas of the selected
waveform (HFM or LFM) by overlap-save FFT convolution, and reports paired
peaks as range and Doppler on a 64-bit AXI4-Stream. It is hardened as one flat
IHP SG13G2 block, `candytuft_mf`, at 117.5 MHz with eight SRAM macros.

![Routed layout of run r10](runs/images/r10_final_layout.png)

## Release 1.0

Release 1.0 is the commit tagged `release-1.0`.
Its layout is run r10, made by one `make signoff` from a clean checkout of
commit 3386b3e (RTL frozen at commit 0fbb48b, 12 threads) and judged again
at commit 44b952e with the pending list that run left behind. The figures
below come from run r10 unless a row says otherwise.

The block is **not signed off**: the sign-off verdict at commit 44b952e is
SIGNOFF OPEN. Setup, hold, DRC, LVS, IR drop, gate-level simulation,
equivalence and every other check of the sign-off command pass, while
clock-pin slew on one pin and capacitance on five pins stay open in
`signoff/pending`, and the project's idle power ratio misses its target by
half a point (15.5% against 15%). The release check of the sign-off command
(`signoff run --release`) on the r10 database gave SIGNOFF FAIL, on the two
open rows, on the slack and IR rows that the pending list still held then,
and on the record check, which compares with the figures recorded before
r10. The run records are in `runs/`.

Flat timing across a hierarchy does not apply, because the block is signed
off flat at one level.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 8.51 ns at slow corner | setup and hold met at every corner in both modes; worst setup +0.002 ns slow with maximum RC, worst hold +0.027 ns fast (flow extraction) | r10 sign-off |
| Block interval | ≤ 6,000 cycles | 5,531 cycles | r10 sign-off, bench `throughput` |
| Detection latency | ≤ 9,000 cycles | 7,430 cycles | r10 sign-off, bench `workload` |
| Cells | about 32,000 | 35,834 synthesized, 33,636 without buffers and ties (PEAK_DEPTH 4); 48,228 placed after the tree and repairs | r10 |
| Utilization | 53% in a 1.5:1 outline | die 2,186.40 × 1,459.08 µm (1.498:1), core 2,166.24 × 1,436.40 µm; 52.9% placed, 56.1% routed | r10, `check-floorplan` |
| Beam input, TREADY | 5.53 ns each way | met at every corner | r10 sign-off |
| Detection output | 3.4 ns each way | met at every corner | r10 sign-off |
| Register port | 11.25 ns each way | met at every corner | r10 sign-off |
| Clock-pin slew | 150 ps at typical | 186.4 ps on 1 of 5,000 pins, the others within 150 ps | r10 sign-off |
| Flops behind clock gates | ≥ 92% | 95.3% on the final netlist | r10, `gated-flops` |
| Multiplier inputs | no toggles without a valid operation | 0 outside valid cycles on all four multipliers | r10, `multiplier-toggles` |
| Idle power | ≤ 15% of full load | 15.5% on the routed netlist (4.72 of 30.47 mW), missed; 15.4% measured again with propagated clocks, routed and at the clock stage alike | r10, `power-ratio` |
| Quarter-load power | ≤ 40% of full load | 37.3% on the routed netlist (11.37 mW) | r10, `power-ratio` |
| Power | | 28.87 mW on the workload run, typical corner | r10 sign-off |
| Static IR drop | 3% per rail | 0.13% VDD, 0.10% VSS | r10 sign-off |
| Grid current density | DC limits of the technology LEF | worst 15.2% of its limit | r10, `grid-current` |
| Mutants | 26 of 30, 14 of 20 in control logic | 29 of 30, 18 of 20 | r10 sign-off |
| Coverage | 90% of lines and branches | 99.4% lines, 99.3% branches | r10 sign-off |

The size check of the sign-off command holds the synthesized count to 1.5
times its planned-size setting of 64,000 cells. That setting is set high on
purpose, since synthesis settings alone move the count by up to half, and
it does not restate the specification's estimate of about 32,000 cells,
against which the table above compares the count.

## Closed in this release

- Timing: setup and hold at the slow, typical and fast corners in both
  modes. The SRAM write data that missed hold in r05 now has its clock
  taps on the macro's own side, with more hold margin at routing, and the
  ECO stage repairs what remains on the routed extraction (run r10: hold
  from −0.048 to +0.027 ns at the fast corner, 34 cells, 0 router markers).
- Static IR drop: 0.13% VDD and 0.10% VSS, against 2.33% and 3.34% in r05.
  The rails under the Metal5 straps had reached TopMetal1 only through one
  4-cut stack each; split cuts now tie them every 37.8 µm.
- DRC, LVS, antenna, gate-level simulation, equivalence, the rtl
  comparison and crossings on the r10 layout (see the run record for the
  sign-off lines).
- The outline is the one fixed at RTL freeze, and `check-floorplan` holds it.
- The bench closes the gaps of r05: mutants 18, 19 and 29 are caught, and
  the three left (15, 98, 108) are argued in `tb/README.rst` (run r07).

## Since release 1.0

The current commit keeps the RTL, outline and grid of release 1.0 and
changes the flow. No full sign-off run has been made of it yet, so the
release figures above stand, and the figures here come from the runs named.

- Clock-pin slew: the tree's slew repair runs again on the global routes,
  which know the detours around the macros, checks the inputs of the
  tree's buffers too, and puts a buffer halfway along a clock wire that
  runs far from its driver. Run r11: clock-pin slew at typical passes in both
  modes (largest 0.114 ns at slow in the flow, against 0.237 ns in r10).
- Capacitance: repair at global route keeps 50% of the limit as margin and
  the ECO stage 30%, since the resizer buffers along straight lines while
  loader outputs routed around a macro came out 2.5 times as long. Run r11:
  no capacitance, slew or fanout pin over its limit at any corner.
- The check that gates detailed routing reads a fresh global route: in r13
  the incremental routes had left stale estimates (hold −0.243 ns read,
  +0.036 ns on a fresh route of the same database).
- The power-ratio check propagates the clocks. Before, a placement estimate
  gave the clock wires no capacitance, which is why r08 put the clock stage
  at 13.8% idle. With propagated clocks, r10 reads 15.4% at the clock stage
  and routed.
- Registers outside the clock gates left early (run r11) cut idle power to
  13.8% and quarter load to 36.0% on the routed netlist, but failed the
  sign-off port-skew check: in `shift` the reset bypass puts every one of
  those control flops on a port path, and they must stay within 1.2 ns of
  the mean. The tree balances them in full again.

Run r14 (commit 10e6752, the r13 clock tree routed on by `make layout`
in the r13 checkout) is the current flow's layout. The timing part of
sign-off on it (`signoff run --only slack,clocks,electrical`) passes
clocks (clock-pin slew at typical and port skew, both modes) and
electrical (capacitance, slew, fanout at every corner), the two rows that
r10 left open. Setup fails at the slow corner (−0.205 ns on 9 endpoints):
it was +0.275 ns after detailed routing, and the ECO stage's reroute of
every net lost it. The other sign-off checks were not run on r14.

## Using the repository

| Command | What it does |
|---|---|
| `make test` | the CI checks: model and script tests, bench with coverage and mutants on the sign-off tool, flow through placement with its checks, early sign-off on the placed database, floorplan check, power feed points |
| `make signoff` | layout to GDS, then the full sign-off run beside the project's own checks and the hand-off views, then the grid-current check and the drop maps, from a clean checkout (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make layout` | synthesis, floorplan, power grid, placement, clock tree, routing, ECO and GDS under `build/` |
| `make views` | GDS, LEF, netlists, Liberty, SPEF, standalone SDC and power reports for the chip in `build/views/` |
| `make cases` | rewrites the bench cases from the reference model |
| `make rom` | rewrites the twiddle ROM from the model's table |

The test command is `make test`; `.ci/run` installs what it needs and calls
it. It takes about 15 minutes on 3 threads. `build/` may be a link to a cache
folder, and every stage reruns when the content of its inputs changes. The
layout stages write `build/candytuft_mf/reports/*_summary.rpt`, and the ECO
stage (`5_2_eco`) keeps the routed database as it is when its extraction
meets every check.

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

At the release tag, each open miss of the sign-off command stands in
`signoff/pending` with its figure, cause and the three attempts made on it.
At the current commit the list holds the one item that fails on the
current flow's layout r14, setup at the slow corner after the ECO stage;
the clock-pin slew and capacitance rows of r10 pass there and are out.

- Idle power is 15.4% of full load on the routed netlist of r10 (target
  15%; quarter load 37.3% meets its 40%). In the idle window the always-on
  clock trunk takes 3.26 mW and the clock pins of the 236 registers outside
  the gates 1.17 mW. Four attempts: the r05 tree (23.1%), the r08 tree of
  r10 (15.4%), registers outside the gates left early (r11, 13.8% but port
  skew fails), and a partial balance within the shift-mode limit (r13,
  0.11 mW at the clock stage of the 0.16 mW needed). The remaining step is
  a coarse clock gate at the head of each large unit, enabled from the
  unit's busy state, so that in idle the always-on tree reaches only those
  gates and the registers that must run. That is an RTL change after
  freeze, with its own review, and it is not made.
- Setup at the slow corner on r14: −0.205 ns after the ECO stage, +0.275
  ns before it. The ECO stage routes every signal net again, because a
  detailed route of only the changed nets fails in a new session (DRT-1010
  at SRAM pins and ports, run r09), and it starts on electrical pins that
  sign-off does not count (antenna diodes as fanout). It took 27 minutes in
  r10, 32 in r11 and 40 in r14.
- The current flow has no full sign-off run: r14 stands in for it with the
  layout to GDS and the timing part of sign-off only (no DRC, LVS, IR,
  gate-level simulation or power checks on it).
- Two clock drivers stay above the slow-corner limit of the slew repair on
  the global routes (0.157 and 0.160 ns against 0.15 ns, r13); sign-off at
  typical passes on r14. The repair does not split a wire whose far load
  lies beyond its reach while the load groups' centres do not.
- The power ratios of the own check and of the views' power reports are
  read on the flow's own typical extraction, so that they run beside the
  sign-off run.
- The Liberty views read optimistic at the inputs against the netlist timed
  with the same parasitics (see the integration notes); the views report the
  difference and fail only on a view that does not load or time.
- Three mutants survive (15, 98, 108), each argued in `tb/README.rst`
  without a proof.
- The own floorplan checks failed in the r10 run on a defect of their own
  (the grid's minimum-area patches counted as supply wires); with the fix
  of commit 1367a92 they pass on the r10 layout.
