Candytuft-MF specification
==========================

Candytuft-MF is the replica correlator for one quarter of a 32-beam sonar
receiver. It takes blocks of 256 complex samples for each of its 8 beams,
correlates every block against the up-sweep and down-sweep replicas of the
selected waveform (HFM or LFM) by overlap-save fast convolution, and reports
pairs of up and down peaks as range and Doppler. The block is ``candytuft_mf``,
hardened flat in IHP SG13G2 with eight SRAM macros and about 32,000 standard
cells, and it runs at 117.5 MHz (8.51 ns) at the slow corner.

This document is the plan for the RTL, the reference model and the layout.
What software and the neighbouring blocks see at the ports is in the
interface description, which is the document to verify from. The Python
reference model defines every bit of the
arithmetic described below, and the RTL matches it exactly.

Data flow
---------

A block of beam *b* is the 256 samples that end with TLAST. The block is
correlated together with the previous 256 samples of the same beam, so the
transform runs over 512 samples, the old half first.

.. code-block:: text

   s_axis --> input buffer --> loader --> forward engine --> product pass
                                 |  ^       (FFT, 9 passes)   |        |
                        overlap store                   replica bank   |
                                                                       v
   m_axis <-- output <-- pairing <-- detector <-- inverse engine (IFFT,
                                     (up, down)    up sweep, down sweep)

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Operation
   * - Input buffer
     - Capture register at the pins, then an 8-entry FIFO. TREADY comes from a
       flop and falls at an inclusive almost-full threshold. Allocates a
       settings slot to each block at its first beat.
   * - Loader
     - Checks framing, reads the beam's old sample and writes the new one in
       the overlap store, and streams the pairs (old *n*, new *n*) into the
       forward engine's first pass.
   * - Forward engine
     - 512-point radix-2 decimation-in-frequency FFT, in place, one
       butterfly per cycle. Its first pass runs as the samples arrive.
   * - Product pass
     - One pass of 512 cycles over the spectrum with the selected replica
       word. The inverse engine's multiplier forms X·conj(U) into the
       inverse RAM, and the forward engine's multiplier forms X·conj(D) back
       into the forward RAM.
   * - Inverse engine
     - 512-point radix-2 decimation-in-time inverse FFT, up sweep then down
       sweep. The last pass of each sweep streams lags 0 to 274 to the
       detector instead of writing them back.
   * - Detector
     - Squared magnitude, threshold, local maxima, and a sorted peak list of
       ``PEAK_DEPTH`` entries for each sweep.
   * - Pairing
     - Matches up and down peaks, computes range and Doppler and keeps the
       pairs that the block owns.
   * - Output
     - Two-entry register slice on ``m_axis``.
   * - Register port
     - Request/acknowledge port on ``cpu_clk`` with a crossing into ``clk``,
       the register file, the settings slots and replica access.

Blocks flow through the units in order. At full load two or three blocks are
in flight: one in the inverse engine and back end, one in the forward engine,
and the next one waiting in the input FIFO.

Numbers
-------

Samples, twiddles and replica bins are Q1.15 complex values, 16-bit real part
in bits [15:0] and imaginary part in [31:16]. Working data is 16-bit block
floating point. A block exponent *e* means that the stored integer *v*
represents *v*·2^\ *e* in the units of the input.

Rounding
~~~~~~~~

Every scaling uses ``rshift(x, n)``: *x*/2^\ *n* rounded to the nearest
integer, ties to even. For example ``rshift(6, 2) = 2`` (1.5 goes to 2),
``rshift(10, 2) = 2`` (2.5 goes to 2) and ``rshift(-6, 2) = -2``. With the
shift rule below, no result of any pass can leave the 16-bit range. The RTL
computes one bit wider and the bench asserts that this bit is never needed.

Twiddles
~~~~~~~~

