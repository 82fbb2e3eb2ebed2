backend-12: the unit floorplan from a clean make signoff
========================================================

``make signoff`` in a clean clone of main at ``1b33328``, with an empty
``build/`` linked under ``/var/cache`` and no lock beside the clone,
started at 16:01 with the README's default thread counts (six for
synthesis and placement, eight for the clock trees, the global route and
the route and ECO session). No stage was run by hand and no stamp was
overridden. Against backend-11 (``7bbf865``) it adds the pad clusters'
rule that a boundary cell goes with the pad whose pin net carries its name
(``1d3054a``). Synthesis to the clock trees took 13 minutes, the global
route with its repair and two rebuffer rounds 65, the test-mode hold 7,
and the route session wrote its routed database 51 minutes later, the
detailed route converged to no violation. The ECO's two rounds took 2
hours 16 minutes, and the timing of every mode after the second ended at
20:43, 4 hours 42 minutes after the start. The final database and filled GDS
followed; the hand-off views and own checks finished, and the sign-off
run had not ended when this record was written (its lines so far are
below).

Stage by stage
--------------

Flow figures (``*_figures.rpt`` of each stage, FLW-0050 for the detoured
nets, FLW-0042 on the route and after each ECO round), at slow for setup
and recovery and at fast for hold and removal. The stages up to the global
route and the route and ECO rounds use the functional constraints; the
test-mode hold stage's figures are its own session's, under the shift and
capture constraints with the EXTEST window held as a maximum delay.
Release 1.0 is run backend-10 (its stages up to the test-mode hold come
from backend-8 with the same inputs).

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ns)
     - hold (ns)
     - recovery (ns)
     - removal (ns)
     - detoured nets
     - backend-11
     - release 1.0
   * - clock trees, before their repair
     - -2.642
     - -2.057
     - 
     - 
     - 
     - -2.682, -1.799
     - +0.059, -0.969
   * - clock trees
     - -0.090
     - +0.050
     - +0.12
     - +0.05
     - 
     - -0.106, +0.051, +0.54, +0.06
     - +0.059, +0.044, +1.26, +0.14
   * - global route, before repair
     - -3.409
     - -0.519
     - -0.64
     - -0.08
     - 598 (53.0 pF against 19.3 pF estimated)
     - -2.857, -0.514, +0.06, -0.02, 596
     - -7.476, -0.130, +0.43, +0.07, 1,247
   * - global route, after repair
     - -0.903
     - +0.050
     - -0.59
     - +0.11
     - 
     - -1.124, +0.050, +0.95, +0.15
     - -1.530, -0.084, +0.84, +0.07
   * - test-mode hold (its own constraints)
     - -1.342
     - -0.071
     - +1.48
     - +0.40
     - 
     - -0.377, +0.052, +3.49, +0.07
     - -0.502, -0.088, +2.53, +0.29
   * - detailed route (extracted)
     - -2.622
     - -0.565 (-1.287 at slow)
     - +0.06
     - -0.50
     - 
     - -2.451, -0.641, +1.71, -0.59
     - -2.526, -0.372, +1.05, -0.37
   * - ECO, first round
     - -1.370
     - -0.011 (-0.087 at slow)
     - +1.22
     - +0.13
     - 
     - not reached
     - -0.118, -0.023
   * - ECO, second round (final database)
     - -1.888
     - -0.079 (-0.125 at slow)
     - -0.44
     - +0.47
     - 
     - not reached
     - -0.103, +0.009


Before and after by class
-------------------------

