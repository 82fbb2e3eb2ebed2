backend-11: the unit floorplan through the flow
===============================================

``make signoff`` in a clean clone of main at ``7bbf865``, with an empty
``build/`` linked under ``/var/cache`` and no lock beside the clone,
started at 13:00 with the README's default thread counts (six for
synthesis and placement, eight for the clock trees, the global route and
the route and ECO session). No stage was run by hand and no stamp was
overridden. The floorplan is trial F of runs/floorplan-1. Synthesis to the
clock trees took 16 minutes, the global route with its repair and two
rebuffer rounds 65, the test-mode hold 6, and the route session wrote its
routed database 36 minutes later, the detailed route converged to no
violation. The run was still in the ECO's
first round when this record was written, and every figure here is the
flow's own; the ECO, the final database, the hand-off views and the
sign-off run had not finished.

Stage by stage
--------------

Flow figures (``*_figures.rpt`` of each stage, FLW-0050 for the detoured
nets), at slow for setup and recovery and at fast for hold and removal,
with the functional constraints. Release 1.0 is run backend-10 (its
stages up to the test-mode hold come from backend-8 with the same inputs).

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ns)
     - hold (ns)
     - recovery (ns)
     - removal (ns)
     - detoured nets
     - release 1.0: setup, hold, recovery, removal, detours
   * - clock trees, before their repair
     - -2.682
     - -1.799
     - 
     - 
     - 
     - +0.059, -0.969
   * - clock trees
     - -0.106
     - +0.051
     - +0.54
     - +0.06
     - 
     - +0.059, +0.044, +1.26, +0.14
   * - global route, before repair
     - -2.857
     - -0.514
     - +0.06
     - -0.02
     - 596 (56.6 pF against 20.2 pF estimated)
     - -7.476, -0.130, +0.43, +0.07, 1,247 (136.6 pF against 41.9)
   * - global route, after repair
     - -1.124
     - +0.050
     - +0.95
     - +0.15
     - 
     - -1.530, -0.084, +0.84, +0.07
   * - test-mode hold
     - -0.377
     - +0.052
     - +3.49
     - +0.07
     - 
     - -0.502, -0.088, +2.53, +0.29
   * - detailed route (extracted)
     - -2.451
     - -0.641
     - +1.71
     - -0.59
     - 
     - -2.526, -0.372, +1.05, -0.37

Before and after by class
-------------------------

.. list-table::
   :header-rows: 1

   * - class
     - release 1.0 (backend-10, backend-8's stages)
     - backend-11
   * - cells of a lane or the update engine under the column outside
       their band (own floorplan check)
     - 1,447 to 5,301 a unit (20 to 88%)
     - 0 to 3
   * - nets routed more than twice their placement estimate
     - 1,247 (136.6 pF against 41.9 pF)
     - 596 (56.6 pF against 20.2 pF)
   * - setup at slow after the clock trees
     - +0.059 ns
     - -0.106 ns
   * - setup at slow, global route before repair
     - -7.476 ns
     - -2.857 ns
   * - setup at slow, global route after repair
     - -1.530 ns
     - -1.124 ns
   * - setup, hold, recovery, removal after the test-mode hold stage
     - -0.502, -0.088, +2.53, +0.29 ns
     - -0.377, +0.052, +3.49, +0.07 ns
   * - rebuffer chains at the global route (removed in two rounds, left)
     - 182, 106, 74 cells
     - 214, 181, 130 cells
   * - utilization at placement (own floorplan check)
     - 49.6%
     - 49.9%
   * - ``pad_word[2]`` (pad register of ``adc_data[2]``, pad at 140, 723 um)
     - at (842, 1342) um
     - at (385, 764) um, beside its pad
   * - boundary cell of ``adc_data[2]``
     - at (855, 1841) um, north edge
     - at (1230, 393) um, south edge, with the ``test_mode`` pad's
       cluster (fixed at ``1d3054a``, see below)
   * - detailed route, every mode on the extraction (FLW-0042): setup at
       slow in func and mbist, in jtag; hold at fast in func
     - -2.526, -4.153 (EXTEST), -0.372 ns
     - -2.451, -2.451 (the func paths; EXTEST at worst -1.347 at
       ``g_bsr_input[15]``, ``rst_n``, and ``g_bsr_input[4]`` over +3 ns),
       -0.641 ns
   * - worst path on the route
     - ``bottom_regressor[13]`` to ``product_ii[26]`` of the update engine
     - ``data_background[1]`` of lane 1's history collar to lane 0's
       history collar's ``bist_fail`` (memory test compare, -2.451 ns);
       next the top half sum into yhat (-1.245 ns)

Findings
--------

* **The yhat stage.** After the clock trees and at the global route the
  worst paths run from the half sum of lanes 0 and 1 (``top_re``,
  ``top_im`` in C1) across T1 into the yhat adder in the corridor
  (``top_im[1]`` to ``yhat_im[22]``, -0.106 ns after the clock trees;
  ``top_re[1]`` to ``yhat_re[23]``, -2.857 ns before the global route's
  repair). The 52 wires of the top half sum are among the 169 that cross
  T1 under the column.
* **The boundary cell of adc_data[2].** The pad clusters moved the pad
  register ``pad_word[2]`` beside its pad, but the boundary cell
  ``g_bsr_input[4]`` lay within the ``test_mode`` pad's cluster too (that
  pin gates every input cell's capture), which was moved last and took it
  to the south edge, 1.1 mm from its pad. Since ``1d3054a`` a boundary
  cell goes with the pad whose pin net carries its name
  (``g_bsr_input[4].u_cell.data_in`` is the ``adc_data[2]`` pad's
  ``p2c``). Run on this run's grid database (``2_3_pdn.odb``), the global
  placement stage then puts ``g_bsr_input[4]`` at (385, 764) um beside its
  pad, with ``pad_word[2]`` at (385, 760). The run itself was not
  repeated.
* **Rebuffer chains.** The global route's repair left chains again (214
  and 181 cells removed in its two rounds, 130 left, against 182, 106 and
  74 in release 1.0), so the chains are not a result of the old floorplan
  alone.

