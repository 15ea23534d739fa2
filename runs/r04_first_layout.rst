First layout and full sign-off run (r04)
========================================

The first pass through clock tree, routing and GDS ran on the RTL of commit
f5c22d6 with the clock-tree and routing stages as first written (6
threads). The stages committed since add clock fanout splitting, repair
margins and a second hold repair after the clock routes around the SRAMs.
Those follow from this run's diagnosis below and have not yet been run end
to end. It reached a GDS with no router DRC marker. The sign-off command
then ran on it in full (``signoff run``, 7 threads, out folder
``build/signoff/full1``).

.. list-table:: Stages
   :header-rows: 1

   * - Stage
     - Runtime
     - Result
   * - Synthesis to placement
     - about 8 min
     - as r02, with the two RTL fixes of r03 and the multiplier check
   * - Clock tree and repair
     - 327 s
     - 4,960 register leaves, 696 balance buffers, 230 hold delay cells
   * - Global and detailed routing
     - 3,075 s
     - no overflow, 3.12 m of wire, 0 DRC markers after antenna repair
   * - Fill, reports, GDS
     - 107 s
     - no shape on TopMetal2

The clock tree takes the SRAM clock pins 0.68 to 0.91 ns ahead of the
registers' mean arrival at the slow corner, inside the planned 0.5 to 1 ns:

.. code-block:: text

                                            slow       fast
   mean insertion delay ns                 2.724      1.317
   skew ns                                 0.686      0.378
   port registers, earliest - mean ns     -0.089     -0.085
   port registers, latest - mean ns        0.175      0.068

   hold slack at the SRAM input pins      slow ns  failing    fast ns  failing
   forward_bank0.macro                     -0.017        3      0.132        0
   inverse_bank0.macro                      0.063        0     -0.020       14
   (the other six macros positive at both corners)

After routing, with the flow's own extraction at nominal RC:

.. code-block:: text

   func     setup    slow       -0.017     -0.017        1
   func     hold     slow       -0.150     -2.100       27
   func     hold     fast       -0.119     -0.795       35
   electrical violations: slew 18, capacitance 0, fanout 12
   standard cells 46782, 748583 um2 without fill, macros 985476 um2
   utilization 58.4%

The sign-off command extracts at maximum RC for the slow corner (nominal
capacitance times 1.12), so its setup figure is worse:

.. code-block:: text

   FAIL  slack        35 of 42 items passed
         fail setup/func/slow_1p08V_125C: -0.44138 ns, u_inverse_engine/pass_number[0] to
              inverse_bank0.write_gate.gate/GATE; 24 of 10674 endpoints miss
         fail hold/func/fast_1p32V_m40C: -0.10856 ns, replica_lfm.din_q[43] to
              replica_lfm.capture_q; 43 of 10492 endpoints miss
   FAIL  electrical   7 of 19 items passed
         fail slew/func/slow_1p08V_125C: 37 pins over; worst u_loader/load_old[30] 3.324 ns
         fail fanout/func/slow_1p08V_125C: 4 pins over; worst clkbuf_0_u_detector/window_clk/X 16
   FAIL  crossings    1 of 2 items passed
         fail unlisted/func: 819 crossings with no [[crossing]] entry

Diagnosis. The worst setup path ends on a clock gate's enable, which the
flow's repair sees with the gate's clock arriving late, and the sign-off
extraction adds 12% of capacitance on top. The hold misses at the SRAM pins
and at scan inputs next to the SRAM wrappers come from the SRAM clock taps,
which were placed before the last hold repair. The slew misses are on the
core reset net after its synchronizer, where one sg13g2_buf_1 drives 17
loads (1.97 ns of slew), and on the loader's pair registers, which drive
long wires to the forward engine across the channel. The fanout misses are
clock-gate outputs with 16 sinks that the tree builder left unbuffered.
The crossings had no entries in the configuration, and the power and IR
checks stopped because the power workload named the run by its plusarg
alone.

Fixes for the next pass: crossing entries and the power workload's full
run name in the sign-off configuration (done), a buffered reset tree with
the reset net repaired before the clock tree, clock-gate outputs held to
fanout 8, hold repair after the SRAM taps with the fast corner's margin,
and repair of the clock-gate enable paths against the maximum-RC
extraction.

The run took 61 minutes, most of it in the kit's DRC deck, and ended:

.. code-block:: text

   PASS  lvs          11 of 11 items passed, 1070 s
   PASS  mutants      2 of 2 items passed, 1156 s
   PASS  drc          3 of 3 items passed, 3654 s
   PASS  goals        2 of 2 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL candytuft_mf (not signed off): 21 passed; failed: rtl, crossings,
   power, ir, slack, clocks, electrical, record; not applicable: lock, frozen,
   rebuilt, levels, faults

Design, size, structure, bench, coverage, mutants, equiv, gatesim, grid,
antenna, placement, routing, macros, parasitics, corners, constrained, sdc,
exceptions, DRC, LVS and goals pass. The lock check was not applicable
because the run was made in a copy of the tree. The rtl check found the
reserved output bits m_axis_tdata[42] to [63] differing in cycle 0 only,
because their flops start at random values before the first load while the
RTL model holds them at zero. Every miss stands in ``signoff/pending``.
Power ratios, IR drop and current density are not measured on this layout.

.. image:: images/r04_final_layout.png
