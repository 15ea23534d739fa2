r15: the ECO stage routes only what it changes
==============================================

Run r15 is the ECO stage of commit 427f9d5 run on the routed database of
r14 (``5_route.odb``, commit 10e6752, 14 threads), with nothing else run.
It decided the ECO stage that the run of record uses.

Cause of the r14 setup loss
---------------------------

r14 met setup after detailed routing (+0.275 ns, slow) and missed it after
the ECO stage (−0.205 ns). A first trial of this run kept every wire that
the repair did not touch, and still read −0.087 ns on the same path
(``u_inverse_engine/pass_number[1]`` to ``inverse_bank1.write_data_q[27]``).
Its report showed the cause: the resizer had put three ``sg13g2_buf_1`` in
series behind ``u_inverse_engine/place4878`` (0.37, 0.33 and 0.26 ns), to
bring a net of 16 pins under Liberty's fanout limit of 8. Half of those pins
were antenna diodes from the routing stage. Sign-off does not count diodes
as fanout (its electrical note in r14), and ``default_max_fanout`` in the
Liberty view binds the resizer whatever the constraints set.

Changes (commit 427f9d5)
------------------------

- The diodes come off their nets for the repair and go back after it; the
  trigger counts fanout without them.
- Only nets whose pins changed or whose cells moved lose their wires.
- The routed database is extracted in an OpenROAD run of its own
  (``flow/scripts/extract.tcl``). The extractor rewrites the order of every
  wire in the database that it reads, and the router then stopped on 59
  nets at SRAM pins and ports with DRT-1010 (non-orthogonal wire) in the
  first trial. This is the cause of the DRT-1010 stops recorded for r05 and
  r09; a detailed route of the unextracted database reads every wire.

Result
------

``5_2_eco_summary.rpt``::

    check                    corner                 before                  after
    setup                    slow      0.275 ns, 0 failing    0.337 ns, 0 failing
    setup                    fast      1.961 ns, 0 failing    1.960 ns, 0 failing
    hold                     slow      0.111 ns, 0 failing    0.082 ns, 0 failing
    hold                     fast      0.008 ns, 0 failing    0.017 ns, 0 failing
    hold, scan released      slow      0.111 ns, 0 failing    0.082 ns, 0 failing
    hold, scan released      fast      0.008 ns, 0 failing    0.017 ns, 0 failing
    slew, cap, fanout pins   slow                  2, 0, 0                0, 0, 0

    cells added 4 by the repair (0 delay cells) and 0 antenna diodes, resized 0, 0 diodes removed with their nets
    nets routed again 4 (those whose pins changed or moved)
    router DRC markers 0
    antenna nets 0
    run time 11.2 min

The repair found one slew and five capacitance pins (30% margin) and three
hold endpoints, and added one buffer and three hold buffers; 190 diodes were
off their nets meanwhile. The stage took 11 minutes, against 40 for the
full reroute.

Weakness: the router, reading the routed database in a new OpenROAD run, starts
from markers in wires that it was not asked to touch (first pass 2,189: 689
Metal1 and about 330 Metal2 spacing, shorts on Metal2 to Metal4), and its
later passes route neighbours again to clear them (1,019, 1,006, 7, then 0
after five passes). The stage's "nets routed again" counts only the nets it
cleared; how many neighbours the router moved was not measured. Setup moved
by +0.06 ns.

Sign-off was not run on r15; the run of record (r16) repeats this stage
from a clean checkout.
