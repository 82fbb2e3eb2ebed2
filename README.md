# gfec

gfec is the echo canceller of a DAB/DAB+ on-channel repeater (gap filler).
It sits between the down-converter's ADC and the up-converter's DAC,
subtracts an adaptive estimate of the repeater's own signal coupled back
from the transmit antenna, and passes every sample on in exactly one sample
period (488.28 ns). It is built in IHP SG13G2 with a 59-pad ring, runs on a
114.688 MHz core clock, and has three complex FIR lanes of 56 taps (168
taps, 82 us span), seven SRAMs, full scan, memory BIST and an IEEE 1149.1
TAP.

![summary of the final layout: pads (green), the seven SRAMs (orange), cell density (blue)](runs/backend-10-floor.png)

The picture is made by `make floor-picture` from the final database of run
backend-10.

**The design is not signed off. Release 1.0 is commit `d8ce858` (tag `release-1.0`),
without a sign-off:** the only misses left are setup at slow, which six
attempts have missed, EXTEST, which four have missed, and the output
pads' capacitance, a limit of the kit, as the specification allows. The
release run, signoff-8 (`runs/signoff-8.rst`), gives SIGNOFF FAIL under
the release bars on those pending rows alone (28 checks pass, failed:
slack, electrical). The last sign-off run,
signoff-7 (`runs/signoff-7.rst`), was started by `make signoff` at commit
`140ddab` in a clean clone, on the final database and filled GDS of run
backend-10 (`runs/backend-10.rst`): flow stages of backend-8 up to the
test-mode hold (commits `23d1fbe`, `c77caff`; their inputs did not change)
and the route and ECO session of `140ddab`. **SIGNOFF FAIL: 27 checks pass; electrical fails on a pending row with nothing left under it (slew, met at every pin; the row is gone from `1ab3a06`) and on the output pads' capacitance, a limit of the kit; slack is open on setup at slow, -0.103 ns in func and mbist and -0.825 ns in EXTEST.** Hold, clocks, DRC, LVS, antennas and every check that reads the final netlist pass.

A clean `make signoff` of `eaf388a`, the commit that names release 1.0,
without the lock beside the clone, ends with `SIGNOFF OPEN gfec (not signed
off): 26 passed; open: slack, electrical`, and make exits 0: the command
exits 0 on an OPEN verdict, when everything that failed stands in the
pending list, and 1 on FAIL (`signoff help`), and the `signoff` target
passes its status on.

**Since release 1.0 the floorplan holds every unit on one side of every
bank** (commits `3e4c6bc` to `7bbf865`, runs/floorplan-1): the lanes stay
in their channels, now 250 um high, the update engine and the adder tree's
last stage in the corridor, now 200 um, and the receive front end and the
output stage beside their pads, while the cells are globally placed; the
pad registers stand beside their pads with the boundary cells. At the
global route before repair run backend-11 read -2.857 ns against release
1.0's -7.476 ns, and 596 nets are routed more than twice their placement
estimate against 1,247. Run backend-12 (`runs/backend-12.rst`), a clean `make signoff` at
`1b33328`, ended its ECO at -1.888 ns of setup at slow, behind delay cells
that its test-mode hold stage put in front of the `spi_sck` tree and of a
pad register's D pin; `c17bd3d` keeps them off. Run backend-13
(`runs/backend-13.rst`), a clean `make signoff` at `7396995`, takes that
fix through the route: the route reads -2.048 ns of setup at slow
(backend-12: -2.622, release 1.0: -2.526), func hold +0.202 ns at slow and
+0.004 ns at fast (backend-12: -1.287 and -0.565), and EXTEST -0.296 ns
(backend-12: -0.935). After the ECO's first round setup reads -0.856 ns
(release 1.0: -0.118) and EXTEST is met; the worst endpoint is the memory
test's compare, and `top_im[7]` misses by 0.737 ns behind a chain of 27
buffers that the round's own rebuffering strung on a path with 2.6 ns of
slack on the route. Its second round, after the area recovery that the
ECO no longer runs, ended at -1.587 ns; its final database and sign-off
were not reached.

