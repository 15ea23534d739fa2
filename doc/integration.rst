Integration notes
=================

Candytuft-MF is delivered as a hard block, ``candytuft_mf``, that the chip
places unchanged. Four copies serve the 32 beams of the receiver, each with
its own beamformer stream, tracker stream and register port. This page gives
what the chip needs to place, supply, clock and time the block. The ports and
registers are in the interface description.

Figures come from layout runs and change with every new layout. Each table
therefore has a Run column, and the figures of one run are replaced together.
Run r21 is the run of record of release 1.3. It is the layout of the RTL of
commit 8dab0a5, which adds the coarse unit clock gates, by the flow of commit
f02ed9b, on the outline fixed at RTL freeze, made by one ``make signoff
THREADS=11`` with the full sign-off run (``--record``). The hand-off views
described here were built from r21. Where a figure can be read from a view,
the view is named.

Some figures are still those of an earlier run, because r21 did not measure
them. Each names its run:

- the view checks' self-test and its bad Liberty view (r18), because
  ``make signoff`` does not run ``make views-selftest`` and it was not run
  on r21,
- the worked example of the raw model's optimism at ``s_axis_tvalid`` and
  ``m_axis_tvalid`` (r18), because the r21 reports do not give the slack
  without derates and ``make views`` deletes the raw models when it
  ends,
- the IR drop of the r05 layout and the split cuts of r10, and the power
  figures with sign-off's extraction (r05), which are history and have not
  been measured again.

r21 differs from r18, the layout of release 1.2, in the ``clk`` tree. Each
large unit (forward engine, inverse engine, detector, loader, and pairing
with the output slice) now has a coarse clock gate at the head of its
branch, ahead of the fine gates, so the whole branch stops while the unit is
idle. The clock stage keeps the size of the always-on buffers from the pin
to the coarse gates and now also balances the ``cpu_clk`` registers. The
mean ``clk`` insertion is lower at slow and typical and slightly higher at
fast, and the ``cpu_clk`` spread has almost gone (see Clocks). Every figure
that a chip-level clock tree or hold budget uses has changed with it.

Views
-----

``make views`` writes the views from the final database of the layout into
``build/views/``. They are build products and are not kept in the
repository.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Content
   * - GDS
     - ``candytuft_mf.gds``
     - layout with the kit's cell and SRAM layouts merged
   * - LEF
     - ``candytuft_mf.lef``
     - abstract with signal pins, TopMetal1 supply pins and obstructions on
       Metal1 to TopMetal1
   * - Verilog
     - ``candytuft_mf.v``
     - final netlist with scan stitched, fill cells left out
   * - Verilog with supplies
     - ``candytuft_mf_pg.v``
     - the same netlist with VDD and VSS on every cell, for the chip's LVS
   * - Liberty
     - ``candytuft_mf_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing model of mode ``func`` at each corner, corrected to the
       netlist's port slacks (see Port timing)
   * - SPEF
     - ``candytuft_mf_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - parasitics of the final layout at each corner
   * - SDC
     - ``candytuft_mf_func_CORNER.sdc``, ``candytuft_mf_shift_CORNER.sdc``
     - the block's constraints for each mode and corner, standing alone
   * - Power
     - ``power/summary.txt`` and the reports beside it
     - standard-cell and macro power at idle, quarter and full load, the
       clock network's share by part, and the share of flops behind clock
       gates

The corners are slow (1.08 V, 125 °C), typical (1.2 V, 25 °C) and fast
(1.32 V, −40 °C for the cells and −55 °C for the SRAMs, whose fast view the
kit gives at that temperature). Each Liberty view is written in an OpenROAD
run of its own, because with several corners loaded the fast view takes the
slow clock-to-output.

The block's own SDC measures its port budgets from the mean clock arrival at
its registers, which needs the sign-off installation. The chip has none, so
``make views`` writes each budget as a figure from the clock source,
resolved on this layout at each corner, and the first line of every such
file names its generator. The figure is the budget plus the clock arrival at
the reference register for an input, and the budget minus that arrival for
an output. For example, at the slow corner of r21 the ``clk`` reference pin
is reached 3.4949 ns early and 3.8627 ns late, so the beam input's 5.53 ns
becomes ``-max 9.3927`` and its 0 ns becomes ``-min 3.4949``. The figures
differ by corner, so each corner has its own SDC.

``make views`` checks the views it writes:

- A budget in the block's SDC that is not a plain figure, or a line that
  still needs the sign-off installation, stops the build.
- Every standalone SDC is read in a new OpenROAD run on the layout, and the
  setup and hold slack at each of the 200 data ports, the worst and that of
  rising and falling data, must equal to 0.5 ps what the block's own SDC
  gives (``reports/ports_MODE_CORNER_*``).
- Each Liberty view is read in OpenSTA with the kit's cells, linked as the
  one instance of a netlist with the Verilog view's ports, and timed with
  its corner's SDC. The check fails if a view does not load or link, if the
  SDC names a port the view lacks, if a port is timed in the netlist and
  not in the view, or if the view's setup or hold slack at any port, for
  rising or falling data, is more than 10 ps above the netlist's
  (``reports/ports_func_CORNER_liberty.rpt``).
