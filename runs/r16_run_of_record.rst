r16: run of record
==================

Run r16 is one ``make signoff THREADS=14 SIGNOFF_FLAGS=--record`` from a
clean checkout of commit 427f9d5, with ``build/`` a link to an empty folder
under ``/var/cache``. It built every stage from synthesis through the ECO
stage to GDS, ran the sign-off command with ``--record`` beside the
project's own checks and the hand-off views, and ended with the
grid-current check and the drop maps. The RTL is the frozen one of commit
0fbb48b, on the outline fixed at RTL freeze. The pending list was empty.

The stages reproduced r13 and r14 exactly up to routing (same synthesized
netlist, same clock-tree report, same global-route figures), and the ECO
stage reproduced r15.

The sign-off command gave **SIGNOFF PASS** (29 checks passed, none open or
failed, the rest not applicable). The make target still ended with an
error, as it must when anything fails, because the project's own
power-ratio check misses its idle target (15.4% against 15%). Every other
own check passed.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Run time
   * - Synthesis to placement
     - 52.9% of the core placed; 8 scan chains (7 of 702 or 703 flops, 1 of
       84 on ``cpu_clk``)
     - 4.5 min
   * - Clock tree
     - insertion 3.216 ns mean at slow, skew 0.593 / 0.298 ns (slow /
       fast), 371 balance cells, largest register clock slew 0.118 ns
       (estimate); 321 hold delay cells; setup +0.161 ns, hold +0.142 /
       +0.041 ns after repair
     - 8.6 min
   * - Routing
     - global route without overflow, setup −0.947 ns and hold −0.058 ns
       before repair; clock slew repair on the global routes 23 cells, two
       drivers left above 0.15 ns at slow; +0.052 / +0.036 ns on a fresh
       global route after repair; detailed route 0 markers, antenna
       rounds on 76, then 1, then 0 nets
     - 49.5 min
   * - ECO
     - one slew and five capacitance pins, three hold endpoints; 4 cells
       added, 4 nets routed again, 0 markers, 0 antenna nets
     - 11.8 min
   * - Final and GDS
     - setup +0.337 ns slow, hold +0.082 / +0.017 ns; 48,627 cells,
       764,657 µm², 56.2% of the core; largest clock-pin slew 0.222 ns at
       slow; 9 fanout pins in the flow's count, which takes antenna diodes
       as loads
     - 1.3 min

The clock tree of ``clk`` at the clock stage (``4_cts_summary.rpt``,
placement parasitics)::

                                             slow       fast
    registers                                4916
    mean insertion delay ns                 3.216      1.322
    earliest register ns                    2.986      1.221
    latest register ns                      3.580      1.519
    skew ns                                 0.593      0.298
    largest register clock slew ns          0.118
    port registers                             47
    port registers, earliest - mean ns     -0.073     -0.024
    port registers, latest - mean ns        0.040      0.034
    balance buffers                           371

The SRAM clocks run 0.90 to 1.05 ns ahead of the registers' mean at slow
(0.33 to 0.41 ns at fast), and every SRAM input holds after the tree with
at least 0.142 ns at slow and 0.051 ns at fast.

The ECO stage on the routed extraction::

    check                    corner                 before                  after
    setup                    slow      0.275 ns, 0 failing    0.337 ns, 0 failing
    setup                    fast      1.961 ns, 0 failing    1.960 ns, 0 failing
    hold                     slow      0.111 ns, 0 failing    0.082 ns, 0 failing
    hold                     fast      0.008 ns, 0 failing    0.017 ns, 0 failing
    slew, cap, fanout pins   slow                  2, 0, 0                0, 0, 0

Worst paths of the final database (flow extraction, slow corner with
maximum RC for setup, fast with minimum RC for hold):

.. list-table::
   :header-rows: 1

   * - Check
     - Start
     - End
     - Slack
     - Main stages
   * - Setup
     - ``u_inverse_engine/pass_number[1]``
     - ``inverse_bank0.write_gate.gate`` (clock-gating check)
     - +0.34 ns
     - launch clock 2.94 ns through two ``dlygate4sd3`` of an ungated
       branch, 6.36 ns through the flop and 24 cells, capture at the gate's
       clock pin at 10.13 ns, setup 0.29 ns
   * - Hold
     - ``u_forward_engine/butterfly.u_re[2]``
     - ``u_forward_engine/butterfly.partial_u_re[2]``
     - +0.02 ns
     - two gated branches of the butterfly, a hold delay cell of 0.24 ns
       between the registers