Report lines
------------

The global route before repair, the five worst core_clk endpoints
(``5_1_grt_before_repair_paths.rpt``)::

    u_core.u_fir_sum.yhat_re[23]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)   11.43   14.28   -2.86 (VIOLATED)
    u_core.u_fir_sum.yhat_re[21]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)   11.42   13.81   -2.40 (VIOLATED)
    u_core.u_fir_sum.yhat_im[24]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)   11.40   13.77   -2.37 (VIOLATED)
    u_core.u_fir_sum.top_im[21]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)   11.34   13.68   -2.34 (VIOLATED)

The rebuffer chains at the global route (FLW-0070 to FLW-0075)::

    [INFO FLW-0070] rebuffer chains, round 1: 214 chained cells
    [INFO FLW-0074] rebuffer chains, round 1: setup WNS -1.024 ns before
    [INFO FLW-0075] rebuffer chains, round 1: setup WNS -0.627 ns after
    [INFO FLW-0070] rebuffer chains, round 2: 181 chained cells
    [INFO FLW-0074] rebuffer chains, round 2: setup WNS -1.148 ns before
    [INFO FLW-0075] rebuffer chains, round 2: setup WNS -0.913 ns after
    [INFO FLW-0071] rebuffer chains left: 130 cells

Release 1.0 (backend-8's global route) removed 182 and 106 and left 74.

The own floorplan check on the placed database::

    unit lane0       6563 cells,    2 under the column outside its band
    unit lane1       6894 cells,    0 under the column outside its band
    unit lane2       6691 cells,    3 under the column outside its band
    unit fir_sum      304 cells,    0 under the column outside its band
    unit tap_update  4760 cells,    3 under the column outside its band
    check-chains: shift cycles 702 702 702 702 702 702 702 703
    utilization 49.9%, 5648 scan flops, 52505 cells, core 1549.92 x 1549.80 um
    FLOORPLAN CHECK PASSED

What failed or went unchecked
-----------------------------

* The run stopped in the ECO's first round: no final database, no sign-off
  run, no hand-off views, no own ``four-state``, ``scan-shift`` or
  ``physical`` check on it. Setup, hold, EXTEST, capacitance and area
  after the ECO are unknown for this floorplan, and so are the ECO's chain
  counts (FLW-0092) and the area recovery in its second round.
* The forwarded clock's delay at each corner and the ``core_clk``
  insertion delay and skew from the own ``physical`` check need the final
  database; they were not measured.
* The aims of runs/floorplan-1 are not met: 596 detoured nets against 125,
  and -2.857 ns at the global route against -0.106 ns after the clock
  trees.
* The boundary cell of ``adc_data[2]`` stood on the south edge in this
  run; the fix (``1d3054a``) was tried on this run's grid database through
  the global placement only.
* The first ECO round's opening lines, for the next run::

    [INFO FLW-0088] 5_4_eco: 705 of 720 clock leaf buffers made buf_8, 15 kept at buf_16 for slew over 130 ps; 15350 um2 freed; setup WNS -2.469 ns, hold -1.548 ns
    [INFO FLW-0080] 5_4_eco: setup WNS -2.469 ns extracted, -1.001 after sizing on the extraction
    [INFO FLW-0085] 5_4_eco: 37 drivers to buffer, 5 of them on failing paths
    [INFO FLW-0072] 5_4_eco: setup WNS -1.001 ns extracted, -1.405 ns on the global route's estimate; setup margin 0.10 ns
    [INFO FLW-0030] 5_4_eco: 1916 nets changed
