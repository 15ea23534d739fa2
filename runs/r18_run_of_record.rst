r18: run of record
==================

Run r18 is one ``make signoff THREADS=11 SIGNOFF_FLAGS=--record`` from a
clean checkout, with ``build/`` a link to an empty folder under
``/var/cache`` and an empty pending list. The checkout was of commit
5b8e08c and was fast-forwarded twice while the routing stage ran, first to
ed2ec67 and then to 7e45818, before the ECO stage began. Both commits change
only ``flow/scripts/eco.tcl``, which no earlier stage reads and whose
content the ECO stage's stamp covers, so the run is the one that a clean
checkout of 7e45818 gives. The RTL is the frozen one of commit 0fbb48b, on
the outline fixed at RTL freeze.

The layout flow differs from r16 in the clock stage, which now downsizes
the always-on clock buffers before balancing (r17), and in the ECO stage's
delay-cell fallback. The placement and the clock tree reproduced r17, and
so did the routing stage up to the routed extraction.

The sign-off command gave **SIGNOFF PASS** (29 checks passed,
none open or failed). Every own check passed too, so ``make signoff`` ended
without an error, which no earlier run of record did. The idle power ratio
is 13.6% of full load on the routed netlist (r16: 15.4%, target 15%).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Run time
   * - Synthesis to placement
     - as r16: 52.9% of the core placed, 8 scan chains
     - 3.5 min
   * - Clock tree
     - 114 always-on buffers downsized; insertion 4.285 ns mean at slow,
       skew 0.694 / 0.301 ns, 416 balance cells, 558 hold delay cells;
       setup +0.148 ns, hold +0.056 / +0.040 ns after repair
     - 5.3 min
   * - Routing
     - setup −0.692 ns and hold −0.244 ns on the first global route; clock
       slew repair 31 cells, four drivers left above 0.15 ns at slow;
       +0.068 / −0.052 ns on a fresh global route after repair; detailed
       route 0 markers, antenna rounds on 66, then 2, then 0 nets
     - 54.2 min
   * - ECO
     - 73 hold endpoints with scan released, one slew and six capacitance
       pins; 80 hold delay cells and 1 fallback delay cell, 1 cell resized,
       163 nets routed again, 0 markers; one antenna round on 3 nets (4
       diodes), then 0
     - 21.0 min
   * - Final and GDS
     - setup +0.624 ns slow, hold +0.113 / +0.038 ns; 49,192 cells,
       772,713 µm², 56.5% of the core; largest clock-pin slew 0.158 ns at
       slow
     - 2.5 min

The ECO stage on the routed extraction (``5_2_eco_summary.rpt``)::

    check                    corner                 before                  after
    setup                    slow      0.601 ns, 0 failing    0.624 ns, 0 failing
    setup                    fast      2.023 ns, 0 failing    1.912 ns, 0 failing
    hold                     slow    -0.107 ns, 16 failing    0.113 ns, 0 failing
    hold                     fast    -0.123 ns, 45 failing    0.038 ns, 0 failing
    hold, scan released      slow    -0.107 ns, 16 failing    0.113 ns, 0 failing
    hold, scan released      fast    -0.123 ns, 45 failing    0.038 ns, 0 failing
    slew, cap, fanout pins   slow                  2, 0, 0                0, 0, 0