- The power summary fails if a report is missing or older than the
  database.

``make views-selftest`` runs each of these checks once on a bad input and
expects each to fail with its own message. The bad Liberty view is the slow
view with four arcs moved by 30 ps, as listed in
``tests/cases/views_optimistic/shifts.tsv``: the setup constraint of
``s_axis_tvalid`` and the hold constraint of ``m_axis_tready`` are lowered,
the clock to output of ``m_axis_tvalid`` is made earlier and that of
``reg_ack`` later. The self-test is not part of ``make signoff`` and was
not run on r21. Run on the views written again from the r18 database, every
check failed on its bad input with its own message, and the optimistic view
failed at exactly those four ports, each for rising and falling data.

Outline and placement
---------------------

The outline is a 1.5:1 rectangle with its origin at the lower left corner.
The LEF view gives its size. The block is placed in R0, MX, MY or R180. It
must not be turned by 90°, because its TopMetal1 supply straps run north to
south and are fed only where the chip's TopMetal2 straps cross them at right
angles.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Die (LEF ``SIZE``), the outline fixed at RTL freeze
     - 2,186.40 × 1,459.08 µm
     - r21
   * - Core (rows of the final DEF)
     - 2,166.24 × 1,436.40 µm
     - r21
   * - Core margins
     - 10.08 µm west and east, 11.34 µm south and north
     - r21

The block uses Metal1 to TopMetal1 over its whole outline, and the chip
routes over it only on TopMetal2. The LEF view's obstructions stop at
y = 1,448.37 µm, where the block's highest shape ends, which leaves a strip
of 10.71 µm along the north edge unobstructed (r21). The chip must still
keep its routing on Metal1 to TopMetal1 out of that strip. The block asks
for no placement halo of its own, because its rows stop at the core
margins. The chip keeps room in front of the west, east and south pin
ranges to reach the pins on their layers.

The project's floorplan checks pass on r21, placed and routed, with 52.9%
and 56.7% utilization. They hold the outline, pin sides and layers, macro
placement and keep-outs given here.

Pins
----

Signal pins lie on three edges, in the positions that the LEF view gives. A
position is the pin's centre, measured along its edge from the die origin.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Position (µm)
     - Run
   * - ``s_axis_tdata``, ``s_axis_tuser``, ``s_axis_tlast``,
       ``s_axis_tvalid``, ``s_axis_tready``
     - west, beside the loader strip
     - Metal3
     - y = 908.46 to 939.54
     - r21
   * - ``m_axis_tdata``, ``m_axis_tlast``, ``m_axis_tvalid``,
       ``m_axis_tready``
     - east, beside the output register slice
     - Metal3
     - y = 701.82 to 757.26
     - r21
   * - ``reg_*``, ``scan_in``, ``scan_out``
     - south, east of the macros
     - Metal2
     - x = 1,739.04 to 1,831.20
     - r21
   * - ``clk``
     - south
     - Metal2
     - x = 1,823.52
     - r21
   * - ``cpu_clk``
     - south
     - Metal2
     - x = 1,781.28
     - r21
   * - ``rst_n``, ``cpu_rst_n``
     - south
     - Metal2
     - x = 1,758.24 and 1,740.00
     - r21
   * - ``scan_en``, ``scan_mode``
     - south
     - Metal2
     - x = 1,804.32 and 1,820.64
     - r21

The north edge has no pins. Every signal port has a buffer inside the block,
and the SDC times it with an sg13g2_buf_4 driver outside and a load of
10 fF.

Supply
------

The block has one supply, VDD and VSS. Its supply pins are vertical
TopMetal1 straps across the whole core, given in the LEF view as the ports
of VDD and VSS. The SRAM array supply is joined to VDD inside the block.
TopMetal2 is not used in the block and belongs to the chip.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - TopMetal1 straps
     - 29 VDD and 28 VSS, 2.2 µm wide
     - r21
   * - Pitch of each net
     - 75.6 µm
     - r21
   * - First strap centres
     - VDD at x = 23.68 µm, VSS at x = 61.48 µm
     - r21
   * - Last strap centres
     - VDD at x = 2,140.48 µm, VSS at x = 2,102.68 µm
     - r21
   * - Strap length
     - y = 11.12 to 1,447.96 µm (seven VSS straps reach down to 10.71 µm,
       five of them up to 1,448.37 µm)
     - r21

The chip feeds the block where its TopMetal2 straps cross these. For the
block's IR drop analysis we assume horizontal TopMetal2 straps every 100 µm,
alternating VDD and VSS, with the first VDD strap 50 µm above the block's
lower die edge. Each net then has a strap every 200 µm, seven of them over
the block (VDD at y = 50 to 1,250 µm, VSS at y = 150 to 1,350 µm). A feed
point at every crossing gives 203 points for VDD over its 29 straps and 196
for VSS over its 28, and the r21 sign-off run fed the grid at exactly these
points. The chip may shift this pattern. A coarser TopMetal2 pitch must be
checked again with the block's grid.

The block's share of the static drop is the specification's 3% of the supply
on each rail (section Floorplan), from the feed points to the cells. The
drops of the levels add, so the chip budgets its own grid, from the pads to
its TopMetal2 straps, to the remainder of its total.

