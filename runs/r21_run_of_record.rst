r21: run of record
==================

Run r21 is one ``make signoff THREADS=11 SIGNOFF_FLAGS=--record`` from a
clean checkout of commit f02ed9b, with ``build/`` a link to an empty folder
under ``/var/cache``, an empty pending list and no change to the checkout
during the run. It is the first layout of the RTL with coarse unit clock
gates (commit 8dab0a5), on the outline fixed at RTL freeze. The clock stage
keeps the buffers from the pin to the coarse gates at their size, aims the
SRAM taps at 0.9 ns ahead of the registers, and balances the ``cpu_clk``
registers. The Liberty views are corrected to the netlist.

The sign-off command gave **SIGNOFF PASS**, and every own check passed.
``make signoff`` still ended with an error, in its last step, the reports
for this record: the trunk split stopped on the coarse-gated netlist,
because it took the fine gates below a coarse gate, and the buffers below
them, for logic, where the power report counts them as clock. The script
was corrected after the run and run again on r21's database (its table is
below). Every other report of that step was written.

Idle power is 11.1% and quarter load 34.1% of full load on the routed
netlist (r18: 13.6% and 35.9%), which misses this release's aims of 9% and
33%. Full load is 30.79 mW in the own check against r18's 30.00 mW.

Where the idle power went
-------------------------

Before the RTL was written, ``make trunk-split`` on r18's routed database
split the idle always-on trunk by the unit whose sinks each buffer feeds
(idle window of the power check, typical corner, mW). A buffer goes to a
unit when every sink below it is in that unit, and to "shared" otherwise.
The second column splits every buffer by the sinks below it instead.

.. list-table::
   :header-rows: 1

   * - Group
     - Trunk
     - Trunk by sinks
     - Fine gates
     - Ungated flops
   * - Forward engine
     - 0.107 (19 cells)
     - 0.391
     - 0.023 (13)
     - 0.146 (29)
   * - Inverse engine
     - 0.140 (25)
     - 0.338
     - 0.028 (16)
     - 0.136 (27)
   * - Detector
     - 0.143 (22)
     - 0.228
     - 0.025 (14)
     - 0.091 (18)
   * - Pairing and output slice
     - 0.081 (15)
     - 0.165
     - 0.011 (6)
     - 0.091 (18)
   * - Loader
     - 0.023 (4)
     - 0.154
     - 0.010 (6)
     - 0.091 (18)
   * - Input buffer
     - 0.242 (42)
     - 0.380
     - 0.014 (8)
     - 0.252 (50)
   * - Register file
     - 0.175 (31)
     - 0.294
     - 0.017 (11)
     - 0.147 (35)
   * - SRAM wrappers
     - 0.285 (48)
     - 0.619
     - 0.035 (20)
     - 0.142 (28)
   * - Replica access and resets
     - 0.024 (5)
     - 0.098
     - 0
     - 0.059 (13)
   * - Shared
     - 1.447 (171)
     -
     -
     -
   * - Total
     - 2.666 (382)
     - 2.666
     - 0.162 (94)
     - 1.155 (236)

With the shared buffers kept on, the coarse gates were predicted to give
idle 10.1% and quarter load 33.3%, and with them split by their sinks 7.5%
and 31.4% (busy shares of each unit taken from its fine gates' activity in
the quarter and full windows). The routed result, 11.1% and 34.1%, lies
above both, because the tree the builder made for the new gates keeps a
larger always-on part than either estimate assumed (below).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Run time
   * - Synthesis to placement
     - 35,728 cells synthesized (r18: 35,834); 99 clock gates, 5 of them
       coarse
     - 5 min
   * - Clock tree
     - 20 always-on buffers to the coarse gates kept, 58 downsized;
       insertion 4.199 ns mean at slow, skew 0.570 / 0.402 ns, 503 balance
       cells, 803 hold delay cells, 7 delay cells ahead of SRAM clock
       buffers; setup +0.074 ns, hold +0.051 / +0.048 ns after repair
     - 10.5 min
   * - Routing
     - setup −1.308 ns and hold −0.263 ns on the first global route; clock
       slew repair 45 cells, four drivers left above 0.15 ns at slow;
       −0.280 / −0.005 ns after repair; detailed route 0 markers, antenna
       rounds on 57, then 4, then 1 nets
     - 81.8 min
   * - ECO
     - 2 setup endpoints (−0.307 ns, slow) and 9 / 5 hold endpoints
       (−0.196 / −0.074 ns); 17 hold delay cells, 1 cell resized, 34 nets
       routed again, one antenna diode, 0 markers
     - 27.2 min
   * - Final and GDS
     - setup +0.314 ns slow, hold +0.104 / +0.036 ns; 49,485 cells,
       778,955 µm², 56.7% of the core; largest clock-pin slew 0.170 ns at
       slow
     - 2 min

