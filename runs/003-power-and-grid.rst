Run 003: power ratios and the SRAM grid
=======================================

Run 002 met timing but missed two targets on the routed layout: idle
standard-cell power at 21.0% of full load (limit 15%) and the static drop on
VDD at 10.6% (limit 3%). Both were measured again in separate builds of the
then-current commits, each taken from synthesis to GDS.

Idle power
----------

The power check's group report on the routed netlist, idle run (TT, extracted
parasitics, W):

::

   Sequential     1.3461e-04
   Combinational  1.3399e-04
   Clock          1.2120e-03   57.0%
   Total          2.1251e-03   (0.6445e-03 of it the macros' leakage)

The clock group was the tree from the root to all 228 fine clock gates and
108 free-running flops, which toggles every cycle whether a region is in
flight or not. Finer gating could not help, since the fine gates themselves
sat on that tree. We added one region gate to each of the link, seed and cone
units and the configuration registers, ahead of their fine gates.

Earlier, on the placed netlist, partial load had been 44.5% because link and
cone lanes ran on the fixed pair and slot timetable; they are now clocked only
for present objects.

.. list-table::
   :header-rows: 1

   * - routed layout, TT
     - before (run 002 RTL)
     - after
   * - full load
     - 7.048 mW
     - 7.422 mW
   * - partial load
     - 2.946 mW (41.8%)
     - 3.288 mW (44.3%)
   * - idle
     - 1.481 mW (21.0%)
     - 0.627 mW (8.5%)
   * - clock group, idle
     - 1.212 mW
     - 0.469 mW
   * - flops behind gates
     - 98.5%
     - 99.1%

The extra tree level costs clock power at full and partial load (the clock
group rose from 2.23 to 2.61 mW at full load), so partial load now has little
margin. Its link and cone windows are longer than the 52-cycle period, so
those gates stay open at the partial rate.

IR drop
-------

The sign-off's per-segment currents showed the whole 6.3 mA of
``u_cand.u_ram1`` passing through one M6 to M7 via array:

::

   M6,90.1200,2.1880,M7,90.1200,2.1880,6.303e-03

The macro grid's M6 straps end at its last M5 strap (x = 88.1 um), and the core
M7 VDD strap of that column lies just east of the macro, so only the lowest M6
strap, which pdngen had stretched, reached it. The current then climbed four
0.12 um M5 straps of about 26 um. The core M7 pitch (21.6 um) is wider than a
macro with its halo, so whether a macro is reached depends on where the pitch
falls. Each SRAM grid now has two M7 strap pairs of its own joined to M8, and
M8 stands at 10.8 um instead of 21.6 um.

.. list-table::
   :header-rows: 1

   * - rail
     - before
     - after
   * - VDD
     - 74.5 mV, 10.64%
     - 7.24 mV, 1.03%
   * - VSS
     - 14.6 mV, 2.08%
     - 7.17 mV, 1.02%

grid, macros, routing and drc passed again with the new grid. The markers in
the rule classes that stock blocks break as well rose from 17,025 to 18,408,
mostly on the added M7 to M8 vias. The drop assumes ideal supplies along the
whole length of every M9 strap, so the parent must tap every strap.

Both fixes together are measured in run 004.