.. list-table::
   :header-rows: 1

   * - Rail
     - Limit
     - Measured
     - Run
   * - VDD
     - 3% (36 mV)
     - 0.14% (1.70 mV)
     - r21 sign-off, block power 28.87 mW
   * - VSS
     - 3% (36 mV)
     - 0.13% (1.51 mV)
     - r21 sign-off, block power 28.87 mW

Both rails are well within the block's share. The drop rose from 0.10% on
both rails in r18, at 28.5 mW. The analysis is static, with ideal supplies
at the feed points. The r05 layout, on the smaller outline of
that time, had given 3.34% on VSS, because the Metal1 rails under the Metal5
straps reached TopMetal1 through a single 4-cut stack each. The grid now ties
them every 37.8 µm with split cuts (run r10).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Period in ``func``
     - Period in ``shift``
   * - ``clk``
     - 8.51 ns
     - 40 ns
   * - ``cpu_clk``
     - 25 ns, asynchronous to ``clk``
     - 40 ns

The two clocks need no phase relation. The block synchronizes every crossing
itself, so the chip treats ``clk`` and ``cpu_clk`` as asynchronous.

The clock trees start at the ``clk`` and ``cpu_clk`` pins. The table gives
the arrival at the register clock pins, each pin taken midway between its
early and late arrival (with the 5% derates), and the spread of those
arrivals as skew. The SRAM clock pins are taken from the tree ahead of the
registers on purpose and are listed apart. These figures are in
``reports/clocks_CORNER.rpt`` of the views. The Liberty views give the
shortest and longest path over all sinks, SRAM pins included, as
``min_clock_tree_path`` and ``max_clock_tree_path`` of the clock pin (rise
shown, to the five decimals that the view writes).

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Mean (ns)
     - Earliest register (ns)
     - Latest register (ns)
     - Skew (ns)
     - Earliest SRAM pin (ns)
     - Liberty min, max (ns)
     - Run
   * - ``clk``
     - slow
     - 3.6788
     - 3.3946
     - 4.7137
     - 1.3191
     - 2.4420
     - 2.23541, 4.50711
     - r21
   * - ``clk``
     - typical
     - 2.3131
     - 2.1340
     - 2.9989
     - 0.8650
     - 1.4947
     - 1.38276, 2.88705
     - r21
   * - ``clk``
     - fast
     - 1.5476
     - 1.4216
     - 2.0434
     - 0.6218
     - 0.9481
     - 0.88804, 1.98331
     - r21
   * - ``cpu_clk``
     - slow
     - 0.8468
     - 0.8379
     - 0.8618
     - 0.0240
     - none
     - 0.79195, 0.81592
     - r21
   * - ``cpu_clk``
     - typical
     - 0.5356
     - 0.5287
     - 0.5405
     - 0.0117
     - none
     - 0.50250, 0.51423
     - r21
   * - ``cpu_clk``
     - fast
     - 0.3583
     - 0.3509
     - 0.3631
     - 0.0122
     - none
     - 0.33611, 0.34832
     - r21

In r21 ``clk`` reaches 4,914 registers and 12 SRAM clock pins, and
``cpu_clk`` 84 registers. The Liberty views carry this latency in their arcs,
so the chip times the block's ports from the ``clk`` and ``cpu_clk`` pins.

The ``clk`` tree now has five coarse clock gates, one per large unit, ahead
of the fine gates, so the branch of an idle unit stops as a whole. Its mean
arrival went down from 3.8967 ns in r18 to 3.6788 ns at slow and from 2.3894
to 2.3131 ns at typical, and went up from 1.5264 to 1.5476 ns at fast. The
spread is wider than in r18 (1.319 against 1.028 ns at slow), and the
earliest SRAM pin is reached earlier (2.442 against 2.730 ns at slow). The
Liberty minimum at slow fell from 2.54327 to 2.23541 ns and the maximum rose
from 4.45956 to 4.50711 ns. A chip-level tree or hold budget set up for the
r18 figures must be set up again. The clock stage's own report gives a mean
of 4.199 ns at slow for r21 (4.285 ns for r18), because it takes the late
arrival on placement parasitics. For the chip, the figures of the views
above apply.

The ``cpu_clk`` registers now lie within 0.024 ns of each other at slow,
against 0.556 ns in r18, because the clock stage balances them too. In r18
the spread came from ``u_reg_cpu/u_busy_sync.sync_out``, which was reached
0.47 ns ahead of the mean. The port-skew items of the r21 sign-off run give
0.015 ns for ``cpu_clk`` against the limit of 0.75 ns, and 0.463 ns for
``clk`` against 0.5 ns, both in ``func`` at slow.

Resets
------

Both resets are active low and asserted asynchronously. Each goes through a
two-flop synchronizer in its own domain, so each domain leaves reset on the
second rising edge of its clock after the reset rises. ``scan_mode`` bypasses
both synchronizers.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Clock that must run
   * - ``rst_n``
     - 4 ``clk`` cycles
     - ``clk``
   * - ``cpu_rst_n``
     - 4 ``cpu_clk`` cycles
     - ``cpu_clk``

