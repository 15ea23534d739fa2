# Candytuft-MF

Candytuft-MF is the replica correlator for one quarter of a 32-beam sonar
receiver. It takes blocks of 256 complex beam samples on an AXI4-Stream,
correlates each block with the up- and down-sweep replicas of the selected
waveform (HFM or LFM) by overlap-save FFT convolution, and reports paired
peaks as range and Doppler on a 64-bit AXI4-Stream. It is hardened as one flat
IHP SG13G2 block, `candytuft_mf`, at 117.5 MHz with eight SRAM macros.

![Placement of the trial netlist](runs/images/r01_trial_placement.png)

## Status

The RTL, the reference model, the bench and the flow through placement are
in. The block is **not signed off**: clock tree, routing, GDS and the full
sign-off run are the next work. Figures below come from commit 8420e7c unless
the table says otherwise; the run records are in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 8.51 ns at slow corner | placed WNS +0.376 ns, ideal clocks | r02 |
| Block interval | ≤ 6,000 cycles | 5,531 cycles | bench `throughput` |
| Detection latency | ≤ 9,000 cycles | 7,430 cycles | bench `workload` |
| Cells | about 32,000 | 36,083 synthesized (33,886 without buffers and ties), PEAK_DEPTH 4 | r02 |
| Utilization | 53% in a 1.5:1 outline | 55.5% at placement, 2,118.2 × 1,402.4 µm core | r02 |
| Beam input, TREADY | 5.53 ns each way | met at placement (ideal clocks) | r02 |
| Detection output | 3.4 ns each way | met at placement (ideal clocks) | r02 |
| Register port | 11.25 ns each way | met at placement (ideal clocks) | r02 |
| Static IR drop | 3% per rail | not measured yet | |
| Idle / quarter-load power | ≤ 15% / ≤ 40% of full load | not measured yet | |
| Flops behind clock gates | ≥ 92% | not measured yet | |
| Multiplier inputs | no toggles without a valid operation | not measured yet | |

## Using the repository

| Command | What it does |
|---|---|
| `make test` | the CI checks: model tests, bench with mutants on the sign-off tool, flow through placement with its checks, early sign-off on the placed database, floorplan check |
| `make cases` | rewrites the bench cases from the reference model |
| `make rom` | rewrites the twiddle ROM from the model's table |
| `make place` | synthesis, floorplan, power grid and placement under `build/` |

The test command is `make test`; `.ci/run` installs what it needs and calls
it. `build/` may be a link to a cache folder; every stage reruns when the
content of its inputs changes.

Tools the project needs: the `signoff` command (the project's sign-off),
OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`,
Verilator, KLayout, Python 3 with NumPy and pytest, and the IHP SG13G2 PDK in
`$PDK_ROOT`.

## Documents

- `doc/specification.rst`: the specification with floorplan and clocking
- `doc/interface.rst`: ports, registers, protocols and outcomes
- `doc/design_review.rst`: review findings and the tests that cover them
- `tb/README.rst`: the bench's test plan
- `runs/README.rst`: the run table

## Open items

Open sign-off items stand in `signoff/pending`. The locked planned size of
64,000 cells is twice the requirements' estimate of about 32,000, so the
size check is looser than the plan; the count is compared with 32,000 here.
