backend-10: the ECO with smaller clock leaves, and setup by sizing in its second round
========================================================================================

The route and ECO session again, by ``make signoff`` in a clean clone of
main at ``140ddab`` with ``build/`` linked under ``/var/cache`` and seeded
with run backend-9's stage results, eight threads for each stage.
Placement, clock trees, global route and test-mode hold were backend-8's:
their inputs did not change, so their stamps were kept. The route and ECO
session ran again, since its ECO script changed (the stage's stamp covers
both). No script was changed while the make ran and no stage was run by
hand. Route 75 minutes, ECO 81, final database and filled GDS 11; the make
then started the sign-off run (runs/signoff-7) with the hand-off views and
the own checks beside it.

The main detailed route gave the same figures as backend-8's and -9's
(same inputs, same thread count): 0 violations, setup -2.526 ns at slow
before the ECO. The figures below are the flow's own, from the timing of
every mode that ends each ECO round (extracted SPEF at slow, typical and
fast); sign-off's are in runs/signoff-7 and agree with them.

Outcome against backend-9 (flow figures after the second ECO round):
setup at slow -0.103 ns at 2 endpoints against -0.393 at 10; hold met in
every mode and corner (+0.009 ns at fast, +0.027 before); EXTEST -0.825 ns
against -1.386; design area 1,281,144 um2 against 1,304,464, 53.34% of the
core against 54.31%, within the own check's half point of 53%.

.. image:: backend-10-floor.png
   :width: 420

The picture is made by ``make floor-picture`` from this run's final
database: pads, the seven macros, and cell density in 10 um bins.

What changed
------------

Each change answers a miss of backend-9 and signoff-6 (runs/backend-9,
runs/signoff-6); the trial figures are from sessions on backend-9's ECO
database and its extraction.

* **Names** (seven sign-off checks, the own ``four-state`` and
  ``scan-shift`` checks). The ECO names its driver buffers
  ``eco_drive_<stage>_N``, and the final stage renames every instance and
  net whose name starts with a digit (``26600d1``). In this run the final
  stage found none to rename (FLW-0087: 0).
* **Clock leaf buffers** (utilization). The clock tree synthesis put a
  ``buf_16`` (45 um2) on each of its 729 leaves, whose nets read at most
  97 ps of slew at slow. The ECO's first round makes each leaf a ``buf_8``
  (23 um2) where every clock pin that it drives stays within 130 ps at
  slow, on the extraction, whose wires the swap keeps. In the trial, 700
  of 729 leaves took the ``buf_8`` and 15,241 um2 came free; setup lost
  0.022 ns and hold at fast 0.015 ns before any repair.
* **Area recovery** (utilization). After the first round's sizing on the
  extraction, cells with setup slack to spare are sized down within their
  footprint, keeping 0.3 ns of setup and 0.05 ns of hold
  (``repair_timing -recover_power``). In the trial, on backend-9's final
  state, 1,749 cells and 9,549 um2.
* **Second-round setup by sizing alone** (setup). In backend-9 the second
  round's repair on the global-route estimate, which read the design
  0.6 ns worse than the extraction, inserted 51 buffers; the final
  database's worst path carried a run of four ``buf_1`` repair buffers,
  and setup was 0.18 ns worse than after the first round.

ECO rounds
----------

``build/flow/logs/5_3_route.log``; figures at slow unless given.

The routed database in every mode (``5_3_route_modes.txt``), as in
backend-9::

    func     slow  setup   -2.526 hold   -0.758
    func     fast  setup    3.251 hold   -0.372
    shift    slow  setup    0.519 hold   -0.060
    shift    fast  setup    5.760 hold   -0.100
    jtag     slow  setup   -4.153 hold    0.071

First round:

* four loads moved off delay cells (FLW-0079), as in backend-9;
* 699 of 729 clock leaf buffers made ``buf_8``, 30 kept at ``buf_16`` for
  slew, 15,219 um2 freed (FLW-0088);
* sizing on the extraction: 28 cells up, setup -2.526 to -1.745 ns;
* area recovery: 508 cells resized for 98 um2, and setup to -1.818 ns.
  It stopped with ``RSZ-0142 500 successive tries yielded negative
  slack``: with 23 endpoints failing at this point, nearly every cell
  that it tried lay on a failing path. In the trial the design failed at
  10 endpoints only. The recovery belongs after the setup repair, in
  the second round; this run did not try that;
* 80 drivers buffered, 18 of them on failing paths;
* the estimate read -1.807 ns against -1.818 extracted, so the setup
  repair worked with a margin of 0.11 ns (0.60 in backend-9): 144
  buffers inserted and 83 cells resized (735 and 599 in backend-9), the
  estimate left at -0.534 ns; the design repair 17 buffers in 14 nets;
  one hold buffer;
* 1,579 nets rerouted; antenna rounds 184, 6, 1, 0 nets (398 diodes).
  Design area 1,276,009 um2 after the repairs.

