Candytuft-MF interface
======================

Candytuft-MF takes beam blocks on a 32-bit AXI4-Stream, reports detections on
a 64-bit AXI4-Stream, and is set up by the control processor through a
request/acknowledge register port. This page gives everything that can be
seen at the ports, with the outcome wherever two requests meet on one address
or resource. The arithmetic behind each detection is in the specification and
in the reference model, which the block matches bit for bit.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Use
   * - ``clk``
     - in
     - 1
     -
     - core clock, 8.51 ns
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``cpu_clk``
     - in
     - 1
     -
     - register-port clock, 25 ns, asynchronous to ``clk``
   * - ``cpu_rst_n``
     - in
     - 1
     - async
     - register-port reset, active low
   * - ``s_axis_tdata``
     - in
     - 32
     - clk
     - sample, I in [15:0], Q in [31:16], Q1.15
   * - ``s_axis_tuser``
     - in
     - 3
     - clk
     - beam number, 0 to 7
   * - ``s_axis_tlast``
     - in
     - 1
     - clk
     - set on each block's 256th sample
   * - ``s_axis_tvalid``
     - in
     - 1
     - clk
     -
   * - ``s_axis_tready``
     - out
     - 1
     - clk
     - from a flop
   * - ``m_axis_tdata``
     - out
     - 64
     - clk
     - one detection
   * - ``m_axis_tlast``
     - out
     - 1
     - clk
     - last beat of a block's report
   * - ``m_axis_tvalid``
     - out
     - 1
     - clk
     -
   * - ``m_axis_tready``
     - in
     - 1
     - clk
     -
   * - ``reg_req``
     - in
     - 1
     - cpu_clk
     - request, held until acknowledged
   * - ``reg_we``
     - in
     - 1
     - cpu_clk
     - 1 for a write
   * - ``reg_addr``
     - in
     - 8
     - cpu_clk
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - cpu_clk
     -
   * - ``reg_ack``
     - out
     - 1
     - cpu_clk
     - one cycle, read data valid with it
   * - ``reg_rdata``
     - out
     - 32
     - cpu_clk
     -
   * - ``scan_mode``
     - in
     - 1
     - static
     - test mode, bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - scan
     - shift enable
   * - ``scan_in``
     - in
     - 8
     - scan
     - chains 0 to 6 on ``clk``, chain 7 on ``cpu_clk``
   * - ``scan_out``
     - out
     - 8
     - scan
     - low in the RTL, stitched in the layout

In normal operation ``scan_mode`` and ``scan_en`` are held low. In scan
test ``scan_mode`` is held high, and ``scan_en`` is high while the chains
shift and low for a capture cycle.

Beam input
----------

A beat moves when TVALID and TREADY are both high at a rising edge of
``clk``. A block is the run of beats from the first beat after a TLAST (or
after a core reset) up to and including the next TLAST. The first beat's
TUSER gives the block's beam; TUSER of later beats is ignored. A block is
processed when it has exactly 256 beats.

.. list-table:: Framing
   :header-rows: 1

   * - Input
     - Outcome
   * - TLAST on beat 256
     - the block is processed
   * - TLAST on beat 1 to 255
     - the block is discarded with no report, the beam loses its history,
       and STATUS.FRAMING is set; the next beat starts a new block
   * - no TLAST on beat 256
     - the block is discarded in the same way, and every beat up to and
       including the next TLAST is accepted and dropped

A beam's history is its previous block's 256 samples. A beam without
history (after a core reset or a discarded block) correlates its next block
against zeros as the old half.

TREADY comes from a flop. It is low while the core is in reset, while
CONTROL.ENABLE is 0, when the FIFO could otherwise overflow, and when the
next beat could start a block and no settings slot is free. Clearing ENABLE
only holds TREADY low: every block already begun is processed and reported, a
partial one once the rest of its beats has been accepted. The FIFO holds 8
beats and counts every beat already accepted but not yet stored, so a source
that keeps TVALID high into a full block loses no beat and fills the FIFO
completely. At full load the block accepts one 256-beat block every 5,531
cycles.

The cycle on which the settings slot rule drops TREADY is not fixed, because
it depends on when a report leaves pairing, which the ports do not show. Count
blocks in the order their first beats are accepted, discarded blocks
included. What is guaranteed:

- The rule holds the first beat of block *n* back until block *n* − 3 has
  left pairing, and no longer (a discarded block leaves when the loader
  drops it). A processed
  block has left pairing at the latest in the cycle in which the last beat
  of its report is taken at ``m_axis``.
- From the first beat of a block up to its last, the rule never holds TREADY
  low for two cycles in a row.

So after the last beat of block *n*, while the forward engine still works on
it, a source that keeps TVALID high has exactly 8 beats of block *n* + 1
accepted once the report of block *n* − 2 has been taken in full.
Backpressure on ``m_axis`` can only delay that moment.

Detection output
----------------

Each processed block gives one report: a beat for each pair, then TLAST on
its last beat, or a single empty beat with TLAST when the block has no pair.
Reports leave in the order the blocks arrived. The output is a two-entry
register slice, and a low TREADY stalls the block without losing anything.

.. list-table:: ``m_axis_tdata``
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [9:0]
     - RANGE_SUM
     - u + d, the sum of the up and down lags (twice the midpoint), 14 to 529
   * - [14:10]
     - LAG_DIFF
     - u − d, signed, −15 to 15
   * - [35:15]
     - DOPPLER
     - (u − d) × DOPPLER_SCALE, signed 21 bits
   * - [38:36]
     - BEAM
     - the block's beam
   * - [39]
     - WAVEFORM
     - the block's waveform, 0 HFM, 1 LFM
   * - [40]
     - EDGE
     - RANGE_SUM is 14, 15, 528 or 529; the same echo can also appear in the
       neighbouring block
   * - [41]
     - EMPTY
     - the block has no pair; only BEAM and WAVEFORM are valid
   * - [63:42]
     -
     - zero

Lag *n* is the replica starting at sample *n* of the 512 samples made of the
previous block (0 to 255) and this block (256 to 511). A block owns the range
sums 16 to 527. An echo at a block boundary can be reported by both blocks,
with or without EDGE, because the two blocks can place its peaks one lag
apart. The tracker takes reports of consecutive blocks of one beam whose range
sums differ by at most 2, after the shift by 512, as one echo. Pairs are
reported in the order of the up peaks, strongest first.

Register port
-------------

The processor drives ``reg_addr``, ``reg_we`` and ``reg_wdata`` and raises
``reg_req``, and holds all four until ``reg_ack``. ``reg_ack`` is high for one
``cpu_clk`` cycle, with ``reg_rdata`` valid in that cycle for a read. The
processor drops ``reg_req`` in the cycle after the acknowledge at the
earliest. A new request may be raised at any time after that, and it is taken
when the previous access has fully returned to idle, so requests never
overlap. An ordinary access takes about 8 ``cpu_clk`` cycles. ``cpu_clk`` may
stop between accesses, after ``reg_ack`` with ``reg_req`` low.

.. list-table:: Registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
     - Reset
   * - 0x00
     - CONTROL
     - R/W
     - [0] ENABLE, [1] WAVEFORM (0 HFM, 1 LFM)
     - 0
   * - 0x01
     - THRESHOLD
     - R/W
     - [23:0] MANTISSA, [30:24] EXPONENT
     - 0
   * - 0x02
     - PAIR_WINDOW
     - R/W
     - [3:0] lags, 0 to 15
     - 0
   * - 0x03
     - DOPPLER_SCALE
     - R/W
     - [15:0] signed
     - 0
   * - 0x04
     - REPLICA_ADDR
     - R/W
     - [8:0] BIN, [9] BANK (0 HFM, 1 LFM)
     - 0
   * - 0x05
     - REPLICA_DATA_LO
     - R/W
     - up-sweep bin, I in [15:0], Q in [31:16]
     - none
   * - 0x06
     - REPLICA_DATA_HI
     - R/W
     - down-sweep bin, I in [15:0], Q in [31:16]
     - none
   * - 0x07
     - STATUS
     - R, W1C
     - [0] FRAMING, [1] REFUSED, [2] ADDRESS_LOST, [3] ACTIVE
     - 0b0100

Bits not listed read as 0 and ignore writes. Other addresses read as 0,
ignore writes, and are acknowledged as usual. Every register is in the
``clk`` domain and returns to its reset value on a core reset.