Run backend-14 (`runs/backend-14.rst`), a clean `make signoff` at
`3fc14f8`, takes the collars' own registers (`1262816`: synthesis had
merged the seven BIST collars' identical registers into one set for the
whole chip) and the ECO without rebuffering in its first round and
without area recovery (`bd32b59`) through the route: the route reads
-1.867 ns of setup at slow (backend-13: -2.048), the memory test's
compare is no longer among the failing paths, and the worst are the
update engine's products and the adder tree's `yhat_re`. Its global
route read -1.848 ns after repair (backend-13: -0.903), and its clock
tree stage had strung 33 `buf_1` cells in a row on one path (-0.941 ns
after that stage); that stage's repair no longer rebuffers (`25274c6`, runs/cts-1: the global route
-1.563 ns after repair), which no full run has taken through the route
yet. Its ECO's first round, which no longer rebuffers, took setup only
to -1.800 ns (backend-13's round with rebuffering: -0.856 ns on another
route), and the TAP's `jtag_tms` path misses the jtag mode's setup by
0.245 ns behind eight delay cells of the test-mode hold stage; its second
round, final database and sign-off were not reached.

Run backend-15 (`runs/backend-15.rst`), a `make signoff` at `5ae18c9`
on the stages up to the global route of a clean run at `0fcfa2e` (the
same inputs), takes the clock tree stage's repair without rebuffering and
the ECO's first round with rebuffering again: the route reads -2.270 ns
(the output stage's `residual` behind a cone that crosses the core four
times), and the first round -1.464 ns with 43 failing endpoints, the
update engine's products and the adder tree's sums, while every jtag path
from a pin is met after it. After its second round setup reads -1.386 ns (38 endpoints) and hold
-0.047 ns at fast; on its final database the own `four-state` and
`scan-shift` checks pass and the own `physical` check fails on
utilization alone (54.44%, with no area recovery). Its sign-off run,
finished by a second `make signoff` on the same build folder (no stage
ran again), gives **SIGNOFF FAIL** with 26 checks passing (DRC, LVS,
antenna, IR drop, the gate-level simulations among them): slack fails on
setup at slow (-1.386 ns, 38 endpoints), hold in four modes (-0.047 ns at
fast) and the jtag mode's hold at an update stage's scan input
(-2.514 ns at slow), and electrical on slew at 17 pins and capacitance at
three drivers (two `buf_1` of the ECO's design repair and one register),
besides the pads' capacitance.
The ECO step of `a75baca`
(runs/trim-1, design review finding 33) swaps the hold repairs' delay
cells on pins' paths that miss the jtag mode for buffers where the route
leaves the hold room; on backend-15's route it took those paths
from -0.953 to +0.186 ns and shift and capture recovery from -1.372 to
+0.211 ns; backend-16 takes it.

Run backend-16 (`runs/backend-16.rst`), a clean `make signoff` at
`2f6a231`, takes the synthesis that maps the failing units' adders on
their own (design review finding 34), the jtag constraints' `SCD`
exception with its proof (finding 36) and the ECO's design repair without
`buf_1`. The global route reads -1.142 ns after repair (backend-15:
-1.563) and the route -1.081 ns with 33 failing endpoints (backend-15:
-2.270 ns, 206 endpoints; release 1.0: -2.526 ns), all behind the delay
estimator's and the update engine's multipliers and the update engine's
scaled error; the adder tree, the output stage and the lanes meet, shift
and capture read +1.431 ns and the jtag mode's hold +0.030 ns. Its ECO's
first round lost ground: -1.389 ns after its route and antenna rounds
(24 endpoints; -0.591 ns on the round's own estimate), the worst path
behind runs of the setup repairs' buffers (362 chained repair buffers),
and hold -0.050 ns at fast; at the start of its second round the
extraction showed no slew or capacitance miss to repair. After the
second round setup reads -1.351 ns (20 endpoints: the delay estimator's
and the update engine's products) and hold -0.015 ns at fast; the final
database and the filled GDS were written at 20:20. Its sign-off run gives
**SIGNOFF FAIL** with 26 checks passing: slack fails on hold at fast
(-0.0145 ns at 8 address pins of lane 1's history bank, no pending row)
besides setup (-1.351 ns, open on its pending row); electrical is open on
the output pads' pending row alone (slew and capacitance pass at every
internal pin); the jtag mode's hold, DRC, LVS, antenna, IR drop, the
gate-level simulations, equiv, exceptions, sdc and mutants pass. The own
`physical` check fails on utilization (56.35%); `four-state`,
`scan-shift` and `scan-enable` pass. Its hand-off views fail their own
read-back: the SPEF leaves a pin of a cell inside a wrapped adder
unannotated (`_159411_/_573_/Y`, a flattened name with a `/`), which the
synthesis change of `543a1d4` brought; not yet fixed. Every figure in the table below still comes from
release 1.0. **Release 1.1 is not made.**

![cells by unit in the placement of run backend-11](runs/backend-11-units.png)

The picture is made by `make unit-picture` from the placed database of run
backend-11; backends 12 to 16 place with the same floorplan, and their
pictures were not made.

Against signoff-6 on backend-9: setup at slow -0.103 ns at 2 endpoints
(-0.393 at 10), EXTEST -0.825 ns (-1.386), hold met in every mode and
corner (+0.009 ns at fast), slew met at every pin (2 pins over in signoff-6), and the
checks that read the final netlist pass, since the ECO's buffer names are
legal Verilog now. The own `physical` check passes at 53.34% utilization
(54.31%), and the own `four-state` and `scan-shift` checks pass on the
final netlist.

The specification, the interface document (ports and registers), the
integration notes, the plan review, the bench coverage and the BSDL file
are in `doc/`; run records are in `runs/`. The RTL is frozen (see
`runs/rtl-freeze.rst`): a later RTL change needs a reason from a report, a
review or a failing test.

## Targets and results

Layout and timing figures are from run backend-10 and sign-off run
signoff-7 (route and ECO session of commit `140ddab` on backend-8's stages
from `23d1fbe` and `c77caff`); function figures from the runs named in the
last column.

| target | specification | measured | source |
| --- | --- | --- | --- |
| core clock, slow corner (1.08 V, 125 C) | 8.72 ns | -0.103 ns at 2 endpoints (func, mbist: `product_ii[26]` and `[24]` of the tap update engine); jtag -0.825 ns (EXTEST at `g_bsr_input[4]`) | signoff-7, backend-10 |
| SAMPLE capture of `adc_data` | 128.72 ns from the forwarded clock's edge | met (+0.373 ns); the forwarded clock's delay is 9.73 / 6.07 / 4.19 ns at slow / typ / fast against the 10 ns allowed | signoff-4, `make timing-report` on backend-7 |
| hold, every mode and corner | met | met (+0.009 ns at fast, +0.058 ns at typ) | signoff-7, backend-10 |
| recovery, removal, output budgets | met | met (recovery +0.83 ns at slow, removal +0.27 ns at fast) | signoff-4, backend-7 |
| port skew, clock slew | within sign-off's limits | met (clocks 37 of 37) | signoff-7 |
| flow timing against sign-off | within 50 ps | worst setup equal in every mode (-0.103 ns, -0.825 ns in jtag) | backend-10, signoff-7 |
| throughput | 56 core cycles a sample | `FIGURE cycles_per_sample 56` | bench `+test=workload`, signoff-4 |
| latency, ADC pins to DAC pins | exactly 56 cycles | 56 cycles, every word, at D = 2, 512 and between | bench `+test=latency` |
| latency, pad register to pad register | at most 9 cycles | 9 (capture at s = 20/48, load at s = 29/1) | bench `+test=latency` |
| memory BIST | under 50,000 cycles, a pass for each macro | 21,010 cycles, all seven pass, also on the final netlist; a planted fault fails its own macro only | signoff-4 gatesim, `make mbist-faults` (runs/mutants-2) |
| size | about 32,000 cells | 45,103 logic cells at `LANES` = 3 | run synth-1 |
| utilization | 53%, square core | 53.34% on a 1,549.9 um core (own check: within half a point) | backend-10, `make physical` |
| die area | at most 5,250,000 um2 | 5,247,215 um2 | signoff-4 goals |
| scan | 8 chains balanced within one flop | 8 chains of 701 or 702 shift cycles, 5,648 scan flops | backend-7, `make handoff`, `scan-shift` |
| bench | self-checking, under 40 s | 12 runs pass | sign-off bench check (signoff-4) |
| coverage | 90% of lines and branches | 99.78% of lines, 99.58% of branches | sign-off coverage check, `doc/coverage.rst` |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | sign-off mutants check, runs/mutants-2 |
| antenna | clean | clean after four diode rounds in the ECO's first round and two in its second | signoff-7, backend-10 |
| DRC and LVS | clean, no waiver | no marker in the kit's decks, density included; LVS passes | signoff-7 |
| full sign-off | SIGNOFF PASS | SIGNOFF FAIL: 27 checks pass, electrical fails (a stale pending row, since taken out, and the output pads' capacitance), slack open; the release run gives 28 passes and fails slack and electrical on their pending rows | signoff-7, signoff-8 |

## What is closed and what is open

Closed:

* Specification, interface document, integration notes, BSDL and the plan
  review table (`doc/`), with the review of the closure runs.
* Bit-exact reference model and the bench's vectors (`model/`,
  `tests/cases/`); the whole chip matches the model at every DAC word.
* Full-size RTL at three lanes, frozen; the self-checking bench (12 runs),
  mutants and coverage, which CI runs; BIST with a faulty macro
  (`make mbist-faults`).
* Constraints for the five modes with pad budgets against the clock at the
  pin and the SAMPLE bound of 128.72 ns; sign-off's crossings, sdc,
  constrained and exceptions checks pass.
* The flow from RTL to a routed, filled GDS in one `make signoff`. The
  detailed route and the ECO share one session, and each round times all
  five modes. (The session was meant to let the ECO reroute only the nets
  that it changes; the router's logs show otherwise, see the open items.) Antennas,
  recovery, `jtag_tdo`, scan-input hold, clock slew and port skew, open
  after signoff-2, are met, and so, in backend-10 (signoff-7), are hold in
  every mode and corner, slew and capacitance at every internal pin, and
  utilization (53.34%): the ECO sizes and buffers weak drivers on the
  extracted wires, keeps delay cells as delay cells, and gives the clock
  leaves a `buf_8` where their slew allows.
* The final netlist reads in every sign-off check and in the own
  `four-state` and `scan-shift` checks (the ECO's buffer names are legal
  Verilog; names that start with a digit are renamed by the final stage).
* Hand-off views from the final database (`make handoff`), with the BSDL
  checked against the netlist, written and read back for backend-10's
  database by the make of signoff-7.
* Every lane and the update engine stand on their sides of the banks
  (runs/floorplan-1): regions guide the global placer, and the own
  floorplan check holds each unit to its band between the banks (0 to 3
  cells outside in backend-11's placement; release 1.0's placement fails
  it with 20 to 88%). The pad registers stand beside their pads with the
  boundary cells.

Open (run backend-10 and sign-off run signoff-7 unless named):

* Setup at slow: -0.103 ns at 2 endpoints, `product_ii[26]` and
  `product_ii[24]` of the tap update engine (from `bottom_regressor[13]`).
  The worst paths carry runs of the ECO's repair buffers, each driving the
  next alone. The ECO can't take them out on its incremental route
  (`remove_buffers` stops the global router there); taken out by hand in
  trial sessions, they took backend-9's database from -0.393 to -0.104 ns.
  That step is not yet in the flow. Six attempts (backend-5 to -10) stand
  behind the row: chains of rebuffer cells at the global route, rebuffering
  in the ECO, sizing and driver buffers on the extraction, and sizing alone
  in the ECO's second round. A seventh goes at the cause, the floorplan
  (runs/floorplan-1, runs backend-11 and backend-12): -2.857 and -3.409 ns
  at the global route before repair against -7.476, -2.451 and -2.622 ns
  on the route against -2.526. In backend-12 the ECO's first round left
  -1.370 ns, its worst path behind 25 of that round's own `buf_1` repair
  buffers in a row (652 chained repair buffers in all), and its second round ended at -1.888 ns with 250 failing endpoints,
  mostly the memory test's compare and background paths across the lanes.
  In backend-13 (`c17bd3d` through the route) the route reads -2.048 ns,
  the first round -0.856 ns and the second, after its area recovery,
  -1.587 ns. In backend-14 (the collars' own registers, `1262816`, and
  the first round without rebuffering, `bd32b59`) the route reads
  -1.867 ns and the first round -1.800 ns; the worst paths are the update
  engine's products and the adder tree's `yhat_re`, ending on single-size
  `xnor2_1` and `xor2_1` cells that drive long wires. In backend-15 (the
  clock tree stage's repair without rebuffering, `25274c6`, and the first
  round with rebuffering again, `5ae18c9`) the route reads -2.270 ns and
  the first round -1.464 ns (727 chained repair buffers after it); the
  worst path after it is the update engine's product, 30 cells deep
  through the Booth multiplier.
  After the second round setup reads -1.386 ns, and so does its sign-off
  run, at the adder tree's `top_re[0]` to `yhat_re[24]`, a carry chain of
  over 30 gates. The placement already misses on these paths with ideal
  clocks (the update engine's products -2.459 ns, the output stage's
  `residual` -2.003 ns, `yhat_re` -0.666 ns on backend-15's placed
  database): synthesis maps the adders as ripple carry chains, since
  the flow's area-oriented ABC script recovers area on every path that
  its own unit delays see as short, and ignores the clock period
  (design review finding 34, runs/synth-2). Since `543a1d4` synthesis
  maps each adder of 16 bits and more of the failing units in a module of
  its own, with the same area script (trial K3): on placement the
  products read -0.513 ns, `residual` +1.392 ns and `yhat_re` +2.609 ns,
  for 6.8% more cell area (52.41% utilization at placement against
  50.09%). In backend-16 (`2f6a231`, runs/backend-16) the route reads
  -1.081 ns with 33 failing endpoints, all behind multipliers and the
  update engine's scaled error; the multipliers' own final adders are
  still ripple chains (trial K4, which wrapped them, made them slower).
* EXTEST (jtag at slow): -0.825 ns at `g_bsr_input[4]` from `adc_data[2]`,
  -0.720 ns at `g_bsr_input[18]` from `spi_mosi`. The func hold repairs put
  delay cells in front of a branch that feeds both func loads and the
  boundary cell's capture logic, the ECO moves such loads off the cells
  once, on the routed database, and capture hold at fast asks for delay
  on these same paths. Four attempts (backend-7 to -10). The boundary
  cells and the pad registers now stand beside their pads; in backend-11
  EXTEST read -1.347 ns on the route (-4.153 in release 1.0 at that
  stage), but the boundary cell of `adc_data[2]` went with the `test_mode`
  pad's cluster to the south edge, which `1d3054a` corrects. In
  backend-12 both cells stand beside their pads and neither path misses
  on the route; EXTEST reads -0.935 ns there at `g_bsr_output[17]` and
  -0.678 ns at `g_bsr_input[15]` (`rst_n`), and -1.253 ns at
  `g_bsr_input[18]` after the ECO's first round. Term by term on its final
  database, `adc_data[2]` meets EXTEST (+0.393 ns) and `spi_mosi` misses
  by 1.382 ns behind eight delay cells that mend the SPI target's hold,
  which the delay cells in front of the `spi_sck` tree had broken
  (design review finding 29). In backend-13, with those cells kept off,
  EXTEST reads -0.296 ns on the route and is met after the ECO's first
  round (`adc_data[2]` +0.551 ns, `spi_mosi` +1.882 ns). In backend-14
  `spi_mosi` reads +0.187 ns after the first round, and the TAP's
  `state[13]` misses by 0.245 ns from `jtag_tms`, behind eight delay
  cells (5.5 ns at slow) that the test-mode hold stage put on that pad's
  branch under the shift constraints. That stage over-delays pins' paths
  because its estimate reads `core_clk`'s trunk too heavy: 1.820 ns of
  insertion at the TAP at fast against 1.360 ns on the route (design
  review finding 33). In backend-15 every jtag path from a pin is met
  after the ECO's first round (the TAP's `state[5]` +0.172 ns).
* Capacitance: every output pad at 10.25 pF, the board's 10 pF plus the
  pad's own pin, a limit of the kit, since no tristate pad is
  characterized beyond 10 pF. The timer's own net report counts the pad's
  pin (0.2470 to 0.2505 pF) on its net beside the 10 pF port, with no
  wire, and the kit's Liberty gives that pin a `max_capacitance` of
  2.215 pF (pending row). The internal pins are met.
* Area recovery: the ECO's second round recovered area after its setup
  repair until backend-13; in backend-12 that round then ended 1.3 ns
  worse than after its sizing on the extraction, with slew over the
  limits at 531 pins, and in backend-13 the recovery left hold at -0.364
  ns on the estimate and the round's hold repair inserted 286 delay
  cells. The ECO now recovers no area. A recovery in the global route
  stage was tried and is not taken (runs/collar-1, attempt A: 4,160 um2,
  that stage at -2.109 ns against -1.848). The own `physical` check
  failed at 53.86% utilization in backend-12 (53.34% in release 1.0), and at 54.44% in backend-15, the first run without area recovery to reach it.
* Detours round the bank column (finding 9): with the units held on their
  sides, 596, 598 and 730 nets (backend-11, backend-12, backend-14) are
  still routed more than twice their placement estimate (734 in backend-15; runs/floorplan-1, the aim is 125),
  mostly the buses between
  the lanes and the update engine in the corridor: 169 nets cross T1 under
  the column, within its 239 TopMetal1 tracks in all, but gathered where
  the bus registers stand. An update engine in the east
  strip, fed along the channels, needs no bank crossing, but the
  timing-driven placer stops in its design repair there (RSZ-2008, three
  set-ups), a fault of the tool.
* The test-mode hold stage's fix for the clock pins' nets and the pads'
  branches (`c17bd3d`, design review findings 29 and 30) ran through the
  route in backend-13: func hold +0.202 ns at slow on the route, and
  `pad_word[0]` no longer among the worst paths. Shift and capture hold at
  fast read -0.075 ns after the ECO's first round (`g_bsr_input[18]`),
  -0.106 ns in backend-14 (the TAP's `status_shift`) and -0.078 ns in
  backend-15.
* The SDC finds the pads' instruction decode with an evaluator of Liberty
  functions; holding named points instead was not done.
* Release 1.0 is not signed off. Its record is runs/signoff-8, its
  hand-off views are backend-10's (`make handoff`, run by the make of
  signoff-7), and on that final netlist the BIST and EXTEST runs and the
  scan shift simulation pass.
* Slew and capacitance at slow in backend-15's sign-off (met at every
  internal pin in backend-16's): 17 pins over
  their slew limit (`place15915/A` 2.9 ns against 2.507) behind
  `fanout23146`, a `buf_1` that the ECO's design repair inserted on the
  global route's estimate and that was routed across 440 by 770 um
  (458 fF against 300), and `fanout23140` (395 fF); no pending row. The
  ECO's design repair no longer inserts `buf_1` (`2f6a231`).
* Hold in backend-15's sign-off: -0.047 ns at fast in func, mbist, shift
  and capture (lane 2's history bank's `A_DIN[26]`), and -2.514 ns at slow
  in jtag at `g_bsr_output[1]`'s update stage's scan input, which the pad
  of `adc_data[7]` drives directly as the start of a scan chain while that
  cell's falling-edge clock arrives 3.19 ns after TCK's edge; the scan
  enable is held low in that mode, but sign-off times the arc, and it read
  the same mode's hold met on backend-12's database (not traced). No
  pending rows. The jtag constraints now take the hold check off the
  `SCD` pins, with the proof that every `SCE` pin is 0 in that mode
  checked on the placed and final databases (`make scan-enable`, design
  review finding 36); no sign-off run has read it yet.
* The scan stitch balances its eight chains by moving whole units between
  neighbouring chains, at most 400 times: in trial K5 of runs/synth-2 (a
  synthesis variant, 5,828 scan flops) it stopped at 724, 723 and 725
  shift cycles ("chains could not be balanced"). The flow's own netlist
  passes it; the heuristic was not changed.
* The ECO's incremental routes are full routes: in backend-15 each of its
  detailed routes read every net's guides (507,000) and assigned tracks
  to all of them, with 17,289 violations after the first pass, like the
  first route's 17,168; a trial in a fresh session, with only the changed
  nets' wires destroyed, also read every guide and assigned tracks to
  every net before it was stopped. The first round took 2 h 24 min and
  the second 1 h 42 min at twelve threads, so a run from the test-mode
  hold stage reached sign-off about six hours after its start. In
  backend-16, with fewer changes, the two rounds took about 1 h 30 min,
  and the run 3 h 11 min from synthesis to the filled GDS.
* The estimator (about 12,500 cells against the plan's 2,000) is the main
  reason the design is above the planned size.

## Tools

The project needs the tools of the `chip` machine: Yosys with `read_slang`,
OpenROAD and OpenROAD-flow-scripts with the `ihp-sg13g2` platform, the IHP
SG13G2 PDK under `$PDK_ROOT`, Verilator, Icarus Verilog, KLayout, Python 3
with NumPy, and `signoff`, the project's sign-off command. Only a SIGNOFF
PASS from `signoff run signoff/gfec.toml` counts as signed off.

## Commands

| command | what it does |
| --- | --- |
| `make ci` | the test command (about 15 minutes on this machine from an empty build folder): model self-test, `signoff run --only lock,design,bench,mutants`, sign-off's coverage check with floors of 99% of lines and 97% of branches, the flow through placement, `signoff run --early` on the placed database, the floorplan and chain check, the bad-input runs of the own checks, the collar registers' keep on a small design with and without collars, the scan enable's constant under the jtag constraints on the placed database, with its bad-input run, and the capacitance check's bad-input run (2 pF planted on a register's net of the placed database must be reported) |
| `make model` | regenerates the bench's vectors in `tests/cases/` from the reference model |
| `make place` | synthesis, floorplan, pad ring, grid, scan and placement into `build/flow/` |
| `make final` | every stage to the routed database and the filled GDS (the backend at twelve threads; backend-13 took 5 h 50 min from synthesis to the final database at eight) |
| `make route`, `make eco` | the test-mode hold session on calibrated global-route wires, then the route and ECO session: global route, detailed route, every mode timed on the routed database, then two ECO rounds, each with sizing on the extraction, a `buf_8` for weak drivers on failing paths and for the drivers of nets with slew or capacitance misses, repair on the calibrated global-route estimate (rebuffering in the first round only, no buffer removal, sizing within each cell's footprint so delay cells stay delay cells), a route of the changed nets (the router takes up every net again, design review finding 35), antenna rounds and every mode timed; the first round also moves EXTEST loads off other modes' hold delay cells, makes clock leaf buffers `buf_8` where every clock pin stays within 130 ps at slow, and clones gates; the second repairs setup by sizing alone, recovers no area, and gives data and scan inputs near their hold check in shift or capture delay cells within the setup room of every mode, and slow register and latch clock pins a buffer; each round ends with a count of the chains of repair buffers |
| `make signoff` | `make final`, then the full sign-off run with `--record`, with the hand-off views and the own checks beside it: `four-state`, `scan-shift`, `physical`, `scan-enable`, `capacitance` |
| `make capacitance` | every pin of the final database but the 19 output pads' against its Liberty `max_capacitance`, in each mode at every corner on extracted wires (`scripts/check_capacitance.tcl`); it stands in for the internal pins under the pads' pending capacitance row |
| `make timing-report` | the final database's worst setup and hold in each mode and corner, one session each, for comparison with sign-off, and the forwarded word clock's delay at each corner against the 10 ns that the SAMPLE bound allows |
| `make floor-picture` | the summary picture of the final database (pads, macros, cell density) |
| `make unit-picture` | the placed cells coloured by unit (`UNIT_DB`, by default the placed database), for judging a floorplan |
| `make handoff` | the hand-off views of the final database into `build/handoff/`, each read back |
| `make mbist-faults` | the BIST run with a stuck-at and then a coupling fault planted in each macro in turn (about 15 minutes, outside CI) |

`build/` may be a link to a folder elsewhere; every stage redoes itself
when the content of its inputs changes.