Twiddle *k* (0 to 255) is a pair (c\ :sub:`k`, s\ :sub:`k`) of 16-bit values.
For k < 128, c\ :sub:`k` = sat(rne(cos(2πk/512)·32768)) and
s\ :sub:`k` = sat(rne(sin(2πk/512)·32768)), where rne rounds to nearest with
ties to even and sat clamps to [−32768, 32767]. For k ≥ 128,
c\ :sub:`k` = −s\ :sub:`k−128` and s\ :sub:`k` = c\ :sub:`k−128`. So
c\ :sub:`0` = s\ :sub:`128` = 32767. The table of 128 pairs is generated from
the model into ``rtl/mf_twiddle_rom.sv``. The forward transform multiplies by
W\ :sup:`k` = c\ :sub:`k` − j·s\ :sub:`k`, the inverse by its conjugate.

Butterflies
~~~~~~~~~~~

With inputs *a* and *b*, twiddle (c, s) and pass shift *sh*:

.. list-table::
   :header-rows: 1

   * - Butterfly
     - Upper output
     - Lower output
   * - Forward (DIF)
     - ``rshift(a + b, sh)``
     - with d = a − b: ``rshift(dr·c + di·s, 15+sh)``,
       ``rshift(di·c − dr·s, 15+sh)``
   * - Inverse (DIT)
     - with t = (br·c − bi·s, bi·c + br·s): ``rshift(a·32768 + t, 15+sh)``
     - ``rshift(a·32768 − t, 15+sh)``
   * - Product
     - X·conj(U): ``rshift(xr·ur + xi·ui, 15+sh)``,
       ``rshift(xi·ur − xr·ui, 15+sh)``
     -

Every product and sum is exact before the single rounding. In the forward
engine the product pass is the forward butterfly's lower half with d = X and
(c, s) = (ur, ui). The inverse engine feeds the same bin to its multiplier, which
always forms x·(c − j·s), and takes X·conj(U) as the upper output of its
butterfly with a = 0 and b = X. That is the same value bit for bit, so
neither multiplier needs an extra mode.

Pass order and addresses
~~~~~~~~~~~~~~~~~~~~~~~~

A pass has 256 butterflies, numbered *j* = 0 to 255 and issued in that order.
``insert0(j, q)`` inserts a zero bit into *j* at bit position *q*.

.. list-table::
   :header-rows: 1

   * - Transform
     - Pass *p*
     - Upper index *i*
     - Lower index
     - Twiddle *k*
   * - Forward (DIF)
     - 0 to 8, span h = 256 >> p
     - ``insert0(j, 8−p)``
     - i + h
     - (i mod h)·2^p
   * - Inverse (DIT)
     - 0 to 8, span h = 1 << p
     - ``insert0(j, p)``
     - i + h
     - (i mod h)·2^(8−p)

The forward transform takes samples in natural order (index *n* holds old
sample *n* for n < 256 and new sample *n* − 256 above) and leaves bin *f* at
index ``bitrev9(f)``. The product pass runs over storage index *i* = 0 to 511,
reads the replica at address ``bitrev9(i)`` (the replica bank holds bins in
natural order) and writes both products at index *i*. The inverse transform
then takes its input in bit-reversed order and leaves lag *n* at index *n*.

Each 9-bit index *i* is stored in bank ``parity(i)`` (the XOR of its bits) at
address ``i[7:0]``. The two operands of any radix-2 butterfly differ in one
index bit, so they lie in different banks, and one butterfly per cycle needs
one read and one write on each bank.

Block floating point
~~~~~~~~~~~~~~~~~~~~

Each pass records the class of the largest component it writes: class 2 if
any real or imaginary part has \|v\| ≥ 16384, class 1 if any has
\|v\| ≥ 8192, else class 0. The next pass uses the recorded class as its
shift. Class 0 data (\|v\| ≤ 8191) grows at most to 8191·(1 + √2) = 19,775
through a butterfly, so no shift is needed, and the same margin holds for
classes 1 and 2 after their shift.

