gfec bench coverage
===================

The self-checking bench drives the whole chip, pads and TAP included, in
twelve runs: workload, latency, converge, estimator, dchange, saturation,
resets, spi, mbist, boundary, review and mute, with the vectors in
``tests/cases/``. We measure how much of the RTL these runs reach with the
coverage check of the sign-off command. It builds the bench in Verilator
with line and branch coverage, runs all twelve runs and merges their data.
A branch is each arm of an ``if`` or ``?:`` and each case item. The
instances of a module count as one, and constant functions and code that a
parameter switches off are not counted (9 points at ``LANES`` = 3). The
check holds only emitted Verilog, and RTL with no procedure or branch, to
toggles, and its report for gfec has no toggle item.

A line or branch that is reached has run at least once. It need not have
been checked, since the bench compares the pins with the reference model
and not the internal state. The mutants check measures that side.

Running it
----------

``make coverage`` runs::

    signoff run tests/coverage/gfec.toml --only coverage -v -j 4 --out build/signoff/coverage

The configuration in ``tests/coverage/`` is the sign-off configuration with
tighter floors for lines and branches, so that a test that goes missing or
new logic without a test fails CI. The floors (99% of lines, 97% of
branches) were set under the first figures and still hold. The
specification's own bar of 90% holds in the full sign-off run. The list of
what was not reached is ``build/signoff/coverage/coverage/uncovered.txt``.

The memory BIST with faulty macros runs in a bench of its own, outside
this measure (see below)::

    tests/unit/run_mbist_faults.sh build/unit/mbist_faults

Results
-------

The figures come from the sign-off coverage check on the RTL and test
cases of commit ``15798e1`` with the bench of run mutants-2. The twelve runs
took 31.7 s of wall time together in the bench check of the same run.

.. list-table::
   :header-rows: 1

   * - measure
     - covered
     - figure
     - CI floor
   * - lines
     - 1,362 of 1,365
     - 99.78%
     - 99%
   * - branches
     - 711 of 714
     - 99.58%
     - 97%

Every RTL file not listed below reaches all its counted lines and branches.

.. list-table:: Files with misses
   :header-rows: 1

   * - file
     - line
     - what is not reached
   * - ``gfec_mbist_collar.sv``
     - 132, 133
     - the compare that sets the fail flag
   * - ``gfec_delay_estimator.sv``
     - 446
     - the clamp of ``D_REG`` from below
   * - ``gfec_mbist_ctrl.sv``
     - 147
     - the ``default`` arm of the state register

Weaknesses covered
------------------

The first coverage report listed functions that no run tried. Each now has
a test that checks its outcome at the pins against the specification or
the reference in the bench.

.. list-table::
   :header-rows: 1

   * - function
     - run
     - what is checked
   * - TAP Pause-DR, Exit2-DR, Pause-IR, Exit2-IR, and Capture straight to
       Exit1
     - boundary
     - IR and DR scans that stop twice in Pause (resumed through Exit2 to
       Shift, and ended from Exit2 in Update) give the same IR capture,
       IDCODE and BYPASS data as plain scans, TDO floats in every Pause
       cycle, a pattern preloaded across pauses is driven by EXTEST and
       EXTEST captures the inputs across pauses. A DR scan of no bits
       changes nothing, and an IR scan of no bits selects IDCODE, the
       captured 0001.
   * - ``CLEAR`` while the taps adapt
     - latency
     - after 600 samples of adaptation at D = 512, a ``CLEAR`` whose clear
       point is the sample of the period after the one that takes it; every
       word matches the tap reference through the freeze and 240 samples of
       updates that start again from zero taps, with the lanes served in
       turn from the clear point
   * - ``CLEAR`` at full gain
     - review
     - after the start-up case, locked at ``GAIN`` = 0x2000, ``CLEAR`` sets
       FULL_GAIN low and every word of the 256-sample freeze is the ADC word
       after DC removal at ``GAIN_START`` = 0x0C00
   * - power clipped at 2^23 - 1
     - estimator
     - after a loss of lock, frames whose body is -2048 in both components
       (DC removal off) must be taken as full power, so the zero nulls
       between them end and lock is gained at the second null end
   * - dip count saturating at 4,095
     - estimator
     - a loss of signal of about 4,300 samples must still end in a null
       when the signal returns; a 12-bit count that wrapped would hold
       about 200, under ``NULL_LEN`` / 2, and lock would come a frame late
   * - ``EST_EN`` written inside a window's first sample
     - review
     - with no delay accepted, ``EST_EN`` 0 whose last SCK edge falls at
       s = 39 of a training window's first sample leaves that window
       unqualified, and every DAC word stays at ``GAIN_START`` until the
       next window; the same write one period earlier lets its window
       qualify
   * - lag range written inside a sweep's first window sample
     - estimator
     - ``EST_LAG_MIN`` written at s = 39 of the sweep's first window sample
       and ``EST_LAG_MAX`` later in that window leave that sweep on the old
       range (``EST_PEAK`` 177), and the next sweep finds the echo at 210
       in the new range
   * - window reopened while its lags are compared
     - estimator
     - a ``NULL_LEN`` write taken just after a window closes opens it again
       while the engine compares its eight lags; no assertion fires and
       every sweep, the reopened window's included, peaks at the echo
   * - DAC word around its clock edge, through core resets
     - every run; resets at s = 0, 28 and 44 in resets
     - ``dac_data`` and ``dac_iq`` stable for 100 ns before every rising
       ``dac_clk`` edge and unchanged within one core cycle after it; in
       the resets run the converter pins low from the first core clock
       edge of a reset and their first rise at s = 28 after the release
   * - BIST fault detection
     - ``tests/unit/run_mbist_faults.sh``
     - a stuck-at cell and an inversion coupling fault in each of the seven
       macros in turn; MBIST_STATUS read through the TAP fails that macro
       alone, and the same run with nothing planted must fail

The fault bench wraps the main bench (test ``mbist_faults``) and plants the
faults in the functional form of the kit's SRAM model through hierarchical
references. The main bench may not reach inside the design, so it can't
take this test, and the coverage check does not run it. The collar's fail
branch is therefore still a miss in the figures above.

Not covered
-----------

* ``D_REG`` clamp from below (``gfec_delay_estimator.sv``, line 470). The
  register file already clamps every written value to 2 and up, so no
  input reaches this arm.
* BIST controller ``default`` state (``gfec_mbist_ctrl.sv``, line 147). It
  covers two unused codes of the 3-bit state, which no input reaches.
* The collar compare that sets a fail flag, reached only by the fault bench.

Each of the two unreachable arms could carry a coverage exclusion with that
reason. We have not added them, so the figures count them as misses.

The gain coming back to ``GAIN`` after the first qualifying training window
that follows a ``CLEAR`` is not tested. The review run stops comparing at
the end of the freeze, since the next training window of the start-up case
is about 1,800 samples later and the bench has no reference for locked
adaptation.
