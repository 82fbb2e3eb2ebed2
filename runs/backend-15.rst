backend-15: the clock tree stage without rebuffering and the ECO's first round with it, from make signoff
=========================================================================================================

``make signoff`` in a clean clone of main at ``5ae18c9``, with no lock
beside the clone and the README's default thread counts. Its ``build/``
was linked under ``/var/cache`` to a copy of the build folder of a clean
``make signoff`` of ``0fcfa2e``, which had started with an empty
``build/`` at 07:14 and was stopped in its test-mode hold stage when the
machine's session ended: synthesis, floorplan, placement, clock trees and
global route came from that run, and make reused them because the sha256
stamps of their inputs and settings were unchanged (``0fcfa2e`` to
``5ae18c9`` changed the ECO script, a comment in ``flow/backend.mk``,
``signoff/pending``, the README and the records, none of them an input
of those stages).
The test-mode hold stage and everything after it ran in this run,
started at 09:27. No stage was run by hand and no stamp was overridden.

Against backend-14 (``3fc14f8``) it adds the clock tree stage's setup
repair without rebuffering (``25274c6``, design review finding 32,
runs/cts-1) and the ECO's first round with rebuffering again
(``5ae18c9``). The ECO step of ``a75baca`` (runs/trim-1) came after this
run's start and is not in it.

The test-mode hold stage wrote its database at 09:36, the route at 10:21,
the ECO's first round ended at 12:45 (its incremental route of 2,263
changed nets took 75 minutes at twelve threads, its four antenna rounds
another 40). The second round ended at 14:27 (793 changed nets, two
antenna rounds), the final database was written at 14:30 and the filled
GDS at 14:41, and the own checks and the sign-off run started beside the
hand-off views. The make was stopped during that sign-off run when the
machine's session ended. The next day at 15:27 ``make signoff`` ran again
in the same clone, on the same build folder: every stage's stamps were
unchanged, so make ran no stage, and only the sign-off command and the
own checks ran again. Its verdict came at 16:16: **SIGNOFF FAIL**, 26
checks pass, slack and electrical fail (below).

.. image:: backend-15-layout.png

The final database's layout, written by the final stage
(``flow/layout_picture.py``, ``build/flow/reports/final.png``).

Stage by stage
--------------

Flow figures (``*_figures.rpt`` of each stage, FLW-0050 for the detoured
nets, FLW-0042 on the route and after each ECO round), at slow for setup
and recovery and at fast for hold and removal, with the functional
constraints; the test-mode hold stage's figures are its own session's,
under the shift and capture constraints. The stages up to the global route
are trial cts-1's to the last digit (the same placement and scripts).
Release 1.0 is run backend-10.

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ns)
     - hold (ns)
     - recovery (ns)
     - removal (ns)
     - detoured nets
     - backend-14
     - release 1.0
   * - clock trees, before their repair
     - -4.983
     - -0.880
     - 
     - 
     - 
     - -4.983, -0.880
     - +0.059, -0.969
   * - clock trees
     - -1.127
     - +0.040
     - +0.34
     - +0.06
     - 
     - -0.941, +0.040, +0.34, +0.06
     - +0.059, +0.044, +1.26, +0.14
   * - global route, before repair
     - -3.845
     - -0.410
     - -1.47
     - -0.33
     - 734 (72.3 pF against 26.3 pF estimated)
     - -4.750, -0.405, -1.36, -0.40, 730
     - -7.476, -0.130, +0.43, +0.07, 1,247
   * - global route, after repair
     - -1.563
     - -0.032
     - -0.14
     - +0.30
     - 
     - -1.848, -0.068, +0.16, +0.08
     - -1.530, -0.084, +0.84, +0.07
   * - test-mode hold (its own constraints)
     - -0.683
     - +0.052
     - +0.34
     - +0.17
     - 
     - -0.721, +0.032, +3.01, +0.08
     - -0.502, -0.088, +2.53, +0.29
   * - detailed route (extracted)
     - -2.270
     - -0.011 (-0.024 at slow)
     - -0.95
     - +0.50
     - 
     - -1.867, -0.018, +0.08, +0.48
     - -2.526, -0.372, +1.05, -0.37
   * - ECO, first round
     - -1.464
     - -0.029 (-0.049 at slow)
     - +0.27
     - +0.31
     - 
     - -1.800, -0.015, +0.11, +0.49
     - -0.118, -0.023
   * - ECO, second round
     - -1.386 (-1.286 after its sizing on the extraction)
     - -0.047 (-0.005 at slow)
     - +0.24
     - +0.32
     - 
     - 
     - 
   * - sign-off (func; hold in jtag below)
     - -1.386
     - -0.047 (-0.005 at slow)
     - +0.243
     - +0.323
     - 
     - not reached
     - -0.103, +0.009 (signoff-7)