At power-up the chip:

1. holds ``scan_mode`` and ``scan_en`` low, and keeps them low in
   functional operation,
2. starts ``clk`` and ``cpu_clk``,
3. holds ``rst_n`` and ``cpu_rst_n`` low for at least their minimum times,
   with both clocks running,
4. releases them in either order.

A reset of one domain leaves the other running. A register access made while
the core is in reset waits and completes after the core leaves reset. The
interface description, section Resets, gives the behaviour at the ports.

In ``func`` the SDC bounds each reset's wire to its synchronizer by one
period of its clock and does not check hold on it. The Liberty views carry
that bound in the setup arc of each reset pin, which the correction under
Port timing raises to give the netlist's slack under the bound. A chip
that times the resets by these arcs without the SDC's bound will see them
pessimistic by about the clock latency at the synchronizers (3.4 ns at
slow in r21).

Port timing
-----------

Port budgets are delays outside the block, counted from the mean clock
arrival at the block's registers, with a driver of sg13g2_buf_4 and a load
of 10 fF. Those of the beam input, the detection output and the register
port are the specification's (section Timing). The scan ports get half a
period in ``func``, and every data port gets 20 ns in ``shift``.

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside delay, each way
   * - ``s_axis_*``
     - 5.53 ns of ``clk``
   * - ``m_axis_*``
     - 3.4 ns of ``clk``
   * - ``reg_*``
     - 11.25 ns of ``cpu_clk``
   * - ``scan_in[0:6]``, ``scan_out[0:6]`` in ``func``
     - 4.255 ns of ``clk``
   * - ``scan_in[7]``, ``scan_out[7]`` in ``func``
     - 12.5 ns of ``cpu_clk``
   * - every data port in ``shift``
     - 20 ns of its domain's clock
   * - ``scan_en`` in ``shift``
     - 20 ns of both clocks

The table gives the worst slack of each port group as the Liberty views
give it, read back with the corner's standalone SDC
(``reports/ports_func_CORNER_liberty.rpt``). Every group meets its budget at
every corner. These are the corrected views described below, as r21 wrote
them, and they give the netlist's slack to within 0.1 ps. In r21 the
standalone SDC of each mode and corner gave the same slack as the block's
own SDC at all 200 data ports, to within 0.06 ps.

.. list-table:: Port slack from the Liberty views, setup / hold (ns)
   :header-rows: 1

   * - Ports
     - Slow
     - Typical
     - Fast
     - Run
   * - ``s_axis`` data, TUSER, TLAST, TVALID
     - 0.751 / 0.292
     - 1.507 / 0.155
     - 1.940 / 0.069
     - r21
   * - ``s_axis_tready``
     - 0.739 / 1.681
     - 1.546 / 0.964
     - 1.991 / 0.589
     - r21
   * - ``m_axis`` data, TLAST, TVALID
     - 3.102 / 0.827
     - 3.759 / 0.510
     - 4.119 / 0.336
     - r21
   * - ``m_axis_tready``
     - 1.440 / 0.948
     - 2.768 / 0.556
     - 3.493 / 0.323
     - r21
   * - ``reg_*`` inputs
     - 11.142 / 0.769
     - 11.837 / 0.456
     - 12.225 / 0.289
     - r21
   * - ``reg_ack``, ``reg_rdata``
     - 12.286 / 0.446
     - 12.570 / 0.257
     - 12.731 / 0.148
     - r21
   * - ``scan_in[0:6]``
     - 2.098 / 0.428
     - 2.844 / 0.214
     - 3.242 / 0.090
     - r21
   * - ``scan_out[0:6]``
     - 2.611 / 0.803
     - 3.156 / 0.457
     - 3.459 / 0.273
     - r21
   * - ``scan_in[7]``
     - 10.473 / 0.868
     - 10.958 / 0.522
     - 11.235 / 0.320
     - r21
   * - ``scan_out[7]``
     - 10.998 / 0.603
     - 11.299 / 0.339
     - 11.460 / 0.202
     - r21

The same check times the netlist with the block's own SDC and the views'
SPEF, as sign-off does, and compares the two port by port, for rising and
falling data apart. At an output, setup and hold slack follow the longest
and shortest clock to output, so the outputs compare the clock-to-output
arcs both ways. The figures below are the view's slack less the netlist's,
so a positive one means the view is optimistic and a negative one that it
is pessimistic.

The model as ``write_timing_model`` writes it is optimistic, for two
reasons. First, OpenSTA sets the SDC's derates aside while it writes a
model, so every setup and hold constraint is the netlist's path without
derates. A chip derates the view's clock-to-output arcs, but never its
constraints, so the 5% early and late split of the block's own clock tree
and input paths is lost at every input. Second, the model is written
without driving cells, because the timing model would otherwise count the
clock port's driving cell into every arc. The clock port then sees a sharp
edge, and the first clock buffer switches faster than it does behind the
driver. Every clock-to-output arc comes out about 0.06 ns short at slow.
The chip's driver on the view sees only the pin's capacitance and is
0.01 ns faster than on the block's clock wire. Together they show at the
outputs as 0.07 ns of setup optimism and an equal hold pessimism.

