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
tighter floors for lines and branches, set just under the figures below, so
that a test that goes missing or new logic without a test fails CI. The
specification's own bar of 90% still holds in the full sign-off run. The
target fails on a figure under its floor. The list of what was not reached
is ``build/signoff/coverage/coverage/uncovered.txt``.

The build and all twelve runs take 170 s of wall time at two cores on a
loaded machine, so CI keeps every run and needs no shorter set.

Results
-------

The figures come from ``make coverage`` on the RTL, bench and test cases
of commit ``a483e2f``.

.. list-table::
   :header-rows: 1

   * - measure
     - covered
     - figure
     - CI floor
   * - lines
     - 1,357 of 1,365
     - 99.41%
     - 99%
   * - branches
     - 694 of 714
     - 97.20%
     - 97%

Every RTL file not listed below reaches all its counted lines and branches.

.. list-table:: Files with misses
   :header-rows: 1

   * - file
     - lines missed
     - branches missed
   * - ``gfec_tap.sv``
     - 3
     - 14
   * - ``gfec_delay_estimator.sv``
     - 2
     - 2
   * - ``gfec_mbist_collar.sv``
     - 2
     - 1
   * - ``gfec_frame_timing.sv``
     - 0
     - 2
   * - ``gfec_mbist_ctrl.sv``
     - 1
     - 1

Weaknesses
----------

The misses are few, but some of them stand for whole functions that the
bench never tries.

* TAP controller. The bench never enters Pause-DR, Pause-IR or Exit2-IR,
  and never goes from a Capture state straight to Exit1 (a scan of zero
  bits). Exit2-DR is counted as reached 67 times in every run, the runs
  that never move the TAP included. Its state code is zero, so we take
  these counts to come from the next-state logic before the TAP reset,
  while the state register still holds zero, and Exit2-DR is in fact never
  entered either. The boundary and MBIST runs shift through Exit1 and
  Update only.
* ``CLEAR`` command. The bench never writes ``CLEAR`` (CMD bit 0), and no
  test case does. The branch that holds a ``CLEAR`` until the end of the
  period (``gfec_delay_estimator.sv``, lines 475 and 476) is the only miss,
  but the clear point that a ``CLEAR`` makes, as the specification gives it
  under Clear points, is untested as a whole. The branch taken at the end
  of the period has the command as one term of an expression, which
  branch coverage doesn't count.
* BIST fault detection. No run has a faulty macro, so the collar's compare
  never sets its fail flag (``gfec_mbist_collar.sv``, lines 132 and 133)
  and MBIST_STATUS has only been read with every macro passing. The bench
  may not reach inside the design, so a stuck bit would need a macro model
  with a fault that a plusarg selects.
* Frame timing limits. The power of a sample saturates only when both
  components are -2048, which no run produces (``gfec_frame_timing.sv``,
  line 67). The dip counter saturates at 4,095 samples (line 197), but the
  test cases set ``NULL_LEN`` to 640 and no run holds a dip that long, such
  as a loss of signal.
* Unreachable arms. The estimator clamps ``D_REG`` from below
  (``gfec_delay_estimator.sv``, line 446), but the register file already
  clamps every written value to 2 and up. The BIST controller's ``default``
  state (``gfec_mbist_ctrl.sv``, line 147) covers two unused codes of its
  3-bit state. Neither can be reached from the pins. Each could carry a
  coverage exclusion with that reason, which would raise the figures
  slightly.
