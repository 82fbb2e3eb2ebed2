backend-20: backend-17's route and first ECO round, then the touch-up stage
===========================================================================

The layout that the README describes. Its stages:

* synthesis to the route and the ECO's first round: backend-17's (``make
  final`` at ``9624f84``, runs/backend-17), whose first round's database,
  extraction and reports were kept aside while that run's second round
  went on (its database written at 09:02);
* the touch-up stage, the final database and the GDS: ``make -o
  build/flow/5_4_eco.odb -o build/flow/5_3_route.odb final`` at
  ``56b0324``, in a clone of main whose ``build/`` was a copy of
  backend-17's build folder with the first round's ``5_4_eco.odb`` and
  SPEFs put back in place of the second round's. ``-o`` keeps make from
  redoing the route and ECO session, whose inputs differ at ``56b0324``
  (the ECO has one round there, and its hold repair keeps off
  ``jtag_trst_n``'s tree). The stage started at 20:41; its first pass's
  database was written at 21:10 and its second's at 21:22, the final
  database at 21:23 and the filled GDS at 21:29;
* sign-off: ``make signoff CORES=12 -o build/flow/5_4_eco.odb -o
  build/flow/5_3_route.odb`` at ``56b0324`` in the same clone, which redid
  no stage, from 22:02. A dry run of the same target (``make -n``) at
  21:31 had started the sign-off recipe, since its line calls
  ``$(MAKE)``; it was stopped at 22:01 before its verdict, and its
  partial results were overwritten.

So the layout differs from what ``make final`` at ``56b0324`` gives from a
clean build in one respect: its ECO round's hold repair put a delay cell on
``jtag_trst_n``'s tree (backend-17's round predates ``ab163c5``), which the
touch-up stage swapped for a ``buf_1``. A clean run at that commit was not
made.

The touch-up stage
------------------

Its first pass, on the ECO round's database and SPEF (``5_6_touch.log``)::

    [INFO FLW-0100] 5_4_eco: hold21809 (sg13g2_dlygate4sd3_1) made buf_1 on the jtag path to
      g_bsr_input[14].u_cell.scan_out$_DFFE_PN0P_/RESET_B (-0.3334 ns), 7 endpoints behind it
    [INFO FLW-0080] 5_6_touch: setup WNS -0.552 ns extracted, -0.360 after sizing on the extraction
    [INFO FLW-0085] 5_6_touch: 1 drivers to buffer, 0 of them on failing paths
    [INFO FLW-0083] 5_6_touch: buf_8 for 7 loads of place15969 (sg13g2_buf_1) on net15969
    [INFO FLW-0128] 5_6_touch: 171 tie cells taken out, their loads on another within 15 um, utilization 56.25%
    [INFO FLW-0122] 5_6_touch: 0 delay cells made buf_1 (0 um2), utilization 56.25%
    [INFO FLW-0030] 5_6_touch: 190 nets changed
    [INFO FLW-0035] 5_6_touch: antenna round 1, 1 nets over the ratio
    [INFO FLW-0035] 5_6_touch: antenna round 2, 1 nets over the ratio
    [INFO FLW-0035] 5_6_touch: antenna round 3, 0 nets over the ratio
    [INFO FLW-0042] 5_6_touch func     slow  setup   -0.522 hold   -0.073
    [INFO FLW-0042] 5_6_touch func     typ   setup    1.993 hold   -0.050
    [INFO FLW-0042] 5_6_touch func     fast  setup    2.974 hold   -0.057
    [INFO FLW-0042] 5_6_touch shift    slow  setup    0.874 hold   -0.077
    [INFO FLW-0042] 5_6_touch shift    fast  setup    6.026 hold   -0.075

The sizing resized 30 cells, all up (RSZ-0051); 19 register clock nets over
130 ps at the typical corner got a buffer of their own (FLW-0038), as
backend-17's second round gave the same 19. The antenna rounds' net was
``net15880``, to five ``a22oi_1`` gates and a ``buf_8``, with a
cumulative area ratio of 261 against 200 on Metal3 at ``_087303_/A1``; the
diodes of its first two rounds (four each, GRT-0015) did not clear it, and
the third round read it clean.