After the round (``5_4_eco_modes.txt``)::

    func     slow  setup   -0.118 hold    0.081
    func     fast  setup    3.267 hold   -0.023
    shift    slow  setup    0.572 hold   -1.339
    shift    fast  setup    5.788 hold   -0.699
    jtag     slow  setup   -0.814 hold    0.081

Setup after the first round was -0.118 ns against -0.214 in backend-9,
with a fifth of the buffers. Hold in shift and capture fell to
-1.339 ns at slow, as in backend-9, where the move of EXTEST loads took
delay cells off capture paths.

Second round:

* 21 data and scan inputs under their hold check in shift or capture got
  delay cells (29 ``scan_eco_delay`` cells in the final netlist);
  ``u_rx_front.pad_word[2]`` needed 5 and had setup room for 3 (FLW-0082);
* sizing on the extraction took setup from -0.118 to -0.085 ns; 3 drivers
  buffered (1 on a failing path); the estimate read -0.716 ns, so the
  margin was 0.10 ns; the setup repair, by sizing alone, resized 58 cells
  and left the estimate at -0.654 ns; the design repair 29 buffers in 20
  nets; the hold repair, with its 0.1 ns margin, 67 hold buffers;
* clock-slew buffers for 1 pin of ``net18256`` and 5 pins of
  ``net18281``, as in backend-9;
* 358 nets rerouted; antenna rounds 3, 0 nets (3 diodes).

After the round (``5_5_eco_modes.txt``), the final database::

    func     slow  setup   -0.103 hold    0.123
    func     typ   setup    2.424 hold    0.058
    func     fast  setup    3.268 hold    0.009
    shift    slow  setup    0.724 hold    0.123
    shift    fast  setup    5.888 hold    0.009
    capture  slow  setup    0.724 hold    0.123
    capture  fast  setup    5.888 hold    0.009
    mbist    slow  setup   -0.103 hold    0.123
    mbist    fast  setup    3.268 hold    0.009
    jtag     slow  setup   -0.825 hold    0.123
    jtag     fast  setup    2.828 hold    0.009

Setup: 2 endpoints fail at slow, ``product_ii[26]`` (-0.103 ns) and
``product_ii[24]`` (-0.022 ns) of the tap update engine. The second
round, by sizing alone, held setup where the first left it (-0.118 to
-0.103 ns), where in backend-9 the second round lost 0.18 ns.

EXTEST (jtag at slow), ``5_5_eco_jtag_slow_setup_paths.txt``::

    adc_data[2] -> g_bsr_input[4]    -0.825 ns
    spi_mosi    -> g_bsr_input[18]   -0.720 ns

The same two paths as in backend-9, 0.56 and 0.67 ns better; the other
two failing endpoints of sign-off's jtag mode are ``product_ii[26]`` and
``[24]``, which the jtag mode times with the func clock.

Hold at fast is met with 9 ps to spare (+0.027 in backend-9). The margin
that the second round's hold repair asks for is 0.1 ns on the estimate;
the reroute and the extraction took back most of it.

Utilization
-----------

Design area 1,287,184 um2 at the route, 1,276,009 after the first round's
repairs, 1,281,127 after the second's and 1,281,144 after its antenna
round (53.34% of the core; own ``physical`` check PASS, all five modes).
The clock leaves freed 15,219 um2 and the area recovery 98; the setup
repair's buffers were a fifth of backend-9's, since the estimate and the
extraction agreed at the start of the first round and the margin was the
least.

Chains of repair buffers (trial)
--------------------------------

While this run routed, a trial session on backend-9's ECO database tried
the removal of repair buffer chains, the step that setup needs next:

* ``remove_buffers`` with the chains' names inside the incremental global
  route ended in a segmentation fault in the global router's
  ``removeNet``, called from ``dbNet::mergeNet`` (GRT-0013 in an earlier
  trial);
* by hand it worked: each ``rebuffer`` buffer on a failing path whose
  output net has one load gave that load to its input net, and the
  buffer, its output net and the wires of both nets were deleted; the
  incremental global and detailed route routed the changed nets with no
  violation. 45 buffers: setup at slow -0.393 to -0.158 ns on the
  extraction, hold at fast +0.027 to +0.025 ns; a second pass, 6 more
  buffers: -0.104 ns. The global-route estimate read the removal at
  +1.2 ns setup and -0.64 ns hold, far from the extraction, so it is
  judged on the extraction only.

The remaining worst path in that trial carries a run of three ``place``
buffers, which the trial did not take; clock nets (``wire18253`` and
``wire18312`` lie on the core clock's path) must stay out.

What was not done
-----------------

* Area recovery after the first round's setup repair: this run placed it
  before, where it stopped at once (above).
* No repair after the second round times the jtag mode: EXTEST is read
  there and left.
* The removal of repair buffer chains is not in the flow; it was tried in
  trial sessions only.
