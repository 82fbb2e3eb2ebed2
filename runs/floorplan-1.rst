floorplan-1: units held on one side of every bank
==================================================

Release 1.0 met setup on placement estimates after the clock trees
(+0.06 ns), read -7.48 ns at the global route before repair and -2.53 ns on
the detailed route, and six ECO attempts worked on what was left. A clean
``make signoff`` of ``eaf388a`` counted 1,247 nets routed more than twice
their placement estimate (136.6 pF against 41.9 pF). The cause is in the
floorplan: the placer counts a 64 um bank as 64 um of wire, but below
TopMetal1 the router can't cross it and goes round the end of the column,
and the placer had spread each unit over both sides of its banks.

We tried floorplans at placement and global route, from the synthesized
netlist of release 1.0 (the RTL did not change), each in a build folder of
its own. Each trial ran the stage scripts with the change named below,
through ``make`` up to the global route, with five or six threads for the
placement stages and four to eight for the clock trees and the global
route. Trials A to C ran script versions that were not committed; D, E and
F are commits. Figures are the flow's own
(``4_cts_figures.rpt``, ``5_1_grt_before_repair_figures.rpt`` and FLW-0050
of ``5_1_detours.rpt``), at slow, with the functional constraints.

Release 1.0's placement by unit
-------------------------------

.. image:: floorplan-1-release-1.0-units.png
   :width: 420

``make unit-picture`` on the placed database of run backend-10. Lane 0
stands in C0, C1 and the west strip, lane 1 in C1, C2 and the west strip,
lane 2 in C2 and below H2, and the update engine in C1, the corridor and
C2. The own floorplan check, which now holds each lane and the update
engine to its band between the banks under the column, fails on that
database:

.. code-block:: text

   unit lane0       7162 cells, 1447 under the column outside its band
   unit lane1       6958 cells, 1970 under the column outside its band
   unit lane2       6206 cells, 5301 under the column outside its band
   unit fir_sum     1186 cells, 1038 under the column outside its band
   unit tap_update  5197 cells, 2548 under the column outside its band
   FLOORPLAN CHECK FAILED: 9 faults

(The other four faults are the new channel and corridor heights.)

How units are held
------------------

Synthesis flattens the design and names only registers and macros by
unit, so every other cell takes the unit of most of its neighbours on nets
of up to 16 pins, round after round from the registers (``flow/units.tcl``,
14 rounds, 45,752 cells). The floorplan draws a region for each lane (its
channel's rows, on into the west strip across the flank), for the update
engine and the adder tree's last stage (the corridor under the column and
200 um into the east strip), for the receive front end (the west strip at
the corridor) and for the output stage (the east strip at the corridor).
The global placer holds each unit's cells in its region as a group. It
counts every placement blockage in the core against each group's region,
so the blockages are lifted for that run and set again before
legalization. The regions are removed before the cells are legalized, so
the later repair and clock buffers go where they are needed. A lane of
about 110,000 um2 did not fit the first plan's 180 um of rows at 53%, so
the channels grew from 200 to 250 um and the corridor from 140 to 200 um;
the column now ends about 200 um above the core's south edge.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - floorplan
     - after clock trees
     - global route, before repair
     - detoured nets
   * - release 1.0
     - no regions
     - +0.06
     - -7.48
     - 1,247
   * - A
     - regions; update engine and the whole adder tree in the corridor;
       the placer keeps its timing-driven buffers
     - -0.533 (-4.117 before repair)
     - -6.872
     - 811
   * - B
     - A, with the half sums in lanes 1 and 2; timing-driven buffers not
       kept
     - -3.431 (-14.99 before repair)
     - -14.237
     - 849
   * - C
     - update engine in the east strip, fed along the channels
     - placer stopped (RSZ-2008) in three set-ups; without timing-driven
       placement -2.930
     - -13.546 (without timing-driven placement)
     - 780
   * - D
     - A, with the half sums in lanes 1 and 2, buffers outside the groups
       moved into their majority unit's region (``3e4c6bc``)
     - -0.496 (-3.887 before repair)
     - -10.454
     - 917
   * - E
     - D, with gates shared by several units left to the placer, and only
       buffers whose every neighbour lies in one region moved into it
       (``c05bac8``)
     - -0.054 (-2.576 before repair)
     - -3.768
     - 645 (65.4 pF against 22.8 pF)
   * - F
     - E, with the buffers that the timing-driven placement added
       following their grouped neighbours, so runs of such buffers move
       too (``7bbf865``, run backend-11)
     - -0.106 (FLW-0093: 2,153 buffers moved)
     - -2.857
     - 596 (56.6 pF against 20.2 pF)

* **A.** The units stood on their sides, but the timing-driven placement
  keeps the buffers of its design repair, which belong to no group, and the
  placer pushed them out of the regions of the cells that they drive: the
  worst path at the global route, a lane 2 multiplier (``sample_operand``
  to ``product_ri[25]``), ran through three ``buf_1`` repair buffers south
  of H2, 250 um from their loads in C2, each driving 0.25 to 0.28 pF
  (-6.87 ns). After the clock trees the worst path was the half sum of
  lanes 0 and 1 in the corridor, through a chain of 28 ``buf_1`` that the
  repair inserted (-0.533 ns).