.. list-table:: Shift of each pass
   :header-rows: 1

   * - Pass
     - Shift
   * - Forward pass 0
     - 2, fixed, because it runs while the samples arrive and (a − b)·W
       reaches 2.83 times full scale
   * - Forward passes 1 to 8
     - class of the previous forward pass
   * - Product pass
     - class of forward pass 8
   * - Up sweep pass 0
     - class of the up products
   * - Down sweep pass 0
     - class of the down products
   * - Sweep passes 1 to 8
     - class of the same sweep's previous pass

The exponents add up: e\ :sub:`f` is the sum of the nine forward shifts,
e\ :sub:`p` = e\ :sub:`f` + product shift, and each sweep's exponent is
e\ :sub:`p` plus the sum of its nine shifts. The largest exponent is
2 + 16 + 2 + 18 = 38, so exponents are 6 bits.

Magnitude and threshold
~~~~~~~~~~~~~~~~~~~~~~~

The magnitude of lag *n* is m = yr² + yi², an unsigned 32-bit value (at most
2\ :sup:`31`), worth m·2^(2e). The threshold register holds a 24-bit mantissa
*tm* and a 7-bit exponent *te*, worth tm·2^te in the same units (a full-scale
real output at e = 0 has m = 2\ :sup:`30`). A lag passes the threshold when
m·2^(2e) > tm·2^te. The detector compares exactly with one effective
threshold per sweep, q = 2e − te:

- q ≥ 0: m > (tm >> q), with tm >> q = 0 for q ≥ 24.
- q < 0: m > tm·2^(−q), and nothing passes when tm·2^(−q) ≥ 2\ :sup:`32`.

So one absolute threshold gives the same decisions whatever exponent a block
reaches.

Detection
---------

Window and edges
~~~~~~~~~~~~~~~~

Lag *n* of a block is the correlation with the replica starting at sample
*n* of the 512 (old half first). Consecutive blocks of a beam start 256
samples apart, so lag *n* of block *t* is lag *n* − 256 of block *t* + 1.
Lags up to 274 are free of wrap-around for replicas of up to 238 samples,
which is the longest replica allowed.

The last inverse pass gives lags 0 to 255 as the upper outputs of its
butterflies 0 to 255, and lags 256 to 274 as the lower outputs of
butterflies 0 to 18. Those 19 values are held in an edge buffer and sent
after lag 255, so the detector sees lags 0 to 274 in order.

Lag *n* is a candidate when 1 ≤ n ≤ 273, m[n] > m[n−1], m[n] ≥ m[n+1], and
m[n] passes the threshold. Lags 0 and 274 serve only as neighbours. Two
neighbouring lags are never both candidates, so the list sees at most one
candidate every other cycle.

Peak list
~~~~~~~~~

Each sweep keeps a list of up to ``PEAK_DEPTH`` (lag, magnitude) entries in
descending magnitude. A candidate goes after every entry of equal or greater
magnitude, so ties keep the earlier lag first, and the last entry falls off
a full list. The list is cleared when its sweep starts, which waits until
pairing has read the previous block's lists.

Pairing and ownership
~~~~~~~~~~~~~~~~~~~~~

Let *u* be an up-list lag, *d* a down-list lag, s = u + d and w the pair
window (0 to 15). A pair is allowed when \|u − d\| ≤ w and 14 ≤ s ≤ 529.
Pairing walks the up list in order. For each up entry it takes the first down
entry, in list order, that is allowed and not yet taken, and marks it taken.
Each pair is one output beat with range sum s, lag difference u − d and
Doppler (u − d)·scale, where scale is the block's signed 16-bit Doppler scale.

