# gfec

gfec is the echo canceller of a DAB/DAB+ on-channel repeater (gap filler).
It sits between the down-converter's ADC and the up-converter's DAC,
subtracts an adaptive estimate of the repeater's own signal coupled back
from the transmit antenna, and passes every sample on in exactly one sample
period (488.28 ns). It is built in IHP SG13G2 with a 59-pad ring, runs on a
114.688 MHz core clock, and has three complex FIR lanes of 56 taps (168
taps, 82 us span), seven SRAMs, full scan, memory BIST and an IEEE 1149.1
TAP.

![placed layout](runs/place.png)

The specification, the interface document (ports and registers), the
integration notes, the plan review and the BSDL file are in `doc/`; run
records are in `runs/`.

## Targets and results

Figures come from the runs recorded in `runs/` and from sign-off's bench
check; each row names its source. Nothing is signed off yet: the full
`signoff run` has not been made on a routed database.

| target | specification | measured | source |
| --- | --- | --- | --- |
| core clock, slow corner (1.08 V, 125 C) | 8.72 ns | core_clk WNS -0.11 ns placed (ideal clocks); all groups +0.049 ns after the clock tree (placement parasitics) | run place-2, run backend-2 |
| hold, fast corner | met | -0.246 ns after the clock tree (boundary cell of `spi_sck`) | run backend-2 |
| throughput | 56 core cycles a sample | `FIGURE cycles_per_sample 56` | bench `+test=workload`, commit `5c916b2` |
| latency, ADC pins to DAC pins | exactly 56 cycles | 56 cycles, every word, at D = 2, 512 and between | bench `+test=latency` |
| latency, pad register to pad register | at most 9 cycles | 9 (capture at s = 20/48, load at s = 29/1) | bench `+test=latency` |
| memory BIST | under 50,000 cycles, a pass for each macro | 21,010 cycles, all seven macros pass | bench `+test=mbist` |
| size | about 32,000 cells | 45,103 logic cells at `LANES` = 3 (50,791 at 4) | run synth-1 |
| utilization | 53%, square core | 50.8% placed, 54% after the tree; core 1,530 um square | run place-2, run backend-2 |
| scan | 8 chains balanced within one flop | 8 chains of 701 or 702 shift cycles, 26 lockup latches | run place-2 |
| constraints, five modes | every path constrained | `signoff --early`: sdc 54 of 54, exceptions pass, constrained open (3 items, below) | `make early`, commit `bbf355c` |
| bench | self-checking, under 40 s | 12 runs pass, 28 s | sign-off bench check |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 17 of 20 | sign-off mutants check |
| static IR drop | 1.6% at the workload's power | not run | |
| DRC, LVS, antennas, routing | clean | not run on a routed database | |


## What is closed and what is open

Closed:

* Specification, interface document, integration notes, BSDL and the plan
  review table (`doc/`).
* Bit-exact reference model and the bench's vectors (`model/`,
  `tests/cases/`); the whole chip matches the model at every DAC word on
  seven cases.
* Full-size RTL at three lanes, the self-checking bench (12 runs) and the
  mutant bars.
* Constraints for the five modes, the flow through placement with the pad
  ring, bank column, grid and stitched scan chains, and the checks that CI
  runs on it.

Open:

* Routing. Global routing of the stitched placement stops with 32
  overflows; no detailed route, fill, GDS, DRC or LVS exists for it yet
  (run backend-2).
* Hold at the fast corner after the tree (the `spi_sck` boundary cell) and
  shift-mode hold repair.
* `constrained` in the func, mbist and jtag modes, listed in
  `signoff/pending` with reasons starting `tool:`: the pins' own budgets
  count in any bound that sign-off accepts, so the boundary cells' capture
  of pins (SAMPLE) and the core's capture of pins under EXTEST can't be
  bounded under the 8.72 ns limit. `make pin-capture` stands in: it bounds
  those paths from each pad's core-side pin (worst slack 6.27 ns in func and
  mbist, 6.61 ns in jtag, at placement).
* The full `signoff run`: gate simulation, equivalence, crossings, power,
  IR drop, decks and coverage have not been run.
* Seven surviving mutants, listed in run mutants-1, have no better
  test yet.
* The estimator (about 12,500 cells against the plan's 2,000) is the main
  reason the design is above the planned size.
* The four-state simulation and the scan shift simulation passed on earlier
  netlists (the synthesized netlist, and an earlier stitching); they were
  not rerun on the current placement.


## Tools

The project needs the tools of the `chip` machine: Yosys with `read_slang`,
OpenROAD and OpenROAD-flow-scripts with the `ihp-sg13g2` platform, the IHP
SG13G2 PDK under `$PDK_ROOT`, Verilator, Icarus Verilog, KLayout, Python 3
with NumPy, and `signoff`, the project's sign-off command. Only a SIGNOFF
PASS from `signoff run signoff/gfec.toml` counts as signed off.

## Commands

| command | what it does |
| --- | --- |
| `make ci` | the test command (about 13 minutes on this machine from an empty build folder): model self-test, `signoff run --only lock,design,bench,mutants`, the flow through placement, `signoff run --early` on the placed database, the floorplan and chain check |
| `make model` | regenerates the bench's vectors in `tests/cases/` from the reference model |
| `make place` | synthesis, floorplan, pad ring, grid, scan and placement into `build/flow/` |
| `make signoff` | every stage to GDS, then the full sign-off run and the project's own checks |

`build/` may be a link to a folder elsewhere; every stage redoes itself
when the content of its inputs changes.
