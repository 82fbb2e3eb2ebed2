backend-19: a touch-up round on backend-17's second ECO round (no sign-off)
==========================================================================

The first run of the touch-up stage (``flow/eco_touch.tcl``), at ``7aa8147``,
in one pass: ``make -o build/flow/5_4_eco.odb -o build/flow/5_3_route.odb
final`` in a clone of main whose ``build/`` was a copy of backend-17's build
folder, so that backend-17's route and both of its ECO rounds stood as its
input (``-o`` keeps make from redoing the route and ECO session, whose
inputs had changed with ``flow/eco.tcl``). The stage started at about 20:20 and
ended at 20:33; the final database was written at 20:33 and the filled GDS
at 20:40. The run was not signed off: backend-20 takes its place, for the
reason given at the end.

What the stage did (``5_6_touch.log``)::

    [INFO FLW-0100] 5_5_eco: hold22843 (sg13g2_dlygate4sd3_1) made buf_1 on the jtag path to
      g_bsr_output[12].u_control.scan_out$_DFFE_PN0P_/RESET_B (-0.3080 ns), 43 endpoints behind it
    [INFO FLW-0127] 5_6_touch: 19 delay cells in front of 19 pins within 0.02 ns of their hold check, utilization 56.45%
    [INFO FLW-0128] 5_6_touch: 640 tie cells taken out, their loads on another within 15 um, utilization 56.25%
    [INFO FLW-0122] 5_6_touch: 6 delay cells made buf_1 (54 um2), utilization 56.25%
    [INFO FLW-0030] 5_6_touch: 372 nets changed
    [INFO FLW-0035] 5_6_touch: antenna round 1, 0 nets over the ratio
    [INFO FLW-0042] 5_6_touch func     slow  setup   -0.646 hold    0.111
    [INFO FLW-0042] 5_6_touch func     typ   setup    2.000 hold    0.051
    [INFO FLW-0042] 5_6_touch func     fast  setup    2.972 hold    0.008
    [INFO FLW-0042] 5_6_touch shift    slow  setup    1.109 hold    0.111
    [INFO FLW-0042] 5_6_touch shift    fast  setup    6.021 hold    0.008
    [INFO FLW-0042] 5_6_touch jtag     slow  setup   -0.646 hold    0.111

Against backend-17's second round (``5_5_eco``): recovery from
``jtag_trst_n`` +0.217 ns at slow at ``g_bsr_output[12]``'s control cell
(-0.308 ns), hold met in every mode at every corner (+0.008 ns at fast at
the delay line's bank's ``A_ADDR[4]``, against -0.053 ns at lane 2's history
bank's ``A_BIST_ADDR[5]``), setup -0.646 ns (-0.649 ns), utilization 56.25%
(56.43%).

The detailed router in the stage's fresh session read the database's wires
back and mended the 372 changed nets in four passes (400, 167, 150 and 0
violations), about four minutes at twelve threads. A probe before it, the
same session with no change at all, read 90 spacing violations on Metal1
and Metal2 in its first pass and still 90 after its third; it was stopped
there, and those markers were not traced.

Why it was not signed off: its setup, -0.646 ns, is backend-17's second
round's, which lost 0.097 ns on the first round (-0.552 ns) through the
second round's sizing on the estimate. The same stage's sizing on the
extraction, tried on this input (``d09397e``, three threads, stopped after
its first pass), took -0.649 to -0.593 ns only. Backend-20 starts the stage
from backend-17's first round instead, with the flow in one ECO round.