The routing stage took half again as long as r18's (54.2 min), mostly in
the antenna rounds. The ECO stage's summary (``5_2_eco_summary.rpt``)::

    check                    corner                 before                  after
    setup                    slow     -0.307 ns, 2 failing    0.314 ns, 0 failing
    setup                    fast      1.961 ns, 0 failing    1.961 ns, 0 failing
    hold                     slow     -0.196 ns, 9 failing    0.104 ns, 0 failing
    hold                     fast     -0.074 ns, 5 failing    0.036 ns, 0 failing
    slew, cap, fanout pins   slow                  0, 0, 0                0, 0, 0

Both setup endpoints before the ECO start at
``u_input_buffer/capture_valid``, an always-on flop balanced to 4.19 ns,
which passes two hold delay cells (1.7 ns) and the register-port decode.
The worst (−0.31 ns) is the clock-gating check of
``u_reg_core/address_gate``, whose clock pin hangs on the same early leaf as
pairing's coarse gate (1.56 ns); the other (−0.16 ns) is
``u_reg_core/busy_level``. The ECO's repair closed both.

Coarse gates
------------

Final database, flow extraction (``6_final_summary.rpt``; arrivals at the
slow corner on the late path, hold at fast on the early path):

.. list-table::
   :header-rows: 1

   * - Gate
     - Fine gates
     - Flops direct / behind
     - Clock pin (ns)
     - Gate delay (ns)
     - Output slew (ns)
     - Enable setup, slow (ns)
     - Enable hold, slow / fast (ns)
   * - ``u_detector``
     - 14
     - 18 / 669
     - 1.537
     - 0.219
     - 0.126
     - +4.191
     - +2.654 / +1.069
   * - ``u_forward_engine``
     - 13
     - 29 / 746
     - 1.548
     - 0.225
     - 0.123
     - +1.458
     - +3.392 / +1.314
   * - ``u_inverse_engine``
     - 16
     - 25 / 1,398
     - 1.528
     - 0.222
     - 0.131
     - +2.372
     - +2.876 / +1.147
   * - ``u_loader``
     - 6
     - 12 / 222
     - 1.980
     - 0.209
     - 0.123
     - +3.240
     - +2.865 / +1.094
   * - ``u_pairing``
     - 6
     - 18 / 188
     - 1.727
     - 0.225
     - 0.128
     - +4.149
     - +2.314 / +0.943

The forward engine's enable is the tightest, as its ``down_start`` and
``product_start`` terms decode the inverse engine's and the detector's
states across the die.

Insertion delay by stage, mean over the five coarse gates (ns):

.. list-table::
   :header-rows: 1

   * - Stage
     - Clock stage, slow / fast
     - Routed, slow / fast
   * - Pin to coarse gate
     - 1.958 / 0.851
     - 1.664 / 0.634
   * - Coarse gate
     - 0.229 / 0.092
     - 0.220 / 0.087
   * - Unit trunk
     - 0.503 / 0.200
     - 0.480 / 0.185
   * - Fine gate
     - 0.153 / 0.058
     - 0.152 / 0.058
   * - Fine gate to registers
     - 1.354 / 0.530
     - 1.334 / 0.517

