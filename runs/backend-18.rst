backend-18: the ECO's hold repairs off the TAP reset's tree (unfinished)
========================================================================

``make final`` at ``ab163c5`` in a clone of main whose ``build/`` was a
copy of backend-17's build folder, so that every stage up to the
test-mode hold stage was taken as it stood (their inputs are unchanged,
and the make redid none); the stamp of the route and ECO session had new
inputs (``flow/eco.tcl``), so that session ran again, from 15:30. It
changes one thing against backend-17: both of the ECO's hold repairs run
with the nets of ``jtag_trst_n``'s reset tree held (design review finding
37). The run was stopped in the ECO's second round at the end of the
session, so it has no final database and no sign-off.

The route
---------

Its figures (``5_3_route.log``, FLW-0042) equal backend-17's in every
mode and corner (func -0.659 ns at slow, hold -0.004 ns at fast): the
route repeats exactly at twelve threads.

The ECO's first round
---------------------

::

    [INFO FLW-0113] hold repair keeps off 49 nets of jtag_trst_n's tree (186 reset and set pins)
    [INFO RSZ-0032] Inserted 7 hold buffers.
    [INFO FLW-0030] 5_4_eco: 1927 nets changed
    [INFO FLW-0035] 5_4_eco: antenna round 1, 203 nets over the ratio
    [INFO FLW-0035] 5_4_eco: antenna round 2, 10 nets over the ratio
    [INFO FLW-0035] 5_4_eco: antenna round 3, 1 nets over the ratio
    [INFO FLW-0035] 5_4_eco: antenna round 4, 1 nets over the ratio
    [INFO FLW-0036] 5_4_eco: 1 nets over the antenna ratio after four rounds
    [INFO FLW-0042] 5_4_eco func     slow  setup   -0.571 hold   -0.069
    [INFO FLW-0042] 5_4_eco func     typ   setup    2.053 hold   -0.026
    [INFO FLW-0042] 5_4_eco func     fast  setup    3.014 hold   -0.035
    [INFO FLW-0042] 5_4_eco shift    slow  setup    1.058 hold   -0.116
    [INFO FLW-0042] 5_4_eco shift    fast  setup    5.996 hold   -0.101
    [INFO FLW-0042] 5_4_eco capture  slow  setup    1.058 hold   -0.116
    [INFO FLW-0042] 5_4_eco capture  fast  setup    5.996 hold   -0.101
    [INFO FLW-0042] 5_4_eco mbist    slow  setup   -0.571 hold   -0.069
    [INFO FLW-0042] 5_4_eco mbist    fast  setup    3.014 hold   -0.035
    [INFO FLW-0042] 5_4_eco jtag     slow  setup   -0.571 hold   -0.069
    [INFO FLW-0042] 5_4_eco jtag     fast  setup    3.022 hold   -0.035
    [INFO FLW-0092] 5_4_eco: 523 repair buffers in chains, each driven by another and driving one load

Against backend-17's first round (in brackets):

* Recovery from ``jtag_trst_n`` is met: the closest boundary cell,
  ``g_bsr_input[14]``, reads +0.686 ns at slow (-0.333 ns, and 12
  boundary cells failing after the second round). Removal at the
  falling-edge registers stays met without the round's delay cells: the
  TAP's ``instruction[0]`` reads +0.121 ns at fast (+0.133 ns on the
  route).
* Setup: -0.571 ns (-0.552 ns) at 25 endpoints, all multipliers'
  products: lane 0's ``product_ir`` (12), the delay estimator's
  ``square_r`` (7) and the update engine's ``product_ii`` (6); no reset
  pin among them.
* Hold: -0.069 ns at slow at lane 2's history bank's ``A_BIST_ADDR[5]``
  (-0.064 ns) and -0.035 ns at fast at lane 1's ``A_DIN[56]`` (-0.027 ns),
  the same SRAM pins (design review finding 39); shift and capture miss
  at the TAP's ``status_shift[5]`` (-0.116 ns, -0.122 ns), which the
  second round serves.
* One net stays over the antenna ratio after the round's four antenna
  rounds; the second round runs its own.

The round's route and antenna rounds took from about 16:33 to 18:35, and
the round ended at 18:44; the second round would have ended after the
session's time for landing.

Not reached
-----------

The second round, the final database, the sign-off run, the own checks
and the hand-off views.