For example, at the slow corner of r18 a rising ``s_axis_tvalid`` has
1.133 ns of setup slack in the netlist and 1.384 ns when the derates are
removed, and the raw model gives 1.333 ns. A falling ``s_axis_tvalid`` has
0.527 ns of hold slack in the netlist, 0.777 ns without derates and 0.821 ns
in the raw model. So the derates are worth 0.25 ns on each side, and the
sharp clock edge adds 0.04 ns to the hold optimism and takes 0.05 ns off
the setup optimism. At ``m_axis_tvalid`` the raw model's arc at 10 fF is
4.2357 ns, which is exactly the netlist's path without derates from an
ideal edge at the ``clk`` pin (4.2356 ns). Behind the driver the same path
takes 4.294 ns from the pin.

OpenSTA has no way to write the model with the derates applied, so
``make views`` corrects the model after it is written. The raw model
(``reports/model_CORNER_raw.lib``) is timed in sta as the chip will time it,
with the standalone SDC, and its slack is compared with the netlist's at
each port, for rising and falling data apart. Each setup or hold constraint
is raised by its own optimism. Each clock-to-output table is raised by the
setup optimism divided by the late derate of 1.05, or, where there is none,
lowered by the hold optimism divided by the early derate of 0.95. The
transition tables and the clock tree paths are left as written. The moves
are listed in ``reports/model_CORNER_correction.rpt``, and the first line
of each corrected view names the raw model and the netlist report it was
corrected against. The check then times the corrected view in a run of its
own.

.. list-table:: Raw models against the netlist, largest difference over
   the group's ports and data edges, setup / hold (ns)
   :header-rows: 1

   * - Ports
     - Slow
     - Typical
     - Fast
     - Run
   * - ``s_axis`` inputs
     - +0.229 / +0.325
     - +0.154 / +0.190
     - +0.111 / +0.118
     - r21
   * - ``m_axis_tready``
     - +0.116 / +0.276
     - +0.085 / +0.160
     - +0.066 / +0.100
     - r21
   * - ``reg_*`` inputs
     - +0.077 / +0.099
     - +0.048 / +0.060
     - +0.032 / +0.039
     - r21
   * - ``m_axis`` outputs
     - +0.073 / −0.066
     - +0.032 / −0.029
     - +0.011 / −0.010
     - r21
   * - ``s_axis_tready``
     - +0.073 / −0.066
     - +0.032 / −0.029
     - +0.011 / −0.010
     - r21
   * - ``reg_ack``, ``reg_rdata``
     - +0.031 / −0.028
     - +0.017 / −0.016
     - +0.010 / −0.009
     - r21
   * - ``rst_n``, ``cpu_rst_n``
     - +3.370 / none
     - +2.117 / none
     - +1.425 / none
     - r21

The figures are those of ``reports/model_CORNER_correction.rpt``, because
``make views`` deletes the raw models when it ends. The
optimism grows with the clock latency inside the block and is largest at
the slow corner. In r18 it was slightly larger at the inputs (0.233 ns of
setup and 0.330 ns of hold at the beam inputs at slow) and about the same at
the outputs. The resets are bounded by a
``set_max_delay`` that ignores the clock latency, which the raw model's
setup arcs do not carry, so their optimism is the clock latency at the
synchronizers.

After the correction every difference lies between −0.1 and +0.1 ps at
all three corners, the scan ports included (r21,
``reports/ports_func_CORNER_liberty.rpt``). The table gives the largest and
smallest difference of each group. At the outputs, setup and hold stand for
the longest and shortest clock to output.

.. list-table:: Corrected views against the netlist, largest and smallest
   difference over the group's ports and data edges, setup / hold (ps)
   :header-rows: 1

   * - Ports
     - Slow
     - Typical
     - Fast
     - Run
   * - ``s_axis`` inputs
     - 0.0, 0.0 / 0.0, 0.0
     - 0.0, 0.0 / 0.0, 0.0
     - 0.0, 0.0 / 0.0, 0.0
     - r21
   * - ``m_axis_tready``
     - 0.0, 0.0 / 0.0, 0.0
     - 0.0, 0.0 / 0.0, 0.0
     - 0.0, 0.0 / 0.0, 0.0
     - r21
   * - ``reg_*`` inputs
     - 0.0, 0.0 / 0.0, 0.0
     - 0.0, 0.0 / 0.0, 0.0
     - 0.0, 0.0 / 0.0, 0.0
     - r21
   * - ``m_axis`` outputs
     - 0.0, 0.0 / +0.1, −0.1
     - 0.0, 0.0 / +0.1, +0.1
     - 0.0, 0.0 / +0.1, 0.0
     - r21
   * - ``s_axis_tready``
     - 0.0, 0.0 / −0.1, −0.1
     - 0.0, 0.0 / +0.1, +0.1
     - 0.0, 0.0 / 0.0, 0.0
     - r21
   * - ``reg_ack``, ``reg_rdata``
     - 0.0, 0.0 / +0.1, 0.0
     - 0.0, 0.0 / 0.0, 0.0
     - 0.0, 0.0 / 0.0, 0.0
     - r21
   * - ``rst_n``, ``cpu_rst_n``
     - 0.0, 0.0 / none
     - 0.0, 0.0 / none
     - 0.0, 0.0 / none
     - r21

