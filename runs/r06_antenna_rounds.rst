Routing with repeated antenna repair (r06)
==========================================

The routing stage of commit 014672f repeats antenna repair after detailed
routing until OpenROAD's check is clean, at most three rounds. It ran on the
r05 clock-tree database (same RTL, synthesis, placement and tree), with 6
threads, followed by the final stage and GDS. Two rounds were needed, and
the stage took 3,271 s. The flow's own extraction gives the same timing as
r05, with one cell more:

.. code-block:: text

   setup    slow        0.027      0.000        0
   hold     slow       -0.158     -0.992       15
   hold     fast       -0.057     -0.497       24
   electrical violations: slew 0, capacitance 1, fanout 1
   standard cells 47302, 755358 um2 without fill, macros 985476 um2
   router DRC markers 0
   checks: all passed

Part of the sign-off command ran on it (``--only
antenna,routing,slack,clocks,electrical``, out folder
``build/signoff/r06_check``). The antenna check passes on every net, and
routing passes. Slack, clocks and electrical give exactly the r05 misses
(hold −0.158 ns, clock-pin slew 163 ps on 7 pins, one pin at 303.2 fF).
The other checks, DRC and LVS among them, were not run on this layout, so
r05 remains the full sign-off record.
