backend-6: route and ECO in one session
=======================================

The back end from global placement, by ``make signoff`` in a clean clone of
main with ``build/`` linked under ``/var/cache``, eight threads. Placement
and the clock trees ran with the scripts of ``cad7800``. Global routing
stopped with three tracks over capacity (below) and ran again with
``616910d``, whose Metal3 adjustment is 0.3; the route and ECO stage ran with
``616910d`` as well. The stages before global routing have the same inputs
in both commits, so their stamps were kept. No stage was run by hand.

.. image:: backend-6-floor.png
   :width: 420

The picture is made by ``make floor-picture`` from the final database:
pads, the seven macros, and cell density in 10 um bins.

What changed
------------

* The SAMPLE bound of ``adc_data`` is 128.72 ns (110 ns after the forwarded
  word clock at its pin, 10 ns allowed for that clock's delay, one core
  period). The worst SAMPLE path has 4.2 ns of slack on backend-5's
  database with the new bound.
* The TAP's falling-edge registers take their clock from an inverter that
  the tree builder had put at a leaf of the TCK tree. The CTS stage now
  feeds it from the root level of that tree::

      TAP falling edge: _163249_ moved from clknet_5_2__leaf_g_bsr_input\[0\].u_cell.tck
        to clknet_0_g_bsr_input\[0\].u_cell.tck

  On placement estimates this took ``u_tap.tdo_en`` from 3.36 to 2.37 ns
  after the pin.
* Test-mode hold is repaired on the global route in a session of its own
  (``5_2_test_hold``). The scan inputs get delay cells in front of their SCD
  pins only (56 cells, eight rounds), resets and lockup latches by the
  repair (188 buffers), and the boundary cell of ``core_clk`` four delay
  cells at its D pin.
* The detailed route and the ECO share one session. The session routes
  globally again, so that the routers keep their own state, routes to
  convergence, and writes ``5_3_route.odb``. Each ECO round then extracts a
  written copy in a separate session, since extraction drops the router's
  patches in the database it runs on, repairs, reroutes only the changed
  nets, repairs antennas in rounds until ``check_antennas`` is clean, and
  times all five modes at slow and fast (func also at typical), one
  session each.
* Recovery and removal are reported at placement and in every stage's
  figures. Detours are counted at global route.

Global route
------------

At the Metal3 adjustment of 0.35 the first global route ended with
congestion in three gcells at the east edge of lane 1's tap bank, among its
read data pins, the place that had one overflow at 0.4 in backend-5::

    Metal3   676341   181922   26.90%   1 / 0 / 1
    Metal5  1084705   111289   10.26%   1 / 0 / 2
    [ERROR GRT-0116] Global routing finished with congestion.

At 0.3 it converged with no overflow, 4,420,152 um. The detour count::

    [INFO FLW-0050] 604 nets routed more than twice their placement estimate
      (75.7 pF routed against 23.1 pF estimated), of 54299 nets measured.

A net counts when its global-route wire capacitance is more than twice and
at least 10 fF above its placement estimate. Without the 10 fF floor,
17,674 short nets count, whose global-route length is mostly gcell
rounding.

Stage figures
-------------

Figures from each stage's ``*_figures.rpt``, func constraints unless noted.
The test-hold stage reads the shift and capture constraints.

.. list-table:: Slack by stage (ns)
   :header-rows: 1

   * - stage
     - setup slow (WNS / TNS)
     - hold fast
     - recovery slow
     - removal fast
   * - clock trees (placement estimate)
     - +0.059 / 0
     - +0.044
     - +0.13
     - +0.21
   * - global route, before repair
     - -4.298 / -202.4
     - -0.050
     - -0.35
     - +0.08
   * - global route, after repair
     - -0.218 / -0.343
     - +0.051
     - +0.60
     - +0.22
   * - detailed route, extracted
     - -3.703 / -87.74
     - -0.061
     - -1.13
     - +0.03
   * - ECO round 1, repair session
     - -1.471 / -13.97
     - +0.050
     - +0.30
     - +0.13
   * - ECO round 1, routed and extracted
     - -1.435 / -8.394
     - -0.061
     - +0.92
     - -0.04
   * - ECO round 2, repair session
     - -0.622 / -4.257
     - -0.061
     - +0.92
     - -0.04
   * - ECO round 2, routed and extracted
     - -0.595 / -4.452
     - -0.057
     - +0.91
     - -0.04

