r09: routed trial of the new clock tree, and the ECO stage on r06
=================================================================

Two runs were made side by side before the run of record. The first routed
the r08 tree with the rail fix in the power grid (flow commit 2e3daa4, on the
outline fixed at RTL freeze), and was read with the flow's own extraction,
without the final stage or sign-off. The second ran the new ECO stage on
the routed r06 database. Both settled the margins of the run of record
(flow commit 3386b3e).

Routed trial
------------

Global route had no overflow (Metal2 43.2%, Metal3 38.2% used). The repair
at global route ended at setup −0.049 ns and hold +0.098 ns (with the
SRAM inputs' extra hold margin), and detailed routing reached 0 markers
in five passes, plus one antenna round. The stage took 52 minutes on 6
threads.

On the routed extraction (capacitance scaled by corner):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Where
   * - Setup, slow
     - −0.16 ns, 1 endpoint
     - ``inverse_bank0.write_gate.gate/GATE``, a clock-gate enable
   * - Hold, slow
     - −0.163 ns, 9 endpoints
     - scan data pins (SCD) in the forward engine's butterfly
   * - Hold, fast
     - −0.068 ns, 30 endpoints
     - the same, and forward_bank0 write and read data registers
   * - Slew, capacitance, fanout
     - 6, 5, 5 pins
     - loader data nets; one buffer at fanout 12
   * - Clock-pin slew, slow
     - 0.220 ns at registers, 0.335 ns at a clock gate
     - loader and butterfly registers; ``forward_bank0.capture_gate``
   * - SRAM input hold
     - met
     - every SRAM, with the 0.15 ns margin and the taps that cross no macro

The SRAM inputs, which failed hold in r05, now met it. The clock pins did
not: the same registers read 0.149 ns at the clock stage, so the routed
clock wires were slower than their estimate by up to half again, and the
clock gates' own pins were not looked at by the repair at all. The hold
misses on the scan paths come from the same source, since the later routed
clocks widened the skew inside the forward engine beyond the 0.1 ns hold
margin of the routing stage.

ECO stage on r06
----------------

The ECO stage extracts the routed database, repairs on the extraction,
and routes again. A detailed route limited to the changed nets did not
work in a new session: the router stopped with DRT-1010 on 73 nets whose
wires end at SRAM pins and ports, and with those nets cleared it still had
288,186 markers at 80% of its first pass. Every signal wire is therefore
routed again along the guides.

.. list-table::
   :header-rows: 1

   * - Check (flow extraction of r06)
     - Before
     - After
   * - Setup, slow
     - +0.027 ns
     - −0.065 ns, 4 endpoints
   * - Hold, slow
     - −0.158 ns, 15 endpoints
     - +0.038 ns
   * - Hold, fast
     - −0.057 ns, 24 endpoints
     - −0.008 ns, 1 endpoint
   * - Capacitance, fanout pins
     - 1, 1
     - 1, 0
   * - Router markers, antenna nets
     - 0, 0
     - 0, 0

It added 42 hold buffers and 7 diodes and took 79 minutes on 4 threads.
The "before" figures equal the sign-off run's for r06, so the flow's
extraction reads as sign-off does. The setup loss was on
``u_forward_engine/twiddle_rom.cosine[10..13]``, which the repair had at
+0.03 to +0.06 ns on estimated wires, and which lost about 90 ps when every
net, the clock included, was routed again.

Decisions
---------

- The clock stage repairs the clock-pin slew to 0.12 ns at the slow corner,
  on the clock gates' pins as well as the registers'.
- The routing stage repairs setup and hold with 0.15 ns of margin each.
- The ECO stage repairs setup with 0.15 ns of margin, and is left out when
  the routed extraction meets every check.

Not done
--------

Neither run was streamed to GDS or given to the sign-off command, and no
layout picture was taken. The ECO stage's failure path (router markers or
antenna nets left) was not run on a bad input. An ECO that routes only the
changed nets inside the routing session, where repeated detailed routes
start from the previous wires, was not tried.