The hand-off views give the insertion delay per corner (``clocks_CORNER.rpt``
of ``make views``, routed extraction, register clock pins):

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Mean (ns)
     - Earliest / latest register (ns)
     - Earliest SRAM pin (ns)
     - r18 mean (ns)
   * - ``clk``, slow
     - 3.679
     - 3.395 / 4.714
     - 2.442
     - 3.897
   * - ``clk``, typical
     - 2.313
     - 2.134 / 2.999
     - 1.495
     - 2.389
   * - ``clk``, fast
     - 1.548
     - 1.422 / 2.043
     - 0.948
     - 1.526
   * - ``cpu_clk``, slow
     - 0.847
     - 0.838 / 0.862
     - none
     - 0.813

The mean ``clk`` insertion at slow is 0.22 ns earlier than r18's, within
the aim of no later than 3.90 ns. The budget per stage above comes from
the final stage's own report, whose arrivals include the SDC's driving cell
at the clock port, and sums to 3.84 ns at slow: 1.66 ns from the pin to the
coarse gates, 0.22 ns in the gate, 0.48 ns of unit trunk, 0.15 ns in the
fine gate and 1.33 ns below it, most of it balance cells. The ``cpu_clk`` registers now lie within
0.024 ns of each other at slow (r18: 0.556 ns).

Clock arrival at the SRAM clock pins (``make sram-clocks``, in ns from the
clock port; late arrival at slow, early at fast; the two ports of each
dual-port macro agree to 1 ps), and the lead on the registers' mean at slow
that the clock stage reached:

.. list-table::
   :header-rows: 1

   * - Macro
     - Clock stage, slow / fast
     - Global route, slow / fast
     - Routed, slow / fast
     - Lead at the clock stage, slow
   * - ``forward_bank0``
     - 3.305 / 1.210
     - 2.942 / 1.104
     - 2.665 / 0.937
     - 0.989
   * - ``forward_bank1``
     - 3.234 / 1.188
     - 2.847 / 1.069
     - 2.564 / 0.901
     - 0.961
   * - ``inverse_bank0``
     - 3.397 / 1.337
     - 3.490 / 1.310
     - 3.230 / 1.142
     - 0.988
   * - ``inverse_bank1``
     - 3.308 / 1.304
     - 3.428 / 1.284
     - 3.144 / 1.104
     - 0.887
   * - ``overlap0``
     - 3.545 / 1.362
     - 3.300 / 1.242
     - 3.067 / 1.088
     - 0.653
   * - ``overlap1``
     - 3.523 / 1.345
     - 3.253 / 1.222
     - 3.065 / 1.086
     - 0.676
   * - ``replica_hfm``
     - 3.208 / 1.237
     - 3.249 / 1.234
     - 2.897 / 1.065
     - 0.987
   * - ``replica_lfm``
     - 3.271 / 1.245
     - 3.341 / 1.256
     - 2.997 / 1.091
     - 0.923

Six macros got one delay cell ahead of their clock buffer, since no
always-on tap within reach came late enough (FLW 58), and the two overlap
macros stayed on a tap 0.65 to 0.68 ns ahead, inside the specification's
0.5 to 1 ns. The clock stage put 142 hold delay cells in front of SRAM
inputs (r18: 214), and the routing stage 195 more. Every routed SRAM clock
arrives 0.19 to 0.35 ns earlier at slow than the global-route estimate that
the last hold repair before the ECO used, so routing adds hold margin at
the SRAM inputs, as in r18. In the views the
earliest SRAM pin is 1.24 ns ahead of the registers' mean at slow (r18:
1.17 ns).

Idle clock split
----------------

The own power check on the routed netlist (flow's typical extraction,
zero-delay activity of the bench runs, mW):

.. list-table::
   :header-rows: 1

   * - Window
     - Standard cells
     - Ratio
     - Aim
     - r18
   * - Idle
     - 3.407
     - 11.1%
     - 9%
     - 13.6% (4.083)
   * - Quarter load
     - 10.485
     - 34.1%
     - 33%
     - 35.9% (10.776)
   * - Full load
     - 30.790
     - 1
     - no more than r18
     - 29.996

