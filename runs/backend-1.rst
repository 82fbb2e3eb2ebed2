backend-1: first clock tree and global route at three lanes
============================================================

We took the flow's placed database at three lanes (50,402 instances, seven
macros, scan flops swapped but chains not yet stitched) through the clock
tree, timing repair and global routing, with four threads. Timing is read
with both corners loaded, the functional SDC and parasitics estimated from
placement or from the global routes. Global routing first left the design
4 ns short, because TopMetal1 was held back over the banks (below).

Clock tree
----------

The first tree, built with 100 um between buffers and the lane clock gates
where the placer had left them, put 14 to 15 buffers on the path to the core
registers and clocked the gated lane registers about 1.2 ns after them. The
gate itself was the largest single delay:

.. code-block:: text

     1    0.088    0.559    1.028    2.565 ^ u_core.g_lane[0].u_lane.u_clock_gate.u_cell/GCLK (sg13g2_slgcp_1)

sg13g2_slgcp_1 drove about 250 um of wire to the root of its lane's tree. We
now move each gate to the centre of its registers before the tree is built,
space the buffers 200 um apart and use only sg13g2_buf_8 and sg13g2_buf_16.
The register tree then has 8 to 9 levels and its root is placed at the
centre of the corridor.

.. list-table:: Clock arrival at the slow corner (ns, placement parasitics)
   :header-rows: 1

   * - registers
     - first tree (four lanes)
     - this run
   * - core, ungated
     - 3.09 to 3.76, mean 3.23
     - 2.55 to 3.43, mean 2.74
   * - lane registers behind the gate, mean
     - 3.57 to 4.03
     - 3.07 to 3.24
   * - latest register
     - 4.48
     - 3.81

The lanes are still about 0.4 ns later than the core registers on average.

Macro clocks
------------

The macros are taken off the tree while it is built. Afterwards each gets an
sg13g2_buf_8 beside its clock pin, fed from the branch of the ungated tree
whose arrival best fits 0.5 ns ahead of the registers at its read data pins.
A second pass corrects the choice with the branch delay measured on the
first.

.. list-table:: Lead of the macro clock (slow corner, ns)
   :header-rows: 1

   * - macro
     - pin registers
     - macro clock
     - lead
   * - lane 0 history bank
     - 3.282
     - 2.865
     - 0.418
   * - lane 0 tap bank
     - 3.298
     - 2.862
     - 0.435
   * - lane 1 history bank
     - 3.191
     - 2.764
     - 0.427
   * - lane 1 tap bank
     - 2.934
     - 2.459
     - 0.475
   * - lane 2 history bank
     - 2.894
     - 2.451
     - 0.443
   * - lane 2 tap bank
     - 2.938
     - 2.477
     - 0.461
   * - delay line
     - 2.662
     - 2.248
     - 0.414

Timing after the tree
---------------------

Repair inserted 534 hold buffers (490 endpoints) and 6 setup buffers, and
resized 8 cells. The stage took 2 min 52 s. Area is 1,227,300 um2 (52%).

.. list-table:: Slack after the tree (ns)
   :header-rows: 1

   * - corner
     - setup WNS
     - setup TNS
     - hold WNS
     - core_clk setup
     - core_clk hold
   * - slow
     - -22.381
     - -41.224
     - -0.746
     - -0.57
     - 0.05
   * - fast
     - -18.917
     - -31.706
     - -0.424
     - 4.62
     - 0.05

Three causes make up almost all of it:

* ``spi_miso`` (-22.38 ns) and ``u_core.u_spi_target.u_select_sync.meta/D``
  (-14.63 ns). The crossing bounds between ``core_clk`` and ``spi_sck`` also
  catch the SPI ports, whose own budgets take 20 and 25 ns of them.
* The boundary cell of ``spi_sck`` captures the pad's clock net on
  ``jtag_tck`` and is timed as a synchronous path (hold -0.75 ns slow,
  -0.42 ns fast). Hold repair does not touch a clock net.
* One stage of the lane multiplier (``sample_operand`` to ``product_ii``)
  has 7.8 ns of logic and misses by 0.57 ns.

Shift paths were not repaired for hold. The functional SDC holds
``test_mode`` and ``scan_en`` low, and the chains were not stitched yet.

Global routing
--------------

Layer adjustments were 0.65 on Metal2, 0.5 on Metal3 and 0.15 above, on the
floorplan's 0.48 and 0.42 um tracks. Four runs were made:

.. list-table::
   :header-rows: 1

   * - run
     - settings
     - result
   * - 1
     - 50 rerouting passes
     - 38 min, stopped at one overflow (GRT-0116) on Metal5 inside the tap
       bank of lane 2, on net ``_005250_`` from the corridor into C2
   * - 2
     - 10 passes, congestion allowed
     - 51 overflows (Metal3 8, Metal4 6, Metal5 36, TopMetal1 1), then
       antenna repair stopped in its reroute with GRT-0232 after 22 min
   * - 3
     - as 2, antenna repair with congestion allowed
     - routed, lost before the database was written
   * - 4
     - as 3
     - 10 min 31 s, 51 overflows, 3,745,987 um of wire, antennas 189 to 0
       with 151 jumpers and 153 diodes

.. list-table:: Slack at global route, run 4 (ns)
   :header-rows: 1

   * - corner
     - setup WNS
     - setup TNS
     - hold WNS
     - hold TNS
     - core_clk setup
     - core_clk hold
   * - slow
     - -22.595
     - -197.656
     - -0.709
     - -5.439
     - -4.12
   * - fast
     - -19.042
     - -31.908
     - -0.375
     - -4.490
     - 3.22

The worst ``core_clk`` path lies in the update engine's multiplier, whose
cells the placer split across the tap bank of lane 2 (cells at y = 1009 in
C2 and y = 1096 to 1104 in the corridor, the bank between them). Its nets
leave the column at its east end, run up the east strip and come back, so
a 90 um connection becomes about 800 um of wire:

.. code-block:: text

     2    0.158    2.036    1.620    9.816 ^ _122439_/X (sg13g2_xor2_1)
     1    0.180    2.315    1.737   14.287 ^ _122847_/Y (sg13g2_xnor2_1)
                                    -4.119   slack (VIOLATED)

About 325 nets have pins both north and south of T1, and as many for T2,
against the 170 that the floorplan counted. TopMetal1 is the only layer that
crosses a bank north to south, and with its adjustment at 0.15 the router
sent the rest around the column.

With the TopMetal1 adjustment at 0 and everything else as in run 4, global
routing finished without overflow in 9 min 30 s:

.. list-table:: Global route, TopMetal1 held back by 0.15 and by 0
   :header-rows: 1

   * - figure
     - 0.15
     - 0
   * - overflow
     - 51
     - 0
   * - wire length (um)
     - 3,745,987
     - 3,484,245
   * - TopMetal1 usage
     - 2.2%
     - 6.3%
   * - antenna diodes
     - 153
     - 181
   * - core_clk setup, slow (ns)
     - -4.12
     - -1.15
   * - core_clk hold, slow and fast (ns)
     - -0.22, -0.20
     - -0.20, -0.17
   * - setup TNS, slow (ns)
     - -197.656
     - -136.191

The worst ``core_clk`` path is then the lane multiplier stage again
(-1.15 ns, against -0.57 ns on placement parasitics). The hold misses sit at
the history banks' ``A_DIN`` pins at the slow corner and at the lanes'
``tap_operand`` registers at the fast corner. The flow now holds TopMetal1
at 0 and repairs setup and hold once more at global route.

With that change the flow's own run (clock tree 2 min 51 s, global route
with repair 13 min 28 s) reached the figures below. Repair at global route
inserted 26 buffers for slew and capacitance, 166 for setup and 53 for hold,
and resized 210 cells. Overflow stayed at 0 through the incremental routes,
and antenna repair left no violation (145 diodes).

.. list-table:: Slack at global route after repair (ns)
   :header-rows: 1

   * - corner
     - setup WNS
     - setup TNS
     - hold WNS
     - core_clk setup
     - core_clk hold
   * - slow
     - -22.422
     - -37.702
     - -0.635
     - -0.31
     - 0.07
   * - fast
     - -18.913
     - -31.674
     - -0.293
     - 4.78
     - -0.02

Apart from the lane multiplier stage, the remaining setup and hold misses
are the SPI port bounds and the ``spi_sck`` boundary cell named above.

What was not run
----------------

Detailed routing, fill, the GDS, the kit's DRC and the sign-off layout
checks had not finished on this database when this record was written. The
streaming and fill scripts were tried on a GDS of the clock tree database
(seal ring, vias and metal fill present, 2,271.78 um die, fill in 2 min
13 s).