Hold repair brought the worst endpoint from −0.120 to −0.013 ns with 80
``dlygate4sd3`` cells (OpenROAD's message counts them as 2 hold buffers).
The fallback put one ``dlygate4sd1`` ahead of the last short pin, the scan
input of ``u_forward_engine/twiddle_rom.cosine[5]``. In r17 the fallback
had stopped twice, first on a method name and then, once that was fixed,
with a segmentation fault, because each path search frees the paths of the
one before and the loop still held them. It now reads every pin and slack
before it searches again (ed2ec67). The same stage, run first on r17's
routed database with 4 threads, gave the same table in 44 minutes.

The router read back about 2,700 markers in wires it was not asked to
touch and cleared them in seven passes, as in r15 and r16, and the antenna
round's route started again from 240.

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
     - ``u_forward_engine/state[0]``
     - ``u_forward_engine/twiddle_rom.cosine[11]``
     - +0.62 ns
     - launch clock 4.87 ns after five balance cells, 6.38 ns through the
       flop and 30 cells, capture behind the twiddle ROM's output gate
   * - Hold
     - ``replica_hfm.rd_data[53]``
     - ``u_inverse_engine/twiddle_rom.table_cosine[8]``
     - +0.04 ns
     - a scan shift path between two gated branches

Clock arrival at the SRAM clock pins (``scripts/sram_clock_arrival.tcl``
as ``make sram-clocks`` runs it, in ns from the clock port; late arrival at
slow, early at fast). The two ports of each dual-port macro agree to 1 ps
and are given once:

.. list-table::
   :header-rows: 1

   * - Macro
     - Clock stage, slow / fast
     - Global route, slow / fast
     - Routed, slow / fast
   * - ``forward_bank0``
     - 3.481 / 1.267
     - 4.090 / 1.491
     - 3.790 / 1.325
   * - ``forward_bank1``
     - 3.495 / 1.280
     - 4.219 / 1.542
     - 3.907 / 1.371
   * - ``inverse_bank0``
     - 3.305 / 1.195
     - 3.749 / 1.307
     - 3.055 / 1.036
   * - ``inverse_bank1``
     - 3.196 / 1.165
     - 3.556 / 1.248
     - 2.867 / 0.971
   * - ``overlap0``
     - 3.637 / 1.303
     - 3.915 / 1.386
     - 3.667 / 1.249
   * - ``overlap1``
     - 3.441 / 1.233
     - 3.661 / 1.299
     - 3.444 / 1.171
   * - ``replica_hfm``
     - 3.529 / 1.284
     - 3.792 / 1.371
     - 3.359 / 1.168
   * - ``replica_lfm``
     - 3.510 / 1.269
     - 3.644 / 1.312
     - 3.232 / 1.120

Every routed SRAM clock again arrives earlier than the global-route
estimate that the last hold repair before the ECO used (by 0.2 to 0.7 ns at
slow), so routing adds hold margin at the SRAM inputs. The whole tree is
about 1.2 ns later than in r16, since the smaller trunk buffers are slower.

Sign-off
--------

The sign-off run of ``make signoff`` (``-j 11``), status lines and the
notes on what a check left out::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 17 s
    PASS  structure    7 of 7 items passed, 40 s
    PASS  bench        16 of 16 items passed, 67 s
    PASS  equiv        6 of 6 items passed, 109 s
            note: compared only with scan_en = 0, scan_mode = 0
    PASS  crossings    7 of 7 items passed, 113 s
    PASS  placement    3 of 3 items passed, 125 s
    PASS  antenna      1 of 1 items passed, 135 s
    PASS  coverage     3 of 3 items passed, 185 s
    PASS  parasitics   3 of 3 items passed, 200 s
    PASS  electrical   19 of 19 items passed, 201 s
            note: antenna diodes count as capacitance, and not as fanout
    PASS  slack        42 of 42 items passed, 202 s
    PASS  corners      12 of 12 items passed, 203 s
    PASS  grid         7 of 7 items passed, 304 s
    PASS  clocks       16 of 16 items passed, 359 s
    PASS  constrained  19 of 19 items passed, 359 s
    PASS  exceptions   3 of 3 items passed, 360 s
    PASS  sdc          21 of 21 items passed, 360 s
    PASS  gatesim      24 of 24 items passed, 426 s
    PASS  power        4 of 4 items passed, 460 s
            note: activity comes from a run without cell delays, so glitch power is left out
    PASS  macros       11 of 11 items passed, 503 s
    PASS  routing      6 of 6 items passed, 546 s
    PASS  mutants      2 of 2 items passed, 609 s
            note: survivor 15 (all)
            note: survivor 98 (control)
            note: survivor 108 (control)
    PASS  rtl          6 of 6 items passed, 622 s
            note: compared only with scan_en = 0, scan_mode = 0
    PASS  ir           2 of 2 items passed, 714 s
            note: static, with ideal supplies: VSS at the 196 points of power.sources; VDD at the 203 points of power.sources
    PASS  lvs          11 of 11 items passed, 870 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
    PASS  drc          3 of 3 items passed, 2841 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: ... cell_area_um2=7.7271e+05 wire_length_um=2.3846e+06 power_mw=28.532 period_ns=8.51 setup_slack_ns=0.60856 hold_slack_ns=0.038422 ...
    SIGNOFF PASS candytuft_mf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The release check on the same database, from a clean checkout of commit
c026e05 (``signoff run --release -j 11``), whose ``runs/signoff.csv`` holds
the figures recorded above::

    PASS  drc          3 of 3 items passed, 965 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS candytuft_mf: 30 passed; not applicable: frozen, rebuilt, levels, faults

The sign-off slack equals the flow's extraction within 16 ps (setup +0.609
ns slow against +0.624, hold +0.038 ns fast). Port skew is 0.308 ns of 0.5
in ``func`` and 0.742 ns of 1.2 in ``shift`` at slow, with the worst port
register at 0.31 ns after the mean. The largest clock-pin slew at typical
is 81.6 ps of 150. The SRAMs are black boxes for LVS and DRC, and density
is left to the chip's fill.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-floorplan``, ``check-floorplan-routed``
     - pass, die 2,186.40 × 1,459.08 µm (1.498:1), 52.9% placed and
       56.5% routed (cells and macros over the core)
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
     - pass, idle 13.6% (target 15%), quarter load 35.9% (target 40%)
   * - ``grid-current``
     - pass, worst 15.8% of its DC limit (VSS Metal1 rail)

