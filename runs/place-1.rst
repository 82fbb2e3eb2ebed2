place-1: first placement at three lanes
=======================================

Flow through detailed placement (``make place``) on the RTL of commit
``2ea09b2`` with the flow of commit ``018c5ac``, six threads.

The core was sized by the specification's method from the synthesized cell
area: 747,221 um2 of cells after buffer removal and scan replacement, plus
15% for the tree and repair, plus 382,655 um2 of macros, at 53%. That gave a
core of 1,530.24 x 1,530.90 um and a die of 2,271.78 um square. Placed
utilization is 49.9% (50,174 cells, with 648 tie cells and about 4,960
repair buffers), which leaves room for the clock tree and hold repair.

Timing at the slow corner, ideal clocks, 5% derates and 0.26 ns setup
uncertainty::

    core_clk  WNS  -0.10 ns   2 endpoints
    u_core.u_delay_estimator.y_re[1] -> cross_im[23]  (one-stage complex multiply)
    overall   WNS -22.80 ns   TNS -40.2 ns   (crossing bounds, below)

The core clock was within the 5% aim (-0.44 ns) at the first placement. Its
worst path was the estimator's one-stage complex multiply, about 40 logic
levels. We split it into product and sum stages in commit ``8a1a174``
(7.48 ns to 6.14 ns in a synthesis estimate).

The overall figure came from bounds on crossings from pins with budgets:

.. list-table::
   :header-rows: 1

   * - endpoint
     - slack (ns)
     - cause
   * - ``spi_miso``
     - -22.80
     - a core-clock flop gated MISO's enable
   * - ``u_select_sync`` first stage
     - -12.75
     - ``spi_cs_n`` (20 ns budget against SCK) into a core-clock synchroniser
   * - boundary cell of ``core_clk``
     - -4.54
     - clock net unbuffered before the tree

The first two were removed from the RTL in commit ``8a1a174``: the core no
longer samples ``spi_cs_n`` and MISO's enable comes from SCK flops. The
third clears once the tree is built.

``signoff run --early`` on this database: lock, sdc (54 of 54) and
exceptions pass, constrained fails. Runs: synthesis about 3 minutes,
floorplan to grid 40 s, placement 6 to 7 minutes.
