Integration notes
=================

Candytuft-MF is delivered as a hard block, ``candytuft_mf``, that the chip
places unchanged. Four copies serve the 32 beams of the receiver, each with
its own beamformer stream, tracker stream and register port. This page gives
what the chip needs to place, supply, clock and time the block. The ports and
registers are in the interface description.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - Use
   * - GDS
     - layout with the eight SRAM macros merged
   * - LEF
     - abstract with pins and obstructions on Metal1 to TopMetal1
   * - Liberty
     - timing views at the slow, typical and fast corners
   * - Verilog netlist
     - final netlist with scan stitched
   * - SPEF
     - parasitics of the final layout at each corner
   * - SDC
     - the block's constraints for modes ``func`` and ``shift``

The views are built by the repository's make targets from the routed
database. Until the block is signed off they carry the status given in the
README.

Outline and pins
----------------

The outline is a 1.5:1 rectangle, fixed at RTL freeze from the placed area
at 53% utilization. Pins are on three edges:

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - West
     - ``s_axis_*``, beside the loader strip
   * - East
     - ``m_axis_*``, beside the output register slice
   * - South
     - ``clk``, ``cpu_clk``, ``rst_n``, ``cpu_rst_n``, ``reg_*``, ``scan_*``
       (in the east part of the edge, because the south macros stand on
       the core edge)

Signal pins are on Metal2 (south) and Metal3 (west and east). The north edge
has no pins.

Supply
------

The block's supply pins are its TopMetal1 straps, VDD and VSS, running north
to south across the whole core. TopMetal2 is not used inside the block and
belongs to the chip. The chip feeds the block where its own TopMetal2 straps
cross the TopMetal1 straps.

For the block's IR drop analysis we assume horizontal TopMetal2 straps every
100 µm, alternating VDD and VSS, with the first VDD strap 50 µm above the
block's lower die edge. Each net then has a strap every 200 µm, and a feed
point at every crossing gives 196 points per net over its 28 TopMetal1
straps. The chip may shift this pattern. A coarser TopMetal2 pitch must be
checked again with the block's grid.

The block's static IR drop limit is 3% per rail from the feed points to the
cells. The chip's own drop from its pads to the TopMetal2 straps comes on
top of that, because the drops of the levels add, so the chip budgets its
grid to the remainder of its total.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Requirement
   * - ``clk``
     - 8.51 ns in ``func``, 40 ns in ``shift``
   * - ``cpu_clk``
     - 25 ns in ``func``, 40 ns in ``shift``, asynchronous to ``clk``
   * - ``rst_n``
     - asserted asynchronously, low for at least 4 ``clk`` cycles with
       ``clk`` running
   * - ``cpu_rst_n``
     - asserted asynchronously, low for at least 4 ``cpu_clk`` cycles with
       ``cpu_clk`` running
   * - ``scan_mode``, ``scan_en``
     - held low in functional operation

The two clocks need no phase relation. The block synchronizes every crossing
itself, so the chip treats ``clk`` and ``cpu_clk`` as asynchronous.

Port timing
-----------

Port budgets are given as delays outside the block, counted from the mean
clock arrival at the block's registers, with a driver of sg13g2_buf_4 and a
load of 10 fF:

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
   * - ``scan_*`` in ``shift``
     - 20 ns

Scan
----

Every flop is a scan flop. There are eight chains, stitched by location:
chains 0 to 6 on ``clk`` and chain 7 on ``cpu_clk``. In ``shift`` both clocks
run at 40 ns with ``scan_en`` and ``scan_mode`` high. ``scan_mode`` also
bypasses the reset synchronizers, so the resets are controlled from their
pins during test.
