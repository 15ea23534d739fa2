# Candytuft-MF

Candytuft-MF is the replica correlator for one quarter of a 32-beam sonar
receiver. It takes blocks of 256 complex beam samples on an AXI4-Stream,
correlates each block with the up- and down-sweep replicas of the selected
waveform (HFM or LFM) by overlap-save FFT convolution, and reports paired
peaks as range and Doppler on a 64-bit AXI4-Stream. It is hardened as one flat
IHP SG13G2 block, `candytuft_mf`, at 117.5 MHz with eight SRAM macros.

![Routed layout of run r28, with the SRAM macros named](runs/images/r28_layout_named.png)

Release 1.3 (run r21) is the declared release. Run r28, the layout meant
for release 1.4, is signed off (below). Release 1.4 itself is not yet
declared: the release check has not been run on r28, and some of its aims
are missed.

## Layout for release 1.4: run r28

Release 1.4 is to be the base for later metal-only changes: spare cells,
scan chains stitched along the clock gates with lockup latches, a timed
scan enable, and the findings on release 1.3, in one new layout with the
RTL and bench lock of release 1.3. Run r28 is that layout
(`runs/r28_run_of_record.rst`). Its sign-off run is one
`make signoff THREADS=12 SIGNOFF_FLAGS=--record` from a clean checkout of
commit a2cbc94, with `build/` holding the stages up to routing that run r26
built from an empty cache folder at commit 5e260ef. Those stages have the
same inputs at both commits, so the flow ran only the ECO and final stages
again.

The sign-off command gave **SIGNOFF PASS**: all 29 applicable checks
pass, DRC, LVS, equivalence, crossings, structure (with the lockup latches),
timing in both modes, port skew and IR drop among them, with nothing in
`signoff/pending`, and every own check passes. The hand-off views were
written from it, the standalone SDC of both modes at every corner matching
the source SDC's slack at all 200 ports, and the Liberty views within
0.010 ns of the netlist. `make signoff` still ended with an error in its
last step, the run-record reports: the trunk split stopped on the lockup
latches. It was fixed after the run (commit a4dc9b0) and run again on
r28's database.

Port skew in `func` meets its aim of 0.40 ns. The aims of release 1.4 that
r28 misses, each with its figure below, are setup at slow of +0.5 ns, at
most 150 scan-only hold cells, and the power and insertion budgets against
r21.

What r28 carries:

- Spare cells: 53 clusters of 13 spares and two ties each (NAND2, NOR2,
  inverter, AOI, OAI, XOR2, MUX2, a buffer of drive 4, two hold delay cells,
  an antenna diode and two scan flops with reset), 795 cells and
  14,040 µm², placed after global placement on a diamond lattice with
  clusters added where flops were still far. Every flop is within 183.7 µm
  of a cluster (limit 200 µm, own check `spare-distance`). The
  combinational spares are dont_touch with tied inputs. The spare flops are
  free, clocked below the clock gate of their nearest gated flop and on the
  scan chains. Names are `spare_<cluster>_<kind>`.
- Scan chains ordered by coarse gate, fine gate and placement, with 99
  lockup latches (`scan_lockup_*`, sg13g2_dllrq_1) at the changes of gate.
  Chains 0 to 6 hold 716 or 717 flops, chain 7 (`cpu_clk`) 86. Each
  synchronizer first stage shifts straight into its own second stage.
- `scan_en` is free in `shift` and timed against both clocks at the shift
  budget, and the flow repairs its hold with the same delays (own report
  `scan-enable`). The resets' input delays count from the mean clock
  arrival, and the flow repairs their hold in `shift` too.
- The clock stage of run r24 (fine gates with little enable slack on later
  taps, hold repair within the setup margin, port branches balanced early),
  which no longer moves a gate onto a tap behind a delay cell.
- An ECO step that balances the port registers once the routing is
  extracted: a port register of `clk` more than 0.4 ns after the mean at
  slow loses balance delay cells on its clock path, and one more than
  0.4 ns before it gets a delay cell at its clock pin. In r28 it took 7
  cells off and added one.