.. list-table::
   :header-rows: 1

   * - class
     - release 1.0 (backend-10, backend-8's stages)
     - backend-11
     - backend-12
   * - nets routed more than twice their placement estimate
     - 1,247 (136.6 pF against 41.9 pF)
     - 596 (56.6 pF against 20.2 pF)
     - 598 (53.0 pF against 19.3 pF)
   * - setup at slow, after the clock trees and at the global route
       before repair
     - +0.059, -7.476 ns
     - -0.106, -2.857 ns
     - -0.090, -3.409 ns
   * - rebuffer chains at the global route (removed in two rounds, left)
     - 182, 106, 74 cells
     - 214, 181, 130 cells
     - 211, 201, 182 cells
   * - repair buffers in chains after the ECO's first round (FLW-0092)
     - not counted
     - not reached
     - 652
   * - boundary cell of ``adc_data[2]`` (pad at 140, 723 um)
     - at (855, 1841) um, north edge
     - at (1230, 393) um, south edge
     - at (385, 764) um, beside its pad
   * - boundary cell of ``spi_mosi`` (pad at 883, 1970 um)
     - at (923, 1841) um
     - 
     - at (923, 1833) um
   * - delay cells of the test-mode hold stage in a func clock's path
     - none found
     - not looked for
     - three on the ``spi_sck`` pad's net, 2.5 ns at slow
   * - func hold at slow on the route
     - met
     - 
     - -1.287 ns (``mosi_shift[0]``, SPI target)
   * - worst setup on the route (func, slow)
     - ``product_ii`` of the update engine, -2.526 ns
     - memory test compare across lanes, -2.451 ns
     - ``pad_word[0]`` of the receive front end, -2.622 ns, behind
       four delay cells; then the memory test compare, -2.176 ns
   * - worst setup after the ECO's first round (func, slow)
     - -0.118 ns
     - not reached
     - -1.370 ns at ``top_im[7]`` of the adder tree, behind 25 chained
       ``buf_1`` repair buffers of that round
   * - EXTEST (jtag at slow) on the route and after the first round
     - -4.153 ns; -0.814 ns
     - -1.347 ns; not reached
     - -0.935 ns (``g_bsr_output[17]`` control cell) and -0.678 ns
       (``g_bsr_input[15]``, ``rst_n``); -1.253 ns (``g_bsr_input[18]``,
       ``spi_mosi``)


Findings
--------

* **Units by bank.** The floorplan is backend-11's and its global
  route reads alike: 598 detoured nets against 596, and the aims of the
  floorplan trials (125 detoured nets, setup at the global route within
  1 ns of the clock trees' figure) are not met. Setup before the global
  route's repair reads -3.409 ns against -2.857 in backend-11; after its
  repair and two rebuffer rounds -0.903 ns against -1.124.
* **Delay cells in a clock's path.** The shift and capture constraints
  clock ``core_clk`` alone, so ``spi_sck`` is data there. The boundary
  cell of ``spi_sck`` now stands beside its pad (at 753, 1833 um, the pad
  at 713, 1970), and the test-mode hold
  stage's repair mended its capture hold with three delay cells
  (``hold22583`` to ``hold22585``) on the pad's net, in front of the SPI
  clock tree: 2.5 ns more insertion at slow. Func hold at the SPI
  target's ``mosi_shift[0]`` then read -1.287 ns at slow on the route;
  release 1.0 met func hold in every corner. This is design review
  finding 29.
* **Delay cells in front of a pad register's D pin.** The same stage
  mended the hold from ``adc_data[0]`` to ``pad_word[0]`` (the tester's
  input at the clock's edge, with ``core_clk`` reaching the register
  1.6 ns after its pin at fast)
  with four delay cells in front of the D pin. The register's enable path
  from ``u_core.live`` runs through the same mux into them, and it missed
  setup by 2.622 ns on the route. This is design review finding 30. The
  ECO's first round mended both, since ``pad_word[0]`` is no longer among
  the worst paths after it, at the cost of its repair buffers.
* **Chains made by the ECO.** The worst path after the first round runs
  from lane 1's ``sum_im[0]`` to the adder tree's ``top_im[7]`` through 25
  ``buf_1`` rebuffer cells in a row (``rebuffer22773`` to
  ``rebuffer22797``, about 4.2 ns at slow), each driving the next alone,
  inserted by that round's setup repair on the global route's estimate.
  The chain count rose from 182 after the global route to 652 (647 after
  the second round). The second round's sizing on the extraction took
  the design from -1.370 to -0.559 ns, but the round ended at -1.888 ns,
  with 250 failing endpoints, mostly the memory test's compare and
  background paths across the lanes.
* **A trial of chain removal in the ECO.** In a trial session on
  backend-11's routed database, the chained repair buffers on failing
  paths (13 cells) were taken out in the database inside the incremental
  global route, before the ECO's setup repair. The repair then stopped
  with a segmentation fault, since the moved pins had no global route
  (EST-0026). With the incremental route closed and opened again after the
  removal, the estimate lost its wires (net loads of 1 to 39 fF, setup
  read +0.058 ns), so the trial's figures can't be used. The same trial
  without the removal read -2.065 ns before the repair and -1.669 ns after
  it and its incremental route, with the chained cells going from 312 to
  501. The removal is not in the flow.
* **Area recovery** ran in the second round, after its setup repair:
  7,579 um2 freed, setup -1.156 ns and hold -0.011 ns on the estimate
  after it (FLW-0089). It kept 0.3 ns of setup on the estimate, which
  read the design 0.6 ns worse than the extraction at the round's start,
  so it did not hold the extraction's figure; whether it caused the
  round's loss was not separated.
* **The fix at the test-mode hold** (``c17bd3d``, after this run): the
  nets from the clock pins are kept from that stage's repairs, and a hold
  miss from an input pin to a D pin gets its delay cells on the pad's own
  branch, in front of the pin nearest the register whose whole fan-in
  comes from input pins. Run as a trial of that stage on this run's
  global route database, it put 333 delay cells on pads' branches; timed
  in func on placement estimates, the stage's database reads hold at slow
  +0.033 ns against -1.675 ns on this run's own, ``mosi_shift[0]`` +0.061
  ns against -1.675, and ``pad_word[0]`` setup +0.801 ns against
  -1.745. The stage's own figures read setup -1.027 ns and hold at fast
  +0.052 ns against -1.342 and -0.071. No run has taken it through the
  route yet.


Sign-off
--------

The ``signoff run signoff/gfec.toml --record`` that ``make signoff``
started on the final database and filled GDS at 20:43 had printed these
lines when this record was written (times left out)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   lock         [no lock to compare: line shortened] nothing was compared
    PASS  design       14 of 14 items passed
    PASS  structure    7 of 7 items passed
    PASS  size         2 of 2 items passed
    PASS  placement    3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    PASS  antenna      1 of 1 items passed
    PASS  bench        17 of 17 items passed
    PASS  grid         11 of 11 items passed
    PASS  crossings    21 of 21 items passed
    PASS  parasitics   3 of 3 items passed
    FAIL  electrical   16 of 46 items passed
    FAIL  slack        80 of 105 items passed
    PASS  corners      21 of 21 items passed
    PASS  macros       11 of 11 items passed
    PASS  routing      6 of 6 items passed
    PASS  power        5 of 5 items passed
    PASS  coverage     3 of 3 items passed
    PASS  constrained  40 of 40 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       37 of 37 items passed
    PASS  sdc          54 of 54 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          25 of 25 items passed
    PASS  gatesim      24 of 24 items passed

The kit's DRC, the mutants, goals and record checks had not printed, and
nor had the verdict. With electrical and slack failing on items that no
pending row covers, the run can't end OPEN or PASS.

* Electrical: slew over the Liberty limits at 531 pins at slow (231 at
  fast), the worst at the memory test's background data into the history
  bank of lane 0 (``A_BIST_DIN[36]``, 2.224 ns against 0.595); release 1.0
  met slew at every pin. The second ECO round's area recovery ran after
  its design repair, and nothing repaired slew after it. The output pads'
  capacitance fails as in release 1.0 (pending row).
* Slack: besides setup, hold fails at slow, typical and fast in func,
  shift and capture at 5 to 15 endpoints (-0.125 ns at slow, ``tap_din[33]`` into lane
  2's tap bank), recovery in shift and capture at slow by 1.543 ns at the
  boundary output cells' falling-edge update stages from ``rst_n``, and in
  func by 0.436 ns from ``jtag_trst_n``; removal in shift at fast by
  0.102 ns at the reset synchroniser. None of these has a pending row.

Own checks and clocks
---------------------

The make target ran the hand-off views and the own checks beside the
sign-off command (``build/checks/own_checks.log``). ``four-state`` and
``scan-shift`` pass on the final netlist (``chain 7 length 702: 1420 bits
compared, 0 wrong``), and the hand-off views were written. The own
``physical`` check fails in every mode on utilization alone::

    utilization: 53.86 % target 53.0 % FAIL
    FAIL: utilization 53.86 % is more than half a point from the 53.0 % target

Release 1.0 passed it at 53.34%. ``core_clk`` insertion delay and skew at
the registers, from the same check in func (no limit is specified, so the
check gives no verdict on them)::

    clock: func slow core_clk registers 5392 insertion min 2.512 mean 2.817 max 3.451 ns skew 0.940 ns limit none INFO
    clock: func typ core_clk registers 5392 insertion min 1.604 mean 1.803 max 2.201 ns skew 0.597 ns limit none INFO
    clock: func fast core_clk registers 5392 insertion min 1.131 mean 1.283 max 1.569 ns skew 0.438 ns limit none INFO
    clock: func slow spi_sck registers 70 insertion min 4.525 mean 4.563 max 4.905 ns skew 0.380 ns limit none INFO

The ``spi_sck`` line shows the delay cells of finding 29 in that tree.

The forwarded clock's delay at each corner, by ``make timing-report`` in
the run's clone on its final database, one corner a session
(``forwarded_clock.txt``; release 1.0 read 9.73, 6.07 and 4.19 ns on
backend-7)::

    slow  adc_clk delay from core_clk   9.885 ns (allowed 10.000), SAMPLE slack    1.448 ns
    typ   adc_clk delay from core_clk   6.158 ns (allowed 10.000), SAMPLE slack    7.988 ns
    fast  adc_clk delay from core_clk   4.245 ns (allowed 10.000), SAMPLE slack   11.460 ns

EXTEST term by term
-------------------

The two paths of design review finding 25, on this run's final database
(``final.odb`` with its SPEF at the corner named, one mode and one corner a
session, as ``flow/report_timing.tcl`` loads them), by
``report_checks -through`` the pad's ``p2c`` pin ``-to`` the boundary
cell's D pin ``-format full_clock_expanded``. The data path is split into
the board driver on the port, the pad, the delay cells, the other gates
and the wire; the capture clock is the arrival at the boundary cell's CLK
less the edge. Release 1.0's figures are from the same reports on its
final database. Times in ns.

.. list-table::
   :header-rows: 1

   * - path, check
     - database
     - driver
     - pad
     - delay cells
     - other gates
     - wire
     - capture clock
     - slack
   * - ``adc_data[2]``, jtag setup at slow
     - release 1.0
     - 0.246
     - 0.934
     - 3.220 (3)
     - 3.065
     - 0.285
     - 2.599
     - -0.825
   * - 
     - backend-12
     - 0.246
     - 0.804
     - 5.210 (8)
     - 0.308
     - 0.001
     - 2.561
     - +0.393
   * - ``spi_mosi``, jtag setup at slow
     - release 1.0
     - 0.246
     - 0.856
     - 4.218 (5)
     - 2.038
     - 0.040
     - 2.345
     - -0.720
   * - 
     - backend-12
     - 0.246
     - 0.838
     - 5.499 (8)
     - 1.553
     - 0.035
     - 2.558
     - -1.382
   * - ``adc_data[2]``, capture hold at fast
     - release 1.0
     - 0.091
     - 0.072
     - 1.099 (3)
     - 0.799
     - 0.201
     - 1.566
     - +0.776
   * - 
     - backend-12
     - 0.091
     - 0.045
     - 1.904 (8)
     - 0.115
     - 0.001
     - 1.528
     - +0.678
   * - ``spi_mosi``, capture hold at fast
     - release 1.0
     - 0.091
     - 0.054
     - 1.474 (5)
     - 0.529
     - 0.030
     - 1.424
     - +0.805
   * - 
     - backend-12
     - 0.091
     - 0.051
     - 1.979 (8)
     - 0.431
     - 0.025
     - 1.539
     - +1.116

* ``adc_data[2]`` meets EXTEST now: with its boundary cell beside the pad
  the gates and wire take 0.31 ns against 3.35 ns. Its eight delay cells
  (``hold22492`` to ``hold22496`` and ``hold22514`` to ``hold22516``, of
  the test-mode hold stage) sit on the boundary cell's own branch, but
  capture hold keeps 0.678 ns at fast that they give beyond the need, two
  to three cells.
* ``spi_mosi`` misses by 1.382 ns: eight delay cells on the stem that the
  boundary cell shares with the SPI target's ``mosi_shift[0]``, three of
  the ECO's func hold repair (``hold23642`` to ``hold23644``) and five of
  the global route's (``hold18937`` to ``hold18943``), and an
  ``o21ai_1`` with 1.0 ns of slew. ``mosi_shift[0]``'s hold had been
  broken by the delay cells in front of the ``spi_sck`` tree (finding 29),
  which the fix at ``c17bd3d`` keeps out.

The jtag setup path of ``spi_mosi`` at slow::

     2    0.035    0.224    0.838   96.084 v u_pad_spi_mosi.u_cell/p2c (sg13g2_IOPadIn)
     1    0.013    0.108    0.756   96.844 v hold23642/X (sg13g2_dlygate4sd3_1)
     1    0.007    0.077    0.685   97.530 v hold18942/X (sg13g2_dlygate4sd3_1)
     1    0.013    0.111    0.704   98.235 v hold23643/X (sg13g2_dlygate4sd3_1)
     1    0.011    0.099    0.712   98.949 v hold18938/X (sg13g2_dlygate4sd3_1)
     1    0.005    0.067    0.668   99.618 v hold23644/X (sg13g2_dlygate4sd3_1)
     1    0.003    0.059    0.638  100.256 v hold18943/X (sg13g2_dlygate4sd3_1)
     1    0.004    0.064    0.639  100.896 v hold18937/X (sg13g2_dlygate4sd3_1)
     2    0.013    0.111    0.697  101.593 v hold18939/X (sg13g2_dlygate4sd3_1)
     2    0.017    0.131    0.154  101.748 ^ _163523_/Y (sg13g2_inv_1)
     1    0.017    0.131    0.166  101.915 v _163526_/Y (sg13g2_a21oi_2)
     1    0.058    1.008    0.410  102.328 ^ _163527_/Y (sg13g2_o21ai_1)
     1    0.048    0.651    0.823  103.163 v _163529_/Y (sg13g2_o21ai_1)
                   0.651    0.008  103.171 v g_bsr_input[18].u_cell.scan_out$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)
                                    -1.382   slack (VIOLATED)

Report lines
------------

The global route before repair, the four worst ``core_clk`` endpoints
(``5_1_grt_before_repair_paths.rpt``)::

    u_core.u_fir_sum.yhat_re[23]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)   11.52   14.92   -3.41 (VIOLATED)
    u_core.u_fir_sum.top_im[21]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)   11.44   14.12   -2.68 (VIOLATED)
    u_core.u_fir_sum.yhat_im[24]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)   11.50   14.16   -2.67 (VIOLATED)
    u_core.u_fir_sum.top_im[23]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)   11.46   14.05   -2.58 (VIOLATED)

