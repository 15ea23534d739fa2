Bench gaps closed (r07)
=======================

This pass changed the bench, the bench cases and the two interface rules the
bench needed. The RTL is the frozen one of commit 0fbb48b. The sign-off
command ran the bench, coverage and mutant checks on the working tree with 3
threads (``signoff run signoff/candytuft_mf.toml --only
bench,coverage,mutants -j 3``). The last such run is the one recorded here.
After it, two unused declarations were removed from the bench, and the bench
check alone was run again with the same result (12 of 12 runs passing).

Cause and fix
-------------

Mutants 18 and 29 survived r05 because the two inverse engine events they
stand for (a class taken one step too high, a rounding by 16 bits that goes
up on a remainder of 0x17FFE) move a peak by about one part in 10\ :sup:`4`,
far less than the gap to any threshold in the cases. The new case
``threshold_split`` places the threshold between the two values of one peak,
once for each event, and the threshold run replays it after its own case. The
first build of the case missed mutant 29. Our model of the fault applied it
to every butterfly output, but the mutant sits only in the real part of the
lower output of the inverse butterfly, so a second noise seed was searched
for with the fault placed there.

Mutant 19, the register-port reset synchronizer bypassed in functional mode,
is now caught by the reset sweeps. When ``cpu_rst_n`` falls within an
acknowledge cycle, the bypassed port drops ``reg_ack`` at once, while the
interface keeps the port out of reset until the second rising edge. Mutants
15, 98 and 108 have no test. The bench's README gives the argument for each.

The other gaps were closed as follows:

- The interface now states which cycles the settings slot rule may drop
  TREADY on and what a source can count on, and the stalls run checks the
  FIFO depth rule wherever that applies, during and after the long stall.
- The interface now states that only a REPLICA_ADDR write clears
  STATUS.ADDRESS_LOST, and the core_reset run checks it.
- The core_reset run pulses ``rst_n`` with 8 beats waiting in the input FIFO
  behind a whole block, and raises a STATUS read in the first ``cpu_clk``
  cycle after the core leaves reset.
- The core_reset run sweeps each reset at its minimum length, alone and both
  together, over every cycle of one register-port transfer. This replaces
  the 32 fractional offsets into a STATUS read in core_reset and the
  random-phase sweep of ``cpu_rst_n`` over a THRESHOLD read in cpu_reset.

Results
-------

Before is the r05 sign-off run, after is this pass.

.. list-table::
   :header-rows: 1

   * - Figure
     - r05
     - r07
   * - Mutants caught, all modules
     - 26 of 30
     - 29 of 30
   * - Mutants caught, control logic
     - 18 of 20
     - 18 of 20
   * - Survivors
     - 15, 18, 19, 29, 98, 108
     - 15, 98, 108
   * - Line coverage
     - 99.4%
     - 99.43% (1,048 of 1,054)
   * - Branch coverage
     - 99.3%
     - 99.28% (550 of 554)
   * - Bench runs passing
     - 12 of 12
     - 12 of 12
   * - Bench simulation time, all runs
     - 11.2 s (``rtl_simulation_s`` of the first run of this pass, before
       any change)
     - 13.4 s
   * - Block interval, detection latency
     - 5,531 and 7,430 cycles
     - 5,531 and 7,430 cycles

The sign-off lines of the recorded run:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 125 s
   PASS  coverage     3 of 3 items passed, 129 s
   PASS  mutants      2 of 2 items passed, 532 s
           note: survivor 15 (all): rtl/mf_clock_gate.sv:9: u_detector.down_list.entry[0].gate.clk inverted at pin CLK of u_reg_core.write_stage_gate.gate
           note: survivor 98 (control): rtl/mf_forward_engine.sv:327: u_forward_engine.load_stage_valid is never reset
           note: survivor 108 (control): rtl/mf_inverse_engine.sv:381: '!last_pass' stuck at 1, in the logic of u_inverse_engine.write_back
   mutants all 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent, 1 set aside)
   mutants control 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
   coverage lines 99.431 % (at least 90), 1048 of 1054 covered
   coverage branches 99.278 % (at least 90), 550 of 554 covered
   figures: bench_detection_latency_cycles=7430 bench_block_interval_cycles=5531

Mutants 18 and 29 are caught by the threshold run, mutant 19 by the
core_reset run. The uncovered lines and branches are those of r03.

Lines from the bench logs:

.. code-block:: text

   core reset at every clk cycle from 0 to 17 into a STATUS read
   register-port reset at every cycle from 0 to 4 into a THRESHOLD write, 1 of them within the acknowledge cycle
   both resets at every cycle from 0 to 14 into a THRESHOLD write, 3 of them within the acknowledge cycle
   core reset with 8 beats in the FIFO, 400 cycles after the last beat of the block ahead of them
   FIFO depth after block 4 checked under backpressure, m_axis_tready low in 2000 of the 2,000 cycles
   FIFO depth after block 6 checked under backpressure, m_axis_tready low in 971 of the 2,000 cycles
   FIFO depth checked after 6 block(s), 2 of them after backpressure, 1 skipped for the slot rule

Each new check was seen to fail once on a bad input. The first two rows are
from the mutant logs of the recorded run, the others from the bench built
outside the repository with the change named:

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - threshold_split reports
     - mutants 18 and 29 of the sign-off draw
     - mutant 18 gives a pair (``0000006fe8902a0e``) for report 8 where an
       empty report is expected, and mutant 29 an empty report
       (``0000027000000000``) for report 9 where the pair
       ``0000007ffc187a0a`` is expected
   * - Acknowledge held through its cycle
     - mutant 19 of the sign-off draw
     - ``reg_ack fell before the end of its cycle`` at offset 4 of the
       ``cpu_rst_n`` sweep and at offsets 10 and 12 of the sweep with both
       resets
   * - Sweep outcome of a cut write
     - an expectation that the cut THRESHOLD write is never performed
     - fails at offsets 1 to 4
   * - FIFO depth under backpressure
     - an expectation of 9 beats for the checks after the long stall
     - fails after blocks 4 and 6
   * - ADDRESS_LOST
     - RTL in which a STATUS write with bit 2 set clears it
     - fails on the STATUS reads, and the replica write that follows is
       taken into bin 0
   * - Core reset with beats in the FIFO
     - RTL whose FIFO pointers and count have no reset, started from zeros
     - the case's first block loses its report (the run stops with ``no
       report came out to be cut by the mid-traffic reset``)

Not run or open
---------------

- Gate-level simulation was not run with the new bench, so the reset sweeps
  and the core reset with beats in the FIFO have not been seen on the
  synthesized or final netlist.
- ``make test`` was not run as a whole. The model's tests pass (51 passed,
  3 expected failures).
- Mutants 15, 98 and 108 survive. The bench's README argues that no input
  sequence within the interface tells them from the design, but no proof of
  ours backs that.
- The bench's README lists the limitations that remain.