- The output backpressure testbench, an extra bench of the sign-off
  configuration, which kills mutant 23.

| Figure | Limit or aim | r28 | r21 (release 1.3) |
|---|---|---|---|
| Setup, slow, maximum RC | ≥ 0 (aim +0.5 ns) | +0.299 ns | +0.314 ns |
| Hold, fast | ≥ 0 | +0.052 ns, both modes | +0.034 ns |
| Port skew `func`, slow | 0.5 ns (aim 0.40) | 0.361 ns | 0.463 ns |
| Port skew `shift`, slow | 1.2 ns | 0.954 ns | 0.732 ns |
| Clock-pin slew, typical | 150 ps | 81.5 ps | 101.1 ps |
| Static IR drop, VDD / VSS | 3% | 0.188% / 0.170% | 0.14% / 0.13% |
| Grid current density | DC limits of the technology LEF | worst 23.3% of its limit | 19.6% |
| Power, workload, typical | | 29.21 mW | 28.87 mW |
| Idle / quarter-load power, of full load | 15% / 40% (budget r21 + 0.3 points) | 11.6% / 34.4% | 11.1% / 34.1% |
| Full-load power, own check | budget r21's, spare flops aside | 31.19 mW (spare flops 0.139 mW) | 30.79 mW |
| Mean `clk` insertion, slow, views | budget r21's | 3.836 ns | 3.679 ns |
| Flops behind clock gates | ≥ 92% | 97.5% (106 spare flops apart) | 97.5% |
| Spare cells | about 2%, every flop within 200 µm | 795 cells (2.2%), worst flop 183.7 µm | none |
| Lockup latches, scan-only hold cells | aim ≤ 150 hold cells | 99 latches, 158 hold cells | 0, 1,444 |
| Mutants (all, control) | 85%, 70% | 28 of 30, 19 of 20 (27 of 30 with the locked bench alone) | 27 of 30, 19 of 20 |
| Cells placed | | 49,397, 56.7% of the core | 49,485, 56.7% |

## Release 1.3

Release 1.3 is commit f4ba769, tagged `release-1.3`; later commits change
only this README's notes on the tags. Its layout is run r21, made
by one `make signoff THREADS=11 SIGNOFF_FLAGS=--record` from a clean
checkout of commit f02ed9b, with `build/` a link to an empty cache folder
and no change to the checkout during the run. Its RTL adds a coarse clock
gate to each large unit (commit 8dab0a5), on the outline fixed at RTL
freeze. The commits after f02ed9b add run records, documents and a fix of
the trunk-split report script (fc4b32a). The figures below come from run
r21.

The block is **signed off**: the sign-off command gave SIGNOFF PASS, with
all 29 applicable checks passing and nothing in `signoff/pending`, and
every one of the project's own checks passes. `make signoff` still ended
with an error, in its last step, the run-record reports: the trunk split
took the fine gates below a coarse gate for logic and stopped. It was fixed
after the run and run again on r21's database. The release check
(`signoff run --release` on the same database, from a clean checkout of
commit f5cabc0, whose `runs/signoff.csv` holds r21's recorded figures) gave
SIGNOFF PASS, 30 checks with the record 18 of 18.

Release 1.2 (run r18, idle 13.6% of full load) is superseded. It is commit
83650d9 (tag `release-1.2`), and is rebuilt with `git checkout 83650d9` and
`make signoff THREADS=11` into an empty `build/`, which repeated r18 exactly
in run r19. Releases 1.1 and 1.0 are commits 5e02ded and 7707ac4.

This release aimed at idle power of at most 9% and quarter-load power of
at most 33% of full load, with full-load power no higher than release
1.2's. It reaches 11.1% and 34.1%, with full load 2.6% higher (30.79 mW
against 30.00 in the own check). Three trees were tried at the clock stage
(runs r20, r21 and r23, `runs/r20_r23_coarse_gate_clock_stage.rst`), and
the best came to 9.7% there. What limits them is the always-on part of the
tree: the always-on registers (input buffer, register file, SRAM wrappers,
replica access) still span the die, and they sit a coarse gate and a unit
trunk ahead of the units' registers, so the balancing holds them back with
delay cells that toggle in every cycle. The release is made from r21, the
signed-off state that meets every target of the specification.

