r17: always-on clock buffers downsized
======================================

Run r17 is the clock stage of the current flow (``flow/scripts/cts.tcl``
with the downsizing step) run on the placed database of r16, 8 threads, and
the power-ratio check on its result. It is no run of record. It decided
that the idle power class can close in the flow, without the RTL change
after freeze that the earlier records pointed to.

Cause
-----

The tree builder uses ``sg13g2_buf_8`` and ``sg13g2_buf_16`` at every level
above the clock gates, and most of them drive a few short wires. A listing
of the r10 trunk at the clock stage had 106 ``buf_8`` at 1.61 mW and 17
``buf_16`` at 0.53 mW in the idle window, against 0.12 mW for 39
``buf_2``. Those buffers
toggle in every cycle, idle or not. A first trial resized the always-on
buffers of the finished r16 tree, from the leaves up, to the smallest size
that keeps the slew at their loads within 0.12 ns at the slow corner: 150
of them, and idle fell from 15.4% to 12.3% at the clock stage. That trial
left the branches unbalanced, so the step now runs before the branches are
balanced.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure (clock stage, placement parasitics)
     - r16
     - r17
   * - Always-on buffers downsized
     - none
     - 114
   * - Idle / quarter load / full (power-ratio)
     - 15.4% / 37.3% / 29.59 mW
     - 13.4% / 35.8% / 29.06 mW
   * - Idle clock trunk
     - 3.135 mW, 345 cells
     - 2.490 mW, 372 cells
   * - Mean insertion, slow / fast
     - 3.216 / 1.322 ns
     - 4.285 / 1.585 ns
   * - Register skew, slow / fast
     - 0.593 / 0.298 ns
     - 0.694 / 0.301 ns
   * - Port registers from the mean, slow
     - −0.073 to +0.040 ns
     - −0.121 to +0.216 ns
   * - Balance cells, hold delay cells
     - 371, 321
     - 416, 558
   * - Setup, hold after repair (slow, fast)
     - +0.161, +0.142 / +0.041 ns
     - +0.148, +0.056 / +0.040 ns
   * - SRAM clocks ahead of the registers, slow
     - 0.90 to 1.05 ns
     - 0.65 to 1.09 ns

The power-ratio lines::

    idle          3.907      0.002      99.8%   0.134    0.15
    quarter      10.406      0.767      99.8%   0.358    0.40
    full         29.057     10.402      99.8%   1.000       -
    idle clock network: trunk 2.490 mW (372 cells), gates 0.162 mW (94 cells), below gates 0.002 mW (1846 cells), SRAM branches 0.091 mW (8 cells)

The smaller buffers are slower, so the insertion delay grows by 1.07 ns,
and the target of the balancing, the latest tenth of the registers, grows
with it. That costs 45 more balance cells, some of them on ungated
branches, and 237 more hold delay cells, so
the saving at this stage is 0.65 mW of trunk where the trial without
rebalancing had 0.97 mW. A downsizing that also bounds each buffer's delay
would keep more of it.

Not done
--------

The routed stages, the ECO stage and sign-off have not been run on this
tree. Routing did not grow the trunk in r10 and r16 (15.4% at the clock
stage and routed), but the smaller buffers drive the routed clock wires,
which have come out slower than their estimate, and the slew repair on the
global routes then upsizes some of them again. The port registers spread
further from the mean (+0.216 ns at slow, against the sign-off limits of
0.5 ns in ``func`` and 1.2 ns in ``shift``). The next run of record
decides all of this.