The sign-off row is the run's own ``report.json``; its jtag mode's hold
misses by 2.514 ns at slow (below).

Before and after by class
-------------------------

.. list-table::
   :header-rows: 1

   * - class
     - release 1.0 (backend-10)
     - backend-14
     - backend-15
   * - nets routed more than twice their placement estimate
     - 1,247 (136.6 pF against 41.9 pF)
     - 730 (74.1 pF against 26.3 pF)
     - 734 (72.3 pF against 26.3 pF)
   * - worst after the clock trees
     - +0.059 ns
     - -0.941 ns behind 33 ``buf_1`` cells in a row from the stage's own
       setup repair
     - -1.127 ns, with no such chain (the stage's repair no longer
       rebuffers)
   * - worst setup on the route (func, slow)
     - ``product_ii`` of the update engine, -2.526 ns
     - the update engine's ``product_ir[24]``, -1.867 ns
     - the output stage's ``residual[8]``, -2.270 ns (206 endpoints
       fail): a path from ``u_core.live`` that crosses the core four
       times between x = 521 and x = 1,701 um (``place16720`` at 536 um,
       ``_143539_`` at 1,452 um, ``_143541_`` at 540 um, ``_164659_`` at
       1,544 um), through a ``buf_2`` driving 293 fF and two ``nor2_2``
       driving 280 and 273 fF
   * - shift and capture on the route (slow)
     - not in its record
     - setup +1.058 ns
     - recovery -1.372 ns at the boundary cells' update stages from
       ``rst_n``, behind seven delay cells of the hold repairs, four of
       the test-mode hold stage and three of the global route (one
       ``dlygate4sd3_1`` driving 12 reset pins, 423 fF, 2.7 ns)
   * - jtag paths from pins on the route (slow)
     - -0.814 ns (EXTEST)
     - -0.021 ns at the TAP's ``state[13]``
     - -0.953 ns at ``g_bsr_input[15]``'s reset from ``jtag_trst_n``,
       through four of the same delay cells
   * - setup repair of the ECO's first round
     - not comparable
     - sizing and cloning: -1.807 ns before and after on the estimate,
       248 cells resized, no buffer
     - rebuffering: -1.667 to -0.747 ns on the estimate, 307 buffers,
       199 cells resized
   * - worst setup after the ECO's first round (func, slow)
     - -0.118 ns
     - -1.800 ns at ``yhat_re[25]``; 69 endpoints fail
     - -1.464 ns at the update engine's ``product_ir[24]``; 43 endpoints
       fail: the update engine's ``product_ir`` and ``product_rr`` (16),
       the adder tree's ``yhat_re`` and ``top_re`` (13), the delay
       estimator's ``product_rr`` (6), the output stage's ``residual``
       (5, -0.065 ns at worst) and lane 2's ``product_rr`` (3)
   * - repair buffers in chains after the ECO's first round (FLW-0092)
     - not counted
     - 579
     - 727
   * - jtag paths from pins after the ECO's first round (slow)
     - 
     - ``g_bsr_input[18]`` +0.187 ns; the TAP's ``state[13]`` -0.245 ns
     - all met: the TAP's ``state[5]`` +0.172 ns, ``g_bsr_input[15]``'s
       reset +0.269 ns (the round moved ``place16020/A`` off the delay
       cell ``hold22499``, FLW-0078)
   * - shift and capture after the ECO's first round
     - 
     - hold -0.106 ns at fast, -0.119 ns at slow
     - setup (recovery) +1.106 ns at slow; hold -0.078 ns at fast,
       -0.089 ns at slow