The worst setup path starts where r10's and r14's did. In r14 the old ECO
stage had put three fanout buffers on it (−0.205 ns); here the path ends on
a clock gate instead, 0.34 ns clear.

Clock arrival at the SRAM clock pins (``make sram-clocks``, in ns from the
clock port; late arrival at slow, early at fast):

.. list-table::
   :header-rows: 1

   * - Pin
     - Clock stage, slow / fast
     - Global route, slow / fast
     - Routed, slow / fast
   * - ``forward_bank0.macro/A_CLK``, ``B_CLK``
     - 2.240 / 0.978
     - 2.424 / 1.008
     - 2.224 / 0.884
   * - ``forward_bank1.macro/A_CLK``, ``B_CLK``
     - 2.280 / 0.994
     - 2.460 / 1.019
     - 2.250 / 0.894
   * - ``inverse_bank0.macro/A_CLK``, ``B_CLK``
     - 2.188 / 0.926
     - 2.286 / 0.911
     - 1.889 / 0.719
   * - ``inverse_bank1.macro/A_CLK``, ``B_CLK``
     - 2.163 / 0.910
     - 2.100 / 0.836
     - 1.930 / 0.728
   * - ``overlap0.macro/A_CLK``
     - 2.309 / 0.987
     - 2.450 / 0.987
     - 2.268 / 0.858
   * - ``overlap1.macro/A_CLK``
     - 2.318 / 0.972
     - 2.483 / 0.982
     - 2.374 / 0.880
   * - ``replica_hfm.macro/A_CLK``
     - 2.285 / 0.993
     - 2.388 / 0.981
     - 2.147 / 0.837
   * - ``replica_lfm.macro/A_CLK``
     - 2.263 / 0.976
     - 2.380 / 0.975
     - 2.140 / 0.832

With the taps on each macro's pin edge, every routed SRAM clock arrives
earlier than the global-route estimate that the last hold repair used (by
0.1 to 0.4 ns at slow), so routing only adds hold margin at the SRAM
inputs. In r05 the routed clock came later and hold failed there. The two
ports of each dual-port macro differ by at most 1 ps.

Sign-off
--------

The sign-off run of ``make signoff`` (commit 427f9d5, ``-j 14``), status
lines and the notes on what a check left out::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 12 s
    PASS  placement    3 of 3 items passed, 39 s
    PASS  structure    7 of 7 items passed, 41 s
    PASS  bench        16 of 16 items passed, 48 s
    PASS  antenna      1 of 1 items passed, 90 s
    PASS  parasitics   3 of 3 items passed, 120 s
    PASS  grid         7 of 7 items passed, 120 s
    PASS  electrical   19 of 19 items passed, 122 s
            note: antenna diodes count as capacitance, and not as fanout
    PASS  crossings    7 of 7 items passed, 124 s
    PASS  slack        42 of 42 items passed, 125 s
    PASS  equiv        6 of 6 items passed, 129 s
            note: compared only with scan_en = 0, scan_mode = 0
    PASS  corners      12 of 12 items passed, 129 s
    PASS  macros       11 of 11 items passed, 150 s
    PASS  coverage     3 of 3 items passed, 154 s
    PASS  constrained  19 of 19 items passed, 213 s
    PASS  clocks       16 of 16 items passed, 213 s
    PASS  exceptions   3 of 3 items passed, 214 s
    PASS  sdc          21 of 21 items passed, 214 s
    PASS  gatesim      24 of 24 items passed, 281 s
    PASS  power        4 of 4 items passed, 465 s
            note: activity comes from a run without cell delays, so glitch power is left out
    PASS  mutants      2 of 2 items passed, 522 s
            note: survivor 15 (all), survivor 98 (control), survivor 108 (control)
    PASS  routing      6 of 6 items passed, 526 s
    PASS  rtl          6 of 6 items passed, 591 s
    PASS  ir           2 of 2 items passed, 719 s
            note: static, with ideal supplies: VSS at the 196 points of power.sources; VDD at the 203 points of power.sources
    PASS  lvs          11 of 11 items passed, 936 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
    PASS  drc          3 of 3 items passed, 3226 s
            note: density was not checked
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: ... cell_area_um2=7.6466e+05 wire_length_um=2.3719e+06 power_mw=28.908 period_ns=8.51 setup_slack_ns=0.33662 hold_slack_ns=0.017275 ...
    SIGNOFF PASS candytuft_mf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The release check on the same database, from a clean checkout of commit