The rebuffer chains at the global route::

    [INFO FLW-0070] rebuffer chains, round 1: 211 chained cells
    [INFO FLW-0074] rebuffer chains, round 1: setup WNS -1.061 ns before
    [INFO FLW-0075] rebuffer chains, round 1: setup WNS -0.926 ns after
    [INFO FLW-0070] rebuffer chains, round 2: 201 chained cells
    [INFO FLW-0074] rebuffer chains, round 2: setup WNS -0.939 ns before
    [INFO FLW-0075] rebuffer chains, round 2: setup WNS -0.714 ns after
    [INFO FLW-0071] rebuffer chains left: 182 cells

The func hold miss on the route (``5_3_route_func_slow.rpt``), clock
path from the ``spi_sck`` pin::

     2    0.195    0.321    0.218    0.218 ^ spi_sck (in)
     1    0.079    0.242    0.199    0.496 ^ u_pad_spi_sck.u_cell/p2c (sg13g2_IOPadIn)
     1    0.028    0.199    0.826    1.322 ^ hold22583/X (sg13g2_dlygate4sd3_1)
     1    0.027    0.049    0.197    1.519 ^ wire18907/X (sg13g2_buf_8)
     1    0.039    0.265    0.789    2.308 ^ hold22584/X (sg13g2_dlygate4sd3_1)
     1    0.054    0.053    0.222    2.531 ^ wire18906/X (sg13g2_buf_16)
     1    0.055    0.365    0.871    3.402 ^ hold22585/X (sg13g2_dlygate4sd3_1)
     ...
                   0.090    0.030    4.964 ^ u_core.u_spi_target.mosi_shift[0]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                                    -1.287   slack (VIOLATED)

