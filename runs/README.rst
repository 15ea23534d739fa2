Runs
====

Each run that decided something has a record here. ``signoff.csv`` holds
the main figures of r28 as the sign-off command wrote them with
``--record``, the last run that was signed off; later runs must stay within
2% of it. Runs r26 and r27 are recorded in r28's record. Figures are from the slow
corner (slow_1p08V_125C) with 5% derate and the specification's
uncertainty unless a record says otherwise.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (mm², cells)
     - Cells
   * - ``r01`` trial placement, PEAK_DEPTH 8
     - daa9219
     - placement, global route estimate
     - +0.104 (placed), −0.45 (global route)
     - 0, −3.20
     - not run
     - 0
     - not run
     - 0.710
     - 39,074 synthesized
   * - ``r02`` trial placement, PEAK_DEPTH 4
     - 8420e7c
     - placement
     - +0.376
     - 0
     - not run
     - not run
     - not run
     - 0.647 after timing-driven growth
     - 36,083 synthesized
   * - ``r03`` bench, mutants, coverage
     - 4f1067a
     - RTL function
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - 26 of 30 mutants, 99.4% lines
   * - ``r04`` first layout, full sign-off run
     - f5c22d6
     - GDS, full sign-off
     - −0.441 (sign-off, max RC)
     - 24 endpoints failing
     - −0.158 slow, −0.109 fast
     - 0
     - 0 router markers
     - 0.749 cells, 58.4% utilization
     - 46,782 placed
   * - ``r05`` layout of the frozen RTL, full sign-off run
     - RTL 0fbb48b, flow 86e1672
     - GDS, full sign-off
     - +0.027 (sign-off, max RC)
     - 0
     - −0.158 slow, −0.057 fast
     - 0
     - 0 (DRC deck), 1 antenna net
     - 0.755 cells, 58.7% utilization
     - 47,301 placed
   * - ``r06`` routing with repeated antenna repair, partial sign-off
     - 014672f
     - GDS; antenna, routing, slack, clocks, electrical
     - +0.027 (sign-off, max RC)
     - 0
     - −0.158 slow, −0.057 fast
     - 0
     - 0 router markers, antenna clean; deck not run
     - 0.755 cells, 58.7% utilization
     - 47,302 placed
   * - ``r07`` bench gaps, mutants, coverage
     - 8555613
     - RTL function
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - 29 of 30 mutants, 99.43% lines
   * - ``r08`` clock tree for idle power
     - 2e3daa4
     - clock tree, power ratios on placement parasitics
     - +0.142 (clock stage, estimate)
     - 0
     - +0.175 slow, +0.049 fast
     - not run
     - not run
     - not recorded
     - idle 13.8%, quarter 36.1%
   * - ``r09`` routed trial, ECO stage on r06
     - 2e3daa4
     - detailed route, flow extraction
     - −0.16 (flow extraction)
     - 1 endpoint failing
     - −0.163 slow, −0.068 fast
     - 0
     - 0 router markers
     - not recorded
     - not recorded
   * - ``r10`` run of record, ``make signoff`` from a clean checkout
     - 3386b3e (verdict at 44b952e)
     - GDS, ECO, full sign-off, own checks, views
     - +0.002 (sign-off, max RC)
     - 0
     - met; +0.027 fast (flow extraction)
     - 0
     - 0 (DRC deck), antenna clean
     - 0.759 cells, 56.1% utilization
     - 48,228 placed
   * - ``r11`` registers outside the gates left early; clock-pin slew and
       capacitance repaired on the global routes
     - eafebee
     - GDS, ECO; sign-off slack, clocks and electrical; power ratio
     - +0.387 (sign-off, max RC)
     - 0
     - met; +0.040 fast (sign-off)
     - 0
     - 0 router markers, antenna clean; deck not run
     - 0.764 cells, 56.2% utilization
     - 48,518 placed; port skew failed (idle 13.8%)
   * - ``r12`` as r11 with the slew repair routing globally each round
     - 8a148d0
     - stopped in detailed routing
     - +0.156 (global route, after repair)
     - not recorded
     - +0.146 (global route, after repair)
     - 0
     - not run
     - not recorded
     - not recorded
   * - ``r13`` r10's balanced tree with the slew repair on global routes
     - d583384
     - stopped before detailed routing (stale global-route estimate)
     - +0.052 (fresh global route of its database)
     - not recorded
     - +0.036 fast (fresh global route of its database)
     - 0
     - not run
     - not recorded
     - not recorded
   * - ``r14`` the r13 tree routed with the fresh global route at the gate
     - 10e6752
     - GDS, ECO; sign-off slack, clocks and electrical
     - −0.205 (sign-off, max RC), +0.275 before the ECO reroute
     - −0.660, 9 endpoints
     - met; +0.020 (sign-off)
     - 0
     - 0 router markers; deck not run
     - 0.765 cells, 56.3% utilization
     - 48,663 placed; clocks and electrical pass
   * - ``r15`` ECO stage routing only changed nets, on r14's routed database
     - 427f9d5
     - ECO stage only
     - +0.337 (flow extraction, max RC), +0.275 before
     - 0
     - met; +0.017 fast (flow extraction)
     - 0
     - 0 router markers, antenna clean; deck not run
     - not recorded
     - 4 cells added, 4 nets routed again
   * - ``r16`` run of record, ``make signoff`` from a clean checkout
     - 427f9d5
     - sign-off, SIGNOFF PASS; own power ratio missed (idle 15.4%)
     - +0.337 (sign-off, max RC)
     - 0
     - met; +0.017 fast (sign-off)
     - 0
     - 0 (sign-off DRC, LVS, antenna)
     - 0.765 cells, 56.2% utilization
     - 48,627 placed
   * - ``r17`` always-on clock buffers downsized, on the r16 placement
     - f194951
     - clock stage; power ratio 13.4% idle
     - +0.148 (clock stage, after repair)
     - 0
     - +0.040 fast (clock stage)
     - not run
     - not run
     - not recorded
     - 114 buffers downsized
   * - ``r18`` run of record, ``make signoff`` from a clean checkout
     - 7e45818
     - sign-off, SIGNOFF PASS; every own check passes (idle 13.6%)
     - +0.609 (sign-off, max RC)
     - 0
     - met; +0.038 fast (sign-off)
     - 0
     - 0 (sign-off DRC, LVS, antenna)
     - 0.773 cells, 56.5% utilization
     - 49,192 placed
   * - ``r19`` r18 repeated from a clean checkout of the release commit
     - 83650d9
     - sign-off, SIGNOFF PASS; every own check passes
     - +0.609 (sign-off, max RC), as r18
     - 0
     - met; +0.038 fast (sign-off)
     - 0
     - 0 (sign-off DRC, LVS, antenna)
     - 0.773 cells, 56.5% utilization
     - 49,192 placed; GDS as r18 apart from dates
   * - ``r20`` coarse unit gates, clock stage, every always-on buffer downsized
     - 8dab0a5 with the clock stage of 7db3b12
     - clock stage, power ratio 9.9% idle; first global route, then stopped
     - +0.074 (clock stage); −1.164 (first global route)
     - 0
     - +0.041 fast (clock stage)
     - not run
     - not run
     - not recorded
     - insertion 5.243 ns mean at slow
   * - ``r21`` run of record, ``make signoff`` from a clean checkout
     - f02ed9b
     - sign-off, SIGNOFF PASS; every own check passes (idle 11.1%, quarter 34.1%)
     - +0.314 (sign-off, max RC)
     - 0
     - met; +0.034 fast (sign-off)
     - 0
     - 0 (sign-off DRC, LVS, antenna)
     - 0.779 cells, 56.7% utilization
     - 49,485 placed
   * - ``r22`` r21 with shared delay cells on the always-on side, on r21's placement
     - f02ed9b and ``r22_r23_clock_stage_attempts.diff``
     - clock stage; power ratio 10.2% idle
     - +0.044 (clock stage, after repair)
     - 0
     - +0.048 fast (clock stage)
     - not run
     - not run
     - not recorded
     - 492 balance cells
   * - ``r23`` r22 with the coarse gates on earlier taps, on r21's placement
     - f02ed9b and ``r22_r23_clock_stage_attempts.diff``
     - clock stage; power ratio 9.7% idle, 33.1% quarter
     - +0.037 (clock stage, after repair)
     - 0
     - +0.046 fast (clock stage)
     - not run
     - not run
     - not recorded
     - insertion 3.690 ns mean at slow
   * - ``r24`` clock stage with later gate taps and hold repair within the setup margin, on r21's placement
     - 473bf0c
     - clock stage
     - +0.528 (clock stage, after repair)
     - 0
     - +0.045 fast (clock stage)
     - not run
     - not run
     - not recorded
     - 524 balance, 698 hold delay cells
   * - ``r25`` run of record for release 1.4: spares, gate-ordered chains, ``scan_en`` timed, r24's clock stage
     - 80b53da
     - sign-off, SIGNOFF FAIL on port skew (both modes) and ``shift`` hold
     - +0.173 (sign-off, max RC)
     - 0
     - −0.066 fast in ``shift``, +0.052 in ``func`` (sign-off)
     - 0
     - 0 (sign-off DRC, LVS, antenna)
     - 0.784 cells, 56.9% utilization
     - 49,813 placed, 795 of them spare cells
   * - ``r26`` routed run with r25's fixes (clock taps, resets' shift hold)
     - 5e260ef (ECO from 6e20160)
     - sign-off, SIGNOFF FAIL on port skew ``func`` (1.046 ns) and a stale pending row; views stopped at the fast Liberty view
     - +0.331 (sign-off, max RC)
     - 0
     - +0.054 fast (sign-off)
     - 0
     - 0 (sign-off DRC, LVS)
     - 0.778 cells
     - 49,403 placed
   * - ``r27`` ECO with late port registers' balance cells taken off, on r26's routing
     - f722a19
     - sign-off, SIGNOFF OPEN on port skew ``func`` (0.558 ns, an early chain start)
     - +0.190 (flow final)
     - 0
     - +0.052 fast (flow final)
     - 0
     - 0 (flow)
     - not recorded
     - not recorded
   * - ``r28`` run of record: port registers balanced both ways in the ECO, on r26's routing
     - a2cbc94
     - sign-off, SIGNOFF PASS (29 checks)
     - +0.299 (sign-off, max RC)
     - 0
     - +0.052 fast, both modes (sign-off)
     - 0
     - 0 (sign-off DRC, LVS, antenna)
     - 0.778 cells, 56.7% utilization
     - 49,397 placed, 795 of them spare cells
