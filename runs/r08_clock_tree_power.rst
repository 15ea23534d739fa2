r08: clock tree for idle power
==============================

Run r05 missed both power ratios on the routed netlist (idle 23.1%, quarter
load 43.0%), and 85% of its idle power was in the clock tree. This run
rebuilds the tree and judges it at the clock-tree stage, before routing,
with the power-ratio script on the clock-tree database (placement
parasitics, typical corner). The r05 tree was measured the same way, so
the two columns below compare like with like.

Cause
-----

Three parts of the r05 tree toggled in every idle cycle:

- The tree builder's own latency balancing added 68 delay buffers of the
  root's size (``sg13g2_buf_16``) ahead of the clock gates.
- Our balance loop then delayed the early branches by one buffer a round at
  the gates' clock pins, that is ahead of the gates, and delayed every
  ungated register spread wider than a leaf cluster by a chain of
  ``sg13g2_buf_2`` of its own (551 cells in all).
- The trunk was built of ``sg13g2_buf_16`` throughout (104 cells).

With the clock gates closed, the idle window still paid for all of these,
which is why the ideal-clock figure (6.9%) and the r05 tree (21.5% here,
23.1% routed) were so far apart.

Fix
---

The clock stage (flow commit 2e3daa4) now:

- builds the tree with ``-no_insertion_delay``, which leaves out the
  builder's latency balancing, and with ``sg13g2_buf_4`` and
  ``sg13g2_buf_8`` below the ``sg13g2_buf_16`` root;
- balances a gated branch at the gate's output, so its delay stops with
  the gate;
- delays the registers of an ungated leaf net ahead of their leaf buffer,
  with one delay cell (``sg13g2_dlygate4sd1_1`` to ``sd3_1``, chosen from
  the missing delay) in place of a buffer chain per register, so the leaf
  buffer still drives the wire with a sharp edge;
- takes each SRAM clock tap only from a tree net whose wire to the SRAM's
  clock buffer crosses no macro.

The clock-pin slew repair threshold was lowered from 0.17 to 0.15 ns at
the slow corner at the same time, because routed leaf wires came out longer
than their estimate in r05.

Results
-------

Both columns: clock-tree database, placement parasitics, typical corner,
standard cells only. The r05 tree is on the r05 outline, the r08 tree on the
outline fixed at RTL freeze.

.. list-table::
   :header-rows: 1

   * - Figure
     - r05 tree
     - r08 tree
   * - Idle, mW (share of full load)
     - 6.886 (21.5%)
     - 3.741 (13.8%)
   * - Quarter load, mW (share)
     - 13.383 (41.8%)
     - 9.801 (36.1%)
   * - Full load, mW
     - 32.024
     - 27.128
   * - Idle clock trunk, mW (cells)
     - 5.458 (773)
     - 2.314 (357)
   * - Idle clock gates, mW (cells)
     - 0.166 (94)
     - 0.166 (94)
   * - Idle below the gates, mW
     - 0.002
     - 0.002
   * - Idle SRAM clock branches, mW (cells)
     - 0.076 (8)
     - 0.076 (8)
   * - Mean insertion delay, slow, ns
     - 2.812
     - 3.042
   * - Register skew, slow / fast, ns
     - 0.595 / 0.341
     - 0.479 / 0.236
   * - Setup / hold after the clock stage, slow, ns
     - +0.065 / +0.051
     - +0.142 / +0.175

The trunk figure covers both clock trees up to the gates, including the
117 delay cells of the ungated registers. Below the gates the quarter-load run now
pays 1.48 mW and the full-load run 5.91 mW, against 1.86 and 7.43 mW for
the r05 tree.

The report lines (r08 tree, ``power-ratio`` on ``4_cts.odb``)::

    idle          3.741      0.002      99.8%   0.138    0.15
    quarter       9.801      0.767      99.8%   0.361    0.40
    full         27.128     10.402      99.8%   1.000       -
    PASS power ratio: idle and quarter load within their share of full load

Open
----

The idle figure is 13.8%, above the 12% we aimed at here to leave room for
routing. In r05, routing raised the clock trunk's power by about a fifth
against the placement estimate, which would bring this tree close to the
15% target. The 225 ungated registers remain the largest block of idle
power outside the tree (their own clock-pin power in the sequential group,
1.2 mW). A coarse clock gate at the head of each large unit would take more
of the trunk out of the idle window, but that is an RTL change after freeze
and is not made here. The routed figure comes from the run of record.
