Runs
====

One row a run that decided something. Slack is at the SS corner in the func
mode; "ideal" marks timing before the clock tree.

.. list-table::
   :header-rows: 1

   * - run
     - ``CLUSTERS``
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - 001a
     - 16
     - placement
     - +17.8 ideal
     - 0
     - not timed
     - not routed
     - not routed
     - 5,958
     - :doc:`001-cluster-sizing`
   * - 001b
     - 20
     - placement
     - +26.1 ideal
     - 0
     - not timed
     - not routed
     - not routed
     - 6,902
     - :doc:`001-cluster-sizing`