Flat timing across a hierarchy does not apply, because the block is signed
off flat at one level.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 8.51 ns at slow corner | setup and hold met at every corner in both modes; worst setup +0.314 ns slow with maximum RC, worst hold +0.034 ns fast | r21 sign-off |
| Block interval | ≤ 6,000 cycles | 5,531 cycles | r21 sign-off, bench `throughput` |
| Detection latency | ≤ 9,000 cycles | 7,430 cycles | r21 sign-off, bench `workload` |
| Cells | about 32,000 | 35,728 synthesized, 33,533 without buffers and ties (PEAK_DEPTH 4); 49,485 placed after the tree and repairs | r21 |
| Utilization | 53% in a 1.5:1 outline | die 2,186.40 × 1,459.08 µm (1.498:1), core 2,166.24 × 1,436.40 µm; 52.9% placed, 56.7% routed | r21, `check-floorplan` |
| Beam input, TREADY | 5.53 ns each way | met at every corner | r21 sign-off |
| Detection output | 3.4 ns each way | met at every corner | r21 sign-off |
| Register port | 11.25 ns each way | met at every corner | r21 sign-off |
| Port skew | 0.5 ns (`func`), 1.2 ns (`shift`) from the mean | 0.463 and 0.732 ns at slow | r21 sign-off |
| Clock-pin slew | 150 ps at typical | 101.1 ps worst, both modes | r21 sign-off |
| Capacitance, slew, fanout | Liberty limits | no pin over at any corner | r21 sign-off |
| Flops behind clock gates | ≥ 92% | 97.5% on the final netlist | r21, `gated-flops` |
| Multiplier inputs | no toggles without a valid operation | 0 outside valid cycles on all four multipliers | r21, `multiplier-toggles` |
| Idle power | ≤ 15% of full load (this release's aim 9%) | 11.1% on the routed netlist (3.41 of 30.79 mW) | r21, `power-ratio` |
| Quarter-load power | ≤ 40% of full load (aim 33%) | 34.1% on the routed netlist (10.49 mW) | r21, `power-ratio` |
| Power | | 28.87 mW on the workload run, typical corner (r18: 28.53 mW) | r21 sign-off |
| Clock insertion, `clk` | no later than release 1.2 (3.90 ns at slow) | 3.68 ns mean at slow, 2.31 at typical, 1.55 at fast | r21 views |
| Static IR drop | 3% per rail | 0.14% VDD, 0.13% VSS | r21 sign-off |
| Grid current density | DC limits of the technology LEF | worst 19.6% of its limit | r21, `grid-current` |
| Mutants | 26 of 30, 14 of 20 in control logic | 27 of 30, 19 of 20 | r21 sign-off |
| Coverage | 90% of lines and branches | 99.5% lines, 99.3% branches | r21 sign-off |

The size check of the sign-off command holds the synthesized cells,
buffers and ties aside, to 1.5 times the planned size of the locked limits,
32,000 cells, the specification's estimate: at most 48,000. On the netlist
of run r26 (`signoff run --only size`) it passes with 33,533 cells, 35,728
with buffers and ties. The placed count after the tree and repairs is not
held by it.

## Closed since release 1.2

- Coarse unit clock gates. The idle clock split of r18 put 2.67 of the
  4.08 mW idle power in the always-on trunk above the fine gates, and most
  of the rest in the units' ungated control flops. Each large unit (forward
  engine, inverse engine, detector, loader, pairing with the output slice)
  now has one coarse gate at the head of its branch, ahead of its fine
  gates, with its control flops below it. The enables, the always-on flops
  and the tree are described in the specification's power plan. Each unit
  asserts in every bench cycle that a closed gate changes nothing below it,
  and `make coarse-gate-proof` proves the same one cycle deep from any
  state for every flop it finds below each gate. The proof is seen to fail
  with one enable term removed and with an input port in an enable.