Findings
--------

* **The ECO's first round with rebuffering gained 0.806 ns** (-2.270 to
  -1.464 ns), against 0.067 ns without it in backend-14 (-1.867 to
  -1.800 ns) and 1.192 ns with it in backend-13; it left 727 chained
  repair buffers (579 in backend-14).
* **The route read 0.403 ns worse than backend-14's** although the global
  route after repair read 0.285 ns better: the output stage's
  ``residual`` paths from ``u_core.live`` cross the core four times
  between cells placed about 950 um apart. On the placed database, by the
  floorplan's own unit labels (``flow/units.tcl``, read again on
  ``3_place.odb``): ``u_core.live`` (shared) stands at x = 1,478 um; the
  placement buffer ``place16720`` (labelled with the delay estimator) and
  the inverter ``_141484_`` (shared) at 552 um; the ``nor2`` ``_143539_``,
  labelled with the receive front end, at 1,452 um; the receive front
  end's ``_143541_`` and ``_164657_`` at 551 and 559 um; the shared
  ``_164659_`` at 1,541 um, and the output stage's cells at 1,680 to
  1,703 um. Why a cell labelled with the receive front end stands 900 um
  from its unit's other cells was not traced.
* **Delay cells of the hold repairs** cost shift and capture recovery
  (-1.372 ns, through four of the test-mode hold stage's cells and three
  of the global route's) and the jtag mode's reset paths from
  ``jtag_trst_n`` (-0.953 ns, two of the former and four of the latter)
  on the route; the ECO's move of one load off one of them
  (``hold22499``) mended both. The test-mode hold stage over-delays pins'
  paths because its estimate reads ``core_clk``'s trunk too heavy (design
  review finding 33, runs/trim-1).
* The worst path after the first round, the update engine's product,
  runs 30 cells deep through the Booth multiplier with five ``rebuffer``
  cells of one load each on it.

Own checks and clocks
---------------------

The own checks on the final database (``build/checks``), in func:

.. list-table::
   :header-rows: 1

   * - corner
     - ``core_clk`` at its 5,540 registers: insertion min, mean, max
     - skew
     - at its 14 macros
   * - slow
     - 2.523, 2.829, 3.492 ns
     - 0.969 ns
     - 2.329 to 2.669 ns
   * - typical
     - 1.616, 1.808, 2.219 ns
     - 0.603 ns
     - 1.498 to 1.707 ns
   * - fast
     - 1.149, 1.286, 1.579 ns
     - 0.431 ns
     - 1.076 to 1.220 ns

The check gives these figures no verdict, since no limit is specified.
Clock slew passes at every clock pin in every mode and corner. The
``physical`` check fails in every mode on utilization alone::

    utilization: 54.44 % target 53.0 % FAIL
    FAIL: utilization 54.44 % is more than half a point from the 53.0 % target
    PHYSICAL CHECK FAILED: 1 faults in mode func

``four-state: PASS on build/flow/final.v`` and ``SCAN-SHIFT PASS``. The
forwarded clock's delay at each corner comes from ``make timing-report``,
which this run did not run.

Report lines
------------

The global route (``5_1_grt.log``; written by the run at ``0fcfa2e``)::

    [INFO FLW-0050] 734 nets routed more than twice their placement estimate (72.3 pF routed against 26.3 pF estimated), of 55141 nets measured.
    [INFO FLW-0070] rebuffer chains, round 1: 211 chained cells
    [INFO FLW-0074] rebuffer chains, round 1: setup WNS -1.221 ns before
    [INFO FLW-0075] rebuffer chains, round 1: setup WNS -1.248 ns after
    [INFO FLW-0070] rebuffer chains, round 2: 229 chained cells
    [INFO FLW-0074] rebuffer chains, round 2: setup WNS -1.625 ns before
    [INFO FLW-0075] rebuffer chains, round 2: setup WNS -1.453 ns after
    [INFO FLW-0071] rebuffer chains left: 278 cells

