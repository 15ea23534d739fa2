r10: run of record
==================

Run r10 is one ``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` from a
clean checkout of commit 3386b3e, with ``build/`` a link to an empty folder
under ``/var/cache``. It built every stage from synthesis through the ECO
stage to GDS, ran the sign-off command with ``--record`` beside the
project's own checks and the hand-off views, and ended with the
grid-current check and the drop maps. The RTL is the frozen one of commit
0fbb48b, on the outline fixed at RTL freeze.

That sign-off run still carried the pending rows for slack and IR from r05,
and both checks now pass, so it ended with SIGNOFF FAIL on those two rows
alone (the sign-off command fails a row under which nothing fails). The
rows were taken out at commit 44b952e, and the same database was judged
again by a full sign-off run from a clean checkout of that commit: SIGNOFF
OPEN, with only the clock-pin slew and capacitance rows open. ``signoff run --release`` on the same database gave SIGNOFF FAIL.
The make target itself ended with an error, as it must when anything
fails: besides the sign-off verdict, the two floorplan checks and the power
ratio failed (see Own checks).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Run time
   * - Synthesis to placement
     - 43,488 placed instances, 52.9% of the core
     - 4 min
   * - Clock tree
     - insertion 3.222 ns mean at slow, skew 0.620 / 0.298 ns (slow / fast),
       379 balance cells, largest register clock slew 0.118 ns (estimate);
       setup +0.093 ns, hold +0.141 / +0.042 ns after repair
     - 13 min
   * - Routing
     - global route without overflow, setup −0.868 → +0.096 ns and hold
       −0.191 → +0.135 ns by the repair there; detailed route 0 markers in
       seven passes, two antenna rounds
     - 53 min
   * - ECO
     - see below; 34 cells added, 1 resized, 3 diodes, 0 markers, 0
       antenna nets
     - 27 min
   * - Final and GDS
     - setup +0.002 ns slow, hold +0.183 / +0.027 ns; 48,228 cells,
       758,662 µm², 56.1% of the core; 5 capacitance pins; largest clock
       pin slew 0.237 ns at slow
     - 2 min

The ECO stage on the routed extraction (flow extraction, capacitance scaled
by corner)::

    check                    corner                 before                  after
    setup                    slow      0.102 ns, 0 failing    0.002 ns, 0 failing
    setup                    fast      2.158 ns, 0 failing    2.159 ns, 0 failing
    hold                     slow     -0.012 ns, 1 failing    0.183 ns, 0 failing
    hold                     fast     -0.048 ns, 9 failing    0.027 ns, 0 failing
    slew, cap, fanout pins   slow                  0, 8, 6                0, 5, 0

Worst paths after the ECO, slow corner with maximum RC:

.. list-table::
   :header-rows: 1

   * - Check
     - Start
     - End
     - Slack
     - Main stages
   * - Setup
     - ``u_inverse_engine/pass_number[1]``
     - ``inverse_bank1.write_data_q[28]``
     - +0.002 ns
     - launch clock 2.9 ns through two ``dlygate4sd3`` of an ungated
       branch, data 7.5 ns to 10.65 ns, capture behind a ``dlygate4sd2``,
       setup 0.44 ns
   * - Hold
     - ``u_forward_engine/upper_bank2``
     - ``u_forward_engine/upper_select[1]``
     - +0.03 ns
     - a short path between two registers of one branch

Sign-off
--------

The sign-off run of ``make signoff`` (commit 3386b3e, ``-j 12``)::

    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  antenna      1 of 1 items passed
    PASS  crossings    7 of 7 items passed
    OPEN  electrical   17 of 19 items passed
            fail capacitance/func/slow_1p08V_125C: 5 pins over; worst u_loader/load_new[29]$_DFF_P_/Q 332.8 fF (at most 300)
    FAIL  slack        42 of 43 items passed
            fail pending/*: nothing fails under the pending row candytuft_mf:slack:*: remove the row
    OPEN  clocks       14 of 16 items passed
            fail slew/func/typ_1p20V_25C: 186.44 ps (at most 150), u_loader/load_old[19]$_SDFF_PN0_/CLK; 1 of 5000 pins over
    PASS  gatesim      24 of 24 items passed
    PASS  power        4 of 4 items passed
    PASS  routing      6 of 6 items passed
    PASS  mutants      2 of 2 items passed
    PASS  rtl          6 of 6 items passed
    FAIL  ir           2 of 3 items passed
            fail pending/*: nothing fails under the pending row candytuft_mf:ir: remove the row
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed, 4091 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: ... die_area_um2=3.1901e+06 core_area_um2=3.1116e+06 cell_area_um2=7.5866e+05 wire_length_um=2.3824e+06 power_mw=28.873 period_ns=8.51 setup_slack_ns=0.002217 ...
    SIGNOFF FAIL candytuft_mf (not signed off): 25 passed; failed: ir, slack; open: clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

The release run on the same database (``--release -j 3``, commit 3386b3e)::

    PASS  drc          3 of 3 items passed, 2039 s
    PASS  goals        6 of 6 items passed, 0 s
    FAIL  record       12 of 17 items passed, 0 s
            fail listed: 1 figures are not in runs/signoff.csv (--record writes them): die_aspect_ratio
            fail power_mw: 28.873, recorded as 33.076 (within 0.662)
    figures: ... die_area_um2=3.1901e+06 ... power_mw=28.873 period_ns=8.51 setup_slack_ns=0.002217 hold_slack_ns=0.027099 ...
    SIGNOFF FAIL candytuft_mf (not signed off): 25 passed; failed: ir, slack, clocks, electrical, record; not applicable: frozen, rebuilt, levels, faults

The release run compares with the recorded figures of r05, since it does
not record, so its record check fails on every figure that r10 moved
(die and core area of the fixed outline, hold, power).

The verdict run at commit 44b952e (``--record -j 4``), with the pending
list that holds only the clock-pin slew and capacitance rows::

    PASS  slack        42 of 42 items passed, 590 s
    OPEN  electrical   17 of 19 items passed, 580 s
    OPEN  clocks       14 of 16 items passed, 2098 s
    PASS  lvs          11 of 11 items passed, 1223 s
    PASS  power        4 of 4 items passed, 1967 s
    PASS  ir           2 of 2 items passed, 3630 s

    PASS  drc          3 of 3 items passed, 4222 s
    PASS  rtl          6 of 6 items passed, 4270 s
    PASS  mutants      2 of 2 items passed, 4491 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN candytuft_mf (not signed off): 27 passed; open: clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

The verdict is SIGNOFF OPEN with only the two listed rows open, each with
its three attempts in the pending list. Its recorded figures equal those of
the r10 run.

Against r05:

.. list-table::
   :header-rows: 1

   * - Figure
     - r05
     - r10
   * - Setup, slow, maximum RC
     - +0.027 ns
     - +0.002 ns
   * - Hold, slow / fast
     - −0.158 / −0.057 ns
     - met at every corner (+0.183 / +0.027 ns, flow extraction)
   * - Clock-pin slew at typical
     - 163 ps on 7 pins
     - 186.4 ps on 1 pin
   * - Capacitance
     - 1 pin, 303.2 fF
     - 5 pins, worst 332.8 fF
   * - IR drop, VDD / VSS
     - 2.33% / 3.34%
     - 0.13% / 0.10%
   * - Workload power
     - 33.08 mW
     - 28.87 mW
   * - Idle / quarter load, own check
     - 23.1% / 43.0%
     - 15.5% / 37.3%
   * - Die
     - 2,136.00 × 1,425.06 µm
     - 2,186.40 × 1,459.08 µm

The VSS drop map before (r05, red at 36 mV) and after (r10, red at 2 mV):

.. image:: images/r05_ir_vss.png

.. image:: images/r10_ir_vss_2mv.png

The layout:

.. image:: images/r10_final_layout.png

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-floorplan``, ``check-floorplan-routed``
     - failed in the run on a defect of the check: the grid's new split-cut
       stacks carry minimum-area patches (DRCFILL) on Metal2 to Metal4,
       which the check counted as supply wires. Fixed at commit 1367a92 and
       run again on the r10 DEFs: pass, 52.9% placed and 56.1% routed,
       die 2,186.40 × 1,459.08 µm.
   * - ``four-state``
     - pass, no unknown control output in 2,430 ``clk`` and 825 ``cpu_clk``
       samples
   * - ``scan-shift``
     - pass, 8 chains, 5,000 flops
   * - ``gds-layers``
     - pass, nothing on TopMetal2 or TopVia2
   * - ``gated-flops``
     - pass, 95.3% (4,764 of 5,000)
   * - ``multiplier-toggles``
     - pass
   * - ``power-ratio``
     - **fail**: idle 15.5% (target 15%), quarter load 37.3% (target 40%)
   * - ``grid-current``
     - pass, worst 15.18% of its DC limit (71.2% in r05)

The power-ratio lines (routed netlist, the flow's typical extraction)::

    idle          4.721      0.002      99.8%   0.155    0.15
    quarter      11.374      0.767      99.8%   0.373    0.40
    full         30.467     10.402      99.8%   1.000       -
    idle clock network: trunk 3.279 mW (351 cells), gates 0.166 mW (94 cells), below gates 0.002 mW (1834 cells), SRAM branches 0.090 mW (8 cells)
    quarter clock network: trunk 3.279 mW (351 cells), gates 0.181 mW (94 cells), below gates 1.965 mW (1834 cells), SRAM branches 0.090 mW (8 cells)
    full clock network: trunk 3.279 mW (351 cells), gates 0.224 mW (94 cells), below gates 7.858 mW (1834 cells), SRAM branches 0.090 mW (8 cells)

The idle window pays 3.28 mW for the clock trunk, 42% above the 2.31 mW
that the clock stage estimated for a tree of the same build (run r08), and
1.18 mW for the clock pins of the registers in the sequential group. The
rest is below 0.3 mW.

Not done or not met
-------------------

- Idle power is 15.5% of full load, against at most 15%, after three
  attempts (r05 tree 23.1% routed, r08 tree 13.8% at the clock stage,
  r10 15.5% routed). The always-on trunk grew by about two fifths from its
  placement estimate once routed. A coarse clock gate at the head of each
  large unit would take most of the trunk out of the idle window, but that
  is an RTL change after freeze and was not made.
- Clock-pin slew at typical is 186.4 ps on one pin (limit 150 ps), and five
  loader register outputs are over their capacitance limit at the slow
  corner (worst 332.8 fF against 300). Both are in the pending list with
  their three attempts.
- The ECO stage reroutes every signal net, because an incremental route in
  a new session fails (run r09). It took 27 minutes and 0.1 ns of setup
  (+0.102 to +0.002 ns), which leaves the slow corner with no margin.
- The power ratios were measured on the flow's own typical extraction, so
  that they could run beside the sign-off run, and not on the sign-off
  run's extraction as in r05. The two read the same setup and hold on r06
  (run r09).
- The own floorplan checks failed in the run on their own defect and were
  passed only on a rerun with the fixed script.
