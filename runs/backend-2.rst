backend-2: global route with TopMetal1 free, then the stitched placement
=========================================================================

Two runs followed backend-1, both with four threads.

Unstitched placement, TopMetal1 free
------------------------------------

On the same database as backend-1 we set the TopMetal1 adjustment to 0 and
kept 0.65, 0.5 and 0.15 below it, since TopMetal1 is the only layer that
crosses a bank from north to south. Global routing and its repair took
13 min 28 s and left no overflow; antenna repair left no violation.

.. list-table:: Slack at global route (ns)
   :header-rows: 1

   * - corner
     - core_clk setup
     - core_clk hold
   * - slow
     - -0.31
     - +0.07
   * - fast
     - +4.78
     - -0.02

The worst core_clk path is one stage of the lane multiplier
(``sample_operand`` to ``product_ii``, 7.8 ns of logic). Detailed routing
was started on this database and was stopped with the session before it
had finished, so no detailed-route DRC figure exists.

Stitched placement (the flow's own chain)
-----------------------------------------

``make final`` on the flow's place-2 database (chains stitched, commit
``be5fb19`` for the back end) built the tree in 3 min: 534 hold buffers
before, and these figures after repair, with placement parasitics:

.. list-table:: Slack after the tree (ns)
   :header-rows: 1

   * - corner
     - setup WNS (all groups)
     - core_clk setup
     - hold WNS
   * - slow
     - +0.049
     - +0.14
     - -0.436
   * - fast
     - +2.686
     - +4.11
     - -0.246

The macros are clocked 0.38 to 0.56 ns ahead of their pin registers. Area is
1,258,442 um2 (54%). The SPI bounds of backend-1 are gone with the RTL of
commit ``8a1a174``. The remaining hold misses are the boundary cell of
``spi_sck``, which captures the pad's clock net on ``jtag_tck``.

Global routing then stopped with GRT-0116 and 32 overflows::

    Metal3   495233   145693   29.42%   1 / 0 /  5
    Metal4   699069    75378   10.78%   1 / 0 /  1
    Metal5   870368   103631   11.91%   1 / 0 / 26
    Total   2548942   422467   16.57%   3 / 0 / 32

Overall use is low, so the overflow sits in a few hot spots. The stitched
chains add about 5,600 scan nets, and Metal5 over the banks carries the
macro straps. Not done: the congestion map of this run was not read, no
detailed route, fill, GDS, DRC or LVS was made on the stitched design, and
shift-mode hold was not repaired.

Next
----

* Read the congestion regions of the stitched run; relieve Metal5 over the
  banks (strap pitch or adjustment) and keep the scan order from doubling
  back across the column.
* Keep the update engine's multiplier in the corridor (a region or a
  placement blockage over lane 2's tap bank edge), and split the lane
  multiplier stage in the RTL.
* Give the ``spi_sck`` boundary cell's capture of its own clock net a
  reasoned exception, and repair shift-mode hold.