Clock network in each window (mW and cells):

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
     - Idle
     - Quarter
     - Full
   * - Always-on trunk
     - 281
     - 2.633
     - 2.633
     - 2.633
   * - Coarse gates
     - 5
     - 0.009
     - 0.011
     - 0.016
   * - Unit trunks
     - 194
     - 0.000
     - 0.226
     - 0.904
   * - Fine gates
     - 94
     - 0.066
     - 0.090
     - 0.164
   * - Below the fine gates
     - 1,968
     - 0.002
     - 2.030
     - 8.114
   * - SRAM branches
     - 8
     - 0.088
     - 0.088
     - 0.088

In idle the clock network takes 2.80 mW and the sequential group 0.60 mW
(r18: 1.16 mW), so the control flops below the coarse gates halved what is
clocked outside the tree. The always-on trunk, however, is about as large
as r18's (2.633 against 2.666 mW), for two reasons. First, the always-on
registers still span the die, and the tree from the pin to the coarse
gates keeps the builder's buffer sizes, so that the units' insertion delay
stays within r18's. Second, those registers sit a coarse gate and a unit
trunk ahead of the units' registers, and the balancing holds them back with
delay cells that toggle in every cycle (0.92 mW of the trunk at the clock
stage, mostly on the input buffer's capture side and the register file).
Routing added 0.37 mW to the trunk (clock stage 2.265 mW), where the slew
repair on the global routes upsized buffers and the routed wires came out
longer than estimated.

``make trunk-split`` on r21's routed database (idle window, mW; run after
the record's make step with the corrected script) splits the always-on
trunk by the sinks below each buffer. The coarse gates are sinks here, so
the units' own trunks are not in it:

.. list-table::
   :header-rows: 1

   * - Sinks below
     - Trunk, one group only
     - Trunk by sinks
   * - Input buffer
     - 0.616 (67 cells)
     - 0.939
   * - SRAM wrappers
     - 0.311 (53)
     - 0.963
   * - Register file
     - 0.146 (29)
     - 0.493
   * - Replica access
     - 0.047 (7)
     - 0.127
   * - Reset synchronizers
     - 0
     - 0.056
   * - Coarse gates of the five units
     - 0
     - 0.055
   * - Shared
     - 1.513 (125)
     -
   * - Total
     - 2.633 (281)
     - 2.633

The five coarse gates take 0.055 mW of the trunk between them, so the
always-on trunk is now almost all spent on the registers that stay on, the
input buffer's capture side first.

Full load rose by 0.79 mW over r18's. The unit trunks add 0.90 mW in the
full window, since they are clocked whenever a unit is busy, and the clock
stage added 87 more balance cells and 244 more hold delay cells, while the
trunk gave back only 0.03 mW. The sign-off workload power is given below.

Cell account
------------

``make cell-account`` (cells of ``6_final`` by the stage that added them):

.. list-table::
   :header-rows: 1

   * - Stage and kind
     - r21 cells
     - r21 µm²
     - r18 cells
   * - Synthesis: flops, logic, clock gates
     - 4,998 / 28,436 / 99
     - 585,090
     - 5,000 / 28,542 / 94
   * - Placement: repair and port buffers
     - 3,549
     - 27,758
     - 3,298
   * - Placement: ties, one per tied pin
     - 6,560
     - 47,610
     - 6,554
   * - Clock stage: tree buffers and dummy loads
     - 1,773
     - 52,798
     - 1,731
   * - Clock stage: balance cells
     - 503
     - 7,241
     - 416
   * - Clock stage: slew repair, SRAM clock buffers and delays, other
     - 134
     - 3,885
     - 79
   * - Clock stage: hold delay cells
     - 802
     - 13,096
     - 558
   * - Routing: hold delay cells
     - 2,094
     - 34,185
     - 2,342
   * - Routing: design, setup and slew repair
     - 328
     - 5,967
     - 327
   * - Antenna diodes
     - 192
     - 1,044
     - 170
   * - ECO: hold delay cells
     - 17
     - 278
     - 81
   * - Total without fill
     - 49,485
     - 778,955
     - 49,192

The ties are the largest group: every tied pin gets its own tie, mostly the
scan flops' and the SRAMs' tied pins. The placement buffers include the
``scan_en`` buffer tree, since repair runs with scan free. The clock stage's
hold cells serve, by the pins they reach: 350 scan data only, 154
functional D, 142 SRAM inputs (r18: 214), 52 other logic and 104 mixed. Of
the 344 shift paths behind the scan-only cells that start at a register,
all but one run between registers under different clock gates, and in 328
the capture clock is the later one (by 0.08 ns on average, placement
estimate). These cells exist because gated branches are skewed against each
other in ``shift``, more so now that the coarse gates add a level. We keep
them as a design choice: they cost 5,715 µm² and 0.6 µW of leakage, and
they toggle only when the flop ahead of them does. The routing stage adds
another 1,094 on scan data only.

``make eco-wire-diff`` compared the routed wires of every signal net
before and after the ECO stage: 49,399 nets compared, 709 moved without a
change to their pins or cells, 20 with changed pins, 17 created, 5 only
reordered. On the moved nets the largest setup loss is 0.434 ns (at
``u_forward_engine/place5684/X``, from 3.285 to 2.851 ns of slack) and the
largest hold loss 0.085 ns (``u_loader/_677_/Y``, from 0.417 to 0.332 ns).
The worst slack at any of their pins after the stage is the design's own,
+0.314 ns setup and +0.036 ns hold. These changes also carry the effect of
the stage's new cells on the same paths, so they bound the cost of the
moves from above.

Sign-off
--------

The sign-off run of ``make signoff`` (``-j 11``), status lines and the
notes on what a check left out::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 15 s
    PASS  structure    7 of 7 items passed, 37 s
    PASS  bench        16 of 16 items passed, 91 s
    PASS  crossings    7 of 7 items passed, 135 s
    PASS  equiv        6 of 6 items passed, 159 s
            note: compared only with scan_en = 0, scan_mode = 0
    PASS  placement    3 of 3 items passed, 190 s
    PASS  parasitics   3 of 3 items passed, 196 s
    PASS  antenna      1 of 1 items passed, 199 s
    PASS  electrical   19 of 19 items passed, 201 s
            note: antenna diodes count as capacitance, and not as fanout
    PASS  slack        42 of 42 items passed, 208 s
    PASS  corners      12 of 12 items passed, 208 s
            note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
    PASS  grid         7 of 7 items passed, 228 s
    PASS  coverage     3 of 3 items passed, 228 s
    PASS  constrained  19 of 19 items passed, 333 s
    PASS  clocks       16 of 16 items passed, 333 s
    PASS  exceptions   3 of 3 items passed, 334 s
    PASS  sdc          21 of 21 items passed, 334 s
    PASS  gatesim      24 of 24 items passed, 431 s
    PASS  macros       11 of 11 items passed, 434 s
    PASS  power        4 of 4 items passed, 535 s
            note: activity comes from a run without cell delays, so glitch power is left out
    PASS  routing      6 of 6 items passed, 619 s
            note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  rtl          6 of 6 items passed, 708 s
            note: compared only with scan_en = 0, scan_mode = 0
    PASS  mutants      2 of 2 items passed, 710 s
            note: all: set aside by rule, without proof, and redrawn: 7. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
            note: survivor 0 (all): rtl/mf_detector.sv:53: u_detector.partial_valid stuck at 0 in 'lag_valid | operand_valid | partial_valid', ...
            note: survivor 15 (all): rtl/mf_clock_gate.sv:9: u_input_buffer.g_entry[0].entry_gate.clk inverted at pin CLK of u_reg_core.write_stage_gate.gate
            note: survivor 23 (all): rtl/mf_pairing.sv:195: u_pairing.advance stuck at 1 in 'advance && up_entry_valid', in the logic of u_pairing.next_taken
            note: survivor 101 (control): rtl/mf_detector.sv:303: u_detector.pair_start is never reset
    PASS  ir           2 of 2 items passed, 771 s
            note: static, with ideal supplies: VSS at the 196 points of power.sources; VDD at the 203 points of power.sources
    PASS  lvs          11 of 11 items passed, 970 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
    PASS  drc          3 of 3 items passed, 3566 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: ... cell_area_um2=7.7895e+05 wire_length_um=2.4276e+06 power_mw=28.869 period_ns=8.51 setup_slack_ns=0.31427 hold_slack_ns=0.034122 ...
    SIGNOFF PASS candytuft_mf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record


The release check on the same database, from a clean checkout of commit
f5cabc0, whose ``runs/signoff.csv`` holds the figures recorded above
(``signoff run --release -j 11``)::

    PASS  drc          3 of 3 items passed, 1182 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS candytuft_mf: 30 passed; not applicable: frozen, rebuilt, levels, faults

The sign-off slack equals the flow's extraction within 2 ps (setup +0.314
ns slow, hold +0.034 ns fast in ``shift``, the reset synchronizer's first
stage; +0.036 ns in ``func``). The worst setup path is the one that the ECO
stage repaired, from ``u_input_buffer/capture_valid`` to the register
file's ``address_gate``. Port skew is 0.463 ns of 0.5 in ``func`` and
0.732 ns of 1.2 in ``shift`` at slow (r18: 0.308 and 0.742). The latest
port register in ``func`` is the input buffer's ``capture_data[30]``, 0.46
ns after the mean, whose branch the balancing holds back to the units'
registers. The largest clock-pin slew at typical is 101.1 ps of 150 (r18:
81.6). Static IR drop is 0.14% on VDD and 0.13% on VSS, and the workload
power is 28.87 mW (r18: 28.53). The SRAMs are black boxes for LVS and DRC,
and density is left to the chip's fill.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-floorplan``, ``check-floorplan-routed``
     - pass, die 2,186.40 × 1,459.08 µm, 52.9% placed and 56.7% routed
   * - ``four-state``
     - pass, no unknown control output in 2,430 ``clk`` and 825 ``cpu_clk``
       samples
   * - ``coarse-gate-proof``
     - pass, 5 coarse gates, 407 flops traced, no input port in an enable
   * - ``scan-shift``
     - pass, 8 chains, 4,998 flops
   * - ``gds-layers``
     - pass, nothing on TopMetal2 or TopVia2
   * - ``gated-flops``
     - pass, 97.5% (4,872 of 4,998; r18 95.3%)
   * - ``multiplier-toggles``
     - pass, no operand toggles outside valid cycles on all four
       multipliers
   * - ``power-ratio``
     - pass, idle 11.1% (target 15%), quarter load 34.1% (target 40%);
       aims of 9% and 33% missed
   * - ``grid-current``
     - pass, worst 19.6% of its DC limit (VSS Metal1 rail; r18 15.8%)