The test-mode hold stage (``5_2_test_hold.log``)::

    [INFO FLW-0064] test hold: EXTEST window held on 20 boundary input cells
    [INFO FLW-0098] test hold: 787 nets from the clock pins kept from the repairs
    [INFO FLW-0034] 62 delay cells on scan inputs
    [INFO FLW-0097] shift_branch: 336 delay cells on pads' branches
    [INFO FLW-0097] capture_branch: 1 delay cells on pads' branches

The route and the ECO (``5_3_route.log``)::

    [INFO FLW-0042] 5_3_route func     slow  setup   -2.270 hold   -0.024
    [INFO FLW-0042] 5_3_route func     fast  setup    2.718 hold   -0.011
    [INFO FLW-0042] 5_3_route shift    slow  setup   -1.372 hold   -0.095
    [INFO FLW-0042] 5_3_route shift    fast  setup    5.935 hold   -0.084
    [INFO FLW-0042] 5_3_route jtag     slow  setup   -2.270 hold   -2.758
    [INFO FLW-0078] place16020/A moved from net22498 to _056601_, off 1 delay cells (hold22499)
    [INFO FLW-0078] place16713/A moved from net21955 to u_core.g_lane\[0\].u_lane.pass_sync, off 1 delay cells (hold21956)
    [INFO FLW-0088] 5_4_eco: 714 of 736 clock leaf buffers made buf_8, 22 kept at buf_16 for slew over 130 ps; 15546 um2 freed; setup WNS -2.277 ns, hold -0.020 ns
    [INFO FLW-0080] 5_4_eco: setup WNS -2.277 ns extracted, -1.602 after sizing on the extraction
    [INFO FLW-0085] 5_4_eco: 43 drivers to buffer, 13 of them on failing paths
    [INFO FLW-0072] 5_4_eco: setup WNS -1.602 ns extracted, -1.733 ns on the global route's estimate; setup margin 0.10 ns
    [INFO RSZ-0100] Repair move sequence: SizeUpMove BufferMove CloneMove SplitLoadMove
    [INFO RSZ-0040] Inserted 307 buffers.
    [INFO RSZ-0051] Resized 199 instances: 194 up, 5 up match, 0 down, 0 VT
    [INFO RSZ-0032] Inserted 5 hold buffers.
    [INFO FLW-0030] 5_4_eco: 2263 nets changed
    [INFO FLW-0035] 5_4_eco: antenna round 1, 201 nets over the ratio
    [INFO FLW-0035] 5_4_eco: antenna round 4, 0 nets over the ratio
    [INFO FLW-0042] 5_4_eco func     slow  setup   -1.464 hold   -0.049
    [INFO FLW-0042] 5_4_eco func     fast  setup    2.908 hold   -0.029
    [INFO FLW-0042] 5_4_eco shift    slow  setup    1.106 hold   -0.089
    [INFO FLW-0042] 5_4_eco shift    fast  setup    6.043 hold   -0.078
    [INFO FLW-0042] 5_4_eco jtag     slow  setup   -1.464 hold   -2.562
    [INFO FLW-0092] 5_4_eco: 727 repair buffers in chains, each driven by another and driving one load
    [INFO FLW-0037] 10 data and scan inputs under their hold check, 12 clock nets over 130 ps and setup -1.464 ns after the func round
    [INFO FLW-0080] 5_5_eco: setup WNS -1.464 ns extracted, -1.286 after sizing on the extraction
    [INFO FLW-0072] 5_5_eco: setup WNS -1.286 ns extracted, -1.566 ns on the global route's estimate; setup margin 0.10 ns
    [INFO FLW-0030] 5_5_eco: 793 nets changed
    [INFO FLW-0035] 5_5_eco: antenna round 1, 13 nets over the ratio
    [INFO FLW-0035] 5_5_eco: antenna round 2, 0 nets over the ratio
    [INFO FLW-0042] 5_5_eco func     slow  setup   -1.386 hold   -0.005
    [INFO FLW-0042] 5_5_eco func     fast  setup    2.868 hold   -0.047
    [INFO FLW-0042] 5_5_eco shift    slow  setup    1.111 hold   -0.005
    [INFO FLW-0042] 5_5_eco shift    fast  setup    6.017 hold   -0.047
    [INFO FLW-0042] 5_5_eco jtag     slow  setup   -1.386 hold   -2.514
    [INFO FLW-0092] 5_5_eco: 730 repair buffers in chains, each driven by another and driving one load

