Layout of the frozen RTL and full sign-off run (r05)
====================================================

This pass took the frozen RTL (commit 0fbb48b) through every stage with the
flow of commit 86e1672, 8 threads, except that its ECO stage was left out
and the final stage read the routing stage's database, as it does again
since commit 014672f. The sign-off command then ran in full on the routed
database (``signoff run``, 6 threads). Three changes to the flow
came out of r04:

- The flow's wire estimates and its final extraction now scale capacitance
  as sign-off does at each corner (1.12 slow, 0.88 fast). Read on the r04
  layout, the flow's setup figure moved from −0.033 ns to −0.468 ns, the
  same as sign-off's −0.467 ns.
- The clock stage makes clock drivers a size larger, or splits their
  registers into two groups, where the register clock pins see more than
  0.17 ns at the slow corner. The largest register clock slew in the tree's
  estimate fell from 0.324 ns to 0.169 ns.
- Routing repairs setup again after the hold buffers are legalized. In the
  first try of this pass, legalizing 794 hold buffers pushed one buffer
  150 µm away, and a butterfly product path lost 1.1 ns after repair
  (the stage stopped at its −0.3 ns bound before detailed routing).

.. list-table:: Stages
   :header-rows: 1

   * - Stage
     - Runtime
     - Result
   * - Synthesis to placement
     - about 5 min
     - 35,834 cells synthesized (33,636 without buffers and ties), 43,596
       instances placed, 55.5% utilization
   * - Clock tree and repair
     - 247 s
     - 4,916 register leaves, 551 balance buffers, 422 hold delay cells
   * - Global and detailed routing
     - 2,137 s
     - no overflow, 2.38 m of wire, 0 DRC markers, one antenna round
   * - Fill, reports, GDS
     - about 80 s
     - no shape on TopMetal2

The SRAM clock pins come 0.70 to 0.83 ns ahead of the registers' mean
arrival at the slow corner, and every SRAM input pin holds after the tree:

.. code-block:: text

                                            slow       fast
   mean insertion delay ns                 2.812      1.239
   skew ns                                 0.595      0.341
   port registers, earliest - mean ns     -0.008     -0.070
   port registers, latest - mean ns        0.114      0.043
   hold slack at the SRAM input pins      0.051 worst   0.050 worst, none failing

After routing, the flow's own extraction already matched sign-off on setup:

.. code-block:: text

   check    corner   worst ns   total ns  failing
   setup    slow        0.027      0.000        0
   hold     slow       -0.158     -0.992       15
   hold     fast       -0.057     -0.497       24
   electrical violations: slew 0, capacitance 1, fanout 1
   standard cells 47301, 755353 um2 without fill, macros 985476 um2
   utilization 58.7%

Sign-off (out folder ``build/signoff/candytuft_mf``, 60 minutes, 47 of them
in the DRC deck) ended:

.. code-block:: text

   OPEN  slack        36 of 42 items passed
         fail hold/func/slow_1p08V_125C: -0.15812 ns, inverse_bank1.write_data_q[21]
              to inverse_bank1.macro/B_DIN[21]; 15 of 10426 endpoints miss
         fail hold/func/fast_1p32V_m40C: -0.057207 ns; 24 of 10426 endpoints miss
   OPEN  clocks       14 of 16 items passed
         fail slew/func/typ_1p20V_25C: 163.36 ps (at most 150); 7 of 5000 pins over
   OPEN  electrical   17 of 19 items passed
         fail capacitance/func/slow_1p08V_125C: u_inverse_engine/_20762_/X 303.2 fF (at most 300)
   OPEN  ir           1 of 2 items passed
         fail drop/VSS: 3.338 % (at most 3), 40.1 mV at (135.078, 427.347)
   FAIL  antenna      0 of 1 items passed
         fail nets: u_forward_engine/net4258 on Metal2 (ratio 383.15, at most 200.00)
   SIGNOFF FAIL candytuft_mf (not signed off): 20 passed; failed: rtl, crossings,
   antenna, power; open: ir, slack, clocks, electrical, record