STATUS.FRAMING is set by a discarded block and STATUS.REFUSED by a refused
replica write; both are cleared by writing 1. STATUS.ADDRESS_LOST is 1 from a
core reset until REPLICA_ADDR is written. Only that write clears it, and a
write to STATUS leaves it unchanged whatever bit 2 holds. STATUS.ACTIVE is 1
while any block is in flight, from its first beat until its report has left
pairing, or until the loader discards it at its bad beat (beat 256 for a block
without TLAST, so the beats dropped after it belong to no block).

Per-block settings
~~~~~~~~~~~~~~~~~~

A block takes CONTROL.WAVEFORM, THRESHOLD, PAIR_WINDOW and DOPPLER_SCALE as
they stand in the ``clk`` cycle after its first beat is accepted, and keeps
them to the end of its report. A write changes only blocks whose first beat
comes later. A write acknowledged before a block's first beat is presented
is always in force for that block, because the ``clk`` side performs the
access before the acknowledge starts back.

Replica bank access
~~~~~~~~~~~~~~~~~~~

A 64-bit replica word is written in two steps: REPLICA_DATA_LO is staged,
then a write of REPLICA_DATA_HI writes the whole word at REPLICA_ADDR and
increments BIN (511 wraps to 0). A read of REPLICA_DATA_LO reads the word at
REPLICA_ADDR and returns its low half. A read never changes the staged half,
and a refused write keeps it. A read of REPLICA_DATA_HI returns the high half
of the word last read through REPLICA_DATA_LO (unknown before the first such
read) and increments BIN.

A write of REPLICA_DATA_HI is refused, and acknowledged at once without
changing the bank or the address, when

- REPLICA_ADDR has not been written since the last core reset (ADDRESS_LOST),
- CONTROL.ENABLE is 1 and CONTROL.WAVEFORM selects the addressed bank, or
- a block in flight has selected the addressed bank and has not finished its
  product pass.

A refused write sets STATUS.REFUSED. Writes therefore never wait. A read of
REPLICA_DATA_LO waits while the product pass is reading the addressed bank,
at most 522 ``clk`` cycles. To change a waveform while blocks are arriving,
software selects the other waveform, waits until no block in flight has the
old one (STATUS.ACTIVE low, or 2 × 5,531 cycles after the select write while
``m_axis_tready`` stays high), then reloads the bank, checking STATUS.REFUSED
after each REPLICA_DATA_HI write and repeating a refused write.

Outcomes where requests meet
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Setting written while blocks are in flight
     - each block keeps the settings copied at its first beat
   * - Replica write to the bank that a product pass is reading
     - refused (the block in flight selected it)
   * - Replica write to the other bank during a product pass
     - performed at once
   * - Replica read of the bank that a product pass is reading
     - waits until the pass ends, then performed
   * - Replica write to the selected bank while enabled
     - refused
   * - Register access while the core is in reset
     - waits and is performed after the core reset ends
   * - Core reset while an access is in progress
     - the access is performed before the reset, after it, or both, and is
       acknowledged once (a replica data write performed after the reset
       meets ADDRESS_LOST and is refused)
   * - Register-port reset while an access is in progress
     - the access is performed once or not at all and is never acknowledged
       once the port is in reset; an acknowledge before then completes the
       access. The next request waits until the ``clk`` side is idle
   * - Core reset while a block streams in
     - the partial block is lost; after the reset the rest of the stream
       up to TLAST is a short block and is discarded
   * - Core reset while a report is leaving
     - ``m_axis_tvalid`` falls, the rest of the report is lost

Resets
------

``rst_n`` and ``cpu_rst_n`` are asserted asynchronously and must stay low for
at least 4 cycles of their own clock, with that clock running. Each domain is
in reset from the second rising edge of its clock after the reset falls until
the second rising edge after it rises. While the core is in reset
``s_axis_tready`` and ``m_axis_tvalid`` are low. While the register port is in
reset ``reg_ack`` is low and no request is taken. A reset of one domain leaves
the other running. Replica contents survive both resets.

Typical start
-------------

1. Write REPLICA_ADDR = 0, then 512 pairs of REPLICA_DATA_LO and
   REPLICA_DATA_HI for the HFM bank; the same with BANK = 1 for LFM.
2. Write THRESHOLD, PAIR_WINDOW and DOPPLER_SCALE.
3. Write CONTROL with ENABLE = 1 and the waveform.
4. Start the beam stream.
