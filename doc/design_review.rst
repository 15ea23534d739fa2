Design review
=============

The plan was reviewed before the RTL was written by readers who had only the
requirements and the plan. Each of them worked concrete cases through it and
kept only faults they could show. A second round of cases was taken after the
specification was written. The plan was corrected as listed, and each row
names the test or run that covers it. Bench runs are named by their
``+test`` plusarg.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A setting written while a block is in flight took effect between its
       up and down sweeps, so the block matched neither setting.
     - high
     - Every block copies waveform, threshold, pair window and Doppler scale
       at its first beat and carries the copy to the product pass, detector
       and pairing.
     - ``workload`` writes the next block's settings inside each block's
       span, and every block is checked against the model with its own
       settings.
   * - With detection on lags 0 to 255, an echo at a block edge was
       reported twice, or lost when its up and down peaks fell in different
       blocks.
     - high
     - Detection window of lags 1 to 273, ownership of the range sums 16 to
       527, pair window 0 to 15, replicas of at most 238 samples.
     - ``edges``: echoes at block-relative lags 250 to 260 with zero and
       the largest lag difference, one report each.
   * - A 32-bit threshold could not express a level above noise at large
       block exponents, and its effect moved by 18 dB with the exponent.
     - medium
     - Threshold as mantissa and exponent, compared exactly with the
       magnitude at its exponent.
     - ``threshold``: the same noise with and without a strong echo and at
       two levels 6 dB apart, decisions equal to the model's.
   * - A replica bank was reloaded while a block that had selected it had
       not reached its product pass.
     - medium
     - Such a write is refused and reported in STATUS.REFUSED (second round,
       case 2, replaced the wait of the first fix).
     - ``replica_switch``: switch HFM to LFM and at once reload HFM, every
       block matches the model, refused words are retried.
   * - Block floating point overflowed in the first forward pass
       ((a − b)·W up to 2.83) and in the first down pass when its shift
       came from the up sweep.
     - medium
     - Fixed shift 2 in forward pass 0; the product pass records the class
       of each product, and the down sweep takes its first shift from the
       down products.
     - ``overflow`` with both cases, and an assertion in every butterfly
       that no result leaves 16 bits.
   * - ``cpu_rst_n`` during a waiting replica access: a late acknowledge
       completed a later access, or a write landed at a later access's
       address.
     - medium
     - The ``clk`` side drops an access not yet granted when the request
       falls and reports busy; the ``cpu_clk`` side waits for busy low after
       its reset; held address and data flops have no reset.
     - ``cpu_reset``: the reset at its minimum length in each cycle of a
       stalled replica access, then an access in the first cycle after it.
   * - ``rst_n`` in mid-crossing gave ``reg_ack`` with zero data, and
       enable and address flops clearing at different times could write a
       bin that was never addressed.
     - medium
     - Read data flops have no reset; SRAM MEN, WEN and REN flops reset on a
       clock edge, address and data flops have none; replica contents
       survive a core reset.
     - ``core_reset``: ``rst_n`` in each cycle of a register read and of a
       replica write, then all 512 bins of both banks read back.
   * - SRAM data and address inputs need about 1.0 to 1.1 ns of hold at the
       slow corner, more than an early SRAM clock gives under 5% OCV.
     - medium
     - SRAM clock 0.5 to 1 ns early plus about 500 delay cells at SRAM
       inputs, in the cell budget.
     - Post-CTS hold report on every SRAM input at the slow and fast
       corners (run r04: SRAM clocks 0.68 to 0.91 ns early, 230 delay cells,
       3 pins short at the slow corner and 14 at the fast corner; run r05:
       0.70 to 0.83 ns early, 422 delay cells, every pin holding after the
       tree with at least 0.050 ns, but up to 0.158 ns short after routing;
       run r10: 0.91 to 1.01 ns early at slow, taps that cross no macro and
       0.15 ns more hold margin at routing, every pin holding after the tree
       with at least 0.141 ns at slow and 0.050 ns at fast, and hold met on
       every endpoint in the sign-off run; run r16: 0.90 to 1.05 ns early at
       slow, at least 0.142 and 0.051 ns of hold after the tree, every routed
       SRAM clock 0.1 to 0.4 ns earlier than its global-route estimate, and
       hold met on every endpoint in the sign-off run; run r18, with the
       downsized trunk: 0.65 to 1.09 ns early at slow, at least 0.063 and
       0.051 ns of hold after the tree, every routed SRAM clock 0.2 to 0.7
       ns earlier than its global-route estimate, and hold met on every
       endpoint in the sign-off run).

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - Three blocks can be in flight when blocks arrive back to back (one in
       the down sweep, one in the forward engine, one entering the FIFO), so
       two settings copies are one too few.
     - high
     - Three settings slots, allocated in turn at a block's first beat and
       freed when its report leaves pairing or the block is discarded.
     - ``throughput`` with settings that change from block to block.
   * - A replica write waiting for a block that selected the bank hangs the
       register port when backpressure or a stopped beamformer holds the
       block before its product pass.
     - high
     - Such a write is acknowledged at once without being performed, and
       STATUS.REFUSED is set so that software can retry. Writes never wait.
     - ``replica_switch``, and ``stalls`` with the output held.
   * - A core reset in mid-block leaves a short block behind it, and a loader
       that counts 256 beats mixes two beams in every later block.
     - high
     - Blocks are framed by TLAST. A block without exactly 256 beats is
       discarded with no report, and its beam loses its history.
     - ``framing`` and ``core_reset`` (the stream goes on after the reset
       and the rest of the block is discarded).
   * - The same echo in two blocks can have its peaks one lag apart, because
       the blocks have different exponents and rounding, so it can fall
       outside both blocks' owned sums or inside both.
     - medium
     - Pairs one lag outside either owned edge (sums 14, 15, 528, 529) are
       reported with the EDGE flag. The tracker takes reports of consecutive
       blocks of one beam whose range sums differ by at most 2, after the
       shift by 512, as one echo, which covers an echo outside both blocks'
       owned sums and one inside both. The detection window runs to lag 273
       and replicas are at most 238 samples.
     - ``edges`` with peaks one lag outside the owned range.
   * - An asynchronously asserted core reset clears the replica address
       while the SRAM enable flops, reset on a clock edge, still issue a
       write, so a wrong replica word is overwritten.
     - medium
     - The reset synchronizer synchronizes assertion as well as release, so
       every flop of the domain enters reset on the same edge and the write
       already issued completes with its own address.
     - Recovery and removal of the synchronized reset are timed by static
       timing, and the crossing check holds the raw reset to the
       synchronizer alone (run r05: recovery +3.67 ns and removal +0.11 ns
       at worst, crossings passing). Zero-delay simulation cannot show this
       case.
   * - A register request held through a core reset is performed after it
       with the cleared replica address, so replica word 0 is overwritten.
     - medium
     - After a core reset, replica data writes are refused until
       REPLICA_ADDR is written again, shown by STATUS.ADDRESS_LOST.
     - ``core_reset``: a replica write in flight across the reset, then the
       banks read back.

