mutants-1: mutants on the RTL
=============================

``signoff run signoff/gfec.toml --only mutants -j 4`` on the RTL and bench
of commit ``5c916b2`` (773 s). The first draw caught 24 of 30 over all
modules and 16 of 20 in control logic, below the bar of 26. Three tests were
added to the bench (the TAP driven in test mode, EXTEST and HIGHZ in test
mode, and the loss of lock after four missed nulls in the estimator run).
The second run:

.. list-table::
   :header-rows: 1

   * - draw
     - caught
     - bar
   * - all modules
     - 26 of 30 (25 failing runs, 1 hang)
     - 26
   * - control logic
     - 17 of 20
     - 14

Survivors, each still without a better test:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why the bench does not see it
   * - 3
     - ``gfec_frame_timing`` ``predicted_check`` never reset
     - no effect seen at the pins after reset
   * - 6
     - ``gfec_tx_stage`` ``y_re[9]`` inverted
     - appears to change only the reset value, which nothing reads
       (inferred, not verified)
   * - 19
     - SPI request synchroniser never reset
     - the spurious request carries a zero word, a write to the read-only
       ID register
   * - 31
     - estimator ``window_start`` stuck at 1
     - the peak is still found at the case's delay
   * - 95
     - estimator compare condition inverted
     - not studied
   * - 104
     - ``gfec_tx_stage`` ``phase == LOAD_Q`` stuck at 1
     - not studied
   * - 107
     - estimator ``live`` stuck at 1 in ``live && pending_valid``
     - not studied

Mutants 3 and 19 may change no output at all; that was not proved.
Coverage was not run.
