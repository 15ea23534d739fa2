r13: balanced tree with the slew repair on global routes
=========================================================

Run r13 is ``make signoff THREADS=14 SIGNOFF_FLAGS=--record`` from a clean
checkout of commit d583384, with ``build/`` a link to an empty folder under
``/var/cache``. It carried the tree of r10 again (every branch balanced in
full, since run r11 failed the port-skew check) together with the slew
repair on the global routes and the capacitance margins of r11, so that the
clock-pin slew and capacitance rows would close on a tree that keeps the
port registers together. The run stopped in the routing stage, at the check
that gates detailed routing, and decided that this check read stale
estimates.

Clock tree
----------

From ``4_cts_summary.rpt``, r10 against r13 (same placement, same RTL):

.. list-table::
   :header-rows: 1

   * - Figure
     - r10
     - r13
   * - Mean insertion delay, slow / fast
     - 3.222 / 1.323 ns
     - 3.216 / 1.322 ns
   * - Skew, slow / fast
     - 0.620 / 0.298 ns
     - 0.593 / 0.298 ns
   * - Port registers, earliest and latest against the mean, slow
     - −0.067 / +0.072 ns
     - −0.073 / +0.040 ns
   * - Balance cells
     - 379
     - 371
   * - Hold cells added after the tree (dlygate4sd3)
     - 334
     - 321
   * - Setup / hold after repair
     - +0.093 / +0.042 ns
     - +0.161 / +0.041 ns
   * - Run time
     - 13 min
     - 11 min

The only change in this stage against r10 is that the slew repair splits a
driver's loads at their widest gap rather than in halves.

Routing
-------

Global route: setup −0.947 ns, hold −0.058 ns. The clock-pin slew repair on
the global routes ran its five rounds with 7, 3, 2, 2 and 2 drivers above
0.15 ns at the slow corner and resized or added 23 clock cells; two drivers
were left above the limit. The repair at global route (capacitance margin
50%) then inserted 275 buffers for 248 capacitance and 52 slew violations,
repaired setup and hold in two rounds, and the stage stopped::

    [INFO FLW-0061] after repair: setup 0.151 ns, hold -0.243 ns
    [ERROR FLW-0062] global route too far from closing for detailed routing

The database that the stage wrote just before the check
(``5_1_global_route.odb``) was routed globally again from scratch and read
with the same corners and constraints: worst hold +0.036 ns at the fast
corner (``u_forward_engine/butterfly.c[15]`` to
``u_forward_engine/twiddle_rom.cosine[15]``, scan data input) and worst setup
+0.052 ns. The −0.243 ns came from estimates of changed nets that the
incremental routes had left stale, as the clock-slew repair of r11 had
first shown. Commit 10e6752 routes globally from scratch before the check.

Run r14 continues from this clock tree with that commit.

A partial balance
-----------------

The idea left open by r11, balancing the registers that are port registers
only in ``shift`` to within 0.8 ns of the target instead of 60 ps, was
measured at the clock stage on the same placement (a scratch copy of the
r11 tree stage with that rule, not committed): 354 balance cells, earliest
register 2.439 ns against a mean of 3.212 ns at slow, and a trunk of
3.061 mW in idle against 3.168 mW for the full balance. That is 0.11 mW of
the 0.16 mW that the idle ratio lacks on r10 (4.680 of 30.311 mW; the same
cut comes off both), so it was not taken further.
