synth-1: first synthesis of the whole chip and the lane count
==============================================================

We synthesized the whole chip with the flow's synthesis (slang front end,
``ABC_AREA = 1``, ``-booth``) at the planned four lanes, from commit
``9376609`` plus the first versions of the frame and estimator units, and
again at three lanes from commit ``2ea09b2``.

.. list-table::
   :header-rows: 1

   * - count
     - LANES = 4
     - LANES = 3
   * - cells in the netlist
     - 106,853
     - 94,822
   * - ABC buffers and ties
     - 56,062
     - 49,719
   * - logic cells (buffers and ties aside)
     - 50,791
     - 45,103
   * - flip-flops
     - 6,167
     - 5,510
   * - SRAM macros
     - 9
     - 7

The logic cells exclude the buffers that ABC leaves, which the flow removes
at the floorplan. A lane with its two collars is about 5,700 cells, so five
lanes would come to about 56,500.

Four lanes were 59% over the planned 32,000 cells. Three lanes come nearest,
so ``LANES`` is 3 from commit ``7f4607c`` on. The main causes of the excess,
from a synthesis that kept the hierarchy:

.. list-table::
   :header-rows: 1

   * - unit
     - logic cells
     - plan estimate
   * - delay estimator
     - 12,485
     - 2,000
   * - each FIR lane, collars aside
     - 6,223 to 6,495
     - 4,500
   * - update engine
     - 5,937
     - 3,500
   * - frame timing
     - 3,984
     - 2,000
   * - output stage
     - 2,196
     - 900

The estimator holds eight lags of complex correlation and energy at full
precision (896 flip-flops) and four multipliers, and its size is the largest
single departure from the plan. We keep it, because narrower accumulators
would change the specification's comparison. The hierarchical run is
approximate for the estimator and frame timing, whose RTL changed after it.
