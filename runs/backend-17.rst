backend-17: three design mends and the SPI inputs on the falling edge, one new layout
=====================================================================================

``make final`` in a clean clone of main at ``9624f84``, with an empty
``build/`` linked under ``/var/cache``, no lock beside the clone and the
README's default thread counts, started at 05:49. No stage was run by hand
and no stamp was overridden. The ECO's second round ended at 11:12, the
final database was written at 11:14 and the filled GDS at 11:21. The
sign-off run and the own checks were started later, by ``make signoff``
in the same clone fast-forwarded to ``b8bc0d8``, whose changes since
``9624f84`` touch no input of any stage (the make redid none): it started
at 14:44 and its verdict came at 15:22. **SIGNOFF FAIL**: setup at slow
(-0.649 ns, the pending row), recovery at slow (-0.308 ns) and hold at an
SRAM pin in every mode (-0.117 ns at slow, -0.053 ns at fast) fail, and
electrical is open on the output pads' pending row alone.

Against backend-16 (``2f6a231``) it adds every change since, all in one
layout:

* the scan stitch's reading of the clock gates' enable behind buffers
  (``5fc21f1``);
* the transmit stage qualifies a training window on ``d_accepted`` alone,
  which holds ``EST_EN`` as taken at s = 0 (it read the live ``EST_EN`` at
  s = 54);
* the delay estimator takes ``EST_LAG_MIN`` and ``EST_LAG_MAX`` at s = 0,
  and skips a window that begins while its serial engine still compares
  the last one's lags, so that no window is summed into the lag ring while
  the engine turns and clears it, and no window's end is lost;
* the converter pins and the output pad register have no reset, so a core
  reset changes them only at a core clock edge, one cycle or more after
  the last converter edge, and the first converter edge after release
  comes at s = 28;
* ``spi_cs_n`` and ``spi_mosi`` are held against the falling ``spi_sck``
  edge (20 ns max, 0 ns min), as a mode-0 host launches them, in place of
  the rising edge.

