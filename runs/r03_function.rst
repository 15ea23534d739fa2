Bench, mutants and coverage (r03)
=================================

The first mutant run on the sign-off tool caught 22 of the 30 mutants drawn
over all modules (73%, the bar is 85%), and passed the control-logic draw:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 463 s
         fail all: 73.333 % (at least 85), 22 of 30 caught
         survivor 9 (all): rtl/mf_butterfly.sv:115: bit 9 of 'x_re * c_low' stuck at 0
         survivor 17 (all): rtl/mf_reg_cpu.sv:60: u_reg_cpu.reg_ack is never reset
         survivor 19 (all): rtl/mf_reset_sync.sv:21: u_core_reset_sync.scan_mode inverted
         survivor 26 (all): rtl/mf_peak_list.sv:78: u_detector.down_list.entry[0].magnitude[13] inverted
         survivor 27 (all): rtl/mf_loader.sv:267: u_loader.overlap_word[20] inverted

Most survivors changed the arithmetic by a fraction of an LSB or one bit of
a magnitude, which moved no peak in any case, because a report carries only
lags. The others were resets that a bench starting from zeros cannot see,
and a request held past its acknowledge. The fixes were tests, not design
changes:

- The overflow case gained ten blocks whose correlation magnitudes are
  nearly flat across lags, so the list ranking and ties depend on the last
  bits of every stage. A model test shows that a one-LSB fault in any
  forward pass, either product, the first pass of either sweep, an old
  sample or a list entry changes the expected words.
- Every bench run starts from random flop values, with the RTL's assertions
  held off until both resets have been applied.
- The bench checks reset entry and exit at the ports, holds some requests
  past their acknowledge, and sends ten more discarded blocks.

The second run (commit 4f1067a, ``build/signoff/mutants2``) passed:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 67 s
   PASS  mutants      2 of 2 items passed, 482 s
         survivor 15 (all): rtl/mf_clock_gate.sv:9: ... gate.clk inverted at pin CLK of u_reg_core.write_stage_gate.gate
         survivor 18 (all): rtl/mf_class_tracker.sv:28: bit 11 of a constant inverted in 'parts[part] <= -16'sd16384'
         survivor 19 (all): rtl/mf_reset_sync.sv:21: u_core_reset_sync.scan_mode inverted ... u_cpu_reset_sync.rst_n_out
         survivor 29 (all): rtl/mf_butterfly.sv:207: bit 1 of 'value + 35'h7FFF' stuck at 1
         survivor 98 (control): rtl/mf_forward_engine.sv:327: u_forward_engine.load_stage_valid is never reset
         survivor 108 (control): rtl/mf_inverse_engine.sv:381: '!last_pass' stuck at 1

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - Mutants caught, all modules
     - 22 of 30
     - 26 of 30
   * - Survivors, control logic
     - 4
     - 2
   * - Bench runs passing
     - 12 of 12
     - 12 of 12

The remaining survivors stay open for better tests: an inverted clock on a
register whose data is held for many cycles, a class threshold that only a
value of exactly −16,384 reaches, the register port's reset synchronizer
bypass (the core's is now caught at the ports), a rounding carry bit in the
inverse butterfly, a valid flop of the loader interface whose random start
value does not reach an output, and a write-back in the last inverse pass
that changes no data read later.

Coverage over the twelve runs (``build/signoff/coverage1``) is 99.43% of
lines and 99.28% of branches. The branches not reached are an abort in the
same cycle as a pair, two replica-write wait states that writes never enter
since refused writes do not wait, and the scan-mode arm of the reset
synchronizer.