Against r18
-----------

.. list-table::
   :header-rows: 1

   * - Figure
     - r18 (release 1.2)
     - r21
   * - Sign-off verdict
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
   * - Setup, slow, maximum RC
     - +0.609 ns
     - +0.314 ns
   * - Hold, fast, minimum RC
     - +0.038 ns
     - +0.034 ns
   * - Idle / quarter load, own check
     - 13.6% / 35.9%
     - 11.1% / 34.1%
   * - Full load, own check / workload, sign-off
     - 30.00 / 28.53 mW
     - 30.79 / 28.87 mW
   * - Idle clock network, always-on part
     - 2.666 mW, 382 cells
     - 2.633 mW, 281 cells, and 5 coarse gates at 0.009 mW
   * - Idle sequential group
     - 1.16 mW
     - 0.60 mW
   * - Mean ``clk`` insertion, slow, views
     - 3.897 ns
     - 3.679 ns
   * - ``cpu_clk`` register spread, slow, views
     - 0.556 ns
     - 0.024 ns
   * - Port skew, ``func`` / ``shift``, slow
     - 0.308 / 0.742 ns
     - 0.463 / 0.732 ns
   * - Clock-pin slew, typical
     - 81.6 ps
     - 101.1 ps
   * - View optimism at the inputs, slow
     - 0.222 ns setup, 0.289 ns hold
     - under 0.1 ps
   * - Flops behind clock gates
     - 95.3%
     - 97.5%
   * - Cells, final / synthesized
     - 49,192 / 35,834
     - 49,485 / 35,728
   * - Hold delay cells, clock stage / routing / ECO
     - 558 / 2,342 / 81
     - 802 / 2,094 / 17
   * - IR drop, VDD / VSS
     - 0.10% / 0.10%
     - 0.14% / 0.13%
   * - Grid current, worst
     - 15.8% of limit
     - 19.6% of limit
   * - Layout run time (route / ECO)
     - 85 min (54 / 21)
     - 126 min (82 / 27)