A block owns the sums 16 to 527. Both peaks of an owned pair lie in lags 1 to
271, and sum *s* of block *t* is sum *s* − 512 of block *t* + 1. An echo at
a block boundary can still be reported by both blocks, with or without the
edge flag, because the two blocks have different exponents and rounding and
can place its peaks one lag apart. Pairs with sums 14, 15, 528 or 529 are
therefore reported too, with the edge flag set, and the tracker takes reports
of consecutive blocks of one beam whose range sums differ by at most 2, after
the shift by 512, as one echo. A block with no pair sends one empty beat.

Pairing handles one up entry per cycle and compares it with every down entry
at once, so it takes ``PEAK_DEPTH`` cycles plus the output beats.

Settings per block
------------------

Waveform select, threshold, pair window and Doppler scale are copied into a
settings slot in the cycle after a block's first beat is accepted at
``s_axis``, together with the block's beam number. The slot travels with the
block as a 2-bit index and is freed when the block's last beat leaves pairing
or when the loader discards the block. There are three slots, because the
next block's first beat can be accepted while one block is in the inverse
engine and one in the forward engine. Slots are allocated in turn, and the
input buffer holds TREADY low when the next beat could start a block and the
next slot is not free. The input buffer cannot know in advance which beat
carries TLAST, so at full load TREADY drops for one cycle after a block's
last beat while the slot after next is still in use. This costs no
throughput, because a fourth block cannot reach the FIFO before the oldest
has finished.

Schedule and budgets
--------------------

A pass takes 256 cycles (512 for the product pass) from its first read
request to its last, plus a drain of L = 8 cycles until its last write
request. Both engines use the same butterfly pipeline, counted from the read
request:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - 0
     - read request into the wrapper's pin flops, twiddle index register
   * - 1
     - SRAM access
   * - 2
     - read data captured at DOUT, twiddle ROM output register
   * - 3
     - operand registers (a + b and a − b for the forward form)
   * - 4
     - 17×8 partial products
   * - 5
     - their sums, the exact complex product
   * - 6
     - add and subtract at 2^15 scale
   * - 7
     - rounding by 15 + sh into the 16-bit result register
   * - 8
     - write request, class tracker, lag register

A pass starts only after the previous one has issued its last write, because
its shift needs the previous class. Pass 0 drains in 6 cycles, because the
loader's pairs enter at the operand stage. The forward RAM is busy for the
load with pass 0, eight passes, the product pass, the whole up sweep (the
down products wait in it) and the reads of the first down pass, after which
the next block may start loading:

.. list-table::
   :header-rows: 1

   * - Span
     - Cycles
     - At L = 8
   * - Forward RAM busy per block
     - 19·256 + 512 + 18·L + 7
     - 5,527
   * - Block interval at full load
     - forward RAM busy + 4
     - 5,531 (limit 6,000)
   * - Inverse engine busy per block
     - 512 + 18·256 + 19·L + about 20
     - about 5,290
   * - Last sample to last detection
     - L + 8·(256 + L) + (512 + L) + 17·(256 + L) + 275 + PEAK_DEPTH + about 15
     - about 7,420 (limit 9,000)

The bench measures a block interval of 5,531 cycles, as derived, and a
largest latency of 7,430 cycles at PEAK_DEPTH 4 (run ``signoff-bench2`` in the run table).

The forward RAM is the bottleneck. The loader takes a block's first beat only
once the forward engine is idle, and the first pair reaches the engine 4
cycles later, through the loader's three stages and its output register. The
block interval at full load is therefore the busy time plus 4 cycles. The
inverse engine starts a block's product pass only when
pairing has finished the previous block, so backpressure on ``m_axis`` stops
pairing, then the inverse engine, then the forward engine, then the loader,
and the input FIFO fills and TREADY falls. Nothing is dropped. Without
backpressure pairing finishes well before the next product pass, so the
interlock costs no throughput.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Use
   * - ``overlap0``, ``overlap1``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - beams 0 to 3 and 4 to 7, address beam[1:0]·128 + n[7:1], sample *n*
       in bits [31:0] for even *n* and [63:32] for odd *n*
   * - ``replica_hfm``, ``replica_lfm``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - bin *f* at address *f*, up-sweep bin in [31:0], down-sweep bin in
       [63:32]
   * - ``forward_bank0``, ``forward_bank1``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - forward working data, port A reads, port B writes
   * - ``inverse_bank0``, ``inverse_bank1``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - inverse working data, port A reads, port B writes