The detailed route ended with no violation (DRT-0199), and so did the
incremental routes of both rounds' changed nets.

The sign-off run
----------------

``signoff run signoff/gfec.toml -j 8 --record``, as the make runs it; the
check lines of the second make (15:27 to 16:16), in the order printed::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   lock         [no lock to compare: line shortened] nothing was compared
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 54 s
    PASS  structure    7 of 7 items passed, 54 s
    PASS  placement    3 of 3 items passed, 116 s
    PASS  antenna      1 of 1 items passed, 154 s
    PASS  equiv        6 of 6 items passed, 162 s
    PASS  grid         11 of 11 items passed, 186 s
    PASS  bench        17 of 17 items passed, 214 s
    PASS  crossings    21 of 21 items passed, 278 s
    PASS  macros       11 of 11 items passed, 389 s
    PASS  coverage     3 of 3 items passed, 455 s
    PASS  routing      6 of 6 items passed, 692 s
    PASS  parasitics   3 of 3 items passed, 742 s
    FAIL  electrical   26 of 46 items passed, 744 s
            fail slew/func/slow_1p08V_125C: 17 pins over; worst place15915/A 2.9 ns (at most 2.507), ANTENNA_640/A 2.895 ns (at most 2.507)
            fail capacitance/func/slow_1p08V_125C: 22 pins over; worst u_pad_adc_clk.u_cell/pad 1.025e+04 fF (at most 1e+04) [open: kit limit ...]
    FAIL  slack        87 of 105 items passed, 749 s
            fail hold/func/slow_1p08V_125C: -0.005422 ns (at least 0), u_core.g_lane[2].u_lane.tap_din[57]$_DFFE_PN0P_/Q to u_core.g_lane[2].u_lane.u_tap_bank.g_64x64.u_sram.u_macro/A_DIN[57]; 2 of 12728 endpoints miss, by 0.009052 ns in all
            fail hold/func/fast_1p32V_m40C: -0.047036 ns (at least 0), u_core.g_lane[2].u_lane.incoming[22]$_DFFE_PN0P_/Q to u_core.g_lane[2].u_lane.u_history_bank.g_64x64.u_sram.u_macro/A_DIN[26]; 10 of 12728 endpoints miss, by 0.1553 ns in all
    PASS  corners      21 of 21 items passed, 750 s
    PASS  exceptions   3 of 3 items passed, 1556 s
    PASS  constrained  40 of 40 items passed, 1556 s
    PASS  clocks       37 of 37 items passed, 1556 s
    PASS  sdc          54 of 54 items passed, 1557 s
    PASS  power        5 of 5 items passed, 1767 s
    PASS  lvs          25 of 25 items passed, 1783 s
    PASS  ir           2 of 2 items passed, 1931 s
    PASS  rtl          7 of 7 items passed, 2215 s
    PASS  gatesim      24 of 24 items passed, 2362 s
    PASS  mutants      2 of 2 items passed, 2775 s
    PASS  drc          3 of 3 items passed, 2974 s
    N/A   levels       no macro is a hardened block
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this
    SIGNOFF FAIL gfec (not signed off): 26 passed; failed: slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

The slew and capacitance lines stand in every mode at slow, the capacitance
line at typical and fast too (21 pins). The slack items that fail, from the
run's ``report.json`` (``setup_slack_*`` and ``hold_slack_*`` figures and
the items' texts):

.. list-table::
   :header-rows: 1

   * - item
     - slow
     - typical
     - fast
     - worst path
   * - setup in func, mbist and jtag
     - -1.386 ns (38 endpoints, 20.6 ns in all)
     - +1.895
     - +2.868
     - ``u_core.u_fir_sum.top_re[0]`` to ``yhat_re[24]``
   * - setup in shift and capture
     - +1.111
     - +4.314
     - +6.017
     - 
   * - hold in func, mbist, shift and capture
     - -0.0054 ns (2 endpoints)
     - -0.0159 ns (6)
     - -0.0470 ns (10)
     - lane 2's ``tap_din[57]`` to its tap bank's ``A_DIN[57]`` (slow,
       typical); lane 2's ``incoming[22]`` to its history bank's
       ``A_DIN[26]`` (fast)
   * - hold in jtag
     - -2.514 ns (3 endpoints)
     - -1.693 ns (7)
     - -1.193 ns (11)
     - ``adc_data[7]`` to ``g_bsr_output[1].u_data.g_drive.updated``'s
       ``SCD`` pin

