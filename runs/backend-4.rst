backend-4: TopMetal1 on its real pitch, Metal4 kept off the banks
==================================================================

``make final`` at eight threads, from the floorplan, with the fixes listed
at the end of backend-3 and the global-route change below (commit
``bf6eb19``).

Metal4 over the banks
---------------------

The first attempt held back half of Metal4 over each macro with
``set_global_routing_region_adjustment``. Global routing then reported
Metal4's capacity a hundredfold too high, and TopMetal1's demand fell from
11,573 to 3,015 while Metal4's rose::

    Metal4   50368679   78362   0.16%   0 / 0 / 0

We stopped that run at global route. The second attempt puts a Metal4
obstruction over every macro instead. Metal4's capacity was then the same
699,069 as in backend-3, so global routing had already left Metal4 over
the banks out, and the obstruction keeps the detailed router off it too.

Global route
------------

No overflow. Wire length rose from 4,050,360 um to 4,288,399 um, since
TopMetal1 now carries 2,600 instead of 11,573 and more nets go round the
column::

    Metal2      284085    92830   32.68%   0 / 0 / 0
    Metal3      602178   164661   27.34%   0 / 0 / 0
    Metal4      699069    78690   11.26%   0 / 0 / 0
    Metal5     1061022   111983   10.55%   0 / 0 / 0
    TopMetal1   135046     2600    1.93%   0 / 0 / 0
    Total      2781400   450764   16.21%   0 / 0 / 0

.. list-table:: Slack at global route, after repair (ns)
   :header-rows: 1

   * - corner
     - setup WNS
     - setup TNS
     - hold WNS
   * - slow
     - -0.286
     - -1.801
     - +0.053
   * - fast
     - +2.714
     - 0
     - +0.050

The setup misses are the output stage's partial sums
(``u_tx_stage.partial_high[21]`` at -0.29 ns, four more under -0.19 ns).
The router's pin warnings (DRT-0418) are gone: the two banks now stand
0.12 um lower. Four clock nets got a ``buf_8`` at their drivers: two from
the ``o21ai_1`` boundary muxes of forwarded clock pins (1,366 and 772 um),
the boundary output of ``adc_clk`` from a ``buf_1`` (318 um) and one from an
``inv_1`` (303 um).

Detailed route
--------------

The route converged in six passes and 22 minutes (after 4 minutes of pin
access), against 1,394 markers after nine passes in backend-3:

.. list-table:: Markers after each pass
   :header-rows: 1

   * - pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - backend-3
     - 8,632
     - 4,978
     - 4,202
     - 1,693
     - 1,582
     - 1,519
   * - backend-4
     - 13,679
     - 3,397
     - 2,591
     - 111
     - 3
     - 0

The antenna check then found 12 nets over the ratio. In the first attempt
the 20 diodes for them could not be legalized with the fill in place::

    [ERROR DPL-0036] Detailed placement failed.

and the clean route was lost with the stage. The script now removes the
fill around that round, places it again afterwards, and writes the route
before it to a database of its own. On the second attempt the diodes went
in, the router cleared its 188 new markers in five passes, and the antenna
check found no violation. Total wire length is 3,142,733 um with 381,877
vias.

ECO stage
---------

With extracted parasitics, setup is met with room, but hold is missed at
the write-data pins of the tap banks of lanes 1 and 2:

.. list-table:: Slack on extracted wires, before the ECO (ns)
   :header-rows: 1

   * - corner
     - setup WNS
     - hold WNS
     - hold TNS
   * - slow
     - +1.701
     - -0.749
     - -233.1
   * - fast
     - +3.579
     - -0.317
     - -97.3

The worst is ``u_core.g_lane[2].u_lane.u_tap_bank...u_macro/A_DIN[12]``
(required 2.49 ns, arrival 1.74 ns at the slow corner). 639 endpoints
miss. The miss is larger at the slow corner than at the fast one, which
points to clock skew rather than a short data path. The likely cause is
that the macros' early branches were chosen with placement parasitics, so
that on the routed tree the tap banks' clock comes too late against their
write-data registers. The clock paths of these checks were not read. Hold
repair in the ECO resized 16 cells and got to -0.610 ns (TNS -30.0) with
RSZ-0064, then its incremental global route stopped the stage::

    [ERROR GRT-0116] Global routing finished with congestion.

The final database of this run is therefore the detailed route itself,
with the hold misses above. Not done: the macro branches were not chosen
again on routed wires, and the ECO's global route was not run with
``-allow_congestion`` and a detailed route after it.

Next
----

* Pick the tap banks' clock branches on the routed tree (or take the lead
  from the extracted arrivals), then repair the rest of the hold in the
  ECO, with the layer adjustments of global routing repeated there.