The worst setup path on the route, data path from ``u_core.live``::

     8    0.176    1.103    1.102    3.680 ^ u_core.live$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
     ...
     1    0.003    0.123    0.098   10.970 v _157147_/Y (sg13g2_o21ai_1)
     1    0.003    0.057    0.669   11.639 v hold22671/X (sg13g2_dlygate4sd3_1)
     1    0.003    0.060    0.633   12.273 v hold22646/X (sg13g2_dlygate4sd3_1)
     1    0.003    0.059    0.634   12.907 v hold22561/X (sg13g2_dlygate4sd3_1)
     1    0.004    0.064    0.641   13.547 v hold22647/X (sg13g2_dlygate4sd3_1)
                   0.064    0.000   13.548 v u_core.u_rx_front.pad_word[0]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)
                                    -2.622   slack (VIOLATED)

The ECO's first round (``5_3_route.log``)::

    [INFO FLW-0088] 5_4_eco: 695 of 720 clock leaf buffers made buf_8, 25 kept at buf_16 for slew over 130 ps; 15132 um2 freed; setup WNS -2.630 ns, hold -1.287 ns
    [INFO FLW-0080] 5_4_eco: setup WNS -2.630 ns extracted, -1.675 after sizing on the extraction
    [INFO FLW-0085] 5_4_eco: 51 drivers to buffer, 6 of them on failing paths
    [INFO FLW-0072] 5_4_eco: setup WNS -1.675 ns extracted, -1.234 ns on the global route's estimate; setup margin 0.54 ns
    [INFO RSZ-0040] Inserted 561 buffers.
    [INFO RSZ-0051] Resized 568 instances: 560 up, 8 up match, 0 down, 0 VT
    [INFO RSZ-0032] Inserted 13 hold buffers.
    [INFO FLW-0030] 5_4_eco: 3310 nets changed
    [INFO FLW-0035] 5_4_eco: antenna round 1, 189 nets over the ratio
    [INFO FLW-0035] 5_4_eco: antenna round 2, 11 nets over the ratio
    [INFO FLW-0035] 5_4_eco: antenna round 3, 0 nets over the ratio
    [INFO FLW-0042] 5_4_eco func     slow  setup   -1.370 hold   -0.087
    [INFO FLW-0042] 5_4_eco func     fast  setup    2.913 hold   -0.011
    [INFO FLW-0042] 5_4_eco shift    slow  setup    0.617 hold   -1.360
    [INFO FLW-0042] 5_4_eco jtag     slow  setup   -1.370 hold   -2.500
    [INFO FLW-0092] 5_4_eco: 652 repair buffers in chains, each driven by another and driving one load

