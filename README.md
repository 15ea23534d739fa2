# Candytuft-MF

Candytuft-MF is the replica correlator for one quarter of a 32-beam sonar
receiver. It takes blocks of 256 complex beam samples on an AXI4-Stream,
correlates each block with the up- and down-sweep replicas of the selected
waveform (HFM or LFM) by overlap-save FFT convolution, and reports paired
peaks as range and Doppler on a 64-bit AXI4-Stream. It is hardened as one flat
IHP SG13G2 block, `candytuft_mf`, at 117.5 MHz with eight SRAM macros.

![Routed layout of the frozen RTL](runs/images/r05_final_layout.png)

## Status

The RTL is frozen at commit 0fbb48b (specification, RTL freeze). Its
layout (run r05) is routed to GDS with no DRC violation and passes LVS,
gate-level simulation, equivalence, the rtl comparison, crossings, power
and setup at every corner in both modes. The block is **not signed off**:
the full sign-off run misses hold by up to 0.158 ns on 15 to 24 endpoints,
clock-pin slew on 7 pins, one capacitance limit, the VSS drop (3.34%
against 3%) and the antenna rule on one net, which the routing stage now
repairs (run r06). Each open miss stands in
`signoff/pending` with its figure and cause, and below under open items.
Of the project's own checks, the power ratios miss both targets on the
routed netlist (23.1% idle, 43.0% quarter load), because the clock tree
keeps toggling when the engines are idle; the others pass.
The figures name the run that gave them: r05 (RTL of commit 0fbb48b,
flow of commit 86e1672) and r06 (commit 014672f). The run records are in
`runs/`.

Flat timing across a hierarchy does not apply, because the block is signed
off flat at one level.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 8.51 ns at slow corner | setup met at every corner, worst +0.027 ns slow with maximum RC; hold −0.158 ns slow, −0.057 ns fast and typical (15 to 24 endpoints) | r05 sign-off |
| Block interval | ≤ 6,000 cycles | 5,531 cycles | r05 sign-off, bench `throughput` |
| Detection latency | ≤ 9,000 cycles | 7,430 cycles | r05 sign-off, bench `workload` |
| Cells | about 32,000 | 35,834 synthesized, 33,636 without buffers and ties (PEAK_DEPTH 4) | r05 sign-off |
| Utilization | 53% in a 1.5:1 outline | outline at freeze 2,186.40 × 1,459.08 µm die, 2,166.24 × 1,436.40 µm core; layout 2,136.00 × 1,425.06 µm die, 55.5% placed, 58.7% routed | r05 |
| Beam input, TREADY | 5.53 ns each way | met at every corner | r05 sign-off |
| Detection output | 3.4 ns each way | met at every corner | r05 sign-off |
| Register port | 11.25 ns each way | met at every corner | r05 sign-off |
| Clock-pin slew | 150 ps at typical | 163 ps on 7 of 5,000 pins | r05 sign-off |
| Flops behind clock gates | ≥ 92% | 95.3% on the final netlist | r05, `gated-flops` |
| Multiplier inputs | no toggles without a valid operation | 0 outside valid cycles on all four multipliers | r05, `multiplier-toggles` |
| Idle power | ≤ 15% of full load | 23.1% on the routed netlist (placed netlist, ideal clocks: 6.9%) | r05, `power-ratio` |
| Quarter-load power | ≤ 40% of full load | 43.0% on the routed netlist (placed netlist: 31.3%) | r05, `power-ratio` |
| Power | | 33.08 mW on the workload run, typical corner | r05 sign-off |
| Static IR drop | 3% per rail | 2.33% VDD, 3.34% VSS | r05 sign-off |
| Grid current density | DC limits of the technology LEF | worst 71.2% of its limit (a VSS Metal1 rail) | r05, `grid-current` |
| Mutants | 26 of 30, 14 of 20 in control logic | 26 of 30, 18 of 20 | r05 sign-off |
| Coverage | 90% of lines and branches | 99.4% lines, 99.3% branches | r05 sign-off |

## Using the repository

| Command | What it does |
|---|---|
| `make test` | the CI checks: model and script tests, bench with coverage and mutants on the sign-off tool, flow through placement with its checks, early sign-off on the placed database, floorplan check, power feed points |
| `make signoff` | layout to GDS, hand-off views, the full sign-off run and the project's own checks, from a clean checkout (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make layout` | synthesis, floorplan, power grid, placement, clock tree, routing and GDS under `build/` |
| `make views` | LEF, Liberty, Verilog, SPEF, SDC and GDS for the chip in `build/views/` |
| `make cases` | rewrites the bench cases from the reference model |
| `make rom` | rewrites the twiddle ROM from the model's table |

The test command is `make test`; `.ci/run` installs what it needs and calls
it. It takes about 12 minutes on 4 threads. `build/` may be a link to a cache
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

The misses of the r05 sign-off run, each in `signoff/pending` but the antenna
one that r06 mends:

- Hold misses of up to 0.158 ns, mostly write data into inverse_bank1,
  whose routed clock arrives later than the global-route estimate that the
  last hold repair used. The fix is a repair on the routed extraction; an
  ECO of that kind did not complete (run record r05), so the flow has none.
- Clock-pin slew of 163 ps at typical on 7 pins behind slew buffers, and
  one pin over its capacitance limit (303.2 fF against 300).
- The VSS drop of 3.34% at the west end of the forward engine strip, with
  the chip's TopMetal2 straps at the pitch assumed in the integration notes.
  The block's straps need a closer pitch there.
- One net was over the antenna ratio in the r05 layout. The routing stage
  now repeats its antenna repair until clean, and the layout it gives
  passes the antenna check (run r06, a partial sign-off run; DRC and LVS
  were not rerun on it).

Beyond those:

- The power ratios miss on the routed netlist: idle 23.1% of full load
  (target 15%) and quarter load 43.0% (target 40%), measured at the typical
  corner with the sign-off extraction. In the idle window 85% of the
  standard-cell power (6.9 of 8.1 mW) is in the clock tree: the chain of
  buffers that sets the registers 0.75 ns after the SRAM clocks, the tree
  above the clock gates, and the balance buffers, which sit at the gates'
  clock pins. The placed netlist with ideal clocks gave 6.9% and 31.3%. The
  fix is a tree with the balance delay behind the gates and a smaller
  always-on trunk.
- The locked planned size of 64,000 cells is twice the requirements'
  estimate of about 32,000, so the size check is looser than the plan. The
  count is compared with 32,000 here.
- Four mutants over all modules and two in control logic survive; the
  bench's limitations in `tb/README.rst` give the reason for each.
- The r05 run was made stage by stage on a copy of the tree with the flow
  of commit 86e1672, not by one `make signoff` from a clean checkout.
  `make signoff` from this commit repeats the antenna repair and builds no
  ECO stage, which gives the r06 layout, and it has not yet been run end to
  end.
- The hand-off views (`make views`) were built from the r06 layout, each
  corner's Liberty in a session of its own (slow, typical, fast). They are
  not from a signed-off layout and are not part of the repository.