Findings of the release 1.2 review
----------------------------------

* Views optimistic at the inputs. OpenSTA writes a timing model without
  the SDC's derates and from an ideal clock edge. The views step now times
  the raw model with the standalone SDC and raises each port's setup and
  hold constraints and clock-to-output tables by the measured optimism, per
  data edge. On r21 every port group is within 0.1 ps of the netlist at
  every corner (view check, ``ports_func_CORNER_liberty.rpt``), for
  example the beam inputs at slow with 0.751 ns setup and 0.292 ns hold in
  both. The check now fails a view more than 10 ps optimistic, and its
  self-test shows that on a view with four arcs moved 30 ps.
* Cell growth. Accounted above: 35,728 synthesized cells became 49,485,
  with ties (6,560), routing-stage hold cells (2,094), tree buffers and
  dummy loads (1,773) and placement buffers (3,549) the largest groups.
* ECO stage. 709 nets moved beyond the 37 that the stage changed, with the
  largest slack changes given above.
* ``cpu_clk`` skew. The builder hung the register port's 11 ungated flops
  on the leaves beside its two gates, 0.5 ns ahead of the gated flops, and
  the clock stage balanced ``clk`` only. The clock stage now balances each
  early ``cpu_clk`` group behind a leaf buffer of its own (FLW 57, two
  groups in three rounds). The ``cpu_clk`` registers now lie within 0.024
  ns of each other at slow in the views (r18: 0.556 ns).
