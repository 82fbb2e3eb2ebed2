backend-7: decode trees, EXTEST window, calibrated global-route estimates
========================================================================

The back end from placement, by ``make signoff`` in a clean clone of main
with ``build/`` linked under ``/var/cache``, eight threads for the route and
ECO session. The stages ran with the scripts of these commits, each stage
started by ``make`` from a clean clone that was brought forward between
stages; the inputs of every earlier stage were the same in the later
commits, so their stamps were kept, and no stage was run by hand:

* placement and clock trees: ``28a1976`` (three earlier starts of
  placement stopped or were stopped on the constrained check and the
  parasitics state, below);
* global route and test-mode hold: ``d78c421`` (the start with
  ``28a1976`` was stopped during pin access when the estimate calibration
  was added);
* route and ECO, final database and GDS: ``d5b51af``. Two earlier starts of
  the route session were stopped: the one at ``f06fa67`` routed and then
  stopped in its ECO with EST-0104, and the one at ``248ffa5`` was stopped
  in its first global route when a trial showed GRT-0703 (see "Trials not
  kept").

The synthesis, floorplan, global placement and scan stitching of run
backend-6 were reused; their inputs did not change.

.. image:: backend-7-floor.png
   :width: 420

The picture is made by ``make floor-picture`` from the final database:
pads, the seven macros, and cell density in 10 um bins.

What changed
------------

Each change answers a miss of signoff-3 or a cause found in backend-6's
databases; the database or report that shows the cause is named.

* **Decode nets** (electrical). The func SDC holds the pads' instruction
  decode at its service value, so the timer carries no slew on those nets
  and no repair stage buffers them; sign-off's electrical check reads them
  all (``_057422_``: 6.30 ns at slow). Placement now gives each decode net
  whose loads lie more than 200 um from its driver a tree by hand
  (``flow/decode_tree.tcl``)::

      [INFO FLW-0065] decode net _057411_: 47 loads, 1 sides, 6 branches
      [INFO FLW-0065] decode net _057422_: 18 loads, 1 sides, 3 branches

  Repair with the case analysis lifted was tried first. After it, and
  equally after the trees, the placement session's timer no longer carried
  the tie cells' constants and listed 641 SRAM pins as unconstrained, while
  a new session on the written database found every endpoint constrained.
  The constrained check therefore runs ahead of the trees.
* **TAP falling-edge tree** (port skew). The CTS stage takes out the four
  levels of buffers below the falling-edge inverter and gives its 38
  registers one level of buf_16, grouped by angle round the core::

      TAP falling edge: 17 buffers below _163249_ replaced by 5 for 38 registers

* **EXTEST window in the test-hold repair** (jtag setup). The shift and
  capture hold repairs now run with the pin-to-boundary-cell paths held to
  14 ns from the tester's edge, the EXTEST window of 5 ns less the scan
  clock's 0.65 ns lead over TCK at slow, as a repair limit of that session
  only. The hold repair then stops inside the window: in a trial on
  backend-6's global route it put 1 buffer where it had put 188, and the
  capture delay cells go only where 1 ns of setup remains.
* **Global-route estimates calibrated to extraction** (setup). On
  backend-6's route, the extracted wire capacitance was 1.14 times the
  routed length times the platform's layer values at nominal, and
  sign-off's extraction adds 12% at slow (``_076573_``: 0.216 pF at global
  route, 0.303 pF extracted at slow). The global-route stage now scales
  layer capacitance by 1.28 at slow and 1.00 at fast
  (``flow/rc_scale.tcl``), so that its repair sees the long nets as they
  will be routed.
* **Second ECO round every run** (hold, removal, slew). The second round
  now always repairs slew, capacitance and hold, with a hold margin of
  0.1 ns, after the first round's antenna rounds had taken hold from
  +0.050 to -0.057 ns in backend-6.

Trials not kept
---------------

Each trial ran in a session of its own on a database of backend-6 or of
this run, with the committed scripts of the time; none of them is part of
the run.