Coarse clock gates
------------------

The plan of the coarse unit clock gates (release 1.3) was read against the
requirements, the specification and the r18 run record before the RTL was
written, and the change itself was read afterwards by a reader who had no
part in it. The first five rows are from the plan, the rest from the
change.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - Pairing's last word is accepted on the edge that clears its busy
       state and sets ``free_valid``. A gate enabled from busy alone is then
       shut, ``free_valid`` never falls and the slot is freed in every
       cycle. The detector's ``lists_complete`` deadlocks the next block the
       same way.
     - high
     - A coarse gate is open in every cycle in which any flop below it
       would change: busy, every pulse and hand-off flag that still needs
       an edge, and the valid flags of downstream registers on the same
       gate.
     - The coarse gate proof for every gate, which fails with
       ``product_done_valid`` or ``partial_valid`` taken out, and the
       closed-gate assertion of each unit in every bench cycle.
   * - The detector waits for pairing's done pulse with its own state idle,
       and an engine is started by another unit. A gate enabled from the
       unit's own state misses both, and the block hangs.
     - high
     - Each enable also takes the completion pulses and starts that the
       unit reacts to while idle. Replica access, the input buffer's
       capture side, the synchronizers, the SRAM wrappers' pin flops and the
       register file stay on the root.
     - The same proof and assertions, and the bench's ``workload`` and
       ``replica_switch`` runs.
   * - The bench is locked and the equivalence check compares the netlist
       with the same RTL, so a wrong enable passes both.
     - high
     - An own proof per coarse gate and an assertion per unit. A surviving
       mutant in a coarse enable is run against the proof.
     - The proof fails on both patched enables in ``tests/``, and the
       bench stops on the forward engine's assertion with one of them.
       Mutant 0 of the draw (``partial_valid`` out of the detector's
       enable) survives the bench and fails the proof.
   * - With the control flops on the root, about 0.8 mW stays on outside
       the tree and the 9% idle aim needs half the trunk below the coarse
       gates.
     - medium
     - The units' own control flops go below their coarse gate. The trunk
       is split by unit on the r18 database before the RTL is written.
     - ``make trunk-split`` on r18, and the power check on the routed
       netlist of the run of record.
   * - A second gate in series adds insertion delay, bringing it back costs
       always-on buffers, and the SRAM clocks must keep their lead.
     - medium
     - Power first, then insertion no later than r18's. The buffers from
       the pin to the coarse gates keep their size, and a macro whose tap
       is too early gets delay cells ahead of its clock buffer.
     - The clock-stage and final summaries: insertion by stage, each coarse
       gate's delay, slew and enable timing, and the SRAM clock table.
   * - A coarse enable is decoded from flops of other units across the die
       (``down_start`` from the inverse engine to the forward engine's
       gate, ``product_start`` from the detector through both engines), and
       the coarse gate's clock arrives about 2.3 ns before the registers'.
       The forward gate's enable had 0.72 ns of setup slack at the clock
       stage.
     - medium
     - None in the RTL. The paths are timed and repaired like any other,
       and the sign-off slack check covers them.
     - Enable setup and hold at every coarse gate in the clock-stage and
       final summaries, and the sign-off slack check of the run of record.
   * - The proof accepted an enable fed by an input port (pairing's enable
       with ``m_axis_tready`` added passed), and so would the assertion.
     - medium
     - The proof fails a gate whose GATE or SCE pin an input other than the
       clocks, resets and ``scan_en`` reaches through logic alone.
     - ``tests/cases/coarse_gate_port_enable``: the proof fails and names
       ``m_axis_tready``.
   * - The power plan listed too few always-on flops and enable terms, and
       gave a cycle count without its source.
     - low
     - The specification lists the input buffer's count, pointers and
       block start, ``forward_idle`` and ``load_abort``, and derives the
       forward engine's closed cycles from the up sweep.
     - Specification, Power plan.
   * - The loader's abort and last bits moved into the fine-gated stage
       registers and lost their reset.
     - low
     - None needed: every reader qualifies them with the stage valid bit,
       which keeps its reset.
     - The four-state check and the ``core_reset`` run.
   * - ``scan_en`` at the SCE pin of a coarse gate is held by case analysis
       in both modes, so it is not timed, as on the fine gates.
     - low
     - ``shift`` leaves ``scan_en`` free and times it against both clocks
       with the shift budget, at every SE and SCE pin. The flow repairs
       the enable tree's hold with the same minimum delay.
     - The sign-off slack and port-skew checks in ``shift``, and the
       ``scan-enable`` report of the run record.

The reader found nothing wrong on the first and last active edges, the
wake-ups, the resets, a unit woken while ``m_axis`` is held back, register
writes while a gate is closed (the units read only per-slot copies taken
on the root), the waveform switch, scan shift through two gates, or the
block interval and latency (5,531 and 7,430 cycles, unchanged).
