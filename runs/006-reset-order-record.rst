Run 006: sign-off of the reset-order change, with the figures recorded
======================================================================

The review of the design as built found that a core released from reset
before the register port could act on the port's power-up request words
(finding R16). The core now holds off every register access while the port is
in reset, through a three-stage synchronizer of ``cfg_rst_n`` on ``clk``. The
RTL change is a few gates and three flops, and the outline stays frozen.

A fresh clone of commit ccbc107 was built with ``make signoff`` and an empty
build folder, with the sign-off asked for ``--release --record`` together. The
layout reached GDS, and the sign-off command then stopped at once with
``SIGNOFF ERROR: CI and releases compare figures with the record; write it in
a run of your own``, so the own checks of ``make signoff`` did not run in this
command. The sign-off was then run alone with ``--record`` on the same build:

::

   PASS  slack        36 of 36 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pftau: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures moved against run 005, which is why the record was written again:

.. list-table::
   :header-rows: 1

   * - figure
     - run 005
     - run 006
   * - synthesized cells
     - 33,830
     - 32,873
   * - placed cells
     - 39,899
     - 38,297
   * - cell area (um2)
     - 6,158
     - 6,014
   * - wire length (um)
     - 223,210
     - 216,156
   * - setup slack, SS (ps)
     - +35.7
     - +34.5
   * - hold slack, FF (ps)
     - +7.3
     - +7.8
   * - excepted endpoints
     - 1,627
     - 1,631
   * - static drop, ``VDD``
     - 1.06% (7.4 mV)
     - 1.06% (7.4 mV)
   * - mutants caught
     - 90% (27 of 30), 95% (19 of 20)
     - 93% (28 of 30), 95% (19 of 20)

Synthesis is repeatable: the RTL of commit 797eba3, before the change,
synthesized again to the same 33,830 cells. The new RTL gave 957 fewer cells,
276 of them inverters and 20 buffers, because the small change in the
register unit moved the synthesis tool's choices across the whole flat
netlist. The count of endpoints under timing exceptions rose by four. The new
synchronizer's first stage is one of them, under the reset-input bound, and
the others were not traced. The mutant gain is survivor 10, which the
testbench's macro check of the reset rule now catches.

The release run that follows builds the commit holding this record and
compares its figures with it.
