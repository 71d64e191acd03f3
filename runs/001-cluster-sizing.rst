Run 001: sizing the cluster count
=================================

The specification sets ``CLUSTERS`` once, after the first synthesis, to the
value in 12 to 20 whose placed cell count comes nearest 49,000. We synthesized
the full RTL at 941 ps with RVT and LVT cells at two values and placed the
first one.

.. list-table::
   :header-rows: 1

   * - ``CLUSTERS``
     - synthesized cells
     - flops
     - cell area (um2)
     - placed cells
   * - 16
     - 29,734
     - 6,664
     - 4,485
     - 30,789 (+3.5%)
   * - 20
     - 33,512
     - 7,217
     - 4,999
     - 35,862 (+7.0%)

The difference gives about 945 cells per cluster, almost all in the link
lanes and the cluster bank. Even at 20 clusters the placed count stays well
below 49,000, so 20 is the value nearest the plan and is now set in
``pftau_pkg``. The period becomes 52 cycles and the latency bound 108 cycles.
The cell estimate of the plan (about 6,200 um2 of cells) was high: the order
matrix of the seed unit and the one-hot link select came in smaller than the
plan's allowance.

After the change the testbench gives ``FIGURE latency_cycles 98`` and
``FIGURE region_cycles 52`` with 44 candidates a region, so the overhead is 8
cycles and the latency margin 10 cycles.

The floorplan at 20 clusters sizes the core from the synthesized netlist with
scan flops: 5,525 um2 of cells and 1,170 um2 of macros give a die of
161.9 x 81.3 um. Placement reached 54.7% utilization and a worst setup slack
of +26.1 ps at SS with ideal clocks, and the placed netlist was proved equal to
the RTL.

Not yet measured at this size: clock tree, routing and sign-off.
