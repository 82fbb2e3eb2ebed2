backend-21: backend-20's touch-up database, then the pins stage
===============================================================

The layout that the README describes. Its stages:

* synthesis to the route and the ECO's first round: backend-17's (``make
  final`` at ``9624f84``, runs/backend-17), whose first round's database,
  extraction and reports were kept aside while that run's second round
  went on;
* the touch-up stage: backend-20's (``56b0324``, runs/backend-20); the
  stage's scripts are the same at ``0688117``, so make did not redo it;
* the pins stage (``flow/eco_pins.tcl``), the final database and the GDS:
  ``make -o build/flow/5_4_eco.odb -o build/flow/5_3_route.odb final`` at
  ``0688117``, in a clone of main whose ``build/`` was a copy of
  backend-20's build folder. ``-o`` keeps make from redoing the route and
  ECO session, whose inputs differ at ``0688117`` (one ECO round, whose
  hold repair keeps off ``jtag_trst_n``'s tree). The stage started at
  07:38; its database was written at 07:47, the final database at 07:48
  and the filled GDS at 07:53;
* sign-off: ``make signoff CORES=12 -o build/flow/5_4_eco.odb -o
  build/flow/5_3_route.odb`` at ``0688117`` in the same clone, which redid
  no stage, from 07:57 to 08:25.

A first version of the stage (``605bc77``) judged a new size against each
endpoint's least hold slack in the touch-up stage's reports, less what the
size took off the least hold slack through the driver. It kept
``place15999`` as it was: ``frame_read``'s least slack, 0.425 ns at slow,
came from a path that does not pass the buffer, and the size takes
0.516 ns off the spi_mosi paths at slow. It was stopped during its route,
which had nothing to route. ``0688117`` times the hold paths through each
new size in every mode and corner, a session each.

The pins stage
--------------

``5_8_pins.log``::

    [INFO FLW-0134] 5_8_pins: place15999 sg13g2_buf_2 made sg13g2_buf_4 on the path from spi_mosi to
      g_bsr_input[18].u_cell.scan_out$_DFFE_PN0P_/D (0.0281 ns), slew 1.136 ns; least hold through it 0.5228 ns (shift at fast)
    [INFO FLW-0135] 5_8_pins: 1 jtag paths from pins within 0.15 ns of setup, 1 drivers sized up, 0 kept
    [INFO FLW-0030] 5_8_pins: 2 nets changed
    [INFO FLW-0035] 5_8_pins: antenna round 1, 1 nets over the ratio
    [INFO FLW-0035] 5_8_pins: antenna round 2, 0 nets over the ratio
    [INFO FLW-0042] 5_8_pins func     slow  setup   -0.511 hold    0.133
    [INFO FLW-0042] 5_8_pins func     typ   setup    1.993 hold    0.052
    [INFO FLW-0042] 5_8_pins func     fast  setup    2.975 hold    0.009
    [INFO FLW-0042] 5_8_pins shift    slow  setup    0.871 hold    0.095
    [INFO FLW-0042] 5_8_pins shift    fast  setup    6.026 hold    0.009
    [INFO FLW-0042] 5_8_pins capture  slow  setup    0.871 hold    0.095
    [INFO FLW-0042] 5_8_pins capture  fast  setup    6.026 hold    0.009
    [INFO FLW-0042] 5_8_pins mbist    slow  setup   -0.511 hold    0.133
    [INFO FLW-0042] 5_8_pins mbist    fast  setup    2.975 hold    0.009
    [INFO FLW-0042] 5_8_pins jtag     slow  setup   -0.511 hold    0.133
    [INFO FLW-0042] 5_8_pins jtag     fast  setup    2.992 hold    0.009
    [INFO FLW-0092] 5_8_pins: 524 repair buffers in chains, each driven by another and driving one load

The least hold slack through the new ``buf_4``, one session a mode and
corner (``5_8_pins_hold_*.txt``): 0.523 ns in shift and capture at fast
and 1.646 ns at slow (``mosi_shift[0]``), over 25 ns in func and mbist,
over 50 ns in jtag. The detailed router mended the two nets in six passes
(85, 65, 65, 2, 2 and 0 violations). The buffer's output net,
``net15999``, then broke the antenna rule on Metal2 at one of its delay
cells' pins; ten diodes (GRT-0015) cleared it in the second round, which
took utilization from 56.27% to 56.28%. Setup at slow moved from -0.522 to
-0.511 ns with the route of the changed nets, on paths that the size does
not touch.

Sign-off
--------

``make signoff CORES=12 -o build/flow/5_4_eco.odb -o build/flow/5_3_route.odb``
at ``0688117``, from 07:57 to 08:25; its check lines, in the order
printed::

    N/A   lock         [no lock to compare: line shortened] nothing was compared
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 37 s
    PASS  structure    7 of 7 items passed, 38 s
    PASS  placement    3 of 3 items passed, 72 s
    PASS  equiv        6 of 6 items passed, 95 s
    PASS  bench        17 of 17 items passed, 103 s
    PASS  antenna      1 of 1 items passed, 113 s
    PASS  grid         11 of 11 items passed, 154 s
    PASS  parasitics   3 of 3 items passed, 197 s
    OPEN  electrical   31 of 46 items passed, 200 s
    PASS  corners      21 of 21 items passed, 206 s
    PASS  crossings    21 of 21 items passed, 207 s
    OPEN  slack        102 of 105 items passed, 222 s
    PASS  coverage     3 of 3 items passed, 234 s
    PASS  macros       11 of 11 items passed, 276 s
    PASS  clocks       37 of 37 items passed, 372 s
    PASS  constrained  40 of 40 items passed, 374 s
    PASS  exceptions   3 of 3 items passed, 375 s
    PASS  sdc          54 of 54 items passed, 385 s
    PASS  routing      6 of 6 items passed, 424 s
    PASS  power        5 of 5 items passed, 501 s
    PASS  ir           2 of 2 items passed, 658 s
    PASS  gatesim      24 of 24 items passed, 732 s
    PASS  mutants      2 of 2 items passed, 863 s
    PASS  rtl          7 of 7 items passed, 1033 s
    PASS  lvs          25 of 25 items passed, 1063 s
    PASS  drc          3 of 3 items passed, 1591 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN gfec (not signed off): 26 passed; open: slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock item reads N/A, as it does in CI. The three open slack items are
setup at slow in func, mbist and jtag, -0.511 ns (lane 0's
``product_ir[24]`` from ``sample_operand[2]``; 22 of 12,901 endpoints
miss, 5.333 ns in all: ten of lane 0's ``product_ir``, seven of the delay
estimator's ``square_r``, five of the update engine's ``product_ii``),
under the setup row of ``signoff/pending``; the 15 open electrical items
are the 19 output pads' capacitance (10.25 pF against 10), under that
row. Every other slack item passes: hold +0.008669 ns at fast (the delay
line's bank's ``A_ADDR[4]``), +0.051849 ns at typical and +0.094657 ns at
slow (shift and capture, ``g_bsr_input[14]``); recovery +0.186 ns at slow
(``jtag_trst_n`` to ``g_bsr_output[3]``'s data cell) and removal
+0.422 ns at fast (``g_bsr_output[9]``'s update stage). In the jtag
mode's ``sta.tsv`` every EXTEST path from a pin is met, the closest by
+0.263 ns at slow (``adc_data[6]`` to ``g_bsr_input[8]``), and
``spi_mosi`` to ``g_bsr_input[18]`` by +0.870 ns. Sign-off's setup and hold
figures equal the stage's in every mode and corner at the stage's three
decimals. Utilization 56.28%, power
86.46 mW on the workload, IR drop 0.92% on VDD and 0.78% on VSS, clock
slew 126.5 ps at typical. The rtl check proves 5,372 of 5,864 registers'
next states equal to the RTL; the other 492, all multiplier products, rest
on 64 random runs of 20,000 cycles with no difference (sign-off's note:
"not a full proof").

The own checks beside it (``build/checks/own_checks.log``): ``four-state``,
``scan-shift`` and ``scan-enable`` (5,843 scan flops) pass;
``capacitance`` passes in every mode at every corner; ``physical`` fails in
every mode on utilization alone (56.28% against 53% within half a point);
``make handoff`` passes (every net of the three SPEFs annotated but the 43
pad-to-port nets and the 82 driver pins that drive nothing; eight chains
of 726 or 727 shift cycles).

After it, in the same clone: ``make timing-report`` (one session a mode
and corner; func at slow, typical and fast: -0.511, +1.993 and +2.975 ns
of setup, +0.133, +0.052 and +0.009 ns of hold) gives the forwarded word
clock's delay as 10.306, 6.459 and 4.460 ns at slow, typical and fast,
against the 10 ns that the SAMPLE bound allows, with SAMPLE +0.912 ns at
slow (design review finding 42). ``make spi-timing`` (func, one session a
corner)::

    slow  spi_cs_n setup    3.087 ns at u_core.u_spi_target.bit_count[0]$_DFFE_PN0P_/RESET_B hold   25.855 ns at u_core.u_spi_target.spi_miso_en$_DFFE_PN0P_/RESET_B delay cells 3
    slow  spi_mosi setup    1.758 ns at u_core.u_spi_target.host_address[0]$_DFFE_PN0P_/D hold   26.177 ns at u_core.u_spi_target.mosi_shift[0]$_DFF_PN0_/D delay cells 8
    typ   spi_cs_n setup    3.889 ns at u_core.u_spi_target.bit_count[0]$_DFFE_PN0P_/RESET_B hold   25.339 ns at u_core.u_spi_target.spi_miso_en$_DFFE_PN0P_/RESET_B delay cells 3
    typ   spi_mosi setup    2.966 ns at u_core.u_spi_target.host_address[0]$_DFFE_PN0P_/D hold   25.616 ns at u_core.u_spi_target.mosi_shift[0]$_DFF_PN0_/D delay cells 8
    fast  spi_cs_n setup    4.296 ns at u_core.u_spi_target.bit_count[0]$_DFFE_PN0P_/RESET_B hold   25.090 ns at u_core.u_spi_target.spi_miso_en$_DFFE_PN0P_/RESET_B delay cells 3
    fast  spi_mosi setup    3.618 ns at u_core.u_spi_target.host_address[0]$_DFFE_PN0P_/D hold   25.343 ns at u_core.u_spi_target.mosi_shift[0]$_DFF_PN0_/D delay cells 8

Against backend-17
------------------

* Recovery and removal are met from every asynchronous reset pin in every
  mode at every corner (backend-17: recovery -0.308 ns from
  ``jtag_trst_n``).
* Hold is met in every mode at slow, typical and fast (backend-17:
  -0.117 ns at slow, -0.079 ns at typical, -0.053 ns at fast).
* Utilization 56.28%, under backend-16's 56.35% (backend-17: 56.43%); the
  specification's 53% is not reached (design review finding 40).
* Setup -0.511 ns against -0.649 ns; shift and capture +0.871 ns.
* EXTEST: closest path +0.263 ns against +0.034 ns; ``spi_mosi`` to
  ``g_bsr_input[18]`` +0.870 ns against +0.034 ns. Path by path, one is
  closer than on backend-17: ``adc_data[6]`` to ``g_bsr_input[8]``,
  +0.263 ns against +0.325 ns, behind eight of the test-mode hold stage's
  delay cells (the same in backend-20).
* SPI inputs against the falling edge, setup at slow: ``spi_mosi``
  +1.758 ns against +0.917 ns, ``spi_cs_n`` +3.087 ns against +3.012 ns,
  and better at typical and fast too. Their hold keeps over 25 ns at
  every corner, a little less than on backend-17 (``spi_mosi`` 26.177 ns
  against 26.846 ns at slow, where the new ``buf_4`` is faster;
  ``spi_cs_n`` 25.855 ns against 25.922 ns).
* Capacitance and every check that backend-17's sign-off passed pass.