Its second pass, on the first pass's extraction and reports::

    [INFO FLW-0127] 5_7_touch: 31 delay cells in front of 31 pins within 0.02 ns of their hold check, utilization 56.27%
    [INFO FLW-0030] 5_7_touch: 62 nets changed
    [INFO FLW-0035] 5_7_touch: antenna round 1, 2 nets over the ratio
    [INFO FLW-0035] 5_7_touch: antenna round 2, 0 nets over the ratio
    [INFO FLW-0042] 5_7_touch func     slow  setup   -0.522 hold    0.132
    [INFO FLW-0042] 5_7_touch func     typ   setup    1.993 hold    0.052
    [INFO FLW-0042] 5_7_touch func     fast  setup    2.975 hold    0.009
    [INFO FLW-0042] 5_7_touch shift    slow  setup    0.873 hold    0.095
    [INFO FLW-0042] 5_7_touch shift    fast  setup    6.026 hold    0.009
    [INFO FLW-0042] 5_7_touch capture  slow  setup    0.873 hold    0.095
    [INFO FLW-0042] 5_7_touch capture  fast  setup    6.026 hold    0.009
    [INFO FLW-0042] 5_7_touch mbist    slow  setup   -0.522 hold    0.132
    [INFO FLW-0042] 5_7_touch mbist    fast  setup    2.975 hold    0.009
    [INFO FLW-0042] 5_7_touch jtag     slow  setup   -0.522 hold    0.132
    [INFO FLW-0042] 5_7_touch jtag     fast  setup    2.992 hold    0.009
    [INFO FLW-0092] 5_7_touch: 524 repair buffers in chains, each driven by another and driving one load

Against the ECO round it started from (backend-17's first round, in
brackets): setup -0.522 ns at slow (-0.552 ns), hold met in every mode at
every corner, +0.009 ns at fast at the delay line's bank's ``A_ADDR[4]``
(-0.027 ns at fast, -0.064 ns at slow, -0.122 ns in shift and capture),
recovery from ``jtag_trst_n`` +0.186 ns at slow at ``g_bsr_output[3]``'s
data cell (-0.333 ns), utilization 56.27%. The stage figures'
own summary lines (``5_7_touch_figures.rpt``), read with slow and fast
loaded in one session, give hold -0.719 ns at slow: design review finding
41.

The hand-off's -0.717 ns
------------------------

``report_checks -corner slow -path_delay min`` in a session set up as
``flow/handoff_sdc.tcl`` sets it up (three corners, backend-17's final
database and hand-off SPEFs, the func constraints) reads the -0.717 ns
path: from the word clock's divider register ``u_word_timer.word_clk``,
which drives the generated clock ``word_clk``, to the delay estimator's
``cross_im[16]`` ``SCD`` pin. Its launch side carries the fast corner's
delays up to that register (``core_clk (in)`` 0.091 ns, the pad 0.072 ns)
and its capture side the slow corner's (0.297 and 0.223 ns). Every
single-corner session meets the path (design review finding 41).

Sign-off
--------

``make signoff CORES=12 -o build/flow/5_4_eco.odb -o build/flow/5_3_route.odb``
at ``56b0324``, from 22:02 to 22:35; its check lines, in the order
printed::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   lock         [no lock to compare: line shortened] nothing was compared
    PASS  design       14 of 14 items passed, 2 s
    PASS  structure    7 of 7 items passed, 43 s
    PASS  size         2 of 2 items passed, 44 s
    PASS  equiv        6 of 6 items passed, 106 s
    PASS  placement    3 of 3 items passed, 120 s
    PASS  antenna      1 of 1 items passed, 121 s
    PASS  bench        17 of 17 items passed, 146 s
    PASS  grid         11 of 11 items passed, 178 s
    PASS  parasitics   3 of 3 items passed, 217 s
    PASS  crossings    21 of 21 items passed, 221 s
    OPEN  electrical   31 of 46 items passed, 223 s
    OPEN  slack        102 of 105 items passed, 254 s
    PASS  corners      21 of 21 items passed, 257 s
    PASS  coverage     3 of 3 items passed, 260 s
    PASS  constrained  40 of 40 items passed, 496 s
    PASS  clocks       37 of 37 items passed, 497 s
    PASS  exceptions   3 of 3 items passed, 498 s
    PASS  sdc          54 of 54 items passed, 500 s
    PASS  routing      6 of 6 items passed, 508 s
    PASS  power        5 of 5 items passed, 730 s
    PASS  macros       11 of 11 items passed, 801 s
    PASS  ir           2 of 2 items passed, 889 s
    PASS  gatesim      24 of 24 items passed, 936 s
    PASS  mutants      2 of 2 items passed, 1096 s
    PASS  rtl          7 of 7 items passed, 1231 s
    PASS  lvs          25 of 25 items passed, 1449 s
    PASS  drc          3 of 3 items passed, 1907 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN gfec (not signed off): 26 passed; open: slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock item reads N/A, as it does in CI. The three open slack items
