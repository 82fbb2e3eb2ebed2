backend-17: three design mends and the SPI inputs on the falling edge, one new layout
=====================================================================================

``make final`` in a clean clone of main at ``9624f84``, with an empty
``build/`` linked under ``/var/cache``, no lock beside the clone and the
README's default thread counts, started at 05:49. No stage was run by hand
and no stamp was overridden. The run had reached the antenna rounds of the
ECO's second round at 10:45 and ended that round at about 12:20, after
the session's time for landing; the final database, the sign-off run and
the own checks were not reached.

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

Its route of the 596 changed nets took from 09:15 to 09:53 (the router
took up every net again, design review finding 35); its antenna rounds
then took until about 12:20::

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

**The second round lost ground:** setup -0.649 ns against the first
round's -0.552 ns, and hold -0.117 ns at slow and -0.053 ns at fast
against -0.064 and -0.027 ns. Its endpoints were not read in this
session.

Not reached
-----------

* The reading of the second round's failing paths, the final database
  and the filled GDS.
* The sign-off run, and with it the sign-off figures of this layout: the
  SPI inputs against the falling ``spi_sck`` edge, hold at the SRAM pins,
  the gate-level runs of the new bench checks on the final netlist.
* The own checks on the final database (``four-state``, ``scan-shift``,
  ``physical``, ``scan-enable`` and the new ``capacitance``) and the
  hand-off views.
* The count of delay cells that hold repair left on the ``spi_mosi``
  path (five in backend-8, eight in backend-12), which the falling-edge
  constraint no longer asks for.

The route database and the first round's database were kept outside the
build folder when the session ended.