The repair session's slack and the routed result differ by 36 ps in the
first round and 27 ps in the second: the ECO reroutes only what it changes
(641 nets in the first round, 192 in the second), and its route starts from
4,871 and 1,058 markers against 17,186 for the main route. The full reroute
of backend-5 is gone.

Routing and antennas
--------------------

The main route converged in nine passes::

    17186 5006 4198 285 189 96 5 5 0

The first round's route converged in seven passes. The global route of this
session does not keep the jumpers of the global-route stage, so the first
antenna check found 228 nets. Four diode rounds, each with its route,
cleared them::

    [INFO FLW-0035] 5_4_eco: antenna round 1, 228 nets over the ratio
    [INFO FLW-0035] 5_4_eco: antenna round 2, 14 nets over the ratio
    [INFO FLW-0035] 5_4_eco: antenna round 3, 2 nets over the ratio
    [INFO FLW-0035] 5_4_eco: antenna round 4, 0 nets over the ratio
    [INFO FLW-0035] 5_5_eco: antenna round 1, 0 nets over the ratio

Every mode after each round
---------------------------

``5_4_eco_modes.txt`` and ``5_5_eco_modes.txt`` (ns; setup and hold worst
slack over all groups)::

    round 1                                   round 2
    func     slow  setup  -1.435 hold  0.006  func     slow  setup  -0.595 hold  0.010
    func     typ   setup   2.331 hold -0.023  func     typ   setup   2.336 hold -0.019
    func     fast  setup   3.279 hold -0.061  func     fast  setup   3.282 hold -0.057
    shift    slow  setup   0.224 hold  0.006  shift    slow  setup   0.221 hold  0.010
    shift    fast  setup   5.675 hold -0.061  shift    fast  setup   5.674 hold -0.057
    capture  slow  setup   0.224 hold  0.006  capture  slow  setup   0.221 hold  0.010
    capture  fast  setup   5.675 hold -0.061  capture  fast  setup   5.674 hold -0.057
    mbist    slow  setup  -1.435 hold  0.006  mbist    slow  setup  -0.595 hold  0.010
    mbist    fast  setup   3.279 hold -0.061  mbist    fast  setup   3.282 hold -0.057
    jtag     slow  setup  -1.774 hold  0.006  jtag     slow  setup  -1.175 hold  0.010
    jtag     fast  setup   2.423 hold -0.061  jtag     fast  setup   2.532 hold -0.057

No scan input was left under its hold check after the first round, and the
four boundary cells whose clock pins read 0.21 ns at the typical corner got
a buffer in the second (no register clock pin over 130 ps after it).
``jtag_tdo`` in shift and capture now has 0.22 ns of slack (-0.76 ns in
backend-5).

What is left
------------

* Setup at slow, -0.595 ns in the tap update engine
  (``u_tap_update.product_ri[23]``, ``tap_new[2]``). The main route read
  -3.70 ns where the global route read -0.22. The worst paths carry
  detoured nets, such as an ``xor2_1`` driving 142 fF with a slew of
  1.82 ns, and the repair buffers them on placement estimates of the new
  wires, which the detours then exceed. This is the case that the review
  asks to meet with crossings for the bank column rather than more repair.
* Hold at fast, -0.057 ns at the ``A_DIN`` pins of lane 1's history bank
  and -0.037 ns at removal of ``jtag_trst_n`` at ``u_tap.tdo_en``. The
  first round repaired hold to +0.050 before its route. The diodes and
  reroute of the antenna rounds took it below zero, and the second round
  repairs setup only.
* jtag mode (EXTEST), -1.175 ns: ``adc_data[4]`` to ``g_bsr_input[6]``
  carries seven delay cells from the capture mode's hold repair (5 ns at
  slow), against a budget of 5 ns from the pin's 45 ns input delay to the
  rising TCK edge. The repair of one test mode does not see the other's
  setup.

Not run or not checked here: the typical corner is timed only in func
within the ECO, and the flow's figures are compared with sign-off's in
runs/signoff-3.
