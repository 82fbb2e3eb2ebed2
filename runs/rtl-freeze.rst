RTL freeze
==========

The RTL is frozen as it stands in commit ``de54efe`` (``rtl/`` and
``design.json`` are unchanged from there to the commit that declares the
freeze). From here on an RTL change needs a reason from a report, a review
or a failing test, and its commit names that reason.

What the freeze rests on
------------------------

* The bench passes its twelve runs on the RTL, and the mutants check
  catches 26 of 30 and 17 of 20 in control logic (run mutants-1).
* Sign-off's coverage check reaches 1,357 of 1,365 lines (99.41%) and 694 of
  714 branches (97.20%), on the RTL, bench and cases of commit ``a483e2f``.
  ``doc/coverage.rst`` lists what is not reached.
* Setup and hold were met at both corners at global route with the
  stitched chains (runs backend-3 and backend-4), so routed timing calls for
  no RTL change.
* The scan shift simulation shifted every chain of the globally routed
  netlist of backend-3 without a wrong bit, and the four-state simulation
  found no unknown output after reset on it.

Open at the freeze
------------------

These are weaknesses of the bench, not of the RTL, and they change no RTL:

* The bench never writes ``CLEAR``, never enters the TAP's Pause and Exit2
  states, never runs BIST on a faulty macro and never saturates the frame
  timer's power or dip counter.
* Seven mutants of run mutants-1 survive without a better test.
