Runs
====

Each run that decided something has a record here. Figures are at the slow
corner (1.08 V, 125 C) unless a row says otherwise.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - area
   * - :doc:`synth-1`
     - ``9376609``, ``2ea09b2``
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 50,791 logic cells at four lanes, 45,103 at three
   * - :doc:`place-1`
     - ``2ea09b2``
     - detailed placement
     - -0.10 (core_clk), -22.80 (all)
     - -40.2
     - not run
     - not run
     - not run
     - core 2.343 mm2, 49.9%
