signoff-4: full sign-off of backend-7
=====================================

``make signoff`` in a clean clone of main with ``build/`` linked under
``/var/cache``: the flow to the filled GDS (runs/backend-7, stages from
``28a1976``, ``d78c421`` and ``d5b51af``), then
``signoff run signoff/gfec.toml -j 8 --record`` with the hand-off views and
the own checks (``four-state``, ``scan-shift``, ``physical``) beside it.
The clone was brought forward to ``8d68fca`` before the sign-off run
started, so the run read that commit's pending list, written from the
flow's figures of backend-7; no flow stage's inputs changed in it. The
sign-off run took 54 minutes, most of it in DRC.

The command's own lines
-----------------------

::

    PASS  lock         2 of 2 items passed
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  placement    3 of 3 items passed
    PASS  antenna      1 of 1 items passed
    PASS  equiv        6 of 6 items passed
    PASS  grid         11 of 11 items passed
    PASS  parasitics   3 of 3 items passed
    OPEN  electrical   16 of 46 items passed
    OPEN  slack        102 of 105 items passed
    PASS  corners      21 of 21 items passed
    PASS  bench        17 of 17 items passed
    PASS  crossings    21 of 21 items passed
    PASS  coverage     3 of 3 items passed
    PASS  macros       11 of 11 items passed
    PASS  routing      6 of 6 items passed
    PASS  power        5 of 5 items passed
    PASS  clocks       37 of 37 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  40 of 40 items passed
    PASS  sdc          54 of 54 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          25 of 25 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  rtl          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN gfec (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

Before and after
----------------

.. list-table:: By class, slow corner unless noted (signoff-3 on backend-6, signoff-4 on backend-7)
   :header-rows: 1

   * - class
     - signoff-3
     - signoff-4
   * - setup, core_clk (func, mbist)
     - -0.595 ns, 12 endpoints
     - -2.603 ns, 31 endpoints (25.37 ns in all)
   * - setup, jtag mode
     - -1.175 ns (EXTEST capture of ``adc_data``)
     - -2.603 ns (the core's paths), 35 endpoints; EXTEST -1.24 ns
   * - SAMPLE capture of ``adc_data``
     - met (+0.50 ns)
     - met (+0.37 ns)
   * - hold, every mode
     - -0.057 ns at fast
     - met
   * - recovery / removal
     - +0.91 ns / -0.038 ns at fast
     - met / met
   * - port skew, shift and capture
     - 1.407 ns at 5 cells
     - met (clocks: 37 of 37)
   * - clock slew at typ
     - met
     - met
   * - slew
     - 209 pins at slow, worst 6.30 ns (the pads' decode net)
     - 121 pins at slow, worst 3.571 ns (``_140520_``); 20 at typ, 6 at
       fast (SRAM ``A_BIST_ADDR``)
   * - capacitance
     - 19 output pads at 10.25 pF and 51 internal pins
     - 19 output pads at 10.25 pF and 38 internal pins (boundary input
       cells' Q, FIR sum registers, SRAM ``A_DOUT`` up to 108 fF against
       64)
   * - antenna
     - clean (stale pending row)
     - clean
   * - DRC, LVS
     - clean, pass
     - clean (drc 3 of 3), pass

Setup is worse than signoff-3's, for the reason in runs/backend-7: the
global route's repair on calibrated estimates left chains of rebuffer cells
that the ECO, which can only resize, did not undo. Every other timing class
but EXTEST is met.

Flow against sign-off
---------------------

``make timing-report`` on the final database, one session for each mode
and corner (ns)::

    func     slow  setup   -2.603 hold    0.155
    func     typ   setup    1.805 hold    0.100
    func     fast  setup    3.315 hold    0.042
    shift    slow  setup    0.795 hold    0.155
    shift    typ   setup    4.181 hold    0.100
    shift    fast  setup    5.950 hold    0.042
    capture  slow  setup    0.795 hold    0.155
    capture  typ   setup    4.181 hold    0.100
    capture  fast  setup    5.950 hold    0.042
    mbist    slow  setup   -2.603 hold    0.155
    mbist    typ   setup    1.805 hold    0.100
    mbist    fast  setup    3.315 hold    0.042
    jtag     slow  setup   -2.603 hold    0.155
    jtag     typ   setup    1.396 hold    0.100
    jtag     fast  setup    2.789 hold    0.042

The flow's worst setup equals sign-off's (-2.603 ns in func, mbist and
jtag). The forwarded word clock's delay at each corner, against the 10 ns
that the SAMPLE bound allows::

    slow  adc_clk delay from core_clk   9.731 ns (allowed 10.000), SAMPLE slack    0.373 ns
    typ   adc_clk delay from core_clk   6.068 ns (allowed 10.000), SAMPLE slack    7.605 ns
    fast  adc_clk delay from core_clk   4.186 ns (allowed 10.000), SAMPLE slack   11.419 ns

Own checks
----------

* ``four-state`` and ``scan-shift`` on the final netlist pass, the latter
  with this run's chain file (8 chains of 701 or 702 shift cycles, 5,648
  scan flops)::

      four-state: PASS on build/flow/final.v
      scan-shift: PASS on build/flow/final.v with build/flow/scan_chains.txt

* ``physical`` fails in every mode on utilization alone; clock slew passes
  at every corner::

      utilization: 53.56 % target 53.0 % FAIL
      FAIL: utilization 53.56 % is more than half a point from the 53.0 % target
      PHYSICAL CHECK FAILED: 1 faults in mode func

  The repair at the global route, on the heavier calibrated estimates,
  added about 1% of area (53.12% in backend-6).
* ``make handoff``: GDS with seal ring and fill, LEF, Liberty at three
  corners, netlists, SPEF per corner, the five SDCs, chain definitions and
  BSDL, each read back::

      abstract: 47 pins, 2290.68 um wide
      gfec_slow_1p08V_125C.spef: every net annotated but the 43 pad-to-port nets

Sign-off's gatesim check ran the BIST and the boundary run on the final
netlist (24 of 24 runs pass).

What failed or went unchecked
-----------------------------

* Setup (func, mbist, jtag at slow), slew and capacitance are open, with
  their rows in ``signoff/pending``; the pending reasons were refreshed
  with sign-off's figures after this run.
* The own ``physical`` check fails on utilization (53.56% against 53.0%
  within half a point).
* The antenna check notes that the inputs of ``bondpad_70x70`` and
  ``sg13g2_IOPadTriOut16mA`` are not checked, for want of
  ``ANTENNAGATEAREA`` in their LEF. The stricter antenna deck of the tool's
  notes was not run.
* The release run (``signoff run --release``) was not made: its bars allow
  nothing open, and EXTEST and the utilization miss are neither the kit's
  pad limit nor misses with three attempts behind them.
* ``make signoff`` itself ended with an error, from the own ``physical``
  check; the sign-off run's verdict above is its own.
