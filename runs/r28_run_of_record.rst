r28: run of record with the port registers balanced after routing
=================================================================

Run r28 is the layout of r25 (spare cells, scan chains along the clock
gates with lockup latches, ``scan_en`` timed in ``shift``) with the fixes
that r25, r26 and r27 showed. Its sign-off run is one
``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` from a clean checkout of
commit a2cbc94. Its ``build/`` held r26's stages up to the routed database:
synthesis to routing were built by r26 from an empty cache folder at commit
5e260ef, whose inputs to those stages are the same as a2cbc94's, so their
content stamps matched and the flow ran the ECO and final stages only. The
RTL, the outline and the bench lock are those of r21.

The sign-off command gave **SIGNOFF PASS**: all 29 applicable checks pass
and ``signoff/pending`` is empty. Every own check passes, and the hand-off
views were written and checked. Setup at slow is +0.299 ns and port skew in
``func`` 0.361 ns, within its aim of 0.40 ns. Setup, the power and insertion
budgets and the scan-only hold cells miss this release's aims (below).
Runs r26 and r27, on the same routing, found the last two faults, and their
records close this file.

.. image:: images/r28_layout_named.png
   :width: 100%

The placement by unit, the spare clusters and the clock tree by level are
in ``images/r28_placement_units.png``, ``images/r28_spare_clusters.png``
and ``images/r28_clock_tree.png`` (``make pictures``).

What changed since r25
----------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Commit
     - Shown by
   * - The clock stage refuses a later tap behind a delay cell
     - 8c0c119
     - r25: the forward banks' gates on SRAM taps came out 1.3 to 1.6 ns
       late once routed
   * - The resets' input delays count from the mean clock arrival, and the
       flow repairs their hold in ``shift``
     - 71f957e, 5e260ef
     - r25: ``shift`` hold −0.066 ns from ``rst_n``
   * - The ECO stage's setup repair leaves out buffer removal
     - 6e20160
     - r26: the ECO stage crashed in ``Resizer::stitchTrees``
   * - The ECO stage balances the port registers of ``clk`` on the
       extracted routing
     - f722a19, 1619be3
     - r26 and r27: port skew in ``func`` 1.046 and 0.558 ns
   * - The views' model correction takes an optimism below 0.0005 ns as
       rounding
     - aee8fd7
     - r26: the fast Liberty view stopped on 9e-6 ns at ``scan_en``

Clock stage and routing
-----------------------

These stages are r26's. The clock stage moved 8 fine gates to later taps
(r25: 17), none behind a delay cell.

.. list-table::
   :header-rows: 1

   * - Figure, clock stage
     - r25
     - r28
   * - Mean insertion, slow / fast
     - 4.305 / 1.749 ns
     - 4.308 / 1.751 ns
   * - Port registers, skew (``func``), slow / fast
     - 0.260 / 0.176 ns
     - 0.259 / 0.164 ns
   * - Setup after repair, slow
     - +0.538 ns
     - +0.222 ns
   * - Hold after repair, slow / fast
     - +0.062 / +0.050 ns
     - +0.051 / +0.050 ns
   * - Balance cells, hold delay cells
     - 541, 287
     - 536, 300

The first global route read setup −1.286 ns and hold −0.429 ns (r25:
−1.422 and −0.779 ns). The repair on the global routes left setup
−0.193 ns and hold +0.044 ns, and took 58 of the stage's 91 minutes on one
thread. Detailed routing ended with 0 markers after antenna repair::

    [INFO FLW-0060] global route: setup -1.286 ns, hold -0.429 ns
    [INFO FLW-0063] 50 clock cells resized or added for clock pin slew on the global routes
    [INFO FLW-0061] after repair: setup -0.193 ns, hold 0.044 ns

ECO
---

On the extracted routing the ECO stage read setup −0.235 ns at slow on 9
endpoints. It found 48 port registers of ``clk`` more than 0.4 ns from its
mean of 4.034 ns (late path at slow, 5% derate), took 7 balance cells off
the late ones' clock paths and put one delay cell at the clock pin of the
early chain start, then repaired setup without buffer removal::

    [INFO FLW-0094] forward_bank1.read_men_q$_SDFF_PN0_ 1.091 ns late: balance_2_37615535 (0.311 ns) taken off above 4 registers
    [INFO FLW-0094] forward_bank1.read_men_q$_SDFF_PN0_ 0.780 ns late: balance_1_25815417 (0.599 ns) taken off above 4 registers
    [INFO FLW-0095] u_forward_engine/twiddle_rom.cosine\[13\]$_DFF_P_ 0.588 ns early: eco_clock_delay_1 (sg13g2_dlygate4sd3_1) at its clock pin
    [INFO FLW-0084] 4 cells added, 16 resized, 7 clock delay cells removed, 1 added, 32 nets to route again ...

The other five cells came off the branches of ``overlap0`` and ``overlap1``
(write, read and memory enables) and of three loader control flops. Most
of the 48 registers are 0.4 to 0.52 ns late with no balance cell on their
path that fits, and stay as they are. The final stage read setup
+0.211 ns and hold +0.052 ns at fast, with the largest clock-pin slew
0.120 ns at slow.

Scan chains and hold cells
--------------------------

The chains are r25's: 716 flops and 18 lockup latches on chain 0, 717 with
17, 5, 11, 18, 10 and 18 on chains 1 to 6, and 86 with 2 on chain 7. The
scan-shift check passed on the final netlist (5,104 flops, 106 spare flops
among them). Hold delay cells on scan data alone, from the cell account:

.. list-table::
   :header-rows: 1

   * - Stage
     - r21
     - r25
     - r28
   * - Clock stage
     - 350
     - 9
     - 9
   * - Routing
     - 1,094
     - 152
     - 148
   * - ECO
     - 0
     - 0
     - 1
   * - All
     - 1,444
     - 161
     - 158

That is 8 over the aim of 150. The routing stage added 1,270 hold cells
in all, 298 came at the clock stage and 3 at the ECO.

Scan enable
-----------

The ``scan-enable`` report on the final database, in ``shift``::

    tree cells 942, load pins 5220
    slow  setup worst slack   10.872 ns at u_reg_cpu/held_addr[7]$_DFF_P_/SCE
    fast  hold  worst slack    0.674 ns at u_loader/load_old[23]$_SDFF_PN0_/SCE
    largest transition 1.120 ns at u_inverse_engine/butterfly.partial_gate.gate/SCE
    latest arrival 6.796 ns after the port buffer's input, at u_loader/stage1_data\[16\]$_DFF_P_/SCE

Spare cells
-----------

The 53 clusters and their 795 cells are r25's, with the same inventory by
unit region (the table in r25's record), and every flop lies within
183.7 µm of a cluster (``spare-distance``, ``spare_045`` to
``inverse_bank0.write_data_q[2]``). The floorplan check gives 53.5% placed
and 56.7% routed utilization, 53.0% and 56.2% without the spares.

.. image:: images/r28_spare_clusters.png
   :width: 100%

Sign-off
--------

From the sign-off command's report:

.. list-table::
   :header-rows: 1

   * - Figure
     - r25
     - r28
   * - Setup, ``func``, slow with maximum RC
     - +0.173 ns
     - +0.299 ns
   * - Hold, fast
     - +0.052 ns ``func``, −0.066 ns ``shift``
     - +0.052 ns in both modes
   * - Port skew ``func``, slow / typical / fast
     - 1.210 / 0.769 / 0.547 ns
     - 0.361 / 0.224 / 0.180 ns
   * - Port skew ``shift``, slow / typical / fast
     - 1.542 / 0.986 / 0.694 ns
     - 0.954 / 0.643 / 0.473 ns
   * - Clock-pin slew, typical
     - 86.5 ps
     - 81.5 ps
   * - Static IR drop, VDD / VSS
     - 0.161% / 0.156%
     - 0.188% / 0.170%
   * - Power, workload, typical
     - 29.45 mW
     - 29.21 mW
   * - Mutants, all / control
     - 28 of 30 / 19 of 20
     - 28 of 30 / 19 of 20
   * - DRC markers, LVS
     - 0, pass
     - 0, pass

The port registers of ``func`` all lie within 0.361 ns of the mean at
slow (``u_input_buffer/alloc_beam[1]``, 0.36 ns late), and those of
``shift``, every scan flop, within 0.954 ns (``u_loader/load_old[22]``)::

    port_skew/func/slow_1p08V_125C/clk 0.36148 ns (at most 0.5), u_input_buffer/alloc_beam[1]$_DFF_P_/CLK at 4.197, mean 3.836; 0 of 96 port registers over
    port_skew/shift/slow_1p08V_125C/clk 0.95378 ns (at most 1.2), u_loader/load_old[22]$_SDFF_PN0_/CLK at 4.79, mean 3.836; 0 of 5018 port registers over

Mutants 0, 15 and 101 survive, as in r25; with the locked bench alone 27
of 30 are caught, mutant 23 being the fourth survivor. The sign-off run
took 51 minutes of DRC. The grid-current check ran after it and passed,
with the worst segment at 23.3% of its DC limit (a VSS Metal1 rail; r25:
23.5%). ``runs/signoff.csv`` now holds r28's recorded
figures.

Views
-----

The hand-off views were built from r28's database. The standalone SDC of
``func`` is now written at every corner, with each reset's input delay
converted from the mean clock arrival like the other port delays::

    set_input_delay -clock clk -max 4.0278 [get_ports rst_n]
    set_input_delay -clock clk -min 3.6442 [get_ports rst_n]

The port comparison gave the source SDC's slack at all 200 ports in both
modes at every corner, and each Liberty view came within 0.010 ns of the
netlist at every port. ``make views-selftest`` failed on each of its bad
inputs, as it must. The mean ``clk`` arrival in the views is 3.836 ns at
slow (r25: 3.870 ns, r21: 3.679 ns).

Budgets of this release
-----------------------

From the own power check on the flow's typical extraction:

.. list-table::
   :header-rows: 1

   * - Budget
     - r21
     - r28
     - Met
   * - Idle power, of full load (at most r21 + 0.3 points)
     - 11.1%
     - 11.6% (3.611 of 31.189 mW)
     - no
   * - Quarter-load power, of full load (at most r21 + 0.3 points)
     - 34.1%
     - 34.4%
     - yes, at the bound
   * - Full-load power, spare flops' own power aside (at most r21)
     - 30.79 mW
     - 31.05 mW (31.19 mW, spare flops 0.139 mW)
     - no
   * - Always-on trunk in idle
     - 2.633 mW, 281 cells
     - 2.832 mW, 294 cells
     -
   * - Mean ``clk`` insertion at slow, views
     - 3.679 ns
     - 3.836 ns
     - no
   * - Setup at slow, maximum RC (aim +0.5 ns)
     - +0.314 ns
     - +0.299 ns
     - no
   * - Port skew ``func`` at slow (aim 0.40 ns)
     - 0.463 ns
     - 0.361 ns
     - yes
   * - Scan-only hold delay cells (aim 150)
     - 1,444
     - 158
     - no

The trunk split gives 1.637 mW of the 2.832 mW always-on trunk to the
shared part above the units, and 0.597 mW, 0.203 mW and 0.104 mW to the
input buffer's, the register file's and the replica access's branches.

``make signoff`` ended with an error in its last step, the run-record
reports: the trunk split stopped on the first lockup latch as a clock sink
of unknown kind. It was fixed after the run (commit a4dc9b0) and run again
on r28's database, which gave the figures above. Every other step passed.

Not run or not met
------------------

* r28's stages up to routing are r26's, reused through their content
  stamps. They have not been rebuilt from an empty folder at a2cbc94.
* The release check was not run, and release 1.4 is not declared.
* Setup, power and insertion miss this release's aims and budgets, as in
  the table. The worst setup paths after the ECO were not traced.
* The routing stage's clock slew repair, which made the forward banks'
  branch late, is unchanged. The ECO step corrects port registers only,
  and leaves registers that are not at a port where the repair put them.
* The ECO stage's setup repair runs without buffer removal (OpenROAD crash
  in r26).

Runs r26 and r27
----------------

Run r26
~~~~~~~

Run r26 was one ``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` from a
clean checkout of commit 5e260ef, with ``build/`` a link to an empty folder
under ``/var/cache``. It took r25's two fixes (the clock stage refuses a tap
behind a delay cell, and the flow repairs the resets' hold in ``shift``) and
the reset input delays in the form that the views' SDC writer converts.

