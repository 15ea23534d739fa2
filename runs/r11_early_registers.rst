r11: registers outside the gates left early
============================================

Run r11 is one ``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` from a
clean checkout of commit eafebee, with ``build/`` a link to an empty folder
under ``/var/cache``. It tried three changes on the RTL and outline of r10:

- idle power: a branch of registers outside the clock gates that is at no
  port, starts no path to an SRAM input and has at least 2.6 ns of setup
  slack is left at its own, earlier, arrival instead of taking delay cells
  that toggle in every idle cycle;
- clock-pin slew: the tree's slew repair runs again on the global routes,
  which know the detours around the macros, with the slow-corner limit at
  0.15 ns;
- capacitance: repair at global route keeps 50% of the limit as margin, the
  ECO stage 30%.

Its layout was built to GDS, and then the make target's sign-off run was
stopped about 20 minutes in, before any check had ended. The timing part of
sign-off was run on its own instead
(``signoff run --only slack,clocks,electrical -j 4``), with the power-ratio
check. The run decided two things: capacitance and clock-pin slew are
repaired at their cause, and the registers outside the gates cannot be left
early, because the port-skew check fails.

Power measured with propagated clocks
-------------------------------------

Commit 1714581 reads the constraints of the power-ratio check with the
clocks propagated. Before it the clocks were ideal, so an estimate from
placement gave the clock wires no capacitance and the clock pins no slew.
That is why run r08 saw the clock stage at 13.8% idle and r10 then measured
15.5% routed, a trunk "two fifths above its estimate". Measured again with
propagated clocks, r10 is 15.4% at the clock stage (trunk 3.168 mW) and
15.4% routed (trunk 3.258 mW): routing does not add to the trunk, and the
r08 tree was never at 13.8%.

Clock tree
----------

From ``4_cts_summary.rpt`` (placement parasitics, slow corner late path,
fast corner early path), r10 against r11:

.. list-table::
   :header-rows: 1

   * - Figure
     - r10
     - r11
   * - Mean insertion delay, slow / fast
     - 3.222 / 1.323 ns
     - 3.185 / 1.309 ns
   * - Earliest register, slow
     - 3.048 ns
     - 1.618 ns (119 registers in 34 branches left early)
   * - Skew, slow / fast
     - 0.620 / 0.298 ns
     - 1.965 / 0.835 ns
   * - Balance cells
     - 379
     - 248
   * - Hold cells added after the tree (dlygate4sd3)
     - 334
     - 555
   * - Setup / hold after repair
     - +0.093 / +0.042 ns
     - +0.181 / +0.040 ns
   * - Trunk power, idle, clock stage (propagated clocks)
     - 3.168 mW, 351 cells
     - 2.571 mW, 225 cells
   * - Idle / quarter load, clock stage
     - 15.4% / 37.3%
     - 13.8% / 36.0%

Routing and ECO
---------------

Global route: setup −0.920 ns, hold −0.050 ns. The clock-pin slew repair
on the global routes resized or added 23 clock cells in three rounds; after
the first round it read estimates that an incremental route had left stale
(the same pins kept the same slew after they had a buffer of their own),
which commit 8a148d0 corrects by routing globally again after each round.
After the repair at global route: setup +0.120 ns, hold +0.149 ns. Detailed
route: 0 markers.

The ECO stage on the routed extraction (``5_2_eco_summary.rpt``)::

    check                    corner                 before                  after
    setup                    slow      0.529 ns, 0 failing    0.387 ns, 0 failing
    setup                    fast      2.032 ns, 0 failing    2.029 ns, 0 failing
    hold                     slow      0.113 ns, 0 failing    0.186 ns, 0 failing
    hold                     fast    -0.043 ns, 13 failing    0.040 ns, 0 failing
    slew, cap, fanout pins   slow                  2, 0, 3                0, 0, 0
    cells added 29 by the repair (0 delay cells) and 16 antenna diodes, resized 5
    router DRC markers 0, antenna nets 0, run time 32.0 min

Final (``6_final_summary.rpt``): setup +0.387 ns slow, hold +0.186 / +0.040
ns, no slew, capacitance or fanout violation, largest clock-pin slew at the
slow corner 0.114 ns (r10: 0.237 ns), 48,518 cells, 56.2% of the core.

Sign-off, timing part
---------------------

``signoff run --only slack,clocks,electrical -j 4`` on the r11 database,
commit eafebee::

    PASS  electrical   19 of 19 items passed, 228 s
    PASS  slack        42 of 42 items passed, 229 s
    FAIL  clocks       12 of 16 items passed, 362 s
            fail port_skew/func/slow_1p08V_125C/clk: 1.1885 ns (at most 0.5), u_core_reset_sync/stage2$_DFF_P_/CLK at 1.619, mean 2.808; 2 of 97 port registers over
            fail port_skew/func/typ_1p20V_25C/clk: 0.75438 ns (at most 0.5), u_core_reset_sync/stage2$_DFF_P_/CLK at 1.014, mean 1.769; 2 of 97 port registers over
            fail port_skew/func/fast_1p32V_m40C/clk: 0.50776 ns (at most 0.5), u_core_reset_sync/stage2$_DFF_P_/CLK at 0.679, mean 1.187; 1 of 97 port registers over
            fail port_skew/shift/slow_1p08V_125C/clk: 1.4935 ns (at most 1.2), forward_bank0.capture_q$_SDFF_PN0_/CLK at 1.314, mean 2.808; 75 of 423 port registers over
    figures: period_ns=8.51 setup_slack_ns=0.38666 hold_slack_ns=0.040235

Clock-pin slew at typical passed in both modes (r10: 186.4 ps on one pin),
and capacitance passed at every corner (r10: five pins). Worst paths, from
the sign-off reports:

.. list-table::
   :header-rows: 1

   * - Check
     - Start
     - End
     - Slack
   * - Setup, slow
     - ``u_forward_engine/butterfly.x_im[3]``
     - ``u_forward_engine/butterfly.imag_cos_high[24]``
     - +0.387 ns
   * - Hold, fast
     - ``u_forward_engine/butterfly.x_im[8]``
     - ``inverse_bank0.write_data_q[1]``
     - +0.040 ns

The check's port registers are those on a path from or to a port in each
mode. The tree stage counted only the beam, detection and scan ports in
``func``, so it left the two reset synchronizer stages early. In ``shift``
the reset bypass puts every control flop outside the gates on a path from a
port: all 119 registers left early are port registers in ``shift`` (from the
port lists of the sign-off run's audit, against the arrivals of the clock
stage). Left early, they break the limit of 1.2 ns; balanced, they need the
delay cells that r11 took out. Commit d583384 balances them in full again.
A partial balance to within the shift-mode limit, for the registers that
are port registers only in ``shift``, would keep part of the saving; it was
not tried.

Power
-----

``power-ratio`` on the r11 database with the flow's typical extraction::

    idle          4.077      0.002      99.8%   0.138    0.15
    quarter      10.685      0.767      99.8%   0.360    0.40
    full         29.650     10.402      99.8%   1.000       -
    idle clock network: trunk 2.655 mW (227 cells), gates 0.163 mW (94 cells), below gates 0.002 mW (1839 cells), SRAM branches 0.090 mW (8 cells)
    PASS power ratio: idle and quarter load within their share of full load

This is the fourth attempt on the idle ratio. It meets the target, but only
with a tree that fails the port-skew check, so it does not count as closed.

Run r12
-------

Run r12 (commit 8a148d0, the slew repair that routes globally after each
round) was stopped in detailed routing once r11's timing part showed the
port-skew failure, since it carried the same tree. Its global route read
setup −0.920 ns; the slew repair resized or added 9 clock cells; after the
repair at global route setup was +0.156 ns and hold +0.146 ns.

The r11 layout:

.. image:: images/r11_final_layout.png