- The Liberty views are no more optimistic than the netlist. OpenSTA writes
  a model without the SDC's derates and from an ideal clock edge, so the
  views step now times the raw model as the chip will and raises each
  port's constraints and clock-to-output tables by their measured
  optimism, per data edge. The view check fails beyond 10 ps at any port
  and corner, and its self-test shows it failing on a view with four arcs
  moved 30 ps.
- Cell growth has an account by stage and kind (`make cell-account`), and
  the wires that the ECO stage moves are counted with the largest slack
  change on them (`make eco-wire-diff`).
- `cpu_clk` skew. The tree builder hung the register port's ungated flops,
  `u_busy_sync.sync_out` among them, on the leaves beside its two gates,
  about 0.5 ns ahead of the gated ones, and the clock stage balanced only
  `clk`. It now balances the `cpu_clk` registers too.
- Clock slew at slow. The routing stage's slew repair sent a weak driver
  whose far loads lay out of reach, while its load groups' centres did not,
  to a step that inserted nothing. Such a driver is now upsized.
- Run records give the final layout at 1,600 pixels with the macros named,
  the placement coloured by unit and the clock tree (`make pictures`).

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
| `make signoff` | layout to GDS, then the full sign-off run beside the project's own checks and the hand-off views, then the grid-current check, the drop maps and the run-record reports, from a clean checkout (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make layout` | synthesis, floorplan, power grid, placement, clock tree, routing, ECO and GDS under `build/` |
| `make views` | GDS, LEF, netlists, Liberty, SPEF, standalone SDC and power reports for the chip in `build/views/` |
| `make sram-clocks` | clock arrival at the SRAM clock pins on the clock stage's estimate, a fresh global route and the routed extraction, for the run records |
| `make run-reports` | the run-record reports that judge nothing: `cell-account` (cells and area by stage and kind), `eco-wire-diff` (nets whose wires the ECO stage moved, with the slack change on them), `trunk-split` (idle always-on trunk by unit), `sram-clocks`, `scan-enable` (the `scan_en` tree in `shift`: worst slack, transition, latest arrival) and `pictures` (layout with the macros named, placement by unit, spare clusters, clock tree) |
| `make coarse-gate-proof` | the coarse clock gate proof on the RTL |
| `make backpressure-bench` | the output backpressure testbench on the RTL and on a copy with mutant 23 applied |
| `make class-two-bench` | the main testbench's class 2 run on the RTL and on a copy whose class tracker never records class 2 |
| `make cases` | rewrites the bench cases from the reference model |
| `make rom` | rewrites the twiddle ROM from the model's table |

The test command is `make test`; `.ci/run` installs what it needs and calls
it. It took about 13 minutes on 8 threads in a rehearsal on commit 681b2f6
(a clean clone, CI=true and an empty HOME), and about 20 minutes on 3
threads on commit 1619be3 beside two sign-off runs. `build/` may be a link to a cache
folder, and every stage reruns when the content of its inputs changes. The
layout stages write `build/candytuft_mf/reports/*_summary.rpt`, and the ECO
stage (`5_2_eco`) keeps the routed database as it is when its extraction
meets every check and every port register of `clk` lies within 0.4 ns of
the mean clock arrival. Otherwise it balances those port registers,
repairs, and routes again only the nets that it touched.

The project's own checks, beyond the sign-off command:

| Target | Check |
|---|---|
| `check-floorplan`, `check-floorplan-routed` | outline, utilization, keep-outs, pin sides, macro orientation, layers, scan chains, on the placed and the routed design |
| `four-state` | Icarus simulation from unknown inputs: no control output unknown after reset |
| `coarse-gate-proof` | for each coarse clock gate, one cycle deep from any state: no flop or macro below it changes while its enable is low, and no input port reaches its enable through logic alone |
| `scan-shift` | a pattern through every scan chain of the stitched netlist |
| `spare-distance` | every flop within 200 µm of a spare cluster, and every cluster complete |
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

`signoff/pending` is empty: run r28 passes every check of the sign-off
command. What remains:

- Release 1.4 is not declared. The release check (`signoff run --release`
  on a clean checkout) has not been run on r28, and the tag, the rebuild
  note and the fingerprint of the final database that a later metal-only
  change must match are not written.
- r28's stages up to routing were built by run r26 at commit 5e260ef and
  reused through their content stamps. A rebuild of them from an empty
  folder at commit a2cbc94 has not been run.
- Setup at slow with maximum RC is +0.299 ns against the aim of +0.5 ns
  (r21 +0.314). The clock stage gave +0.222 ns once it stopped moving
  gates onto taps behind delay cells (8 gates moved against r25's 17), the
  repair on the global routes left −0.193 ns, and the ECO stage's repair
  on the extracted routing closed it. The worst paths were not traced.
- Port skew in `func` is 0.361 ns, within the aim of 0.40 ns. The routing
  stage's clock slew repair strings buffers along long leaf wires and
  moves branches that the clock stage balanced (1.05 ns on the forward
  banks' flops in r26). The ECO step now pulls port registers back within
  0.4 ns of its own mean where a balance cell fits, and leaves the rest;
  the slew repair itself is unchanged.
- The ECO step measures the port registers on the late path at slow with
  the 5% derate, against a mean 5% above sign-off's, and finds them by
  paths from and to the ports with the test inputs free. It is a repair
  step, and sign-off's `clocks` check judges the result.
- Power against release 1.3 (r21): idle 11.6% and quarter load 34.4% of
  full load (budget 11.4% and 34.4%), full load 31.19 mW, 31.05 mW without
  the spare flops (budget 30.79 mW). Idle and full load are over this
  release's budget; the always-on trunk grew from 2.63 to 2.83 mW. Idle
  and quarter load still miss the aims of 9% and 33%.
- Mean `clk` insertion at slow in the views is 3.836 ns against r21's
  3.679 ns.
- Scan-only hold delay cells: 158 against the aim of 150.
- The ECO stage's setup repair runs without buffer removal, because that
  move crashed OpenROAD on r26's routed database (`Resizer::stitchTrees`).
- Six lattice clusters lie where the placement holds no logic (north-east
  and south corners, clusters 0, 2, 9, 25, 26 and 27). They count towards
  the 2% and serve no flop closely.
- Chain ends are not all near the scan pins on the south edge: chains 0 and
  4 start high in the die, and the gate-ordered chains use about twice the
  scan wire of r21's band stitching (216 against 103 mm in a trial).
- The lockup latches are allowed in the structure check by the pattern
  `scan_lockup_*`. Their names are listed in the integration notes.
- The crossings check holds `scan_en` at 0 in every mode, as the
  `[[inserted]]` entry of the sign-off configuration says, so the shift
  paths through the synchronizers' scan muxes are not judged there.
- The forward engine's coarse enable decodes other units' states across the
  die. The enables are timed like any other path; none is registered ahead.
- The ECO stage moves nets beyond those it changes (709 in r21).
- The flow's final report counts pins over the fanout limit of 8, because
  it takes the antenna diodes as loads. Sign-off does not, and passes
  fanout.
- The power ratios of the own check and of the views' power reports are
  read on the flow's own typical extraction, so that they run beside the
  sign-off run.
- Three mutants survive in r28 (0, 15, 101), each argued in
  `tb/README.rst`. Mutant 23 is caught by the output backpressure
  testbench, an extra bench, which a release does not count, so at a
  release it still survives.
- A class tracker that never records class 2 passes all twelve runs of
  the main testbench and the stall run, because no report of their cases
  depends on the shift after a class 2 pass. The class 2 run (the main
  testbench on the case `class_two`, listed as an extra bench because the
  main testbench has its twelve runs) catches it, and
  `make class-two-bench` shows that on a patched copy (`tb/README.rst`,
  *Class 2 run*). A release does not count an extra bench, and products of
  class 2 are still not reached by any case.
- The coarse gate proof finds its gates by instance name and is one cycle
  deep from any state. The closed-gate assertions see only the states that
  the bench reaches.
