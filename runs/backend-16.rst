backend-16: adders mapped on their own, from a clean make signoff
================================================================

``make signoff`` in a clean clone of main at ``2f6a231``, with an empty
``build/`` linked under ``/var/cache``, no lock beside the clone and the
README's default thread counts, started at 17:09. No stage was run by hand
and no stamp was overridden.

Against backend-15 (``5ae18c9`` on ``0fcfa2e``'s stages) it adds:

* the ECO step of ``a75baca`` (runs/trim-1: delay cells on failing jtag
  paths from pins become ``buf_1`` where the route leaves the hold room);
* synthesis that maps each adder and subtractor of 16 bits and more of
  the lanes, the adder tree, the update engine, the output stage and the
  delay estimator in a module of its own (``543a1d4``, design review
  finding 34, runs/synth-2 trial K3);
* no hold check at the scan flops' ``SCD`` pins in the jtag constraints,
  with its proof (``82ba046``, finding 36);
* the ECO's design repair without ``buf_1`` (``2f6a231``).

The scan stitch's reading of the clock gates' enable behind buffers
(``5fc21f1``) came after this run's start and is not in it.

Synthesis ended at 17:11, the placement at 17:18, the clock tree stage at
17:21, the global route stage at 18:08 (47 minutes; backend-15's took 86),
the test-mode hold stage at 18:14. The route and ECO session started at
18:14.

.. image:: backend-16-layout.png

The final database's layout, written by the final stage
(``flow/layout_picture.py``, ``build/flow/reports/final.png``).

Stage by stage
--------------

Flow figures (``*_figures.rpt`` of each stage, FLW-0050 for the detoured
nets, FLW-0042 on the route), at slow for setup and at fast for hold, with
the functional constraints; the test-mode hold stage's figures are its own
session's, under the shift and capture constraints. The placement's line
is the session of runs/synth-2 (ideal clocks, placement estimates), the
same placed database as trial K3's to the last digit.

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ns)
     - TNS (ns)
     - hold (ns)
     - detoured nets
     - backend-15
     - release 1.0
   * - placement, ideal clocks
     - -1.57 (the frame timer); the update engine's products -0.513, the
       delay estimator's -0.416, ``yhat_re`` +2.609, ``residual``
       +1.392
     - -34.6
     - 
     - 
     - -4.89; products -2.459, ``yhat_re`` -0.666, ``residual`` -2.003
       (TNS -347.3)
     - not measured
   * - clock trees, before their repair
     - -2.638
     - 
     - -1.542
     - 
     - -4.983
     - +0.059
   * - clock trees
     - -0.757
     - -18.6
     - +0.030
     - 
     - -1.127 (TNS -14.0)
     - +0.059
   * - global route, before repair
     - -5.524 (the delay estimator's ``square_r[21]``)
     - -357.7
     - -0.325 (-1.036 at slow)
     - 662 (52.2 pF against 18.2 pF estimated)
     - -3.845, 734
     - -7.476, 1,247
   * - global route, after repair
     - -1.142 (the delay estimator's ``product_rr[22]``)
     - -19.4
     - +0.052
     - 
     - -1.563 (TNS -43.3)
     - -1.530
   * - test-mode hold (its own constraints)
     - -0.689
     - -1.7
     - -0.017
     - 
     - -0.683
     - -0.502

The global route stage's own lines (``5_1_grt.log``)::

    [INFO FLW-0050] 662 nets routed more than twice their placement estimate (52.2 pF routed against 18.2 pF estimated), of 61798 nets measured.
    [INFO FLW-0070] rebuffer chains, round 1: 142 chained cells
    [INFO FLW-0074] rebuffer chains, round 1: setup WNS -1.907 ns before
    [INFO FLW-0075] rebuffer chains, round 1: setup WNS -1.304 ns after
    [INFO FLW-0070] rebuffer chains, round 2: 161 chained cells
    [INFO FLW-0074] rebuffer chains, round 2: setup WNS -1.330 ns before
    [INFO FLW-0075] rebuffer chains, round 2: setup WNS -1.629 ns after
    [INFO FLW-0071] rebuffer chains left: 136 cells

Its first setup repair took the estimate from -5.524 to -0.280 ns
(RSZ's own table); each round of the chains then routes the whole design
again, and the first read -1.907 ns on that new route. The stage's last
figure is -1.142 ns.

The test-mode hold stage (``5_2_test_hold.log``)::

    [INFO FLW-0064] test hold: EXTEST window held on 20 boundary input cells
    [INFO FLW-0098] test hold: 798 nets from the clock pins kept from the repairs
    [INFO FLW-0034] 73 delay cells on scan inputs
    [INFO FLW-0097] shift_branch: 335 delay cells on pads' branches
    [INFO FLW-0097] capture_branch: 0 delay cells on pads' branches

The route
---------

The detailed route ended with no violation (DRT-0199) at 18:45, and every
mode was timed on its extraction (``5_3_route.log``)::

    [INFO FLW-0042] 5_3_route func     slow  setup   -1.081 hold    0.030
    [INFO FLW-0042] 5_3_route func     typ   setup    1.963 hold    0.016
    [INFO FLW-0042] 5_3_route func     fast  setup    2.930 hold   -0.012
    [INFO FLW-0042] 5_3_route shift    slow  setup    1.431 hold    0.030
    [INFO FLW-0042] 5_3_route shift    fast  setup    6.172 hold   -0.012
    [INFO FLW-0042] 5_3_route capture  slow  setup    1.431 hold    0.030
    [INFO FLW-0042] 5_3_route capture  fast  setup    6.172 hold   -0.012
    [INFO FLW-0042] 5_3_route mbist    slow  setup   -1.081 hold    0.030
    [INFO FLW-0042] 5_3_route mbist    fast  setup    2.930 hold   -0.012
    [INFO FLW-0042] 5_3_route jtag     slow  setup   -1.081 hold    0.030
    [INFO FLW-0042] 5_3_route jtag     fast  setup    2.930 hold   -0.012
    [INFO FLW-0101] 5_3_route: 0 delay cells made buf_1 on the failing jtag paths from pins, 0 of them short of their setup

.. list-table::
   :header-rows: 1

   * - on the route (extracted)
     - backend-16
     - backend-15
     - release 1.0 (backend-10)
   * - setup, func at slow
     - -1.081 ns, 33 endpoints, TNS -12.9 ns
     - -2.270 ns, 206 endpoints
     - -2.526 ns
   * - hold, func at fast
     - -0.012 ns
     - -0.011 ns
     - -0.372 ns
   * - shift and capture at slow (setup, recovery)
     - +1.431 ns
     - -1.372 ns (recovery from ``rst_n``)
     - not in its record
   * - jtag hold at slow
     - +0.030 ns
     - -2.758 ns (the ``SCD`` pin of finding 36)
     - 

Of the 33 failing endpoints, 28 end multipliers: the delay estimator's
``product_rr`` (12) and ``square_r`` (8), the update engine's
``product_ir`` (7) and ``product_rr`` (1); the other five are the update
engine's ``me_im`` (4) and ``me_re`` (1), its error scaled by a variable
shift with rounding. No adder tree, output stage or lane endpoint fails,
and no jtag path from a pin.

The ECO's first round
---------------------

The round's own lines (``5_3_route.log``)::

    [INFO FLW-0088] 5_4_eco: 714 of 745 clock leaf buffers made buf_8, 31 kept at buf_16 for slew over 130 ps; 15546 um2 freed; setup WNS -1.088 ns, hold -0.019
    [INFO FLW-0080] 5_4_eco: setup WNS -1.088 ns extracted, -1.079 after sizing on the extraction
    [INFO FLW-0085] 5_4_eco: 33 drivers to buffer, 1 of them on failing paths
    [INFO FLW-0072] 5_4_eco: setup WNS -1.079 ns extracted, -1.102 ns on the global route's estimate; setup margin 0.10 ns
    [INFO RSZ-0040] Inserted 150 buffers.
    [INFO RSZ-0051] Resized 92 instances: 92 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0032] Inserted 21 hold buffers.
    [INFO FLW-0030] 5_4_eco: 1489 nets changed
    [INFO FLW-0035] 5_4_eco: antenna round 1, 215 nets over the ratio
    [INFO FLW-0035] 5_4_eco: antenna round 2, 9 nets over the ratio
    [INFO FLW-0035] 5_4_eco: antenna round 3, 3 nets over the ratio
    [INFO FLW-0035] 5_4_eco: antenna round 4, 1 nets over the ratio
    [INFO FLW-0036] 5_4_eco: 0 nets over the antenna ratio after four rounds
    [INFO FLW-0042] 5_4_eco func     slow  setup   -1.389 hold    0.032
    [INFO FLW-0042] 5_4_eco func     typ   setup    1.830 hold   -0.005
    [INFO FLW-0042] 5_4_eco func     fast  setup    2.842 hold   -0.050
    [INFO FLW-0042] 5_4_eco shift    slow  setup    1.424 hold    0.032
    [INFO FLW-0042] 5_4_eco shift    fast  setup    6.166 hold   -0.050
    [INFO FLW-0042] 5_4_eco capture  slow  setup    1.424 hold    0.032
    [INFO FLW-0042] 5_4_eco capture  fast  setup    6.166 hold   -0.050
    [INFO FLW-0042] 5_4_eco mbist    slow  setup   -1.389 hold    0.032
    [INFO FLW-0042] 5_4_eco mbist    fast  setup    2.842 hold   -0.050
    [INFO FLW-0042] 5_4_eco jtag     slow  setup   -1.389 hold    0.032
    [INFO FLW-0042] 5_4_eco jtag     fast  setup    2.842 hold   -0.050
    [INFO FLW-0092] 5_4_eco: 362 repair buffers in chains, each driven by another and driving one load

The round's repair read -0.591 ns on its estimate (``5_4_eco_repaired``,
TNS -5.6 ns), and its extraction after the route of the 1,489 changed
nets and four antenna rounds -1.389 ns (24 endpoints, TNS -14.9 ns):
**the round lost 0.308 ns against the route** (backend-15's first round
gained 0.806 ns from a route 1.2 ns worse). The worst path runs from the
update engine's ``top_regressor[3]`` to ``product_ir`` through runs of
the setup repairs' buffers: ``rebuffer20545``, ``place16154``,
``rebuffer23171`` and ``rebuffer21625`` in a row, then the placement
buffers ``place13783`` to ``place13780``, then ``rebuffer23165`` and
``rebuffer21601``. The failing endpoints are the delay estimator's
``product_rr`` (12) and ``square_r`` (1), the update engine's
``product_ir`` (8), and the TAP's ``state[13]``, ``state[1]`` and
``state[2]`` (-0.035 ns at worst). At the start of the second round the
extraction showed no slew or capacitance miss to buffer (FLW-0085: 0
drivers), where backend-15's second round found four.

The ECO's second round
----------------------

The round's own lines (``5_3_route.log``)::

    [INFO FLW-0037] 7 data and scan inputs under their hold check, 16 clock nets over 130 ps and setup -1.389 ns after the func round
    [INFO FLW-0080] 5_5_eco: setup WNS -1.389 ns extracted, -1.131 after sizing on the extraction
    [INFO FLW-0085] 5_5_eco: 0 drivers to buffer, 0 of them on failing paths
    [INFO FLW-0072] 5_5_eco: setup WNS -1.131 ns extracted, -1.022 ns on the global route's estimate; setup margin 0.21 ns
    [INFO FLW-0030] 5_5_eco: 643 nets changed
    [INFO FLW-0035] 5_5_eco: antenna round 1, 9 nets over the ratio
    [INFO FLW-0035] 5_5_eco: antenna round 2, 1 nets over the ratio
    [INFO FLW-0035] 5_5_eco: antenna round 3, 0 nets over the ratio
    [INFO FLW-0042] 5_5_eco func     slow  setup   -1.351 hold    0.142
    [INFO FLW-0042] 5_5_eco func     typ   setup    1.858 hold    0.049
    [INFO FLW-0042] 5_5_eco func     fast  setup    2.837 hold   -0.015
    [INFO FLW-0042] 5_5_eco shift    slow  setup    1.431 hold    0.142
    [INFO FLW-0042] 5_5_eco shift    fast  setup    6.167 hold   -0.015
    [INFO FLW-0042] 5_5_eco capture  slow  setup    1.431 hold    0.142
    [INFO FLW-0042] 5_5_eco capture  fast  setup    6.167 hold   -0.015
    [INFO FLW-0042] 5_5_eco mbist    slow  setup   -1.351 hold    0.142
    [INFO FLW-0042] 5_5_eco mbist    fast  setup    2.837 hold   -0.015
    [INFO FLW-0042] 5_5_eco jtag     slow  setup   -1.351 hold    0.142
    [INFO FLW-0042] 5_5_eco jtag     fast  setup    2.806 hold   -0.015
    [INFO FLW-0092] 5_5_eco: 363 repair buffers in chains, each driven by another and driving one load

The round gave 16 clock nets a slew buffer (FLW-0038) and ended at
-1.351 ns (20 endpoints, TNS -14.8 ns): the delay estimator's
``product_rr`` (12) and the update engine's ``product_ir`` (8), worst
``top_regressor[3]`` to ``product_ir[23]``. Hold reads -0.015 ns at fast,
at lane 1's history bank's ``A_ADDR`` pins. The TAP's ``state`` paths
meet. The final database was written at 20:13 and the filled GDS at 20:20;
the own checks and the sign-off run then started beside the hand-off
views.

The sign-off run
----------------

``signoff run signoff/gfec.toml -j 8 --record``, started by the make at
20:20 beside the own checks and the hand-off views; its check lines, in
the order printed, and its verdict (21:06)::

    N/A   lock         [no lock to compare: line shortened] nothing was compared
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 72 s
    PASS  structure    7 of 7 items passed, 76 s
    PASS  equiv        6 of 6 items passed, 124 s
    PASS  antenna      1 of 1 items passed, 266 s
    PASS  grid         11 of 11 items passed, 436 s
    PASS  crossings    21 of 21 items passed, 444 s
    PASS  bench        17 of 17 items passed, 445 s
    PASS  placement    3 of 3 items passed, 452 s
    PASS  parasitics   3 of 3 items passed, 622 s
    OPEN  electrical   31 of 46 items passed, 632 s
    FAIL  slack        97 of 105 items passed, 664 s
    PASS  corners      21 of 21 items passed, 666 s
    PASS  macros       11 of 11 items passed, 679 s
    PASS  coverage     3 of 3 items passed, 688 s
    PASS  routing      6 of 6 items passed, 852 s
    PASS  power        5 of 5 items passed, 1015 s
    PASS  constrained  40 of 40 items passed, 1218 s
    PASS  clocks       37 of 37 items passed, 1218 s
    PASS  exceptions   3 of 3 items passed, 1218 s
    PASS  sdc          54 of 54 items passed, 1218 s
    PASS  ir           2 of 2 items passed, 1671 s
    PASS  gatesim      24 of 24 items passed, 1805 s
    PASS  rtl          7 of 7 items passed, 1979 s
    PASS  lvs          25 of 25 items passed, 2110 s
    PASS  mutants      2 of 2 items passed, 2330 s
    PASS  drc          3 of 3 items passed, 2763 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL gfec (not signed off): 26 passed; failed: slack; open: electrical; not applicable: lock, frozen, rebuilt, levels, faults, recor
    FAIL: utilization 56.35 % is more than half a point from the 53.0 % target
    FAIL: utilization 56.35 % is more than half a point from the 53.0 % target
    FAIL: utilization 56.35 % is more than half a point from the 53.0 % target
    FAIL: utilization 56.35 % is more than half a point from the 53.0 % target
    FAIL: utilization 56.35 % is more than half a point from the 53.0 % target

Electrical is open on the output pads' capacitance alone (19 pins at each
corner, the pending row): slew and capacitance pass at every internal pin
(backend-15: 17 pins over their slew limit and two ``buf_1`` drivers over
their capacitance limit).

The failing items of slack (the fast corner's hold in every mode, setup
at slow in func, mbist and jtag)::

            fail hold/func/fast_1p32V_m40C: -0.014526 ns (at least 0), u_core.g_lane[1].u_lane.history_addr[2]$_DFF_PN0_/Q to u_core.g_lane[1].u_lane.u_history_bank.g_64x64.u_sram.u_macro/A_ADDR[2]; 8 of 12788 endpoints miss, by 0.0516 ns in all
            fail setup/func/slow_1p08V_125C: -1.3508 ns (at least 0), u_core.u_tap_update.top_regressor[3]$_DFF_PN0_/Q to u_core.u_tap_update.product_ir[23]$_DFF_PN0_/D; 20 of 12875 endpoints miss, by 14.8 ns in all [open: the setup row of signoff/pending]

Hold misses by 0.0145 ns at fast at 8 endpoints in every mode, lane 1's
history bank's ``A_ADDR`` pins; the jtag mode's hold at slow, which failed
by 2.514 ns in backend-15, now passes (the exceptions check lists the new
false path at ``flow/sdc/gfec_jtag.sdc:26`` among those that need the
project's proof, which is ``make scan-enable``). Setup misses by 1.351 ns
at 20 endpoints (21 in jtag), as the flow's own figure after the second
round. DRC (the kit's decks), LVS, antenna, IR drop, the gate-level
simulations, the bench, coverage and mutants pass.

Own checks
----------

On the final database (``build/checks``, the make's own checks beside the
sign-off run), in func::

    scan-enable: PASS: SCE is 0 at all 5828 scan flops under flow/sdc/gfec_jtag.sdc
    utilization: 56.35 % target 53.0 % FAIL
    clock: func slow core_clk registers 5572 insertion min 2.447 mean 2.854 max 3.849 ns skew 1.402 ns limit none INFO
    clock: func typ core_clk registers 5572 insertion min 1.560 mean 1.810 max 2.392 ns skew 0.832 ns limit none INFO
    clock: func fast core_clk registers 5572 insertion min 1.098 mean 1.270 max 1.649 ns skew 0.550 ns limit none INFO

``four-state`` and ``scan-shift`` pass on the final netlist. The
``physical`` check fails in every mode on utilization alone: 56.35%
(backend-15: 54.44%), the adders' 6.8% of cell area and no area recovery.
``core_clk``'s skew at its registers is 1.402 ns at slow against
backend-15's 0.969 ns; not traced. The forwarded clock's delay
(``make timing-report``) was not run.

What failed or went unchecked
-----------------------------

* SIGNOFF FAIL: slack fails on setup at slow (-1.351 ns, 20 endpoints,
  all products of the delay estimator and the update engine; open on the
  setup row of ``signoff/pending``) and on hold at fast (-0.0145 ns, 8
  endpoints at lane 1's history bank's address pins), which has no
  pending row and makes the check fail. Electrical is open on the
  pending pad row alone.
  The run does not make release 1.1.
* The ECO's first round lost 0.308 ns against the route, behind runs of
  its own rebuffering; its second round took back 0.038 ns. Not traced
  further.
* The hand-off views fail their own read-back: ``Error: handoff_check.tcl,
  43 gfec_slow_1p08V_125C.spef leaves _159411_/_573_/Y unannotated``, a
  pin of a cell inside one of the wrapped adders, whose flattened names
  carry a ``/`` (``flow/handoff.mk``, ``make handoff``); the make of the
  sign-off therefore ends with an error. Not traced further; the
  synthesis change of ``543a1d4`` brought these names.
* Utilization 56.35%, own physical check fails; the core can't grow, the
  die being at its area goal.
* The multipliers' final adders are still ripple chains (runs/synth-2,
  trial K4).
* 662 detoured nets at the global route against the aim of 125.
