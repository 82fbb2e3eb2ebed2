signoff-3: full sign-off of backend-6
=====================================

``make signoff`` in a clean clone of ``616910d`` with ``build/`` linked under
``/var/cache``: the flow to the filled GDS (runs/backend-6), then
``signoff run signoff/gfec.toml -j 8 --record`` with the hand-off views and
the own checks (``four-state``, ``scan-shift``, ``physical``) beside it. The
sign-off run took 61 minutes, most of it in DRC. The pending
list that it read was that of signoff-2, so the rows that nothing fails
under any more failed as stale, and the new misses were not yet listed.

The command's own lines
-----------------------

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    FAIL  antenna      1 of 2 items passed
    PASS  placement    3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    PASS  bench        17 of 17 items passed
    PASS  grid         11 of 11 items passed
    PASS  crossings    21 of 21 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  routing      6 of 6 items passed
    OPEN  electrical   16 of 46 items passed
    FAIL  slack        89 of 107 items passed
    PASS  corners      21 of 21 items passed
    PASS  coverage     3 of 3 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  40 of 40 items passed
    FAIL  clocks       35 of 38 items passed
    PASS  sdc          54 of 54 items passed
    PASS  macros       11 of 11 items passed
    PASS  power        5 of 5 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          25 of 25 items passed
    PASS  rtl          7 of 7 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL gfec (not signed off): 25 passed; failed: antenna, slack, clocks; open: electrical; not applicable: frozen, rebuilt, levels, faults, record

Before and after
----------------

.. list-table:: By class, slow corner unless noted (signoff-2 on backend-5, signoff-3 on backend-6)
   :header-rows: 1

   * - class
     - signoff-2
     - signoff-3
   * - setup, core_clk (func)
     - -0.38 ns, 4 endpoints
     - -0.595 ns, 12 endpoints
   * - setup, SAMPLE capture of ``adc_data``
     - -5.78 ns against 118.72 (``tool:`` row)
     - met against 128.72 (+0.50 ns)
   * - setup, jtag mode
     - met
     - -1.175 ns (EXTEST capture of ``adc_data``)
   * - hold
     - -2.307 ns (scan inputs, shift and capture)
     - -0.057 ns at fast (SRAM data pins, every mode)
   * - recovery / removal
     - -0.62 ns (``jtag_trst_n``) / met
     - +0.91 ns / -0.038 ns at fast
   * - ``jtag_tdo`` in shift and capture
     - -0.76 ns
     - +0.22 ns
   * - antenna
     - 2 nets
     - none
   * - clock slew at typ
     - 266 ps on 3 pins
     - met
   * - port skew, shift and capture
     - 1.98 ns, 42 cells
     - 1.407 ns, 5 cells
   * - slew, slow
     - 129 pins, worst 3.35 ns
     - 209 pins, worst 6.30 ns (the pads' decode net)
   * - capacitance, internal pins
     - about 51
     - 51
   * - DRC, LVS
     - clean, pass
     - clean, pass

Flow against sign-off
---------------------

``make timing-report`` on the final database, one session for each mode
and corner (ns)::

    func     slow  setup   -0.595 hold    0.010
    func     typ   setup    2.336 hold   -0.019
    func     fast  setup    3.282 hold   -0.057
    shift    slow  setup    0.221 hold    0.010
    shift    typ   setup    3.776 hold   -0.019
    shift    fast  setup    5.674 hold   -0.057
    capture  slow  setup    0.221 hold    0.010
    capture  typ   setup    3.776 hold   -0.019
    capture  fast  setup    5.674 hold   -0.057
    mbist    slow  setup   -0.595 hold    0.010
    mbist    typ   setup    2.336 hold   -0.019
    mbist    fast  setup    3.282 hold   -0.057
    jtag     slow  setup   -1.175 hold    0.010
    jtag     typ   setup    1.228 hold   -0.019
    jtag     fast  setup    2.532 hold   -0.057

The flow's figures equal sign-off's worst slack: -0.595 ns of setup at
slow in func and mbist, -1.175 ns in jtag, and -0.057 ns of hold at fast.
The forwarded word clock's delay at each corner, against the 10 ns that the
SAMPLE bound allows::

    slow  adc_clk delay from core_clk   9.827 ns (allowed 10.000), SAMPLE slack    0.503 ns
    typ   adc_clk delay from core_clk   6.134 ns (allowed 10.000), SAMPLE slack    7.474 ns
    fast  adc_clk delay from core_clk   4.232 ns (allowed 10.000), SAMPLE slack   11.184 ns

Own checks
----------

Every own check passed beside the sign-off run:

* ``physical`` in all five modes: utilization 53.12% (target 53.0),
  clock insertion delay, skew and clock slew within their limits::

      utilization: 53.12 % target 53.0 % PASS
      PHYSICAL CHECK PASSED in mode func

* ``four-state`` and ``scan-shift`` on the final netlist, the latter with
  this run's chain file (8 chains of 701 or 702 shift cycles)::

      four-state: PASS on build/flow/final.v
      scan-shift: PASS on build/flow/final.v with build/flow/scan_chains.txt

* ``make handoff``: GDS with seal ring and fill, LEF, Liberty at three
  corners, netlists, SPEF per corner, the five SDCs, chain definitions and
  BSDL, each read back::

      abstract: 47 pins, 2290.68 um wide
      gfec_slow_1p08V_125C.spef: every net annotated but the 43 pad-to-port nets

Sign-off's gatesim check ran the BIST (21,010 cycles) and the boundary
run on the final netlist (24 of 24 runs pass).

What failed or went unchecked
-----------------------------

* The misses are in ``signoff/pending``, rewritten after this run with
  their figures and causes, and in the README.
* The pad decode net ``_057422_`` had no buffer: no repair stage buffers a
  net whose value the SDC holds, and only backend-5's placement, on older
  constraints, had done so. Found in this run's slew report; not fixed.
* The release run (``signoff run --release``) was not made, since the
  bars allow nothing open and the misses are not only the kit's pad limit.