The second round's start::

    [INFO FLW-0037] 19 data and scan inputs under their hold check, 8 clock nets over 130 ps and setup -1.370 ns after the func round
    [INFO FLW-0080] 5_5_eco: setup WNS -1.370 ns extracted, -0.559 after sizing on the extraction
    [INFO FLW-0072] 5_5_eco: setup WNS -0.559 ns extracted, -1.156 ns on the global route's estimate; setup margin 0.10 ns
    [INFO FLW-0089] 5_5_eco: area recovery freed 7579 um2; setup WNS -1.156 ns, hold -0.011 ns
    [INFO FLW-0030] 5_5_eco: 3435 nets changed

After the second round (``5_5_eco_modes.txt``)::

    [INFO FLW-0042] 5_5_eco func     slow  setup   -1.888 hold   -0.125
    [INFO FLW-0042] 5_5_eco func     typ   setup    1.753 hold   -0.087
    [INFO FLW-0042] 5_5_eco func     fast  setup    2.853 hold   -0.079
    [INFO FLW-0042] 5_5_eco shift    slow  setup   -1.543 hold   -0.125
    [INFO FLW-0042] 5_5_eco shift    fast  setup    5.837 hold   -0.102
    [INFO FLW-0042] 5_5_eco capture  slow  setup   -1.543 hold   -0.125
    [INFO FLW-0042] 5_5_eco capture  fast  setup    5.837 hold   -0.102
    [INFO FLW-0042] 5_5_eco mbist    slow  setup   -1.888 hold   -0.125
    [INFO FLW-0042] 5_5_eco mbist    fast  setup    2.853 hold   -0.079
    [INFO FLW-0042] 5_5_eco jtag     slow  setup   -1.888 hold   -2.366
    [INFO FLW-0042] 5_5_eco jtag     fast  setup    2.491 hold   -1.115
    [INFO FLW-0092] 5_5_eco: 647 repair buffers in chains, each driven by another and driving one load