* **B.** With the timing-driven passes kept from buffering
  (``-keep_resize_below_overflow 0``), the placement repair built the
  fanout trees instead, 6,015 buffers against 1,149, as chains of
  ``buf_1``, and the memory test's compare paths read -14.84 ns on
  placement estimates.
* **C.** An update engine beside the column's east end needs no bank
  crossing for the lane buses. The timing-driven placer stopped in its
  design repair each time (``[CRITICAL RSZ-2008] buffering pin _145163_/Y:
  wire step options empty``, a gate of the output stage), with and without
  kept buffers and with a buffering pass before placement. Placed without
  timing, the design read -13.5 ns at the global route. This is a fault of
  the tool; the east strip stays the better place for the engine once it
  is mended.
* **D.** Moving the placer's buffers into the region of their majority
  unit also moved those that serve several units. The worst paths at the
  global route are then the memory test's compare paths, whose registers
  synthesis merged across the collars (``data_background`` and
  ``data_invert`` of lane 1's history collar drive every collar), with
  gates of 1x drive pulling 0.18 to 0.35 pF round the banks (-10.45 ns),
  and the half sum of lanes 0 and 1 (-9.58 ns), whose lane 0 inputs cross
  H0 and H1.

* **E.** The gates that serve several units, most of them the memory
  test's compare logic behind the merged registers, are left to the placer,
  which puts them beside the column's ends and in the corridor, between the
  lanes that they serve. After the clock trees the design read -0.054 ns,
  close to release 1.0's +0.06 ns. At the global route the worst paths are
  lane 2's multiplier (``sample_operand[17]`` to ``product_ii[26]``,
  -3.77 ns), through two ``buf_1`` of the timing-driven placement that stood
  south of H2, 200 um from their loads in C2: each saw the other, outside
  every group, as a neighbour, so neither moved.
* **F.** A buffer that the timing-driven placement added now follows its
  grouped neighbours alone, and joins their group, so the next buffer of a
  run follows it. At ``302ead9`` the rule took every cell outside the
  groups, and 17,435 cells were pulled into the regions; that run was
  stopped after placement. This is the floorplan of run backend-11: the
  worst path at the global route is the yhat stage in the corridor, from
  the half sum of lanes 0 and 1 in C1 (``top_re[1]`` to ``yhat_re[23]``,
  -2.86 ns), a bus that crosses T1.

The full flow was started on D's commit as well, and stopped at the global
route's repair once E read better (global route before repair -11.677 ns,
921 detoured nets, with eight threads), and on E's commit, stopped in
placement for F.

Against release 1.0, F keeps the units on their sides of the banks, cuts
the detoured nets from 1,247 to 596 and their routed capacitance from
136.6 to 56.6 pF, and reads -2.86 ns at the global route before repair
against -7.48 ns. Its setup after the clock trees is -0.106 ns against
+0.06 ns.

The detoured nets that remain are mostly the buses between units (the
lanes' update and return buses, the half sums, the hand-over between lanes
and the memory test's shared signals). Only TopMetal1 runs north-south over
a bank, about two tracks in each 7.2 um global-route cell, and the global
route put 4.8% of its TopMetal1 capacity to use: the crossings gather where
the bus registers stand, and the router takes them round the column's end.
On the clock-tree database of run backend-11, 169 nets have every pin
under the column and pins on both sides of T1, and 140 of T2, against 239
TopMetal1 tracks over a bank (about 219 clear of the grid's straps). The
crossings are within the tracks in all, but they gather where the bus
registers stand, at two tracks in each global-route cell. The first plan
counted about 170 crossing wires for one update bus per half; the RTL has
an update bus out of each lane (56 wires).

.. image:: floorplan-1-trial-d-units.png
   :width: 420

Trial D's placement: every lane in its channel and the update engine in
the corridor, with the shared compare logic pulled into lane 1's region.

.. image:: floorplan-1-units.png
   :width: 420

Trial E's placement: the shared logic (grey) stands beside the column's
ends and in gaps of the corridor, the receive front end and the ADC pad
registers in the west strip, the output stage at the corridor's east end
and the estimator east of the column. A few green buffers of lane 2 stand
south of H2, which trial F moves.

.. image:: backend-11-units.png
   :width: 420

Trial F's placement, the chosen floorplan, from the placed database of run
backend-11.

What failed or went unchecked
-----------------------------

* None of the trials meets the aims of a tenth of release 1.0's detoured
  nets (125 at most; F has 596) and setup within 1 ns of placement at the
  global route (F: -0.106 ns after the clock trees, -2.857 ns at the global
  route).
* Trial C's floorplan could not be placed with timing (RSZ-2008).
* The trials ran to the global route only; trial F's floorplan went on to
  the full flow as run backend-11, and its figures at placement and global
  route are there.