Each macro sits behind a wrapper (``mf_sram_1p_512x64``,
``mf_sram_2p_256x32``). The wrapper's control, address and data inputs come
straight from flops, and read data is captured in a register at the DOUT
pins with no logic in between. Byte masks are tied high, BIST inputs low,
A_DLY and B_DLY high. MEN is low in every cycle without an access. The MEN,
WEN and REN flops have a synchronous reset and the address and data flops
have none, so a reset never cuts an access short and never changes an
address under a write.

The loader reads a word of the overlap store when an even sample arrives and
writes the word with both new samples after the odd one, so the single port
keeps up with one sample per cycle. A beam whose history is not valid
supplies zeros as its old half. History becomes valid when a block of that
beam is accepted whole and is cleared by a discarded block and by a core
reset.

Replica words are written and read through the register port. The product
pass has priority on the bank it reads, so a register read of that bank waits
at most one product pass (512 + L cycles). Writes never wait: a write that
could change bins of a block in flight is refused, as the interface
description states.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 8.51 ns
     - everything but the processor side of the register port
   * - ``cpu_clk``
     - 25 ns, asynchronous to ``clk``
     - processor side of the register port, about 80 flops

The only crossings are the register port's request and acknowledge levels
with their held address, data and read data, the busy level, and the two
resets. Each reset goes through its own two-flop synchronizer that
synchronizes both edges, so every flop of a domain sees reset asserted and
released on the same clock edge. ``scan_mode`` bypasses both synchronizers.

A core reset (``rst_n``) returns the ``clk`` domain to idle: the FIFO and all
blocks in flight are dropped, the registers return to their reset values
(the block is disabled), every beam loses its history, and the replica
address is marked lost. Replica contents survive, because no SRAM access
starts during reset and an access already issued completes. The ``cpu_clk``
side keeps running and holds an access until the core can take it.

A register-port reset (``cpu_rst_n``) returns the ``cpu_clk`` side to idle.
An access that was in progress is either completed once or not at all, and
is never acknowledged once the port is in reset. An acknowledge in the cycles
between the fall of ``cpu_rst_n`` and the port entering reset completes the
access. After the reset the ``cpu_clk`` side takes no request
until the ``clk`` side's busy level is low, so a late acknowledge can never
complete a later access.

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Derivation
   * - ``rst_n``
     - 4 ``clk`` cycles
     - one cycle to be sampled, two synchronizer stages, one cycle of margin
   * - ``cpu_rst_n``
     - 4 ``cpu_clk`` cycles
     - the dropped request must reach the ``clk`` side (3 ``clk`` cycles,
       about 1.1 ``cpu_clk`` cycles) and the busy level must come back
       through two ``cpu_clk`` stages before the side leaves reset

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Static inputs
   * - ``func``
     - ``clk`` 8.51 ns, ``cpu_clk`` 25 ns
     - ``scan_en`` = 0, ``scan_mode`` = 0
   * - ``shift``
     - both 40 ns (25 MHz)
     - ``scan_mode`` = 1, ``scan_en`` driven by the tester