The largest is +0.1 ps of hold, at the ``m_axis`` outputs, ``s_axis_tready``,
``reg_ack``, ``reg_rdata`` and ``scan_out[0:6]`` at one corner or more, from
the five decimals of the Liberty tables. So a top level timed with these
views needs no margin for them, and the views carry no pessimism beyond that
rounding. The correction holds for the conditions of the standalone SDC: a
driver of sg13g2_buf_4 at every input, 10 fF at the outputs and 5% derates.
The constraints are single figures, so a chip that drives the inputs much
more slowly, or derates by other than 5%, gets a slightly different result
from the netlist.

Seen from the clock pins, the corrected arcs read as follows. The table
gives them for the beam and detection ports, from the ``arc_max`` and
``arc_min`` columns of the same reports. An input's figures are the largest
setup and hold constraints of its group, an output's the longest and
shortest clock to output with the SDC's derates.

.. list-table:: Liberty arcs at the ``clk`` pin (ns)
   :header-rows: 1

   * - Ports
     - Slow
     - Typical
     - Fast
     - Run
   * - ``s_axis`` inputs, setup / hold constraint
     - −1.778 / 3.018
     - −1.145 / 1.912
     - −0.800 / 1.303
     - r21
   * - ``m_axis`` data, TLAST, TVALID, clock to output, longest / shortest
     - 5.615 / 5.032
     - 3.524 / 3.163
     - 2.360 / 2.124
     - r21
   * - ``s_axis_tready``, clock to output, longest / shortest
     - 5.848 / 5.226
     - 3.607 / 3.212
     - 2.358 / 2.109
     - r21

Against r18, the detection outputs change up to 0.97 ns later at the slow
corner (5.615 against 4.644 ns) and 0.55 ns later at the fast one (2.360
against 1.812 ns), and ``s_axis_tready`` up to 0.31 ns later at slow (5.848
against 5.534 ns). Their setup slack at slow fell from 4.302 to 3.102 ns
and from 1.281 to 0.739 ns, and still meets the budget. The output register
slice is now clocked below the pairing unit's coarse gate. The output paths
of r21 were not traced, so how much of the change comes from that gate is
not known. The beam inputs must be held 0.10 ns less after the ``clk`` edge
at slow (3.018 against 3.120 ns) and 0.06 ns longer at fast (1.303 against
1.245 ns). A chip that budgets its own timing at the block's outputs from
the r18 views must budget again.

Scan
----

Every flop is a scan flop. The chains are stitched after global placement,
chains 0 to 6 on ``clk`` and chain 7 on ``cpu_clk``, so no chain crosses
domains. Each chain runs through its flops gate by gate, with a lockup latch
(``scan_lockup_<chain>_<k>``) wherever the clock gate changes. A latch passes
the bit on at the falling edge of the launching gate's clock and adds no
shift cycle, so a chain's length in cycles is its number of flops. The
table gives run r28's chains. Its 99 latches are ``scan_lockup_0_0`` to
``_0_17``, ``_1_0`` to ``_1_16``, ``_2_0`` to ``_2_4``, ``_3_0`` to
``_3_10``, ``_4_0`` to ``_4_17``, ``_5_0`` to ``_5_9``, ``_6_0`` to
``_6_17`` and ``_7_0`` to ``_7_1``, and the sign-off's structure check
allows them by the pattern ``scan_lockup_*``.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Input
     - Output
     - Flops
     - Run
   * - 0
     - ``clk``
     - ``scan_in[0]``
     - ``scan_out[0]``
     - 716, 18 lockup latches
     - r28
   * - 1 to 6
     - ``clk``
     - ``scan_in[k]``
     - ``scan_out[k]``
     - 717 each, with 17, 5, 11, 18, 10 and 18 lockup latches
     - r28
   * - 7
     - ``cpu_clk``
     - ``scan_in[7]``
     - ``scan_out[7]``
     - 86, 2 lockup latches
     - r28

The project's ``scan-shift`` check shifted a pattern through every chain of
the r28 netlist, and every bit of the 5,104 flops, 106 spare flops among
them, came out after exactly its chain's length. A full load takes 717
shift cycles, 28.7 µs at 40 ns.

In ``shift`` both clocks run at 40 ns (25 MHz) with ``scan_mode`` high.
The tester holds ``scan_en`` high while the chains shift and may lower it
for capture cycles, so ``scan_en`` is timed in this mode against both clocks
with the same budget as the data ports. Every clock gate is open while
``scan_en`` is high, and ``scan_mode`` puts the resets under the control of
their pins. The SDC of mode ``shift`` gives the tester's budgets.
There is no Liberty view of this mode, so chip-level shift timing uses the
Verilog view with the SPEF and the ``shift`` SDC.

Spare cells
-----------

The next change to the block is meant to be made in the metal layers alone,
so the placement stage adds spare cells in clusters right after global
placement, before the scan chains are stitched. The cluster contents,
names and the 200 µm limit are those of the specification (Floorplan, Spare
cells).