Its clock stage and routing are r28's and are described above.

The ECO stage stopped with a segmentation fault in the setup repair
(``Resizer::stitchTrees`` under ``UnbufferMove``), on the extracted
database at setup −0.235 ns. With buffer removal left out of that repair
(commit 6e20160) the stage was run again from the routed database in the
same build: it resized 16 cells and the final stage read setup +0.331 ns
and hold +0.054 ns::

    [INFO FLW-0081] extracted after 1.3 min: max {slow {-0.23464874487899579 9} ...
    [INFO FLW-0084] 0 cells added, 16 resized, 18 nets to route again ...

Sign-off gave SIGNOFF FAIL with 27 checks passing. Hold in ``shift``
passed, so its row in ``signoff/pending`` failed the ``slack`` check as
stale, and port skew in ``func`` failed::

    fail port_skew/func/slow_1p08V_125C/clk: 1.0459 ns (at most 0.5),
      forward_bank1.write_men_q$_SDFF_PN0_/CLK at 4.884, mean 3.838; 2 of 96 port registers over
    fail port_skew/func/typ_1p20V_25C/clk: 0.65681 ns (at most 0.5), ...

The four flops below ``slew_buffer_1915059`` (the forward banks'
``capture_q`` and bank 1's ``read_men_q`` and ``write_men_q``) came out
1.05 ns after the mean. Their leaf, ``clkbuf_5_13__f_clk``, is a drive-4
buffer on 0.26 pF with a 0.42 ns slew, and the routing stage's clock slew
repair had put five buffers in a row on its long wire (0.82 ns), ahead of
the 1.71 ns of balance cells that the clock stage had set for the
estimated wire. The clock stage's estimate of these flops was within the
port registers' 0.26 ns. The hand-off views stopped too, at the fast
Liberty view: the model correction found 9e-6 ns of hold optimism at
``scan_en`` and no arc to move.

Both were fixed on r26's routed database, which run r27 takes over:

* The ECO stage takes balance delay cells off the clock path of each port
  register of ``clk`` that is more than 0.4 ns after the mean at slow,
  nearest the register first, while a cell's delay still fits and no
  register below it becomes more than 0.4 ns early (commit f722a19).
* The model correction counts an optimism below 0.0005 ns, the port
  comparison's resolution, as rounding (commit aee8fd7).

Run r27
~~~~~~~

Run r27 was ``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` from a clean
checkout of commit f722a19 (views fix aee8fd7 taken in before the sign-off
step), with ``build/`` holding r26's stages up to the routed database. The
stages before the ECO have the same inputs at both commits, so their
content stamps matched and only the ECO and later steps ran.

The ECO stage found 19 port registers of ``clk`` more than 0.4 ns after its
mean of 4.034 ns (late path, slow, with the 5% derate) and took 7 balance
cells off their clock paths::

    [INFO FLW-0094] forward_bank1.read_men_q$_SDFF_PN0_ 1.091 ns late: balance_2_37615535 (0.311 ns) taken off above 4 registers
    [INFO FLW-0094] forward_bank1.read_men_q$_SDFF_PN0_ 0.780 ns late: balance_1_25815417 (0.599 ns) taken off above 4 registers
    [INFO FLW-0084] 3 cells added, 16 resized, 7 clock delay cells removed, 30 nets to route again ...

The final stage read setup +0.190 ns and hold +0.052 ns. Sign-off passed
every check but one. The forward banks' flops were within the limit, and
port skew in ``func`` failed on the other side::

    fail port_skew/func/slow_1p08V_125C/clk: 0.55793 ns (at most 0.5),
      u_forward_engine/twiddle_rom.cosine[13]$_DFF_P_/CLK at 3.278, mean 3.836; 1 of 96 port registers over

That flop starts chain 4, so ``scan_in[4]`` makes it a port register in
``func``. It had been 0.56 ns early in r26 too, the second of r26's two
registers over the limit. The ECO step had not seen it: it took the port
registers' names from the timing graph and the arrivals from the database,
whose names escape the brackets, so every register with an index in its
name fell out of the comparison. Run r28 takes the fix (commit 1619be3):
names are matched in the database's form, and a port register more than
0.4 ns before the mean gets a delay cell at its clock pin.