The worst func endpoints at slow after it (``5_5_eco_func_slow_setup_ends.txt``,
250 of them fail)::

    u_core.g_lane[1].u_lane.u_tap_bank.bist_fail$_DFFE_PN0P_/D -1.8875
    u_core.g_lane[2].u_lane.u_tap_bank.bist_fail$_DFFE_PN0P_/D -1.8599
    u_core.g_lane[2].u_lane.u_history_bank.bist_fail$_DFFE_PN0P_/D -1.8406
    u_core.g_lane[2].u_lane.u_history_bank.g_64x64.u_sram.u_macro/A_BIST_DIN[4] -1.4966


What failed or went unchecked
-----------------------------

* The sign-off run had not ended when this record was written: its DRC,
  mutants, goals and record checks and its verdict are not recorded.
  Electrical and slack fail on items outside the pending rows, so the
  floorplan is not signed off in this run.
* Setup after the second round (-1.888 ns, 250 endpoints, mostly the
  memory test's compare and background paths) is worse than after the
  first (-1.370 ns) and than the second round's sizing on the extraction
  (-0.559 ns). The round's area recovery, its design and hold repairs
  (2 hold buffers), its 19 inputs' delay cells and its reroute were not
  told apart.
* The shift and capture modes' setup at slow read -1.543 ns after the
  second round, at the reset pins of the boundary output cells'
  falling-edge update stages; not traced in this run.
* The aims of runs/floorplan-1 are not met: 598 detoured nets against
  125, and -3.409 ns at the global route before repair against -0.090 ns
  after the clock trees.
* The jtag mode's hold at slow read -2.503 ns on the route and -2.500 ns
  after the ECO's first round, at the scan input of
  ``g_bsr_output[1].u_data.g_drive.updated`` (a falling-edge cell); its
  cause was not traced in this run.
* The EXTEST term-by-term reports were read on the final database that
  the route session wrote; the sign-off run's own EXTEST figures on it
  were not available when this record was written.
* The chain removal in the ECO was tried only in a trial session and
  failed there; the ECO's own repair makes the chains.
* The fix of findings 29 and 30 ran only as a trial of the test-mode hold
  stage, timed in func on placement estimates, not through the route.
* The own ``physical`` check fails on utilization (53.86% against
  53.0% and half a point).