Every other item of the two checks passes: recovery +0.243 ns at slow
(``jtag_trst_n`` to ``g_bsr_input[15]``'s reset), removal, the output
budgets, clock slew (121.8 ps at worst), and the capacitance and slew of
every internal pin but those below. DRC (0 violations in the kit's decks),
LVS, antenna, IR drop (10.5 mV, 0.88%), the gate-level simulations, the
bench, coverage and mutants all pass on this database.

The electrical misses that are not the pads' (the timer's own
``max_slew.rpt`` and ``max_capacitance.rpt`` at slow, read in the run's
folder): ``fanout23146``, a ``buf_1`` that the ECO's design repair
inserted (it is in the ECO's database, ``5_4_eco.odb``, which the second
round writes over the first's, and not in ``5_3_route.odb``; which round
was not traced), at (696, 866) um, drives 458 fF against 300 on a net
that reaches
``place15915`` at (1136, 1637) um and ``place15916`` at (697, 1622) um,
and its loads see 2.87 to 2.90 ns of slew against 2.507; ``fanout23140``
drives 395 fF, and ``u_core.u_fir_sum.bottom_im[6]``'s ``Q`` 309 fF,
against 300; the other slew pins (``_140292_/Y``, ``_162234_/A2`` and
their neighbours) miss by 0.063 ns at most; ``fanout23140`` came from
the ECO too. The three capacitance lines
beyond the 19 output pads of the pending row are these drivers.

The jtag mode's hold misses at the update stage's scan input: the scan
chain starts at ``adc_data[7]``, whose pad's output drives the ``SCD`` pin
of ``g_bsr_output[1]``'s falling-edge update stage directly (0.018 ns of
wire), while the jtag constraints launch the pin at TCK's falling edge with
no delay and that cell's clock arrives 3.19 ns after the same edge at slow
(through the TCK pad, the test clock mux, an inverter and seven
buffers). The
scan enable is held low in that mode, so the pin is never selected there,
but sign-off times the arc. Backend-12's sign-off read the same mode's hold
met (+1.731 ns); the difference was not traced.

What failed or went unchecked
-----------------------------

* SIGNOFF FAIL: slack and electrical fail. Setup at slow misses by
  1.386 ns in func, mbist and jtag (38 endpoints: the update engine's
  ``product_ir`` and ``product_rr`` (16), the adder tree's ``yhat_re``
  and ``top_re`` (14), the delay estimator's ``product_rr`` (5), lane 2's
  ``product_rr`` (3)); 730 chained repair buffers stand after the second
  round. The setup row of ``signoff/pending`` covers func and mbist; the
  run does not make release 1.1.
* Hold: -0.047 ns at fast in func, mbist, shift and capture at lane 2's
  history bank's ``A_DIN[26]``, -0.005 ns at slow; no pending row. The
  jtag mode's hold misses by 2.514 ns at slow at the scan input of an
  update stage (above); no pending row, not repaired by the flow, whose
  own report read it as -2.514 ns too.
* Slew at 17 pins and capacitance at three drivers at slow, behind two
  ``buf_1`` drivers that the ECO's design repair inserted on the global
  route's estimate, on nets that were routed far longer, and at one
  register's output (309 fF); no pending row.
* The own ``physical`` check fails on utilization: 54.44% against the
  target of 53.0% and its half point, with no area recovery in the ECO
  (release 1.0: 53.34%). The own ``four-state`` and ``scan-shift`` checks
  pass on the final netlist, and so did the second make's own checks.
* The forwarded clock's delay at each corner (``make timing-report``) was
  not run.
* The aims of runs/floorplan-1 are not met (734 detoured nets against
  125).