are setup at slow in func, mbist and jtag, -0.522 ns (lane 0's
``product_ir[24]`` from ``sample_operand[2]``; 22 of 12,901 endpoints
miss, 5.314 ns in all), under the setup row of ``signoff/pending``; the 15
open electrical items are the 19 output pads' capacitance (10.25 pF against
10), under that row. Every other slack item passes: hold +0.008684 ns at
fast, +0.051895 ns at typical and +0.095007 ns at slow (shift and
capture); recovery +0.186 ns at slow (``jtag_trst_n`` to
``g_bsr_output[3]``'s data cell) and removal +0.422 ns at fast
(``g_bsr_output[9]``'s update stage). Sign-off's figures equal the touch-up
stage's to within a picosecond in every mode and corner. Utilization
56.27%, 64,796 placed cells, power 86.46 mW on the workload, IR drop 0.92%.

The own checks beside it (``build/checks/own_checks.log``): ``four-state``,
``scan-shift`` and ``scan-enable`` (5,843 scan flops) pass; ``capacitance``
passes in every mode at every corner ("0 internal pins over their limit, 19
pad pins"); ``physical`` fails in every mode on utilization alone (56.27%
against 53% within half a point); ``make handoff`` passes (every net of the
three SPEFs annotated but the 43 pad-to-port nets and the 82 driver pins
that drive nothing; eight chains of 726 or 727 shift cycles).

After it, in the same clone: ``make timing-report`` (func at slow, typical
and fast: -0.522, +1.993 and +2.975 ns of setup, +0.132, +0.052 and
+0.009 ns of hold) gives the forwarded word clock's delay as 10.308,
6.461 and 4.461 ns at slow, typical and fast, against the 10 ns that the
SAMPLE bound allows, with SAMPLE +0.909 ns at slow; the same session at
slow on backend-17's final database reads 10.313 ns (design review finding
42). ``make spi-timing``: ``spi_mosi`` +0.914 ns and ``spi_cs_n`` +3.016 ns
of setup at slow, hold over 25 ns at every corner.

Against backend-17
------------------

* Recovery and removal are met from every asynchronous reset pin in every
  mode at every corner.
* Hold is met in every mode at slow, typical and fast.
* Utilization 56.27%, under backend-16's 56.35%; the specification's 53%
  is not reached (design review finding 40).
* Setup -0.522 ns against backend-17's -0.649 ns and its first round's
  -0.552 ns; the ECO's second round is gone from the flow. Setup, hold
  and recovery are better than after the round that the touch-up stage
  started from.
* EXTEST is met, but by less: +0.028 ns at slow at ``g_bsr_input[18]``
  from ``spi_mosi`` (the jtag mode's ``sta.tsv``), against +0.034 ns in
  backend-17's sign-off. The path has the same cells; its capture clock
  reaches the register 11 ps earlier (``wire19031`` to ``wire19012``,
  whose loads the route of the changed nets moved by a few fF) and its
  data 5 ps earlier. ``spi_mosi`` to the SPI target reads +0.914 ns
  against +0.917 ns. Both paths pass ``place15999``, a ``buf_2`` that
  drives 358 fF with a 0.93 ns slew at slow: run backend-21 sizes it.
* The capacitance check and every check that backend-17's sign-off passed
  pass.