We lay the clusters on a staggered (diamond) lattice. Points sit at a pitch
of 170 µm in both directions, with every other point left out, so that each
row is offset by half a step. Such a lattice leaves no place farther than one
pitch from a point in Manhattan distance. Points on an SRAM or its 40 µm
halo, or within 20 µm of the core edge, are dropped, which on this floorplan
is most of them. Flops that are then still more than
180 µm from a point get clusters of their own, each placed on the flop that
covers the most of those left. The 20 µm below the limit is left for
legalization, which spreads a cluster's 15 cells over a few rows.

Each cluster has one tie-low and one tie-high cell. Every input of the
combinational spares is tied low and their outputs are left open, as is
the antenna diode's pin. These
cells and the ties are dont_touch in the database, so no repair sizes,
buffers or removes them, and ``repair_tie_fanout`` leaves their ties shared.
The spare flops are not dont_touch, because the clock tree builder stops on a
dont_touch flop. Their D is tied low, RESET_B high and SCE is on
``scan_en``, and the stitching puts them on the chains like any other scan
flop. Their clock is the gated clock of the nearest flop that sits below a
clock gate, either a fine gate or a unit's coarse gate, so that the spare
lies among that gate's own registers. A spare flop therefore adds nothing to
the always-on trunk and has a defined clock for timing. With the unit's
coarse gate for every cluster instead, a trial of the clock stage came out
0.8 ns later at slow, because spares far across the die stretched the
gates' trees. Note that ``global_connect`` skips
dont_touch cells (ODB-0383), so the spare script connects the spares' supply
pins itself.

The figures below are run r28's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Clusters
     - 53 (28 on the lattice, 25 added), numbered ``spare_000`` to
       ``spare_052``
     - r28
   * - Spare cells
     - 795 (689 spares, 106 ties), 2.2% of the 35,728 synthesized cells
     - r28
   * - Spare area and leakage
     - 14,040 µm², 0.19 µW at the typical corner
     - r28, ``spare-distance``
   * - Worst flop to its nearest cluster
     - 183.7 µm (limit 200 µm)
     - r28, ``spare-distance``
   * - Utilization
     - 53.5% placed and 56.7% routed, 53.0% and 56.2% without the spares
     - r28, ``check-floorplan``
   * - Spare flops on the chains
     - 106 of the 5,104 chained flops
     - r28

Each cluster ``spare_NNN`` holds ``spare_NNN_nand2``, ``_nor2``, ``_inv``,
``_a21oi``, ``_o21ai``, ``_xor2``, ``_mux2``, ``_buf4``, ``_delay_0``,
``_delay_1``, ``_antenna``, ``_flop_0``, ``_flop_1``, ``_tielo`` and
``_tiehi``. The clusters by unit region are listed in the run record of
r28, with a picture of where they lie. A metal-only change reconnects a
spare's inputs from its tie nets (``spare_NNN_low`` and ``spare_NNN_high``)
and its output, and the sign-off's frozen check must then list the
changed spares under ``except``.

The project's ``spare-distance`` check reads the final database. It gives
every flop's distance to the nearest cluster, fails beyond 200 µm or when a
cluster lacks a kind, and lists the spares by unit region with their area
and leakage. The gated-flop count lists spare flops apart and leaves them out
of its share, and the floorplan check gives utilization with and without
them.

Power
-----

Power is measured at the typical corner on the routed netlist, with the
activity of bench runs replayed on it, and splits standard cells from the
SRAM macros. The idle run is 2,000 cycles after the register writes, the
quarter-load and full-load runs are whole block intervals. The requirements
ask for idle standard-cell power of at most 15% of full load, quarter load
of at most 40%, and at least 92% of flops behind clock gates.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells (mW)
     - Macros (mW)
     - Cells, share of full load
     - Parasitics
     - Run
   * - idle
     - 3.407
     - 0.002
     - 11.1% (target 15%)
     - flow's extraction
     - r21, ``power/summary.txt``
   * - quarter load
     - 10.485
     - 0.767
     - 34.1% (target 40%)
     - flow's extraction
     - r21, ``power/summary.txt``
   * - full load
     - 30.790
     - 10.402
     - 100%
     - flow's extraction
     - r21, ``power/summary.txt``
   * - idle, quarter, full load
     - 8.11, 15.06, 35.05
     - not recorded
     - 23.1%, 43.0%
     - sign-off's typical extraction
     - r05

Both ratios meet their targets. Against r18, idle standard-cell power fell
from 4.083 to 3.407 mW and the idle ratio from 13.6% to 11.1%, and the
quarter-load ratio fell from 35.9% to 34.1%. The power summary also gives
this release's aims of 9% idle and 33% quarter load, which do not decide the
check. r21 misses both.

The summary splits the clock network of each run as follows. In the idle
run the unit trunks behind the closed coarse gates draw nothing.

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
     - Idle (mW)
     - Quarter load (mW)
     - Full load (mW)
     - Run
   * - always-on trunk
     - 281
     - 2.633
     - 2.633
     - 2.633
     - r21, ``power/summary.txt``
   * - coarse gates
     - 5
     - 0.009
     - 0.011
     - 0.016
     - r21, ``power/summary.txt``
   * - unit trunks
     - 194
     - 0.000
     - 0.226
     - 0.904
     - r21, ``power/summary.txt``
   * - fine gates
     - 94
     - 0.066
     - 0.090
     - 0.164
     - r21, ``power/summary.txt``
   * - below the fine gates
     - 1,968
     - 0.002
     - 2.030
     - 8.114
     - r21, ``power/summary.txt``
   * - SRAM branches
     - 8
     - 0.088
     - 0.088
     - 0.088
     - r21, ``power/summary.txt``

