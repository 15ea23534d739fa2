r20 to r23: clock stage with coarse unit gates
==============================================

These runs took the RTL with coarse unit clock gates (commit 8dab0a5)
through synthesis, placement and the clock stage, and judged each tree with
the power-ratio check on the clock-stage database (propagated clocks,
placement parasitics, typical corner). None was routed to the end. The run
of record r21 uses the tree of the second row, and r22 and r23 are two
further attempts at the idle aim of 9% of full load, made on r21's
placement while r21 was routed. The changes of r22 and r23 are in
``runs/r22_r23_clock_stage_attempts.diff`` and are not part of the flow.

Before the RTL was written, ``make trunk-split`` on r18's routed database
split the idle always-on trunk (2.666 mW, 382 cells) by the unit that each
buffer feeds. Of it, 1.447 mW in 171 cells feeds sinks of more than one
unit. With those shared cells kept on, the coarse gates were predicted to
give idle 10.1% and quarter load 33.3% of full load, and with them split by
the sinks below them 7.5% and 31.4%. The table per unit is in the run
record of r21.

.. list-table::
   :header-rows: 1

   * - Run
     - Tree
     - Mean insertion, slow (ns)
     - Balance cells
     - Hold cells
     - Idle
     - Quarter
     - Always-on trunk, idle
   * - r18 (reference)
     - fine gates only, always-on buffers downsized
     - 4.285
     - 416
     - 558
     - 13.4%
     - 35.8%
     - 2.490 mW, 372 cells
   * - r20
     - coarse gates, every always-on buffer downsized
     - 5.243
     - 532
     - 576
     - 9.9%
     - 33.2%
     - 2.180 mW, 275 cells
   * - r20, second clock stage
     - buffers from the pin to the coarse gates kept at their size
     - 4.200
     - 503
     - 917
     - 10.2%
     - 33.4%
     - 2.274 mW, 263 cells
   * - r21
     - as above, SRAM taps aimed at 0.9 ns ahead
     - 4.199
     - 503
     - 803
     - 10.2%
     - 33.4%
     - 2.265 mW, 262 cells
   * - r22
     - r21 and one shared delay cell ahead of each all-ungated always-on
       buffer group
     - 4.199
     - 492
     - 789
     - 10.2%
     - 33.4%
     - not split
   * - r23
     - r22 and each coarse gate moved to an earlier tap of the always-on
       tree, behind a buffer of its own
     - 3.690
     - 420
     - 652
     - 9.7%
     - 33.1%
     - 2.117 mW, 234 cells

The r18 row is the power-ratio check on r18's clock-stage database. Hold
cells are those of the clock stage's own repair, with scan freed.

r20 downsized every always-on buffer, as r17 introduced. The coarse gates
then sat behind ten levels of sg13g2_buf_2 from the pin (2.86 ns at slow),
and the registers' mean arrival grew by 0.96 ns over r18's. Its first global
route read −1.164 ns of setup, and the run was stopped there. Keeping the
20 buffers from the pin to the coarse gates at the builder's sizes brought
the mean back to 4.20 ns, for 0.09 mW more in the trunk. The macros' always-
on taps then came 1.1 to 1.8 ns ahead of the registers, so the clock stage
now adds delay cells ahead of a macro's clock buffer until it is within 1
ns.

In every tree most of the remaining always-on trunk is of two kinds. About
1.1 mW is the tree's own buffers, which still span the die because the
always-on registers do: the register file in the east column, the input
buffer in the north-west, the SRAM wrappers beside each macro and replica
access in the north. About 0.9 mW in r21 is balance cells on the always-on
branches, mostly on the input buffer's capture side (59 cells, 0.40 mW) and
the register file (38 cells, 0.24 mW). These registers would otherwise be
1.3 to 1.9 ns ahead of the units' registers, which sit a coarse gate and a
unit trunk deeper, and the capture register faces the beam inputs, whose
budget counts from the mean arrival. r22 shared one delay cell among all the
leaves of a buffer where every register below it is ungated. It found only
12 such groups, since most leaves of the always-on tree also carry a gate,
and changed nothing measurable. r23 moved each coarse gate up the always-on
tree by the 0.535 ns that the unit registers were late (pairing found no
earlier tap within reach), which let the balance target fall by 0.51 ns.
That removed 83 balance cells and 0.15 mW from the trunk, and came to 9.7%.

None of the three trees reaches the aim of about 7% idle at the clock stage,
and r21's routed figure is given in its own record. A tree that reaches it
must also take the always-on registers' branches off the long trunk, for
example by clustering the input buffer's capture side and the register
file under trunks of their own with one shared delay each, which the tree
builder's clustering by location does not give.
