r14: the balanced tree routed with the current flow
====================================================

Run r14 is ``make layout THREADS=14`` in the checkout of run r13, moved to
commit 10e6752 (the fresh global route at the routing gate). The stages up
to the clock tree were up to date, since their inputs had not changed, so
the run took the r13 clock tree through routing, the ECO stage and GDS. It
is no run of record: no full sign-off run was made of it, only the timing
part (``signoff run --only slack,clocks,electrical``). It decided that the
clock-pin slew and capacitance rows of r10 close on the balanced tree, and
that the ECO stage's full reroute, started by pins that sign-off does not
count, costs the setup margin.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Run time
   * - Routing
     - global route setup −0.947 ns, hold −0.058 ns; slew repair on the
       global routes 23 clock cells in five rounds, two drivers left at
       0.157 and 0.160 ns (slow); after repair and a fresh global route
       setup +0.052 ns, hold +0.036 ns; detailed route 0 markers
     - 47 min
   * - ECO
     - see below
     - 40 min
   * - Final and GDS
     - setup −0.205 ns slow (9 endpoints, total −0.660 ns), hold +0.088 /
       +0.010 ns; 1 fanout pin; largest clock-pin slew 0.227 ns at slow;
       48,663 cells, 56.3% of the core; 0 router markers
     - 2 min

The ECO stage on the routed extraction (``5_2_eco_summary.rpt``)::

    check                    corner                 before                  after
    setup                    slow      0.275 ns, 0 failing   -0.205 ns, 9 failing
    setup                    fast      1.961 ns, 0 failing    1.959 ns, 0 failing
    hold                     slow      0.111 ns, 0 failing    0.088 ns, 0 failing
    hold                     fast      0.008 ns, 0 failing    0.010 ns, 0 failing
    slew, cap, fanout pins   slow                  2, 0, 9                0, 0, 1
    cells added 20 by the repair (0 delay cells) and 20 antenna diodes, resized 0
    nets routed again 48543 (all signal nets, along their guides)
    router DRC markers 0

Timing was met after detailed routing, and the stage ran only for two slew
and nine fanout pins. Its reroute of every signal net then lost 0.48 ns on
the path that also bounds r10 (``u_inverse_engine/pass_number[1]`` to
``inverse_bank1.write_data_q[27]``, −0.21 ns). An ECO stage that routes only
the changed nets, or that keeps the routed database when only electrical
pins fail and repairs them another way, would have kept +0.275 ns.

The routed clock-pin slew in the flow's own report is 0.227 ns at slow
(r11 0.114 ns, r10 0.237 ns); sign-off reads it at typical, below.

Sign-off, timing part
---------------------

``signoff run --only slack,clocks,electrical -j 12`` on the r14 database,
commit 10e6752::

    PASS  electrical   19 of 19 items passed, 123 s
            note: antenna diodes count as capacitance, and not as fanout
    FAIL  slack        41 of 42 items passed, 124 s
            fail setup/func/slow_1p08V_125C: -0.20545 ns (at least 0), u_inverse_engine/pass_number[1]$_DFF_PN0_/Q to inverse_bank1.write_data_q[27]$_DFF_P_/D; 9 of 10608 endpoints miss, by 0.6603 ns in all
    PASS  clocks       16 of 16 items passed, 221 s
    figures: period_ns=8.51 setup_slack_ns=-0.20545 hold_slack_ns=0.020417

On the balanced tree, clock-pin slew at typical and port skew pass in both
modes, and capacitance, slew and fanout pass at every corner: the two rows
that r10 left open close here. The flow's own 0.227 ns at slow lies within
the sign-off limit of 150 ps at typical. The one failing item is setup at
the slow corner, lost in the ECO stage's full reroute. That stage ran only
because the flow counts the antenna diodes as fanout, where sign-off does
not (nine of its eleven pins), and for two slew pins. The other checks of
the sign-off command were not run on r14.

The r14 layout:

.. image:: images/r14_final_layout.png
