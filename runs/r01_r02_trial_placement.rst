Trial placement (r01, r02)
==========================

The first synthesis of the full RTL at PEAK_DEPTH 8 gave 39,074 cells
(buffers and ties included) against the planned 32,000. The engines are the
main difference: 11,899 and 12,568 cells against 8,000 each in the plan. Each
engine has four 17×8-split multipliers, five registered stages of 34-bit
data and, in the inverse engine, the 608-flop edge buffer. PEAK_DEPTH moves
the count by about 600 cells per entry over both lists and pairing, so depth
4, the lowest allowed, is the value nearest the plan. Run r02 is the same flow
at depth 4.

.. list-table:: Cells by unit from synthesis
   :header-rows: 1

   * - Unit
     - r01 (depth 8)
     - r02 (depth 4)
     - Plan
   * - Forward engine
     - 11,899
     - 11,766
     - 8,000
   * - Inverse engine
     - 12,568
     - 12,572
     - 8,000
   * - Detector
     - 7,806
     - 5,828
     - 5,500
   * - Pairing and output slice
     - 2,750
     - 1,865
     - 2,500
   * - Input buffer and loader
     - 1,624
     - 1,624
     - 2,500
   * - Register port, replica access
     - 1,421
     - 1,422
     - 3,000
   * - Top (SRAM pin and read flops, macros, synchronizers)
     - 1,006
     - 1,006
     - 2,500 with hold cells
   * - Total
     - 39,074
     - 36,083 (33,886 without buffers and ties)
     - about 32,000

At placement r01 met setup at the slow corner with ideal clocks (WNS
+0.104 ns in the forward engine's partial products), and its global route
estimate showed no overflow but −0.45 ns, TNS −3.20 ns. r02 placed with WNS
+0.376 ns and no negative slack. The worst paths by unit in r02:

.. code-block:: text

   u_forward_engine          0.376  u_forward_engine/butterfly.real_cos_low[23]
   u_inverse_engine          0.506  u_inverse_engine/butterfly.real_cos_high[23]
   inverse_bank1             0.724  inverse_bank1.write_data_q[26]
   replica_hfm               0.897  replica_hfm.rd_data[1]
   overlap0                  1.079  overlap0.rd_data[63]

The 512-word SRAM read paths (DOUT to the read register) keep 0.90 to
1.08 ns, and the 256-word ones 1.78 to 2.36 ns. The core is 2,118.2 ×
1,402.4 µm at 55.5% utilization after placement, because it is sized from
the synthesized area and placement adds tie cells for the scan flops' reset
pins, the scan-enable tree and port buffers. The outline is fixed from the
placed area at RTL freeze.

Not run at this stage: clock tree, hold, routing, DRC. The slack above uses
ideal clocks.

.. image:: images/r01_trial_placement.png
