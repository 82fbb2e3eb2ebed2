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
hand-off views. When this record was written (15:05) the own checks had
ended and the sign-off run had reported 20 of its checks (below); the
make was stopped before it could finish, so no verdict of this run is
recorded.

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
     - -0.103 in sign-off (signoff-7), hold +0.009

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

The sign-off run, unfinished
----------------------------

``signoff run signoff/gfec.toml -j 8 --record``, started by the make at
14:41, had printed these check lines by 15:05 (the make's output; the
run's ``report.json`` is written at its end and was not)::

    PASS  design       14 of 14 items passed, 2 s
    PASS  placement    3 of 3 items passed, 43 s
    PASS  size         2 of 2 items passed, 62 s
    PASS  structure    7 of 7 items passed, 62 s
    PASS  antenna      1 of 1 items passed, 100 s
    PASS  grid         11 of 11 items passed, 305 s
    PASS  bench        17 of 17 items passed, 495 s
    PASS  equiv        6 of 6 items passed, 499 s
    PASS  crossings    21 of 21 items passed, 528 s
    PASS  parasitics   3 of 3 items passed, 675 s
    PASS  routing      6 of 6 items passed, 778 s
    FAIL  electrical   26 of 46 items passed, 783 s
            fail slew/func/slow_1p08V_125C: 17 pins over; worst place15915/A 2.9 ns (at most 2.507), ANTENNA_640/A 2.895 ns (at most 2.507)
            fail capacitance/func/slow_1p08V_125C: 22 pins over; worst u_pad_adc_clk.u_cell/pad 1.025e+04 fF (at most 1e+04) [open: kit limit ...]
    FAIL  slack        87 of 105 items passed, 841 s
            fail hold/func/slow_1p08V_125C: -0.005422 ns (at least 0), u_core.g_lane[2].u_lane.tap_din[57]$_DFFE_PN0P_/Q to u_core.g_lane[2].u_lane.u_tap_bank.g_64x64.u_sram.u_macro/A_DIN[57]; 2 of 12728 endpoints miss, by 0.009052 ns in all
            fail hold/func/fast_1p32V_m40C: -0.047036 ns (at least 0), u_core.g_lane[2].u_lane.incoming[22]$_DFFE_PN0P_/Q to u_core.g_lane[2].u_lane.u_history_bank.g_64x64.u_sram.u_macro/A_DIN[26]; 10 of 12728 endpoints miss, by 0.1553 ns in all
            and 6 more in report.json
    PASS  corners      21 of 21 items passed, 857 s
    PASS  coverage     3 of 3 items passed, 879 s
    PASS  macros       11 of 11 items passed, 907 s
    PASS  exceptions   3 of 3 items passed, 1097 s
    PASS  constrained  40 of 40 items passed, 1098 s
    PASS  clocks       37 of 37 items passed, 1098 s
    PASS  sdc          54 of 54 items passed, 1099 s

The same slew line stands in shift, capture, mbist and jtag at slow, and
the hold lines in every mode (-0.0054 ns at slow, -0.0159 ns at typical,
-0.047 ns at fast). Slew at 17 pins at slow is a new miss with no
pending row (release 1.0: met at every pin); ``place15915/A`` and the
antenna diode beside it were not traced. The capacitance lines name 22
pins at slow against the 19 output pads of the pending row; the other
three were not read. The setup items, DRC, LVS, the gate-level
simulations, power and IR drop had not reported.

What failed or went unchecked
-----------------------------

* The sign-off run did not finish before the make was stopped: no
  verdict line and no ``runs/signoff.csv`` figures of this run, and the
  run does not make release 1.1. Of its checks that reported, electrical
  fails on slew at 17 pins at slow (no pending row) besides the pads'
  capacitance, and slack on hold in every mode (-0.047 ns at fast). The forwarded clock's delay (``make timing-report``) was
  not run.
* Setup at slow misses by 1.386 ns after the second round (38 endpoints:
  the update engine's ``product_ir`` and ``product_rr`` (16), the adder
  tree's ``yhat_re`` and ``top_re`` (14), the delay estimator's
  ``product_rr`` (5), lane 2's ``product_rr`` (3)); 730 chained repair
  buffers stand after it.
* Hold after the second round: -0.047 ns at fast in func, mbist, shift
  and capture, at lane 2's history bank's ``A_DIN[26]``, and -0.005 ns at
  slow. Every jtag path from a pin is met (the TAP's ``state[5]``
  +0.107 ns).
* The own ``physical`` check fails on utilization: 54.44% against the
  target of 53.0% and its half point, with no area recovery in the ECO
  (release 1.0: 53.34%). The own ``four-state`` and ``scan-shift`` checks
  pass on the final netlist.
* The jtag mode's hold at slow reads -2.514 ns in the flow's report at
  the boundary output cells' update stages' ``SCD`` pins from
  ``adc_data[7]`` (-2.758 ns on the route), a scan input that the jtag
  mode's scan enable, held low, does not select, and the flow's report
  times it all the same. Sign-off read that mode's hold met on
  backend-12's final database. Not traced further.
* The aims of runs/floorplan-1 are not met (734 detoured nets against
  125).