In the idle run the always-on trunk, from the pin to the coarse gates, is
2.63 of the 3.41 mW of standard-cell power, and it keeps toggling whatever
the load. In r18 the trunk above the clock gates was 2.67 of 4.08 mW idle.
The replayed netlist matched the RTL's outputs in every compared cycle of
all three runs (2,000 idle, 24,000 each at quarter and full load, r21). r21
has no figure with sign-off's extraction, so the last row of the first
table is still that of r05, on an older clock tree.

4,872 of 4,998 flops (97.5%) are behind clock gates, against the target of
92% (r21, ``power/summary.txt``, against 95.3% in r18). The sign-off
command's workload run gives 28.87 mW for the whole block at the typical
corner, on its own extraction (r21, against 28.53 mW in r18 and 33.08 mW in
r05).

Models and estimates
--------------------

The kit gives slow, typical and fast Liberty views of both SRAMs, so no
timing figure here rests on a typical-only SRAM model. The power figures are
typical only, for the cells and for the SRAMs.

These figures rest on estimates:

- The views' SPEF is the flow's nominal extraction, with wire capacitance
  scaled by 1.12 at the slow corner and 0.88 at the fast one, as the flow
  times them. Resistance is not scaled. The sign-off command extracts on its
  own, and the r21 port slacks have not been compared with its run.
- The r21 power figures use the flow's extraction (``6_final.spef``), because
  the own power checks run beside the sign-off run and do not read its
  extraction. They have not been compared with a run on sign-off's
  extraction.
- The IR drop assumes the chip's TopMetal2 pattern given under Supply.
- The Liberty views are corrected to the netlist for the standalone SDC's
  driver, load and 5% derates, as described under Port timing.

Open items
----------

The sign-off command passes r21. Its log reads::

    PASS  drc          3 of 3 items passed, 3566 s
    ...
    SIGNOFF PASS candytuft_mf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup and hold are met at every corner in both modes, with +0.314 ns of
setup slack at the slow corner and +0.034 ns of hold slack at the fast one
(the figures line of the same log). Against r18 (+0.609 and +0.038 ns) the
setup margin has halved, and its worst path now ends at the enable of a
clock gate in ``u_reg_core``. The static IR drop, clock-pin slew, port skew,
electrical limits, LVS and DRC pass with them. The release check
(``signoff run --release``) on the r21 database gave SIGNOFF PASS, 30
checks with the recorded figures 18 of 18.

Of the project's own checks, the floorplan checks (placed and routed),
``four-state``, the coarse gate proof (all five gates), ``scan-shift``,
``gds-layers``, ``gated-flops``, ``multiplier-toggles``, ``power-ratio``
(idle 11.1%, quarter load 34.1%), ``grid-current`` (worst 19.59% of its
limit, against 15.83% in r18) and the view checks pass on r21. The make log
of its ``make signoff`` shows no error up to the run-record reports, which
were still running when the log was read.

- The sign-off DRC and LVS treat the two SRAM macros of the kit as black
  boxes, and the DRC did not check density. Density and the insides of the
  macros are left to the chip's own checks.
- The flow's final report of r21 lists 8 pins over Liberty's fanout limit of
  8 (``6_final_summary.rpt``, 4 in r18). Each of those nets carries 1 to 9
  antenna diodes, and without them every pin is within 8 (counted on the
  final DEF). The sign-off electrical check does not count diodes as fanout
  and passes with no pin over 8.
- The Liberty views match the netlist only because a correction moves
  their arcs after ``write_timing_model``, which drops the derates. The
  correction is measured with the standalone SDC's driver, load and
  derates, and is not checked under any other.
- One clock-to-output table serves both the longest and the shortest path
  of an output. The correction removes the setup optimism, and in r21 this
  left the hold within 0.1 ps at every output. An output whose longest and
  shortest paths differ would keep the difference as hold optimism, which
  the check reports.
- The Liberty views list VDD and VSS as plain input pins with no capacitance,
  not as supply pins, as the timing model writes them.
- The LEF view leaves a 10.71 µm strip along the north edge without
  obstructions.
- ``make signoff`` does not run ``make views-selftest``, so a run of record
  shows the view checks failing on bad inputs only when it is run apart.
  This was done for r18 and not for r21.
- The power reports do not record which parasitics they were measured with.
  The power summary names them only when ``FINAL_SPEF`` is given to
  ``make views``. ``make signoff`` gives it, and r21 was measured with
  ``build/candytuft_mf/6_final.spef``.
- ``make views`` collects the results of ``make power-ratio`` and
  ``make gated-flops`` and fails without them, so those checks must run on
  the final database first. A failing ratio does not stop the views, as the
  r16 views showed.