Setup is met at every corner in both modes (+0.027 ns slow, +1.77 ns
typical, +2.12 ns fast), and so are recovery, removal, pulse width and the
port budgets. DRC, LVS, gatesim, equiv, mutants, coverage, crossings,
power (33.08 mW on the workload run) and the rtl comparison pass. The rtl,
crossings and power checks count as failed only because the pending list
still held their rows from r04, with nothing left failing under them. Those
rows are removed. The lock check was not applicable because the run was
made in a copy of the tree.

Against r04:

.. list-table::
   :header-rows: 1

   * - Figure
     - r04
     - r05
   * - Setup, slow, maximum RC
     - −0.441 ns, 24 endpoints
     - +0.027 ns
   * - Hold, worst
     - −0.158 ns slow, −0.109 ns fast
     - −0.158 ns slow, −0.057 ns fast
   * - Clock-pin slew, typical
     - 251 ps, 11 pins over
     - 163 ps, 7 pins over
   * - Slew, capacitance, fanout pins over
     - 37, 13, 4
     - 0, 1, 0
   * - rtl comparison
     - 22 differences on reserved bits
     - passes
   * - Power, IR drop
     - not measured
     - 33.08 mW, 2.33% VDD, 3.34% VSS

Diagnosis. The hold misses sit mostly on write data into inverse_bank1,
whose clock pin is fed by a tap that the router takes around the macro, so
the routed SRAM clock arrives later than the global-route estimate that the
last hold repair used. The clock-pin slew misses are register groups behind
slew buffers whose routed wires are longer than the tree's estimate. The
VSS drop peaks at the west end of the forward engine strip, between two
chip straps. One net kept its antenna violation because the routing stage
ran one round of repair after detailed routing.

The project's own checks ran on the same database, the power ratios with
sign-off's typical extraction:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - four-state
     - passes, no unknown control output in 2,430 clk and 825 cpu_clk samples
   * - scan-shift
     - passes, 8 chains and 5,000 flops, every bit out at its chain length
       (after the check's cell models got a clock-to-Q delay, see below)
   * - gds-layers
     - passes, no shape on TopMetal2 or TopVia2
   * - grid-current
     - passes, worst 71.2% of the DC limit (a VSS Metal1 rail)
   * - gated-flops
     - passes, 95.3% of flops behind clock gates
   * - multiplier-toggles
     - passes, no operand toggle outside a valid cycle on all four
       multipliers
   * - power-ratio
     - fails, idle 23.1% and quarter load 43.0% of full load (8.11, 15.06
       and 35.05 mW of standard-cell power), 0 replay mismatches

The scan shift first lost 1 to 31 bits in each ``clk`` chain. In the
zero-delay Icarus run, a flop behind more clock buffers than its neighbour
took the neighbour's new value in the same time step, so the check's cell
models now give Q 50 ps. The power ratios had passed on the placed netlist
(6.9% and 31.3%), where clocks are ideal. In the idle window 85% of the
power is in the clock tree (6.93 mW): the delay chain that puts the
registers after the SRAM clocks, the tree above the clock gates and the
balance buffers at the gates' clock pins all toggle every cycle.

What was tried after this run, on the same placement:

- Rerouting the repaired database from a new global route fixed hold
  (+0.003 ns) but moved setup to −0.260 ns on 7 endpoints.
- An incremental ECO in a new session stopped in the detailed router
  (DRT-1010, "unsupported non-orthogonal wire" on routed jogs at macro and
  port pins), and with those nets' wires removed as well it started from
  284,530 violations and was stopped.
- The same ECO inside the routing session stopped with EST-0104
  ("inconsistent parasitics state") once the extracted SPEF was read over
  the global-route estimates. That run had already shown that up to three
  rounds of antenna repair bring the router's antenna check to zero; the
  committed routing stage keeps those rounds and has no ECO.

Not run here: the ECO on the extraction (open), and the hand-off views.

.. image:: images/r05_final_layout.png
