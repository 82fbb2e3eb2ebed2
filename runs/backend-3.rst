backend-3: first detailed route of the stitched design
======================================================

The back end of commit ``a483e2f`` with the global-route changes of commit
``87fd300`` (Metal3 at 0.4, Metal5 at 0.0, thirty congestion passes, one
more hold round after the diodes) and the ``spi_sck`` to ``jtag_tck``
crossing bound. ``make final`` at eight threads, from global placement.

Global route
------------

Global routing left no overflow and the repairs met setup and hold at both
corners, with global-route parasitics::

    Metal4      699069    68493   9.80%   0 / 0 / 0
    Metal5     1060945    91539   8.63%   0 / 0 / 0
    TopMetal1   200187    11573   5.78%   0 / 0 / 0
    Total      2846475   421524  14.81%   0 / 0 / 0

.. list-table:: Slack at global route (ns)
   :header-rows: 1

   * - corner
     - setup WNS
     - setup TNS
     - hold WNS
   * - slow
     - +0.004
     - 0
     - +0.074
   * - fast
     - +2.836
     - 0
     - +0.051

Area was 1,264,529 um2 (54%) with 190 antenna diodes. The last hold round
put in 92 buffers for the SRAM data pins that the diodes had pushed under
their hold check.

Detailed route
--------------

The router did not converge. We stopped it after 75 minutes, in its tenth
pass:

.. list-table:: Markers after each pass
   :header-rows: 1

   * - pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - markers
     - 8,632
     - 4,978
     - 4,202
     - 1,693
     - 1,582
     - 1,519
     - 1,489
     - 1,415
     - 1,394

From the fourth pass on, the markers stayed in the same few layers::

    Viol/Layer      Metal2 Metal3 Metal4   Via4 Metal5 To..a1 To..l1
    Cut Spacing          0      0      0     68      0      0      0
    Metal Spacing        7      0    142      0     41      0    291
    Short                0      2    560      0     98      6    200

A second route of the same database, stopped after two passes with its
marker file written, showed where they are. Of 966 TopMetal1 markers, 929 are
between two signal nets, over the bank column. Of 521 Metal4 shorts, 410
are with VDD or VSS, over the banks. Via4 cut spacing (67) is with the SRAM
grid's vias.

Diagnosis
---------

* TopMetal1 is 1.64 um wide with 1.64 um spacing, but the technology file
  gives it a pitch of 2.28 um. Two wires never fit on neighbouring tracks,
  and global routing counted 1.4 times the tracks that can be used. Over
  the column, where TopMetal1 is the only layer that crosses a bank, this
  left the router a few hundred wires too many.
* The SRAMs' supply pins on Metal4 are 2.8 um wide, every 11.2 um, and off
  the track grid. A wire on a track along a pin's edge shorts with it, but
  global routing counts that track as free.
* The Metal2 pins of the history bank of lane 1 and the tap bank of lane 2
  lie between two horizontal tracks (router warning DRT-0418 on 154 pins of
  each). They miss the vertical tracks at every bank, so those two banks
  had no pin on a track at all.

Fixes for the next run
----------------------

* TopMetal1 tracks at 3.28 um (width plus spacing) in the floorplan, with
  its global-route adjustment kept at 0.
* Metal4 held back by half over every macro (a region adjustment in global
  routing).
* Each bank lowered by less than one track (0.12 um for the two banks) so
  that its pins sit on a horizontal Metal2 track. The floorplan check now
  allows a back-to-back gap of up to one track over the 10 um.
* The route capped at 25 passes, so that a run that does not converge
  still writes its database.

The own clock check, run on the global-route database of the same flow,
also found the forwarded ``adc_clk`` path driven by an ``o21ai_1`` beside the
word timer, 1.05 mm from its pad, with 3.7 ns of slew at the slow corner
against a limit of 2.5 ns. The tree builder leaves such nets alone, so the
clock-tree stage now puts a ``buf_8`` at the driver of every clock net that
a cell of the smallest drive sends more than 200 um.