The power-ratio lines (routed netlist, the flow's typical extraction)::

    idle          4.083      0.002      99.8%   0.136    0.15
    quarter      10.776      0.767      99.8%   0.359    0.40
    full         29.996     10.402      99.8%   1.000       -
    idle clock network: trunk 2.666 mW (382 cells), gates 0.162 mW (94 cells), below gates 0.002 mW (1865 cells), SRAM branches 0.089 mW (8 cells)
    quarter clock network: trunk 2.666 mW (382 cells), gates 0.176 mW (94 cells), below gates 1.930 mW (1865 cells), SRAM branches 0.089 mW (8 cells)
    full clock network: trunk 2.666 mW (382 cells), gates 0.219 mW (94 cells), below gates 7.720 mW (1865 cells), SRAM branches 0.089 mW (8 cells)

The trunk in the idle window fell from 3.260 mW (r16) to 2.666 mW. Routing
added 0.18 mW to the 2.490 mW of the clock stage, mostly the slew repair on
the global routes, which upsized some of the smaller buffers again.

Against r16
-----------

.. list-table::
   :header-rows: 1

   * - Figure
     - r16 (release 1.1)
     - r18
   * - Sign-off verdict
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
   * - Setup, slow, maximum RC
     - +0.337 ns
     - +0.609 ns
   * - Hold, fast, minimum RC
     - +0.017 ns
     - +0.038 ns
   * - Idle / quarter load, own check
     - 15.4% / 37.3% (missed)
     - 13.6% / 35.9%
   * - Idle clock trunk
     - 3.260 mW, 349 cells
     - 2.666 mW, 382 cells
   * - Workload power
     - 28.91 mW
     - 28.53 mW
   * - IR drop, VDD / VSS
     - 0.11% / 0.09%
     - 0.10% / 0.10%
   * - Grid current, worst
     - 15.9% of limit
     - 15.8% of limit
   * - Mean clock insertion, slow (clock stage)
     - 3.216 ns
     - 4.285 ns
   * - Largest clock-pin slew, slow (flow)
     - 0.222 ns
     - 0.158 ns
   * - Cells, area
     - 48,627, 764,657 µm²
     - 49,192, 772,713 µm²
   * - ECO stage
     - 4 cells, 4 nets routed again, 12 min
     - 81 cells, 163 nets routed again, 21 min
   * - Layout, at 14 and 11 threads
     - 76 min
     - 85 min

The drop maps of the sign-off IR run, red at 2 mV (worst VDD 1.22 mV at
x 940, y 484 µm; worst VSS 1.17 mV at x 1020, y 200 µm):

.. image:: images/r18_ir_vdd_2mv.png

.. image:: images/r18_ir_vss_2mv.png

The layout:

.. image:: images/r18_final_layout.png

Not done or not met
-------------------

- The ECO router clears its read-back markers by routing neighbours again;
  how many nets it moved beyond the 163 was not measured.
- Four clock drivers stay above the slow-corner limit of the slew repair on
  the global routes (0.15 ns); sign-off's clock-pin slew at typical passes.
