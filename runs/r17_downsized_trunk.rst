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

Routing
-------

The routing stage then ran on the r17 tree (commit ab07563, 14 threads,
48 minutes):

.. list-table::
   :header-rows: 1

   * - Figure
     - r16
     - r17
   * - Global route before repair, setup / hold
     - −0.947 / −0.058 ns
     - −0.692 / −0.244 ns
   * - Clock slew repair on the global routes
     - 23 cells, 2 drivers left above 0.15 ns
     - 31 cells, 4 drivers left above 0.15 ns
   * - Fresh global route after repair, setup / hold
     - +0.052 / +0.036 ns
     - +0.068 / −0.052 ns
   * - Detailed route, antenna rounds
     - 0 markers; 76, 1, 0 nets
     - 0 markers; 66, 2, 0 nets
   * - Routed extraction, setup slow / hold slow / hold fast
     - +0.275 / +0.111 / +0.008 ns
     - +0.601 / −0.107 (16) / −0.123 (45) ns

The smaller trunk gives setup margin and takes hold margin. Hold after
detailed routing misses on 16 endpoints at slow and 45 at fast, against
none in r16, and the ECO stage must repair them. The ECO stage found 73 hold endpoints,
added 80 hold delay cells (OpenROAD's message counts 2 hold buffers), and
then stopped in its fallback for the endpoints that hold repair leaves
short: it asked a timing path for its endpoint with a method that this
OpenROAD version does not have (``endpoint``; the method is ``pin``). No
earlier run had reached that fallback. With the method fixed, the fallback
then stopped with a segmentation fault on this database, since each path
search frees the paths of the one before. Both are fixed, and the ECO stage
on this routed database is recorded in r18.

Not done
--------

The ECO stage's result, the routed power ratio and sign-off are not
recorded in this run, since the ECO stage stopped as described above. Run
r18 gives them. Routing did not grow the trunk in r10 and r16
(15.4% at the clock stage and routed), but the slew repair on the global
routes upsized some of the smaller buffers again. The port registers spread
further from the mean (+0.216 ns at slow at the clock stage, against the
sign-off limits of 0.5 ns in ``func`` and 1.2 ns in ``shift``). The next
run of record decides all of this.