Every flop is a scan flop. Eight chains are stitched after global
placement: chains 0 to 6 on ``clk`` and chain 7 on ``cpu_clk``, so no chain
crosses domains. The ``clk`` flops are cut into seven runs of equal length
from west to east. Within a chain the flops follow their clock gates, coarse
gate first and then fine gate, and their placement under each gate. Where
the gate changes, a lockup latch (sg13g2_dllrq_1, transparent while the
launching gate's clock is low) holds the bit, so the next group takes it half
a shift period later and the skew between gated branches needs no hold cells
on scan data. A synchronizer's first stage shifts straight into its own
second stage, and no chain ends on a first stage. The clock gates take
``scan_en`` as their test enable, so every register shifts in ``shift``.

In ``shift`` the tester raises ``scan_en`` to shift and lowers it for the
capture cycles, so it is timed like any data input of that mode, against
both clocks with the budget of 0 to 20 ns after the mean clock arrival. Its
buffer tree reaches every SE and SCE pin, and every scan flop then lies on a
port path, so the port skew of ``shift`` covers the spread of the whole
``clk`` tree (limit 1.2 ns, 3% of the period). The flow repairs the tree's
hold while it frees ``scan_en`` in each repair step, with the same minimum
delay from the mean arrival, because a register clocked later than the mean
by more than the tree's delay would otherwise miss hold. Its setup needs
the shift period and is left to the ``shift`` sign-off.

Power plan
----------

Every register bank of more than a few bits sits behind an RTL clock gate
(``mf_clock_gate``, a wrapper around sg13g2_slgcp_1 with ``scan_en`` on SCE),
enabled by the valid bit of the stage before it. Above these fine gates,
each large unit has one coarse gate (``coarse_gate``) at the head of its
clock branch, so that in idle neither the unit's trunk nor its control
flops are clocked. The tree from the ``clk`` pin is then:

.. list-table::
   :header-rows: 1

   * - Level
     - Contents
     - Clocked
   * - Root
     - always-on buffers from the pin to the coarse gates, the always-on
       flops and the SRAM clock buffers
     - every cycle
   * - Coarse gates
     - forward engine, inverse engine, detector, loader, and pairing with
       the output slice
     - every cycle at their input, while the unit is busy at their output
   * - Unit trunks
     - buffers from a coarse gate to the unit's fine gates and control flops
     - while the unit is busy
   * - Fine gates
     - one per register bank
     - while the unit is busy, at their output only for a valid operation
   * - Leaves
     - buffers and balance cells behind a fine gate
     - for a valid operation only

A coarse gate is open in every cycle in which a flop below it could change,
so its enable is the OR of the unit's busy state and of every signal that
its next-state logic reacts to while it is idle: its own pulses and hand-off
flags that still need an edge (pairing's ``free_valid``, the forward
engine's ``product_done_valid``), wake-ups from other units (``load_valid``
and ``load_abort``, ``product_start``, ``down_start``, ``lag_valid``,
``pair_start``, pairing's done pulse to the detector), the input FIFO's
non-empty flag with ``forward_idle`` for the loader, and the output slice's
two valid flags for pairing, which keep the gate open while ``m_axis`` holds
a word back. Every term is a flop output or a decode of flop outputs. Most
are flops of the unit itself or of its neighbour, but ``product_start`` and
``down_start`` decode the states of two or three units, and these set the
shortest enable paths (see the run records). A few
terms, such as the pipeline valids of an idle engine, are low in every state
the design reaches. We keep them so that the enable holds from any state,
which lets one-cycle proofs settle it. Every fine enable below a coarse gate
is low whenever the coarse enable is low.

The forward engine counts LOAD, FLUSH, READ, DRAIN and DOWN_READ as busy, so
its gate is closed while it waits for the inverse engine and during the up
sweep, whose nine passes take about 2,376 of the 5,531 cycles of each block
at full load. Both engines take
``product_start`` into their enables, so they open on the same edge of the
product pass.

These flops stay on the root, because they must see every edge or are too
few to pay for a gate:

.. list-table::
   :header-rows: 1

   * - Group
     - Reason
   * - Input buffer capture register, FIFO count and pointers, block
       start and ``s_axis_tready`` (46 flops; the FIFO entries sit behind
       fine gates)
     - a beat can arrive in any cycle, and its enable cannot come from
       ``s_axis_tvalid`` in the same cycle
   * - Synchronizers and reset synchronizers
     - they sample asynchronous inputs in every cycle
   * - SRAM wrapper pin flops
     - their clock branch leads the registers to meet the SRAM read path,
       and they are gated by their own fine gates
   * - Register file (``mf_reg_core``, ``mf_reg_cpu``)
     - the register port and the slot bookkeeping act in any cycle, behind
       fine gates of their own
   * - Replica access
     - 9 flops and no fine gate, less than a coarse gate and its enable cost

Each unit asserts on the free-running clock that with its coarse enable and
``scan_en`` low, every fine enable below is low and every flop clocked
directly by the gate keeps its value. The twelve bench runs check this in
every cycle, and the coarse gate proof (``make coarse-gate-proof``) checks
the same property one cycle deep from any state for every flop that it finds
below each gate in the flattened RTL.

The clock tree keeps the part that toggles in idle small. The delay that
balances a gated branch sits behind its fine gate, so it stops with the
branch, and a coarse gate's own registers are balanced net by net behind it.
The always-on buffers from the pin to the coarse gates are downsized, from
the leaves up, to the smallest size that keeps the clock slew at their
loads within 0.12 ns at the slow corner, before the branches are balanced.
The control flops outside the fine gates are balanced by a delay cell ahead
of their leaf buffer. They cannot be left early: in ``shift`` the reset
bypass puts every one of them on a path from a port, and the port-skew limit
holds such registers within 1.2 ns of the mean arrival (run r11 left them up
to 1.5 ns early).

The operands of every multiplier come straight from registers that load only
on a valid operation, so a multiplier's inputs do not toggle in cycles
without one. No enable is decided from ``s_axis_tvalid`` in the cycle it
arrives, because the beam input has only about 2.7 ns from pin to flop.

Floorplan
---------

Every macro has its pins on one long edge (the bottom in R0), so the macros
are placed in pairs that face each other across a logic strip:

.. list-table::
   :header-rows: 1

   * - Position
     - North macro (R0, pins down)
     - Strip
     - South macro (MX, pins up)
   * - North-west
     - overlap0
     - input buffer, loader
     - overlap1
   * - North-centre
     - replica_hfm
     - replica access
     - replica_lfm
   * - South-west
     - forward_bank0
     - forward engine
     - forward_bank1
   * - South-centre
     - inverse_bank0
     - inverse engine
     - inverse_bank1

The east column has no macros and holds the detector, pairing, output and
the ``clk`` side of the register port. The ``cpu_clk`` side sits in the
south-east corner by its pins. A vertical channel of about 80 µm between the
west and centre pairs carries the loader's data to the forward engine and the
replica data to both engines. Beam input pins are on the west edge by the
loader strip, detection pins on the east edge by the output, and the register
port, clocks and scan pins on the south edge. Halos are at least 40 µm on the
macros' pin edges.

Sizes
~~~~~

The macros cover 4 × 784.48 × 191.34 + 4 × 702.83 × 136.97 = 985,473 µm².
With about 0.7 mm² of placed standard cells, 53% utilization needs a core of
(0.985 + 0.7) / 0.53 = 3.18 mm², which is 2,184 × 1,456 µm at 1.5:1. Two
columns of 1P macros with 40 µm halos on both sides take 2 × (784 + 80) =
1,728 µm, leaving about 456 µm for the east column. The outline is fixed at
RTL freeze from the placed area.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 0fbb48b. Placed at that commit (run r05), the
standard cells cover 661,726 µm² in 43,596 instances, with scan flops,
placement buffers and ties. Together with the macros (985,476 µm² by their
LEF outlines) 53% utilization needs a core of 3.108 mm², which gives this
1.5:1 outline with the 10.08 µm and 11.34 µm core margins:

.. list-table::
   :header-rows: 1

   * - Outline
     - Width (µm)
     - Height (µm)
     - Area (mm²)
   * - Die
     - 2,186.40
     - 1,459.08
     - 3.190
   * - Core
     - 2,166.24
     - 1,436.40
     - 3.112 (52.9% used)

The layout runs size the core from the synthesized area instead, which gives
2,117.76 × 1,402.38 µm (55.5% used at placement), inside this outline. After
freeze an RTL change needs a reason from a report, a review or a failing
test, and its commit gives it. The one such change so far adds the coarse
clock gates of the Power plan, for the idle clock split of run r18, in which
the always-on trunk was 2.67 of the 4.08 mW of idle power.

Power grid
~~~~~~~~~~

Metal1 rails feed the rows. Metal5 carries horizontal straps, also over the
macros, where they cross the macros' Metal4 VDD!, VDDARRAY! and VSS! pins.
TopMetal1 carries vertical straps, which are the block's supply pins. The
chip feeds them where its TopMetal2 straps cross, and TopMetal2 itself is
not used in the block. Signals route on Metal1 to Metal5. Static IR drop is
at most 3% on each rail.

Spare cells
~~~~~~~~~~~

The block carries spare cells so that a later fix can be made in the metal
layers alone. They are placed in clusters over the standard-cell area, never
on a macro or in its halo. Every flop must lie within 200 µm of a cluster,
measured Manhattan from the flop's centre to the cluster's centre (the mean of
its cells' centres). Each cluster contains:

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Count
   * - ``nand2``, ``nor2``, ``inv``
     - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_inv_1``
     - 1 each
   * - ``a21oi``, ``o21ai``
     - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
   * - ``xor2``, ``mux2``
     - ``sg13g2_xor2_1``, ``sg13g2_mux2_1``
     - 1 each
   * - ``buf4``
     - ``sg13g2_buf_4``
     - 1
   * - ``delay_0``, ``delay_1``
     - ``sg13g2_dlygate4sd3_1``, the cell of hold repair
     - 2
   * - ``antenna``
     - ``sg13g2_antennanp``
     - 1
   * - ``flop_0``, ``flop_1``
     - ``sg13g2_sdfrbpq_1``, the design's scan flop with reset
     - 2

A spare is named ``spare_<cluster>_<kind>`` with a three-digit cluster
number (``spare_017_nand2``, ``spare_017_flop_0``), so that an ECO script and
the frozen-placement exceptions can match them. The spares should come to
about 2% of the synthesized cells (35,728). Spare flops are clocked below a
clock gate of the unit around them, never from the always-on trunk, and they
are on the scan chains like every other flop.

Timing
------

The 512-word SRAMs set the clock. Their clock-to-output is 6.4 to 6.7 ns at
the slow corner, or about 7.0 ns with 5% derate, which leaves about 1.2 ns for
wire and setup, so the read registers sit at the DOUT pins. The SRAM clock
pins are taken from the tree 0.5 to 1 ns ahead of the register leaves, and
delay cells at the SRAM data and address inputs cover the rest of their hold
requirement (about 1.0 to 1.1 ns at the slow corner).

.. list-table:: Port budgets
   :header-rows: 1

   * - Ports
     - Outside delay, each way
     - Reason
   * - ``s_axis_*``
     - 5.53 ns (65%)
     - the beamformer's registers sit across the die
   * - ``m_axis_*``
     - 3.4 ns
     - the tracker is adjacent
   * - ``reg_*``
     - 11.25 ns of 25 ns
     - processor bus

Budgets count from the mean clock arrival at the registers. The beam input
leaves about 2.7 ns from pin to flop, so the capture register has no logic
ahead of it and ``s_axis_tready`` leaves a flop at the west edge.

Verification
------------

The reference model writes the stimulus and the expected output of every
bench case into ``tests/cases/``. The top-level testbench is written from the
interface description and this document, checks every output beat against the
model, and prints ``FIGURE block_interval_cycles`` and
``FIGURE detection_latency_cycles``. Its runs are listed in the test plan
below.