Synthesis ended at 05:51, the placement at 05:56, the clock tree stage at
05:58, the global route stage at 06:37 (39 minutes; backend-16's took 47),
the test-mode hold stage at 06:41, and the detailed route's database was
written at 07:28.

Stage by stage
--------------

Flow figures (``*_figures.rpt`` of each stage, FLW-0050 for the detoured
nets, FLW-0042 on the route), at slow for setup and at fast for hold, with
the functional constraints; the test-mode hold stage's figures are its own
session's, under the shift and capture constraints.

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ns)
     - TNS (ns)
     - hold (ns)
     - detoured nets
     - backend-16
   * - clock trees, before their repair
     - -1.155 (the update engine's ``product_ii[25]``)
     - -30.4
     - 
     - 
     - -2.638
   * - clock trees
     - -0.415
     - -3.7
     - +0.050
     - 
     - -0.757
   * - global route, before repair
     - -1.910 (the update engine's ``product_rr[26]``)
     - -346.7
     - -0.568
     - 751 (73.3 pF against 24.7 pF estimated)
     - -5.524, 662
   * - global route, after repair
     - -0.974
     - -26.0
     - -0.090
     - 
     - -1.142
   * - test-mode hold (its own constraints)
     - -0.526
     - -3.6
     - -0.202
     - 
     - -0.689, -0.017
   * - detailed route (extracted)
     - -0.659 (the delay estimator's ``square_r[21]``)
     - -8.8
     - -0.004
     - 
     - -1.081, -0.012

The global route stage's own lines (``5_1_grt.log``)::

    [INFO FLW-0050] 751 nets routed more than twice their placement estimate (73.3 pF routed against 24.7 pF estimated), of 61690 nets measured.
    [INFO FLW-0070] rebuffer chains, round 1: 92 chained cells
    [INFO FLW-0074] rebuffer chains, round 1: setup WNS -0.958 ns before
    [INFO FLW-0075] rebuffer chains, round 1: setup WNS -1.040 ns after
    [INFO FLW-0070] rebuffer chains, round 2: 193 chained cells
    [INFO FLW-0074] rebuffer chains, round 2: setup WNS -1.059 ns before
    [INFO FLW-0075] rebuffer chains, round 2: setup WNS -0.814 ns after
    [INFO FLW-0071] rebuffer chains left: 218 cells

The test-mode hold stage (``5_2_test_hold.log``)::

    [INFO FLW-0064] test hold: EXTEST window held on 20 boundary input cells
    [INFO FLW-0098] test hold: 791 nets from the clock pins kept from the repairs
    [INFO FLW-0034] 66 delay cells on scan inputs
    [INFO FLW-0097] shift_branch: 361 delay cells on pads' branches
    [INFO FLW-0097] capture_branch: 0 delay cells on pads' branches

The route
---------

The detailed route ended with no violation (DRT-0199), and every mode was
timed on its extraction (``5_3_route.log``)::

    [INFO FLW-0042] 5_3_route func     slow  setup   -0.659 hold    0.075
    [INFO FLW-0042] 5_3_route func     typ   setup    2.160 hold    0.025
    [INFO FLW-0042] 5_3_route func     fast  setup    3.078 hold   -0.004
    [INFO FLW-0042] 5_3_route shift    slow  setup    1.073 hold   -0.163
    [INFO FLW-0042] 5_3_route shift    fast  setup    6.013 hold   -0.106
    [INFO FLW-0042] 5_3_route capture  slow  setup    1.073 hold   -0.163
    [INFO FLW-0042] 5_3_route capture  fast  setup    6.013 hold   -0.106
    [INFO FLW-0042] 5_3_route mbist    slow  setup   -0.659 hold    0.075
    [INFO FLW-0042] 5_3_route mbist    fast  setup    3.078 hold   -0.004
    [INFO FLW-0042] 5_3_route jtag     slow  setup   -0.659 hold    0.075
    [INFO FLW-0042] 5_3_route jtag     fast  setup    2.980 hold   -0.004
    [INFO FLW-0101] 5_3_route: 0 delay cells made buf_1 on the failing jtag paths from pins, 0 of them short of their setup

All 29 failing endpoints at slow end multipliers: the delay estimator's
``square_r`` (9), ``product_rr`` (8) and ``product_ir`` (6), and the
update engine's ``product_ii`` (6). Against backend-16's route (-1.081 ns,
33 endpoints) the update engine's scaled error (``me_im``, ``me_re``) no
longer fails. Shift and capture miss hold at the TAP's ``status_shift[5]``
(-0.163 ns at slow, -0.106 ns at fast), which the ECO's second round serves.

The own capacitance check on this database (before the ECO, func, not a
stage of the flow) read 15 internal pins over their limit at slow, the
worst ``_144687_/Y`` at 0.396 pF against 0.300 and three ``A_DOUT`` pins
of lane 2's history bank at up to 0.083 pF against 0.064.

The ECO's first round
---------------------

The round's own lines (``5_3_route.log``)::

    [INFO FLW-0088] 5_4_eco: 710 of 739 clock leaf buffers made buf_8, 29 kept at buf_16 for slew over 130 ps; 15459 um2 freed; setup WNS -0.662 ns, hold -0.705 ns
    [INFO FLW-0080] 5_4_eco: setup WNS -0.662 ns extracted, -0.506 after sizing on the extraction
    [INFO FLW-0085] 5_4_eco: 29 drivers to buffer, 0 of them on failing paths
    [INFO FLW-0072] 5_4_eco: setup WNS -0.506 ns extracted, -0.969 ns on the global route's estimate; setup margin 0.10 ns
    [INFO RSZ-0040] Inserted 217 buffers.
    [INFO RSZ-0051] Resized 139 instances: 134 up, 5 up match, 0 down, 0 VT
    [INFO RSZ-0032] Inserted 7 hold buffers.
    [INFO FLW-0030] 5_4_eco: 1931 nets changed
    [INFO FLW-0035] 5_4_eco: antenna round 1, 202 nets over the ratio
    [INFO FLW-0035] 5_4_eco: antenna round 2, 9 nets over the ratio
    [INFO FLW-0035] 5_4_eco: antenna round 3, 0 nets over the ratio
    [INFO FLW-0042] 5_4_eco func     slow  setup   -0.552 hold   -0.064
    [INFO FLW-0042] 5_4_eco func     typ   setup    1.722 hold   -0.023
    [INFO FLW-0042] 5_4_eco func     fast  setup    2.849 hold   -0.027
    [INFO FLW-0042] 5_4_eco shift    slow  setup    0.878 hold   -0.122
    [INFO FLW-0042] 5_4_eco shift    fast  setup    5.999 hold   -0.101
    [INFO FLW-0042] 5_4_eco capture  slow  setup    0.878 hold   -0.122
    [INFO FLW-0042] 5_4_eco capture  fast  setup    5.999 hold   -0.101
    [INFO FLW-0042] 5_4_eco mbist    slow  setup   -0.552 hold   -0.064
    [INFO FLW-0042] 5_4_eco mbist    fast  setup    2.849 hold   -0.027
    [INFO FLW-0042] 5_4_eco jtag     slow  setup   -0.552 hold   -0.064
    [INFO FLW-0042] 5_4_eco jtag     fast  setup    2.849 hold   -0.027
    [INFO FLW-0092] 5_4_eco: 523 repair buffers in chains, each driven by another and driving one load

The hold of -0.705 ns in FLW-0088 is the flow's own constraints, which
leave ``scan_en`` free: it is the scan path into the delay estimator's
``cross_im[16]`` ``SCD`` pin, launched through the word clock's divider
register (-0.720 ns in the route's figures too), which the mode
constraints don't time. This round gained 0.107 ns against the route
(backend-16's lost 0.308 ns): 25 endpoints fail, lane 0's ``product_ir``
(12), the delay estimator's ``square_r`` (7), the update engine's
``product_ii`` (5) and one boundary cell's ``scan_out``. Hold misses at
SRAM pins: -0.064 ns at slow at lane 2's history bank's
``A_BIST_ADDR[5]``, -0.027 ns at fast at lane 1's history bank's
``A_DIN[56]``. Shift and capture miss at the TAP's ``status_shift[5]``
(-0.122 ns at slow).

The ECO's second round
----------------------

Its opening lines (``5_3_route.log``)::

    [INFO FLW-0037] 27 data and scan inputs under their hold check, 19 clock nets over 130 ps and setup -0.552 ns after the func round
    [INFO FLW-0080] 5_5_eco: setup WNS -0.552 ns extracted, -0.416 after sizing on the extraction
    [INFO FLW-0085] 5_5_eco: 1 drivers to buffer, 0 of them on failing paths
    [INFO FLW-0072] 5_5_eco: setup WNS -0.416 ns extracted, -0.922 ns on the global route's estimate; setup margin 0.10 ns
    [INFO FLW-0030] 5_5_eco: 596 nets changed
    [INFO FLW-0035] 5_5_eco: antenna round 1, 8 nets over the ratio

Its route of the 596 changed nets took from 09:15 to 09:50 (the router
took up every net again, design review finding 35); its first antenna
round, for eight nets, took until 11:06 and its second until 11:12::

    [INFO FLW-0035] 5_5_eco: antenna round 2, 2 nets over the ratio
    [INFO FLW-0035] 5_5_eco: antenna round 3, 0 nets over the ratio
    [INFO FLW-0042] 5_5_eco func     slow  setup   -0.649 hold   -0.117
    [INFO FLW-0042] 5_5_eco func     typ   setup    1.780 hold   -0.079
    [INFO FLW-0042] 5_5_eco func     fast  setup    2.903 hold   -0.053
    [INFO FLW-0042] 5_5_eco shift    slow  setup    1.110 hold   -0.117
    [INFO FLW-0042] 5_5_eco shift    fast  setup    6.022 hold   -0.053
    [INFO FLW-0042] 5_5_eco mbist    slow  setup   -0.649 hold   -0.117
    [INFO FLW-0042] 5_5_eco jtag     slow  setup   -0.649 hold   -0.117
    [INFO FLW-0092] 5_5_eco: 529 repair buffers in chains, each driven by another and driving one load


The second round lost ground: setup -0.649 ns against the first round's
-0.552 ns, and hold -0.117 ns at slow and -0.053 ns at fast against
-0.064 and -0.027 ns. Its failing endpoints at slow (``5_5_eco_func_slow_setup_ends.txt``,
34 against the first round's 25):

* 22 data pins of multipliers' products: lane 0's ``product_ir`` (10,
  worst ``product_ir[17]`` at -0.649 ns from ``sample_operand[2]``, a path
  through six of the first round's ``rebuffer`` cells in the Booth
  multiplier), the delay estimator's ``square_r`` (7) and the update
  engine's ``product_ii`` (5). Lane 0's ``product_ir`` was the first
  round's worst group too (-0.552 ns at ``product_ir[17]``). Timed on
  both rounds' databases in sessions of their own (func, slow, each
  round's SPEF), that path lost 0.18 ns of data delay in the second
  round, and its launch and capture clocks both came 0.09 ns earlier
  behind the round's clock slew buffer (``clock_slew_buffer_123068``, in
  front of lane 0's clock gate). The largest step: the round's sizing,
  on the calibrated estimate, made ``place11490`` a ``buf_4`` where it
  was a ``buf_2``, and the ``xnor2_1`` that drives it went from 0.311 to
  0.506 ns (24 to 44 fF), for 0.041 ns gained in the buffer itself; the
  path's first stages also took another branch (``_099556_`` in place of
  ``rebuffer22702``).
* 12 recovery checks of boundary cells' ``RESET_B`` pins from
  ``jtag_trst_n`` (-0.308 ns at ``g_bsr_output[12]``; one endpoint at
  -0.333 ns after the first round, +0.631 ns on the route). The board
  drives ``jtag_trst_n`` 45 ns after the falling TCK edge, 5 ns before the
  rising one, and the path to these cells carries five delay cells: three
  from before the route (``hold19083``, ``hold19079``, ``hold19080``, 1.9 ns
  at slow), one from the first round's hold repair (``hold22843``) and one
  from the second's (``hold23014``), 1.5 ns together, and a ``buf_1``
  (``place15288``) driving 197 fF with a 1.24 ns slew. The same net's
  removal check at the falling-edge registers of the TAP and the boundary
  cells' update stages needs delay: it keeps +0.412 ns at fast at
  ``g_bsr_output[9]``'s update stage in sign-off, with 0.73 ns of the
  three delay cells from before the route on its path. The ECO's hold
  repair does not look at recovery.

Hold misses at one SRAM pin at slow, lane 2's history bank's
``A_BIST_ADDR[5]`` (-0.117 ns, from ``bus[9]``), and at seven at fast
(-0.053 ns, the same pin, then lane 1's ``A_DIN[56]`` at -0.051 ns and
address pins of lane 1's history bank and the delay line's bank). At
``A_BIST_ADDR[5]`` the route read +1.479 ns at slow; the first round
gave its driver, ``bus[9]``, a ``buf_8`` (FLW-0083: "buf_8 for 2 loads of
... bus[9]"), after which the path is 0.5 ns long against the macro's
hold time of 0.817 ns at slow, and no hold repair put a delay cell there.

The final database
------------------

``6_final.log``: no instance or net renamed (FLW-0087), 56% utilization
as the stage prints it; the own physical check reads 56.43% (below).

.. image:: backend-17-layout.png

The picture is the final stage's ``reports/final.png``, made by
``flow/layout_picture.py`` from the final DEF.

The sign-off run
----------------

``signoff run signoff/gfec.toml -j 12 --record``, started by
``make signoff CORES=12`` at 14:44 beside the own checks and the hand-off
views; its check lines, in the order printed, and its verdict (15:22)::

    N/A   frozen       the configuration freezes nothing
    N/A   lock         [no lock to compare: line shortened] nothing was compared
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 44 s
    PASS  structure    7 of 7 items passed, 44 s
    PASS  placement    3 of 3 items passed, 98 s
    PASS  equiv        6 of 6 items passed, 108 s
    PASS  antenna      1 of 1 items passed, 165 s
    PASS  bench        17 of 17 items passed, 178 s
    PASS  grid         11 of 11 items passed, 224 s
    PASS  parasitics   3 of 3 items passed, 254 s
    OPEN  electrical   31 of 46 items passed, 260 s
    FAIL  slack        84 of 105 items passed, 313 s
    PASS  corners      21 of 21 items passed, 314 s
    PASS  crossings    21 of 21 items passed, 321 s
    PASS  coverage     3 of 3 items passed, 322 s
    PASS  macros       11 of 11 items passed, 331 s
    PASS  exceptions   3 of 3 items passed, 499 s
    PASS  clocks       37 of 37 items passed, 500 s
    PASS  constrained  40 of 40 items passed, 501 s
    PASS  sdc          54 of 54 items passed, 503 s
    PASS  routing      6 of 6 items passed, 564 s
    PASS  power        5 of 5 items passed, 684 s
    PASS  ir           2 of 2 items passed, 994 s
    PASS  gatesim      24 of 24 items passed, 1089 s
    PASS  rtl          7 of 7 items passed, 1123 s
    PASS  mutants      2 of 2 items passed, 1216 s
    PASS  lvs          25 of 25 items passed, 1615 s
    PASS  drc          3 of 3 items passed, 2279 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL gfec (not signed off): 26 passed; failed: slack; open: electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

(The lock line is N/A because the run clone has no lock beside it; CI's
runs compare it.) The 21 failing items of slack, from the run's
``report.json``:

* setup at slow in func, mbist and jtag: -0.649 ns at 22 endpoints
  (6.759 ns in all), ``sample_operand[2]`` to lane 0's ``product_ir[17]``,
  open under the setup row of ``signoff/pending``;
* recovery at slow in func, mbist and jtag: -0.308 ns at 12 endpoints
  (2.31 ns in all), ``jtag_trst_n`` to ``g_bsr_output[12]``'s control cell;
  no pending row;
* hold in every mode at every corner: -0.117 ns at slow (1 endpoint),
  -0.079 ns at typ (2), -0.053 ns at fast (7, 0.138 ns in all), all at
  lane 2's history bank's ``A_BIST_ADDR[5]`` from ``bus[9]``; no pending
  row.

The setup and hold figures equal the flow's own after the second round.
Electrical is open on the 15 capacitance items (five modes, three
corners), each with the 19 output pads alone (10.24 to 10.25 pF against
10), under the pads' pending row; no internal pin is over its slew or
capacitance limit. The jtag mode's EXTEST paths from pins are met, the
closest by +0.034 ns at slow (``spi_mosi`` to ``g_bsr_input[18]``, from
the mode's ``sta.tsv``); its 22 failing setup endpoints are the func
paths above. DRC (the kit's decks), LVS, antenna, IR drop, the
gate-level simulations (24 items, the new bench checks among them),
the bench, coverage and mutants pass. The run wrote its 18 figures to
``runs/signoff.csv`` (setup -0.649 ns, hold -0.117 ns, cell area
972,898 um2, wire length 3.825 m, power 86.6 mW).

Own checks
----------

Beside the sign-off run (``build/checks/own_checks.log``):

* ``capacitance``: PASS in every mode, "0 internal pins over their limit,
  19 pad pins (extracted)" at slow, typ and fast in func, shift, capture,
  mbist and jtag. On the route database (before the ECO) it had read 15
  internal pins over at slow.
* ``four-state`` and ``scan-shift`` pass on the final netlist;
  ``scan-enable``: "SCE is 0 at all 5843 scan flops under
  flow/sdc/gfec_jtag.sdc".
* ``physical`` fails in every mode on utilization alone, 56.43% against
  53.0% (backend-16: 56.35%). Clock slew passes; ``core_clk``'s skew at
  its registers reads 1.254 ns at slow in func (backend-16: 1.402 ns).
* The hand-off views (``make handoff``) were written, but their
  read-back stopped at the slow SPEF: ``_158968_/_573_/Y unannotated``,
  as in backend-16. That pin is one of 82 sum bits of the wrapped adders
  that nothing reads: each has a net with its driver pin alone and no
  wire, so no SPEF can annotate it. The read-back now counts such pins
  apart (``e813606``) and fails on any other unannotated pin: with one
  ``D_NET`` taken out of this run's slow SPEF by hand it stops at
  ``_119959_/Y``. ``make handoff`` at ``e813606`` on this final database
  then passed: every SPEF annotates every net but the 43 pad-to-port nets
  and the 82 driver pins that drive nothing, each written SDC reads back
  with the same slack, the BSDL check and the scan shift pass on the
  hand-off netlist, and the GDS holds the seal ring and every fill layer.
  The SDC-writing session, with the three corners loaded together, reads
  hold -0.717 ns in func and jtag against sign-off's -0.117 ns; that
  figure is only the read-back's reference, and the path was not read.

The SPI inputs against the falling edge
---------------------------------------

``make spi-timing`` (``4a213a3``) on this final database, func, one
session a corner (``reports/spi_inputs.txt``)::

    slow  spi_cs_n setup    3.012 ns at u_core.u_spi_target.bit_count[0]$_DFFE_PN0P_/RESET_B hold   25.922 ns at u_core.u_spi_target.spi_miso_en$_DFFE_PN0P_/RESET_B delay cells 3
    slow  spi_mosi setup    0.917 ns at u_core.u_spi_target.host_address[0]$_DFFE_PN0P_/D hold   26.846 ns at u_core.u_spi_target.mosi_shift[0]$_DFF_PN0_/D delay cells 8
    typ   spi_cs_n setup    3.844 ns at u_core.u_spi_target.bit_count[0]$_DFFE_PN0P_/RESET_B hold   25.378 ns at u_core.u_spi_target.spi_miso_en$_DFFE_PN0P_/RESET_B delay cells 3
    typ   spi_mosi setup    2.468 ns at u_core.u_spi_target.host_address[0]$_DFFE_PN0P_/D hold   25.973 ns at u_core.u_spi_target.mosi_shift[0]$_DFF_PN0_/D delay cells 8
    fast  spi_cs_n setup    4.268 ns at u_core.u_spi_target.bit_count[0]$_DFFE_PN0P_/RESET_B hold   25.114 ns at u_core.u_spi_target.spi_miso_en$_DFFE_PN0P_/RESET_B delay cells 3
    fast  spi_mosi setup    3.297 ns at u_core.u_spi_target.host_address[0]$_DFFE_PN0P_/D hold   25.530 ns at u_core.u_spi_target.mosi_shift[0]$_DFF_PN0_/D delay cells 8

Both pins meet the 5 ns window from the falling edge at every corner;
``spi_cs_n``'s figure is recovery at the SPI target's reset pins. The
func constraints no longer ask for any delay cell on these pins (hold
keeps about 25 ns). The eight delay cells on ``spi_mosi``'s branches
(four in front of ``mosi_shift[0]``, four in front of the gate into
``host_address[0]``) and the three on ``spi_cs_n``'s are all the test-mode
hold stage's (``shift_branch_*``), which the shift and capture
constraints ask for, with the tester's input at ``core_clk``'s edge: in
capture at fast, hold from ``spi_mosi`` keeps +0.644 ns at
``mosi_shift[0]`` with them (read in a session of its own on the final
database). Four of them stand on the worst setup path above (3.2 ns at
slow), which leaves ``spi_mosi`` 0.917 ns. Backend-8 had five and
backend-12 eight delay cells on this pin; backend-12's mended the SPI
target's func hold (design review finding 29).

Still open after this run
-------------------------

* Setup at slow, -0.649 ns at 22 endpoints, all multipliers' products
  (pending row).
* Recovery from ``jtag_trst_n`` at the boundary cells, -0.308 ns at slow:
  the reset pin's 5 ns window and its removal check at falling-edge
  registers pull its delay both ways; the ECO's hold repair added to it.
* Hold at SRAM pins, -0.117 ns at slow and -0.053 ns at fast. At the
  worst pin the route read +1.479 ns at slow; the first round's driver
  buffer on ``bus[9]`` (FLW-0083, ``5_3_route.log``) made the path short,
  and neither round's hold repair mended it (design review finding 39).
* Utilization 56.43% (own physical check).
* The ECO's second round lost ground on its first; the flow keeps both.