5ef7995 (``signoff run --release -j 6``), whose ``runs/signoff.csv`` holds
the figures recorded above::

    PASS  drc          3 of 3 items passed, 1073 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS candytuft_mf: 30 passed; not applicable: frozen, rebuilt, levels, faults

The sign-off slack equals the flow's extraction to the picosecond (setup
+0.337 ns slow, hold +0.017 ns fast). The SRAMs are black boxes for LVS and
DRC, and density is left to the chip's fill.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-floorplan``, ``check-floorplan-routed``
     - pass, die 2,186.40 × 1,459.08 µm (1.498:1), 52.9% placed and 56.2%
       routed (cells and macros over the core)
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
     - pass, no operand toggles outside valid cycles on all four
       multipliers
   * - ``power-ratio``
     - **fail**: idle 15.4% (target 15%), quarter load 37.3% (target 40%)
   * - ``grid-current``
     - pass, worst 15.9% of its DC limit (VDD Metal1 rail)

The power-ratio lines (routed netlist, the flow's typical extraction)::

    idle          4.681      0.002      99.8%   0.154    0.15
    quarter      11.310      0.767      99.8%   0.373    0.40
    full         30.341     10.402      99.8%   1.000       -
    idle clock network: trunk 3.260 mW (349 cells), gates 0.163 mW (94 cells), below gates 0.002 mW (1847 cells), SRAM branches 0.088 mW (8 cells)
    quarter clock network: trunk 3.260 mW (349 cells), gates 0.178 mW (94 cells), below gates 1.933 mW (1847 cells), SRAM branches 0.088 mW (8 cells)
    full clock network: trunk 3.260 mW (349 cells), gates 0.221 mW (94 cells), below gates 7.729 mW (1847 cells), SRAM branches 0.088 mW (8 cells)

In the idle window the always-on trunk takes 3.26 mW of the 4.68 mW. The
figure is r10's (15.4% measured with propagated clocks) to within 0.04 mW,
so the changes since r10 neither helped nor hurt the ratio.

Against r10
-----------

.. list-table::
   :header-rows: 1

   * - Figure
     - r10 (release 1.0)
     - r16
   * - Sign-off verdict
     - SIGNOFF OPEN (clock-pin slew, capacitance)
     - SIGNOFF PASS
   * - Setup, slow, maximum RC
     - +0.002 ns
     - +0.337 ns
   * - Hold, fast, minimum RC
     - +0.027 ns
     - +0.017 ns
   * - Clock-pin slew at typical
     - 186.4 ps on 1 pin
     - within 150 ps
   * - Capacitance
     - 5 pins, worst 332.8 fF
     - none over
   * - IR drop, VDD / VSS
     - 0.13% / 0.10%
     - 0.11% / 0.09%
   * - Grid current, worst
     - 15.2% of limit
     - 15.9% of limit
   * - Workload power
     - 28.87 mW
     - 28.91 mW
   * - Idle / quarter load, own check
     - 15.5% / 37.3% (15.4% with propagated clocks)
     - 15.4% / 37.3%
   * - Cells, area
     - 48,228, 758,662 µm²
     - 48,627, 764,657 µm²
   * - ECO stage
     - 34 cells, every signal net routed again, 27 min
     - 4 cells, 4 nets routed again, 12 min

The drop maps of the sign-off IR run, red at 2 mV (worst VDD 1.33 mV at
x 914, y 484 µm; worst VSS 1.10 mV at x 905, y 200 µm):

.. image:: images/r16_ir_vdd_2mv.png

.. image:: images/r16_ir_vss_2mv.png

The layout:

.. image:: images/r16_final_layout.png

Not done or not met
-------------------

- Idle power is 15.4% of full load (target 15%) after four attempts (r05
  tree 23.1%, r08 tree of r10 15.4%, registers outside the gates left early
  in r11 13.8% but failing port skew, partial balance in r13 0.11 mW of the
  0.16 mW needed at the clock stage). The coarse clock gate per unit, an
  RTL change after freeze, was not made.
- The router starts the ECO stage's detailed route from about 2,000
  markers in wires that it was not asked to touch, and clears them by
  routing neighbours again; how many nets it moved was not measured.
- Two clock drivers stay above the slow-corner limit of the slew repair on
  the global routes (0.15 ns); sign-off's clock-pin slew at typical passes.
