place-2: scan stitched inside placement, flow constraints with test pins free
=============================================================================

We reran the flow from synthesis (``make place`` with six threads) on the
RTL of commit ``5d5c435`` together with the changes to ``gfec_core`` and
``gfec_tx_stage`` that were still open in the working tree. The flow now
stitches the chains between global placement and repair, so that repair
buffers the enable and scan nets and detailed placement legalizes the
lockup latches. It also times with its own constraints, which leave
``scan_en`` and ``test_mode`` free. The picture is ``place.png``, written by
``make place-report``.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - database
     - time (6 threads)
   * - synthesis
     - ``results/1_synth.v``
     - 3 min 17 s
   * - floorplan, scan flops, grid
     - ``2_3_pdn.odb``
     - 26 s
   * - global placement
     - ``3_1_gplace.odb``
     - 5 to 6 min
   * - scan stitching
     - ``3_2_scan.odb``, ``scan_chains.txt``
     - 15 s
   * - repair, ties, detailed placement
     - ``3_place.odb``
     - 2 min
   * - floorplan and chain check
     - 
     - 13 s
   * - early sign-off
     - 
     - 3 min 34 s

The whole flow from synthesis took 11 min 22 s alone and 14 min with an
early run beside it.

Results
-------

Timing is at the slow corner with ideal clocks and the sign-off ``func``
constraints, as ``flow/report_place.tcl`` reads them.

.. list-table::
   :header-rows: 1

   * - figure
     - place-1
     - place-2
   * - cells
     - 50,174
     - 51,902
   * - scan flops
     - not stitched
     - 5,648 in 8 chains of 701 or 702 shift cycles
   * - lockup latches
     - 
     - 26
   * - utilization
     - 49.9%
     - 50.8%
   * - core_clk WNS / TNS (ns)
     - -0.10 / n.a.
     - -0.11 / -0.11
   * - overall WNS / TNS (ns)
     - -22.80 / -40.2
     - -5.07 / -5.17

The only failing core_clk endpoint is ``u_core.g_lane[1].u_lane.sum_im[22]``
(8.18 ns against 8.08). The overall figure is the boundary cell of
``core_clk``, which samples the clock net itself and sees 13.4 ns of
unbuffered clock net before the tree::

    g_bsr_input[14].u_cell.scan_out$_DFFE_PN0P_/D   8.32   13.39   -5.07 (VIOLATED)

The SPI paths of place-1 (``spi_miso`` at -22.80 ns, ``u_select_sync`` at
-12.75 ns) are gone with the RTL of commit ``8a1a174``.

Faults found on the way
-----------------------

* Global placement upsized 43 scan flops to ``sg13g2_sdfrbpq_2`` in its
  timing-driven repair, and the stitcher, which took only the ``_1`` cell,
  left them out of every chain. The flow check then stopped the stage with
  ``[ERROR FLW-0002] 12 unconstrained endpoints`` on their scan pins. The
  stitcher and the chain check now take every drive strength.
* With ``test_mode`` free, repair buffered it, and the stitcher no longer
  recognised the SPI clock mux (``no clock source found for
  u_core.u_spi_target.bit_count[0]``). Nets are now compared at the root of
  their buffers.
* ``mute`` and ``rst_n`` carried only a ``set_max_delay``, and the timer
  starts no path at a port without an arrival, so ``u_mute_sync`` stood
  unconstrained in the flow. The flow constraints give both the board's
  2 ns.

Not done
--------

* Flow timing keeps the TAP and SPI branches at the core period with
  ``test_mode`` free, where shift gives them 40 ns. Boundary-cell paths from
  the TAP's instruction register read about -1.5 ns there. These are not in
  the table above.
* ``signoff run --early`` passes lock, sdc (54 of 54) and exceptions, and
  still fails ``constrained`` (37 of 40) on the pins that the boundary
  cells sample in ``func`` and ``mbist`` (14 endpoints) and on the pins into
  the core in ``jtag`` (33 endpoints). No bound within the 8.72 ns limit can hold there, since
  a ``set_max_delay`` from a pin counts its input delay in the arrival.
