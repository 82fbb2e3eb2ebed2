signoff-8: the release run of release 1.0
=========================================

``signoff run signoff/gfec.toml -j 12 --release --out ...`` in a clean
clone of main at ``98efc5b``, on backend-10's final database and filled
GDS, the database that signoff-7 read. Against signoff-7, the pending list
no longer has the slew row (``1ab3a06``) and ``runs/signoff.csv`` holds
signoff-7's figures, which a release run compares with its own. The
release bars let no item stay open, so every pending row fails here.
The record check passes: the run's 20 figures equal signoff-7's. The
run took 31 minutes.

The command's own lines
-----------------------

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  placement    3 of 3 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  antenna      1 of 1 items passed
    PASS  equiv        6 of 6 items passed
    PASS  grid         11 of 11 items passed
    PASS  bench        17 of 17 items passed
    PASS  parasitics   3 of 3 items passed
    FAIL  electrical   31 of 46 items passed
    FAIL  slack        102 of 105 items passed
    PASS  macros       11 of 11 items passed
    PASS  corners      21 of 21 items passed
    PASS  crossings    21 of 21 items passed
    PASS  coverage     3 of 3 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       37 of 37 items passed
    PASS  constrained  40 of 40 items passed
    PASS  sdc          54 of 54 items passed
    PASS  routing      6 of 6 items passed
    PASS  power        5 of 5 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  rtl          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          25 of 25 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed
    SIGNOFF FAIL gfec (not signed off): 28 passed; failed: slack, electrical; not applicable: frozen, rebuilt, levels, faults

Misses
------

Every item that fails is under a pending row, with the same figures as
in signoff-7:

* setup at slow: -0.103 ns in func and mbist at ``product_ii[26]`` and
  ``[24]`` of the tap update engine, and -0.825 ns in the jtag mode
  (EXTEST at ``g_bsr_input[4]`` from ``adc_data[2]``, -0.720 ns at
  ``g_bsr_input[18]`` from ``spi_mosi``);
* capacitance at the 19 output pads, 10.25 pF against the 10 pF end of
  the kit's tables, at every mode and corner (15 items).

Release 1.0
-----------

The specification lets the release go on without a sign-off where the
only misses are the kit's pad limit or targets that three different,
well-founded attempts have missed. That is the case here:

.. list-table::
   :header-rows: 1

   * - miss
     - figure
     - what limits it
     - attempts
   * - setup, func and mbist, slow
     - -0.103 ns, 2 endpoints
     - runs of repair buffers on the worst paths, which the ECO can't
       take out on its incremental route (design review finding 22)
     - six: backend-5 to -10
   * - setup, jtag mode (EXTEST), slow
     - -0.825 ns, 2 endpoints besides the func ones
     - func hold delay cells in front of the pads' shared branch, and
       capture hold at fast on the same paths (finding 17)
     - four: backend-7 to -10
   * - capacitance, output pads
     - 10.25 pF against 10
     - the kit characterizes no tristate pad beyond 10 pF (finding 8)
     - a limit of the kit

The hand-off views are backend-10's, written and read back by the make
of signoff-7 (runs/signoff-7): GDS with the seal ring and fill, LEF,
Liberty at three corners, the netlist and the power netlist, SPEF at
three corners, the SDC of each mode, the chain definitions and the
BSDL. On that final netlist the BIST and EXTEST runs of gatesim and the
scan shift simulation pass::

    run boundary: 1602 checks, 0 errors, 229.2 us simulated
    FIGURE mbist_cycles 21010
    chain 7 length 702: 1420 bits compared, 0 wrong
    SCAN-SHIFT PASS

What failed or went unchecked
-----------------------------

* The design is not signed off: slack and electrical fail under the
  release bars, on the pending rows above.
* IR drop is static, with ideal supplies at the pads; power leaves out
  glitch power (the command's notes).