* Clock slew at slow. The repair now upsizes a driver whose far loads lie
  out of reach while its load groups' centres do not (on r18's clock-stage
  database, three drivers above the limit became two). In r21 four drivers
  are still above 0.15 ns on the global routes after the repair. The final
  database's largest clock-pin slew at slow is 0.170 ns, and sign-off's
  clock-pin slew at typical passes (below). We did not trace each of the
  four in r21.
* Pictures. The three pictures below are 1,600 pixels wide.

Pictures
--------

.. image:: images/r21_layout_named.png
   :width: 100%

Final layout with the SRAM macros named (``make pictures``).

.. image:: images/r21_placement_units.png
   :width: 100%

Standard cells coloured by unit, with the counts in the legend.

.. image:: images/r21_clock_tree.png
   :width: 100%

The ``clk`` tree by level, with the five coarse gates (red), the fine
gates and the SRAM clock buffers marked.

.. image:: images/r21_ir_vdd.png
   :width: 49%

.. image:: images/r21_ir_vss.png
   :width: 49%

Static drop maps of the sign-off run, VDD and VSS.

Not run or not checked
----------------------

* The aims of this release for idle and quarter-load power (9% and 33%)
  and for full-load power (no higher than r18's) are missed. The three
  trees tried are in ``runs/r20_r23_coarse_gate_clock_stage.rst``, and
  none was routed besides r21.
* The four clock drivers above 0.15 ns at slow on the global routes were
  not traced one by one in r21.
* Gate-level simulation of the new enables ran only as the sign-off's
  ``gatesim`` check; the closed-gate assertions run in the RTL bench only.
* Enable timing at the coarse gates is read from the flow's final report and
  covered by the sign-off slack check. ``scan_en`` at the gates' SCE pins
  is held by case analysis and is not timed.
* After the run, a make target that names stage databases was started on
  the run's build folder by mistake, with an absolute build path that the
  content stamps did not match. It repeated floorplan, power grid and
  placement and started the clock stage, which was stopped before it wrote
  a database. The three databases it wrote are byte-identical to the run's
  (same SHA-256 as the copies taken during the run), and the stamps were
  written back as the run had them. The run's own clock-stage log was
  overwritten in that way, so the clock-stage figures above come from its
  summary report and from lines read off the log during the run.