* **The resizer's wire source in the ECO.** In backend-6's route session
  every rebuffer of the first round failed (RSZ-0075, up to the logger's cap of a thousand warnings), and
  the round only resized cells (-3.70 to -1.47 ns). On backend-6's routed
  database, with the SPEF read and placement set as the resizer's source in
  a session without a global route, the same repair buffered 254 nets and
  reached -0.818 ns. In the route session, where the incremental global
  route is open, placement as the source stopped repair_timing with
  GRT-0703 (no routing segment at a pin) on this run's routed database, and
  set ahead of read_spef it stopped repair_design with EST-0104. The ECO
  keeps backend-6's behaviour. A repair with working rebuffering needs a
  session without an open global route, whose changed nets then have to be
  found and routed apart.
* **The bank column's crossings.** On backend-6's global route, 250 nets
  cross a bank on TopMetal1 (347 guides), and TopMetal1 over a bank is 6%
  covered by the grid (2,973 of 50,176 um2 over lane 2's history bank), so
  TopMetal1 has free tracks there; the 604 detoured nets are the global
  router's choice and not a lack of tracks. Without the flow's Metal4
  obstruction over the banks the global route came out the same (4,420,152
  um, 604 detours); with the second global router of the tool
  (``-use_cugr``) it had 784 detours and 4,690,612 um. Keeping TopMetal1
  tracks free, as the review proposed, therefore changes nothing; a
  north-south channel through the column is a floorplan change that was not
  run.


Stage figures
-------------

Figures from each stage's ``*_figures.rpt``, func constraints unless noted.
From the global route on, the estimates at slow carry the calibration
above, so they read slower than backend-6's for the same wires.

.. list-table:: Slack by stage (ns)
   :header-rows: 1

   * - stage
     - setup slow (WNS / TNS)
     - hold fast
     - recovery slow
     - removal fast
     - backend-6 setup slow
   * - clock trees (placement estimate)
     - +0.059 / 0
     - +0.044
     - +1.26
     - +0.08
     - +0.059
   * - global route, before repair (calibrated)
     - -7.476 / -644.9
     - -0.130
     - +0.43
     - +0.28
     - -4.298
   * - global route, after repair (calibrated)
     - -1.287 / -35.72
     - +0.011
     - -1.29
     - +0.88
     - -0.218
   * - test-mode hold (shift and capture)
     - +0.049 / 0
     - -0.033
     - +4.37
     - +1.08
     - 
   * - detailed route, extracted
     - -2.803 / -62.42
     - -0.049
     - -1.17
     - +0.61
     - -3.703
   * - ECO round 1, repair session
     - -2.796 / -29.34
     - +0.051
     - +0.30
     - +0.11
     - -1.471
   * - ECO round 1, routed and extracted
     - -2.604 / -26.08
     - -0.040
     - +0.80
     - 0.00
     - -1.435
   * - ECO round 2, repair session
     - -2.604 / -24.91
     - +0.012
     - +0.80
     - +0.19
     - -0.622
   * - ECO round 2, routed and extracted
     - -2.603 / -25.37
     - +0.042
     - +0.83
     - +0.27
     - -0.595

Setup
-----

The calibrated estimates made the global route's repair work on the long
nets: before repair it read -7.48 ns where backend-6 read -4.30, and the
detailed route came out at -2.80 ns where backend-6's came out at -3.70.
The ECO could not take it further. Its first round resized 49 cells and
inserted no buffer (-2.80 to -2.80 ns), its second round resized one; every
rebuffer of the session failed again (RSZ-0075, over a thousand warnings,
the logger's cap). In backend-6 the same rounds had resized 174 cells and
buffered 85 nets, which the global route's repair had left to them.

The worst path after the route shows why the global route's repair
stopped: a chain of 17 ``rebuffer*`` cells (about 1.9 ns) on the side path
that it last worked on, then a weak ``o21ai_1`` and an ``xnor2_1`` driving
130 and 168 fF::

    u_core.u_tap_update.bottom_regressor[13]$_DFF_PN0_/Q   3.356
    _114174_/Y (sg13g2_nor2_2)                             3.848
    rebuffer19294/X ... rebuffer19278/X (17 cells)         5.877
    _114974_/Y (sg13g2_o21ai_1)  0.130 pF  1.514           7.391
    ...
    _115891_/Y (sg13g2_xnor2_1)  0.168 pF  1.675          12.919
    u_core.u_tap_update.product_ii[21]$_DFF_PN0_/D        12.978   -2.80 ns

Routing and antennas
--------------------

The main route converged in twelve passes::

    17215 5035 4032 212 76 69 67 67 9 9 9 0

The first round changed 255 nets (24 buffers and 17 resized cells from
repair_design, 49 resized cells from setup repair, 27 hold buffers) and its
route converged in seven passes; four diode rounds cleared the antennas::

    [INFO FLW-0035] 5_4_eco: antenna round 1, 209 nets over the ratio
    [INFO FLW-0035] 5_4_eco: antenna round 2, 4 nets over the ratio
    [INFO FLW-0035] 5_4_eco: antenna round 3, 1 nets over the ratio
    [INFO FLW-0035] 5_4_eco: antenna round 4, 0 nets over the ratio

The second round changed 266 nets: 53 buffers from repair_design, one
resized cell from setup repair, 89 hold buffers, one scan input's delay
cell and three clock-slew buffers::

    [INFO FLW-0037] 1 scan inputs under their hold check, 3 clock nets over 130 ps and setup -2.604 ns after the func round
    [INFO FLW-0035] 5_5_eco: antenna round 1, 7 nets over the ratio
    [INFO FLW-0035] 5_5_eco: antenna round 2, 0 nets over the ratio

Every mode after each round
---------------------------

``5_4_eco_modes.txt`` and ``5_5_eco_modes.txt`` (ns; setup and hold worst
slack over all groups)::

    round 1                                   round 2
    func     slow  setup  -2.604 hold  0.063  func     slow  setup  -2.603 hold  0.155
    func     typ   setup   1.804 hold -0.015  func     typ   setup   1.805 hold  0.100
    func     fast  setup   3.307 hold -0.040  func     fast  setup   3.315 hold  0.042
    shift    slow  setup   0.595 hold  0.045  shift    slow  setup   0.795 hold  0.155
    shift    fast  setup   5.822 hold -0.061  shift    fast  setup   5.950 hold  0.042
    capture  slow  setup   0.595 hold  0.045  capture  slow  setup   0.795 hold  0.155
    capture  fast  setup   5.822 hold -0.061  capture  fast  setup   5.950 hold  0.042
    mbist    slow  setup  -2.604 hold  0.063  mbist    slow  setup  -2.603 hold  0.155
    mbist    fast  setup   3.307 hold -0.040  mbist    fast  setup   3.315 hold  0.042
    jtag     slow  setup  -2.604 hold  0.063  jtag     slow  setup  -2.603 hold  0.155
    jtag     fast  setup   2.815 hold -0.040  jtag     fast  setup   2.789 hold  0.042

The second round's hold repair, with its margin of 0.1 ns, kept hold met in
every mode through its own antenna rounds (+0.042 ns at fast), and removal
of ``jtag_trst_n`` is met (+0.27 ns at fast). In jtag mode the worst path
at slow is the core's; the EXTEST paths into the boundary input cells read
-1.24 ns on the final database (``g_bsr_input[4]`` from ``adc_data[2]``),
through the two delay cells that the test-hold session placed inside the
window on placement estimates (1.0 and 1.7 ns at slow after the route) and
a weak ``o21ai_1`` that the route left on 0.19 pF (1.56 ns). The ECO's func
rounds, which see the SAMPLE bound of 128.72 ns on these paths, neither
time nor repair the jtag mode's setup.

The TAP's falling-edge registers are clocked 2.486 ns after the TCK pin at
the latest (func, slow, ``6_final_latency.rpt``), against 2.946 ns in
backend-6.

Trial on this run's global route
--------------------------------

On ``5_1_grt.odb`` of this run, routed globally again in a session of its
own: 181 ``rebuffer*`` cells that are driven by another ``rebuffer*`` cell
and drive one load were taken out (``remove_buffers`` with their names),
and setup repaired once more with the same settings::

    global route, calibrated        WNS -1.942  TNS -97.59
    chains removed                  WNS -1.883  TNS -95.50
    repaired again                  WNS -1.179  TNS  -7.37

This is the step for the next run; it is not part of this one.

What is left
------------

* Setup at slow, -2.603 ns in the tap update engine (func, mbist), worse
  than backend-6's -0.595 ns: the calibrated estimates moved the repair from
  the ECO, which can only resize, to the global route, which left chains of
  rebuffer cells. The next run removes the chains at the global route
  (trial above) and gives the ECO a rebuffering that works in the route
  session.
* EXTEST, -1.24 ns at slow: no repair session times the jtag mode's setup.
* Slew and capacitance on nets round the bank column, and the kit's
  10.25 pF pad limit (signoff/pending).
* The sign-off run of this database is signoff-4.
