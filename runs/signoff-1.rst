signoff-1: first full sign-off run
==================================

``make signoff CORES=12`` on the routed, filled GDS of run backend-4
(commit ``bf6eb19``), every check in all five modes at the three corners.
The own checks and the hand-off views ran beside it.

The command's own lines
-----------------------

::

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  structure    7 of 7 items passed
    PASS  size         2 of 2 items passed
    PASS  placement    3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    PASS  antenna      1 of 1 items passed
    PASS  bench        17 of 17 items passed
    PASS  grid         11 of 11 items passed
    PASS  coverage     3 of 3 items passed
    PASS  macros       11 of 11 items passed
    PASS  parasitics   3 of 3 items passed
    FAIL  electrical   1 of 46 items passed
    FAIL  slack        87 of 105 items passed
    PASS  corners      21 of 21 items passed
    FAIL  crossings    15 of 19 items passed
    PASS  routing      6 of 6 items passed
    PASS  exceptions   3 of 3 items passed
    FAIL  clocks       32 of 37 items passed
    OPEN  constrained  37 of 40 items passed
    FAIL  sdc          44 of 54 items passed
    PASS  power        5 of 5 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  rtl          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    PASS  lvs          24 of 24 items passed

    FAIL  drc          3 of 8 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL gfec (not signed off): 22 passed; failed: crossings, drc,
      slack, clocks, electrical, sdc; open: constrained

The whole run took about an hour, of which DRC took 58 minutes.

Misses
------

* ``slack``: setup -1.456 ns at slow in func and mbist, from
  ``u_core.u_word_timer.phase[5]`` to ``u_core.u_tx_stage.error_full[25]``
  (106 of 12,479 endpoints). The flow's own timing on extracted wires read
  +1.701 ns for the same database. Hold misses -0.383 ns in shift and
  capture (core_clk into the boundary cell ``g_bsr_input[14]``) and
  -0.023 ns at fast in func and mbist. Conversely, the flow read -0.749 ns
  of hold at the tap banks' write-data pins, which sign-off, one corner at
  a time, does not show. Neither difference has been traced.
* ``electrical``: 251 pins over the slew limit at slow (3.754 ns on
  ``_165699_/A`` against 2.507 ns), the SRAMs' ``A_BIST_DIN`` pins at
  0.70 ns against 0.476 ns at typ, the pads of ``adc_clk`` and ``adc_iq``
  at 10.25 pF against their tables' 10 pF, and fanout 16 on the root
  buffer of the SPI clock's tree.
* ``clocks``: clock slew of 336.7 ps against 150 ps at typ on 7 of 5,668
  clock pins.
* ``sdc``: the port budgets, shifted by the clock's arrival once the tree
  exists, no longer start at the pin edge (JTAG inputs [1.788, 46.79] ns,
  converter inputs in shift and capture [2.371, 12.37] ns).
* ``crossings``: 194 crossings in func and mbist, 21 in capture and 113 in
  jtag have no ``[[crossing]]`` entry. They were first judged here, on the
  routed netlist.
* ``drc``: only density rules fail. Metal2 covers less than 35% of the die
  (M2.j, one marker), and Metal2 to Metal5 with their fill fall
  under 25% in 800 um windows over the bank column (M2Fil.h 9, M3Fil.h 6,
  M4Fil.h 6, M5Fil.h 1), where the SRAMs leave no room for the kit's metal
  fill. Activ and GatPoly density pass with our own fill. 729 markers
  where a bond pad meets its I/O cell lie inside the kit's cells and are
  not counted by the check.
* ``constrained``: the three ``tool:`` rows of the SAMPLE and EXTEST
  capture of pins still fail, so they stay.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make four-state`` on ``final.v``
     - pass
   * - ``make scan-shift`` on ``final.v``
     - pass, 8 chains, 5,668 chain cells
   * - ``make pin-capture``
     - fail in func and mbist: SAMPLE capture of ``adc_data[0..11]`` misses
       the 8.72 ns bound by 2.12 to 4.06 ns
   * - ``make physical``
     - had not run when this record was written

Every miss is listed in ``signoff/pending`` with its figure.
