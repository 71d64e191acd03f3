========================
Plover-PFTAU integration
========================

Block
=====

Plover-PFTAU is delivered as one flat hard block, ``pftau``, for ASAP7, built
with ``CLUSTERS`` at 20. The die is 162.864 x 81.540 um, a 2:1 rectangle with
its long side south, and it holds five 64x64 register-file macros and 38,297
placed cells in release 1.0 (run 007), 38,469 in release 1.1 (run 009). The
outline is frozen with the RTL, and the LEF is the reference.

Release 1.1 differs from release 1.0 at its ports only in ``tau_data[55:53]``,
which carries the charged count of each tau word (Plover-PFTAU interface, Tau
stream). Its layout is release 1.0's with 172 cells added by a functional ECO,
so its outline, pins, pin order, macros, supply grid and clock tree are
release 1.0's, and so is its LEF. Where a figure below names run 007 only, the
ECO did not change it by more than the sign-off's 2% tolerance, and run 009's
value is in the release notes. The processor uses four instances, one per phi sector, and each is
independent of the others.

Signals are routed on M2 to M7, and M7 also carries part of the supply mesh.
M8 and M9 carry only supply, the supply pins are the M9 straps, and the parent
should route no signal across the block.

Every figure below names the run that measured it, so that a later sign-off
can replace it in its table. Run 007 is the release run of version 1.0: a
clean checkout built with ``make signoff`` and signed off with the release
bars, SIGNOFF PASS, with the project's own checks passing in the same
command. Run 009 is the release run of version 1.1, which did the same for
both releases.

Release 1.2, the 1.2 GHz grade
==============================

Release 1.2 runs release 1.1's function with ``clk`` at 833 ps. Its outline,
pins, pin order, macro places, supply straps and LEF are release 1.1's, so a
parent that placed release 1.1 places the grade without a change to its
floorplan. Its placement, clock trees and scan chains are its own, and the
figures below replace release 1.1's for a parent that takes the grade. The
grade's are from run 010 and release 1.1's from run 009. The grade is signed
off: run 012 rebuilt it from a clean checkout with run 010's layout and
figures, and it ended in SIGNOFF PASS with the release bars (release notes,
Release 1.2).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2 at 833 ps
     - Release 1.1 at 941 ps
   * - Stream inputs and readies, external delay and block's share
     - 332 ps, 471 ps
     - 375 ps, 536 ps
   * - Tau outputs, external delay and block's share
     - 416 ps, 387 ps
     - 470 ps, 441 ps
   * - ``clk`` mean arrival at SS, TT, FF
     - 284.6, 202.1, 157.3 ps
     - 290.7, 206.6, 160.8 ps
   * - ``clk`` port registers off the mean, at most, SS, TT, FF
     - 9.0, 5.9, 9.3 ps
     - 15.3, 4.9, 7.0 ps
   * - ``cfg_clk`` mean arrival at SS, TT, FF
     - 96.7, 69.0, 53.9 ps
     - 107.3, 75.1, 57.9 ps
   * - Full, partial and idle standard-cell power (TT)
     - 8.846, 3.913, 0.820 mW
     - 7.307, 3.174, 0.600 mW
   * - Register files, each, for the drop
     - 2.3 mW
     - 2 mW
   * - Whole block at TT, full load, sign-off's power check
     - 31.3 mW
     - 27.4 mW
   * - Static drop, ``VDD`` and ``VSS``
     - 1.20% (8.4 mV), 1.15% (8.05 mV)
     - 1.06% (7.4 mV), 1.02% (7.1 mV)
   * - Parent's share of the 3% drop, ``VDD`` and ``VSS``
     - 1.80% (12.6 mV), 1.85% (12.95 mV)
     - 1.94% (13.6 mV), 1.98% (13.9 mV)
   * - Scan chains on ``clk``, on ``cfg_clk``
     - 13 of 481 and 2 of 482 flops, 50
     - 481 and 482, 50
   * - Minimum ``clk`` period in the SS Liberty view
     - 806.3 ps
     - 913.6 ps

A parent balanced for release 1.1 feeds ``clk`` 6.1 ps too early for the
grade at SS and 3.5 ps at FF. That gives up as much of the tau sorter's and
the regionizer's hold margin at their port registers against the 8 ps hold
uncertainty, so the parent should balance to the grade's arrivals. The scan
patterns of release 1.1 do not apply to the grade, whose chains are stitched
anew.

Release 1.3, spare cells
========================

Release 1.3 is release 1.1 with 750 spare cells, so that a logic fix found
after the base layers are frozen can be made in metal alone. Its function,
ports, pins, pin order, outline, macro places, supply straps and LEF are
release 1.1's, so a parent that placed release 1.1 places release 1.3 without
a change to its floorplan. Its clock trees, hold buffers and routing are new,
and the figures below replace release 1.1's for a parent that takes it. They
are from run 013, and run 014 signed release 1.3 off from a clean checkout
(release notes, Release 1.3).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.3
     - Release 1.1
   * - Setup and hold slack, SS and FF
     - +39.1 ps, +7.5 ps
     - +34.5 ps, +6.7 ps
   * - Full, partial and idle standard-cell power (TT)
     - 7.650, 3.433, 0.861 mW
     - 7.307, 3.174, 0.600 mW
   * - Whole block at TT, full load, sign-off's power check
     - 27.7 mW
     - 27.4 mW
   * - Static drop, ``VDD``
     - 1.06% (7.41 mV)
     - 1.06% (7.4 mV)
   * - Placed cells
     - 39,534
     - 38,469
   * - Scan chains on ``clk``, on ``cfg_clk``
     - 484 or 485 flops, 50
     - 481 and 482, 50

The spares
----------

Fifty clusters stand on a grid of 10 columns by 5 rows over the core, each at
the centre of a grid cell of 16.07 x 15.88 um, or moved off a macro by up to
8.8 um. Every placement site is within 17.3 um (Manhattan) of a spare of each
type (run 013). A cluster holds:

========== ========================= =====
Role       Cell                      Count
========== ========================= =====
``inv``    ``INVx2_ASAP7_75t_L``     2
``buf``    ``BUFx2_ASAP7_75t_L``     2
``nand2``  ``NAND2x1_ASAP7_75t_L``   2
``nor2``   ``NOR2x1_ASAP7_75t_L``    2
``aoi21``  ``AOI21x1_ASAP7_75t_L``   1
``oai21``  ``OAI21x1_ASAP7_75t_L``   1
``xor2``   ``XOR2x1_ASAP7_75t_L``    1
``delay``  ``HB4xp67_ASAP7_75t_R``   1
``dff``    ``SDFHx1_ASAP7_75t_R``    1
``tiehi``  ``TIEHIx1_ASAP7_75t_R``   1
``tielo``  ``TIELOx1_ASAP7_75t_R``   1
========== ========================= =====

A spare is named ``spare_c<column>_r<row>_<role>_<index>``, its ties
``spare_c<column>_r<row>_tiehi`` and ``_tielo``, and their nets ``_high`` and
``_low``. The NAND2 inputs are tied high and all other inputs low, outputs
are open, and the gates and ties carry ``dont_touch``. Each spare flop is
clocked by ``clk`` ahead of every clock gate, has its data pin on the TIELO,
and sits at the tail of one of the fifteen core scan chains, three or four to a
chain, so a fix rewires only its data pin. The view ``pftau_spares.csv`` lists
every spare with its cell, placement origin in um, orientation and status; it
is written from the final DEF by ``checks/spare_list.py`` and read back against
it by ``make spares-list``.

Using them
----------

``make spares-eco SPARES_ECO_CHANGES=FILE`` makes a metal-only change on
release 1.3's routed database. The change list has one command a line:

================================== =====================================================
Command                            Effect
================================== =====================================================
``use SPARE``                      takes a spare and clears its ``dont_touch``
``net NAME``                       makes a new net
``connect CELL PIN NET``           moves the pin to NET
``connect CELL PIN net_of C P``    moves the pin to the net that pin P of C has now
================================== =====================================================

The stage stops if a cell is added, removed, moved or resized, if a changed
net has other than one driver or no load, or if setup or hold through the
spares that it took misses. It routes only the nets whose pins changed and
writes the database, DEF, GDS, netlist and parasitics to
``build/pftau_spares_eco``. ``signoff/pftau_spares_eco.toml`` signs the result
off against release 1.3's final DEF with its base layers kept. A fix should
pick the spares of the nearest cluster and a path with slack in hand, since a
metal-only change cannot repair timing, and a spare flop's fix changes the scan
patterns of its chain. The rehearsal, ``spares/rehearsal.eco``, is an example:
it puts a spare inverter and a spare NAND2 in front of a flop's data pin and a
spare flop's data pin on the same net, without changing the function, and
rerouted five nets (run 013).


Release 1.4, spare flops behind spare clock gates
=================================================

Release 1.4 is release 1.3 with its fifty spare flops behind ten spare clock
gates that are closed in functional mode, and off the scan chains. Function,
ports, pins, pin order, outline, macro places, supply straps and LEF are
release 1.1's, as for release 1.3, and the spare mix and its spread are
release 1.3's. The figures are from run 015; run 016 signed release 1.4 off
from a clean checkout (release notes, Release 1.4).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.4
     - Release 1.3
     - Release 1.1
   * - Setup and hold slack, SS and FF
     - +38.4 ps, +7.1 ps
     - +39.1 ps, +7.5 ps
     - +34.5 ps, +6.7 ps
   * - Full, partial and idle standard-cell power (TT)
     - 7.485, 3.280, 0.727 mW
     - 7.650, 3.433, 0.861 mW
     - 7.307, 3.174, 0.600 mW
   * - Partial load and idle against full load
     - 43.82%, 9.71%
     - 44.87%, 11.25%
     - 43.44%, 8.21%
   * - The spares' own power, each run
     - 0.025 mW
     - 0.192 mW
     - none
   * - Scan chains on ``clk``, on ``cfg_clk``
     - 481 and 482 flops, 50
     - 484 or 485 flops, 50
     - 481 and 482, 50

Which release with spares to take
---------------------------------

Release 1.4 is the one to take. Its spares cost 0.025 mW in every mode
against release 1.3's 0.192 mW, and its partial load keeps 1.18 points to the
45% bar against 0.13, so a fix that adds some activity still passes. Release
1.3 keeps one advantage: its spare flops are scan chain links, so a fix that
uses one gets a scan register, and a defective spare flop is found by scan
before it is needed. In release 1.4 the spare flops and gates are not tested
by scan, and a fix that takes a spare flop gets a non-scan register unless
the same change stitches it into a chain.

The spare clock gates
---------------------

Each column of the spare grid has one gate, ``spare_c<column>_cg``
(``ICGx1_ASAP7_75t_R``), beside its middle cluster (row 2). It clocks the
five spare flops of its column through ``spare_c<column>_gclk`` and a small
tree of its own. Its enable is on the middle cluster's tie-low and its test
enable on ``scan_en``, so it is closed in functional mode and open in scan
shift, when its flops load 0. The spare flops have their data, scan input and
scan enable pins on their cluster's tie-low and their outputs open. The hand-off
list ``pftau_spares.csv`` includes the gates.

To use a spare flop, a change list takes the flop and its column's gate and
moves the gate's enable to the middle cluster's tie-high::

   use spare_c07_r4_dff_0
   use spare_c07_cg
   connect spare_c07_r4_dff_0 D net_of SOME_FLOP D
   connect spare_c07_cg ENA spare_c07_r2_high

``make spares-gated-eco GATED_ECO_CHANGES=FILE`` applies it to release 1.4's
routed database. The stage stops if a taken spare flop is still behind a
closed gate, and for each flop behind a gate that it opens it requires the
timer to see the clock and, where the data pin left its tie, setup at SS and
hold at FF to pass. Opening a gate costs about 0.020 mW in each run, since
its five flops clock again (rehearsal of run 015). An enable from the
function would gate all five flops of the column, so build an enable in front
of the data pin from a spare AOI21 or OAI21 instead. The spare flops are
clocked about 50 ps below their gate, later than the functional flops around
them, so a short new path into one can be tight for hold: the rehearsal's was
+8.8 ps at FF, and the cluster's spare delay cell can add more.

Release 1.5, the charged count's 2 GeV cut
==========================================

Release 1.5 is release 1.4 with one change of function, made in metal alone:
the charged count in ``tau_data[55:53]`` counts a kept track of the signal
cone only when its pT is at least 8 (2 GeV). A softer track still adds its pT
to the signal sum, and the seed counts under the same rule, so at the default
``SEED_PT_MIN`` every seed counts itself. The count is then the number of
tracks above 2 GeV in the cone, which is what the identification after the
sorter wants: soft pile-up tracks no longer lift a three-prong tau into the
four-or-more class. Releases 1.1 to 1.4 count every kept track in the cone,
and release 1.0 sends zeros. The cut is a constant of the design, not a
register, and the register map is unchanged.

Everything else is release 1.4's: cells and their places, fill, clock trees,
scan chains, ports, pins, pin order, outline, supply mesh and LEF, and the
tau word, latency and region rate. The Liberty views have release 1.1's pins.
A parent that placed release 1.4 takes release 1.5 with no change to its
floorplan or its wiring, and with new GDS and netlist. Its clock arrivals,
which are release 1.4's too, are in section Clocks. The figures are from
run 017. Run 020 signed release 1.5 off from a clean checkout by its own
target, with the RTL and testbench as delivered (release notes, Release
1.5).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.5
     - Release 1.4
     - Release 1.1
   * - Setup and hold slack, SS and FF
     - +38.4 ps, +7.1 ps
     - +38.4 ps, +7.1 ps
     - +34.5 ps, +6.7 ps
   * - Full, partial and idle standard-cell power (TT)
     - 7.489, 3.281, 0.727 mW
     - 7.485, 3.280, 0.727 mW
     - 7.307, 3.174, 0.600 mW
   * - Partial load and idle against full load
     - 43.81%, 9.71%
     - 43.82%, 9.71%
     - 43.44%, 8.21%
   * - Spares left free
     - 749 of 760
     - 760
     - none

Which release to take
---------------------

Release 1.5 is the one to take for a trigger whose identification counts
tracks above 2 GeV; release 1.4 stays the one for a trigger that wants every
track in the cone. Both have the same spares, less the eleven that release
1.5 uses.

The spares that remain
----------------------

Release 1.5 takes eleven spare gates: both NAND2, both NOR2, the AOI21, the
OAI21 and one inverter of cluster ``c07_r3`` (column 7, row 3, beside the
cone's pipeline), and one NAND2 and one NOR2 of each of ``c06_r3`` and
``c08_r3``. No spare flop or spare clock gate is used, and all ten gates stay
closed. The hand-off list ``pftau_spares.csv`` of release 1.5 has a ``state``
column, ``free`` or ``used``, read from the final DEF's connections, and the
ECO stage stops on a change list that takes a spare that is not free
("spare ... is in use already"). Around ``c07_r3`` the nearest NAND2, NOR2,
AOI21 and OAI21 are in the neighbouring clusters, and every site is still
within 17.3 um of a free spare of each type (the TIEHI, as in release 1.4);
the 20 um rule was release 1.4's and is reported, not held, after a fix.

Clocks
======

.. list-table::
   :header-rows: 1

   * - Port
     - Functional mode (``func``)
     - Shift mode (``shift``)
     - Pin
   * - ``clk``
     - 941 ps (1.0625 GHz)
     - 10 ns
     - north, x 77.1 um
   * - ``cfg_clk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns
     - north, x 72.5 um

The port budgets count from the mean arrival of each clock at the block's
registers, not from its pin. The parent must therefore feed ``clk`` earlier
than the regionizer's and the tau sorter's port registers by the block's
insertion delay, which is the mean arrival in the table below, so that both
sides see the same edge within the 30 ps setup and 8 ps hold uncertainty. The same holds for ``cfg_clk`` and the register-port
master. The Liberty views carry the tree inside their arcs, so a parent that
times the block with them sees the insertion delay as it is.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` mean arrival
     - ``clk`` port registers off the mean, at most
     - ``cfg_clk`` mean arrival
     - ``cfg_clk`` port registers off the mean, at most
     - Run
   * - SS
     - 284.9 ps
     - 9.3 ps
     - 107.1 ps
     - 7.5 ps
     - 020
   * - TT
     - 202.2 ps
     - 5.4 ps
     - 75.0 ps
     - 3.3 ps
     - 020
   * - FF
     - 156.9 ps
     - 7.5 ps
     - 57.8 ps
     - 1.3 ps
     - 020

The arrivals are release 1.5's, from the sign-off's clocks check in run 020,
the mean over the registers of each clock, and the offsets are over the
registers at the ports in functional mode. Release 1.4 has the same tree.
Releases 1.0 to 1.3 have trees of their own. Release 1.0's ``clk`` arrived at
290, 206 and 161 ps at SS, TT and FF (run 007), so a parent balanced to it
feeds ``clk`` 5.1, 3.8 and 4.1 ps too early for release 1.5, which the tau
outputs' hold margin at the parent's registers pays for. Release 1.1's and
the grade's arrivals are in section Release 1.2, and these notes do not give
release 1.3's. ``cfg_clk`` needs no relation to ``clk``.

Port budgets
============

Each neighbour drives every input with ``BUFx2_ASAP7_75t_R`` in both modes.
The external delay is the neighbour's share of the cycle, wire included, and
the block keeps the period less that delay and the 30 ps setup uncertainty.
Minimum delays are 0 throughout, counted from the same mean arrival. Timing is
signed off with 5% OCV on cells and nets.

.. list-table:: Functional mode
   :header-rows: 1
   :widths: 30 11 17 24 8

   * - Ports
     - Clock
     - External delay
     - Block's share
     - Load
   * - ``trk_valid``, ``trk_data``, ``trk_last``, ``clu_valid``,
       ``clu_data``, ``clu_last``
     - ``clk``
     - 375 ps in
     - 536 ps to the port register
     - 4 fF
   * - ``trk_ready``, ``clu_ready``
     - ``clk``
     - 375 ps out
     - 536 ps from the register
     - 4 fF
   * - ``tau_valid``, ``tau_data``, ``tau_last``
     - ``clk``
     - 470 ps out
     - 441 ps from the register
     - 4 fF
   * - ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - ``cfg_clk``
     - 4 ns in
     - 5.97 ns
     - 10 fF
   * - ``cfg_ack``, ``cfg_rdata``
     - ``cfg_clk``
     - 4 ns out
     - 5.97 ns
     - 10 fF
   * - ``scan_in``, ``scan_out``
     - none
     - 941 ps between pin and chain, no hold from ``scan_in``
     - 
     - 10 fF
   * - ``rst_n``, ``cfg_rst_n``
     - none
     - 941 ps to the first synchronizer stage, no hold
     - 
     - 
   * - ``scan_en``
     - none
     - held at 0
     - 
     - 

.. list-table:: Shift mode
   :header-rows: 1
   :widths: 30 11 17 24 8

   * - Ports
     - Clock
     - External delay
     - Block's share
     - Load
   * - ``scan_in``
     - both
     - 2.5 ns in
     - 7.47 ns
     - 10 fF
   * - ``scan_out``
     - both
     - 2.5 ns out
     - 7.47 ns
     - 10 fF
   * - Stream and register-port inputs
     - none
     - 10 ns, no hold
     - 
     - 4 fF, 10 fF
   * - Stream and register-port outputs
     - none
     - 10 ns
     - 
     - 4 fF, 10 fF
   * - ``rst_n``, ``cfg_rst_n``
     - none
     - 941 ps to the first synchronizer stage, no hold
     - 
     - 
   * - ``scan_en``
     - none
     - held at 1
     - 
     - 

A chain holds registers of one clock only, and the stitch decides which, so
every scan port is timed against both clocks in shift mode. Ports that carry
nothing in a mode are bounded like asynchronous ports, by one period of that
mode. Between the two clocks the block keeps its own bounds on the
register-port crossing, given in Plover-PFTAU specification, section
Exceptions.

No port path passes through a macro, because every macro pin is driven from a
register and every output comes straight from a register, with the ready and
valid outputs passing only an AND with the reset. The tau stream has no ready, so the
tau sorter must take a word in every cycle in which ``tau_valid`` is high, six
in a row per region.

Resets
======

``rst_n`` resets the core and ``cfg_rst_n`` the register port. Both are
active-low and asynchronous. ``rst_n`` passes a three-stage synchronizer on
``clk``, and ``cfg_rst_n`` one on ``cfg_clk`` and a second on ``clk``, so the
parent needs no synchronizer of its own. The constraints bound each reset input
to one core period (941 ps) from its pin to the first synchronizer stage, so
the parent has no timing to meet on them beyond the hold length.

At power-up the parent:

1. keeps both clocks running and ``scan_en`` at 0,
2. asserts both resets, in either order,
3. holds each low for at least 4 cycles of its own clock (3.8 ns for
   ``rst_n``, 40 ns for ``cfg_rst_n``),
4. releases them in either order.

A later reset may be of one domain alone, held for the same length with the
same conditions.

The order is free because the core performs no register access while the
register port is in reset. With P1 the first ``clk`` edge that samples
``cfg_rst_n`` low and Q1 the first that samples it high, the core performs no
register access from P4 to Q3. A core released first therefore takes stream
traffic as soon as its own reset ends, but leaves every register at its
default until the requester's first access after the port has left its reset.
A request level or request words left in the port from power-up, or from an
access that the reset cut, are never performed.

The regionizer and the tau sorter must be reset with ``rst_n`` and must restart
both input streams at a region boundary, because a core reset loses every
region in flight. A register-port reset alone leaves the core processing with
its configuration. The edges at which the block's outputs respond, and the
outcome of an access cut by either reset, are given in Plover-PFTAU interface,
section Resets.

Register port
=============

The register map, with every address, reset value, ``STATUS`` bit and the cone
table, is given in Plover-PFTAU interface, section Registers. The port is a
four-phase request and acknowledge on ``cfg_clk``. The master holds
``cfg_req`` with its write flag, address and data until ``cfg_ack`` rises, and
raises no new request until ``cfg_ack`` has fallen. The edges of the handshake
are given in Plover-PFTAU interface, section Register port.

Pins
====

The regionizer and the tau sorter share the south channel, so the three wide
buses sit on the south edge in the regionizer's order: tracks, clusters, taus.
Every bus is LSB first from the west, with its single-bit ports east of it.
The register port and the clocks enter from the north, with the scan ports.
Every signal pin is on M5. The positions below are pin centres on the frozen
die, as placed in run 007, and the pin order file delivered with the views is
the reference.

.. list-table::
   :header-rows: 1
   :widths: 18 8 26 48

   * - Group
     - Pins
     - Edge and position
     - Ports, west to east
   * - Tracks
     - 67
     - south, x 9.9 to 52.4 um
     - ``trk_data[0]`` to ``trk_data[63]``, ``trk_last``, ``trk_ready``,
       ``trk_valid``
   * - Clusters
     - 67
     - south, x 57.8 to 100.3 um
     - ``clu_data[0]`` to ``clu_data[63]``, ``clu_last``, ``clu_ready``,
       ``clu_valid``
   * - Taus
     - 66
     - south, x 110.5 to 152.9 um
     - ``tau_data[0]`` to ``tau_data[63]``, ``tau_last``, ``tau_valid``
   * - Register port
     - 44
     - north, x 4.0 to 72.5 um
     - ``cfg_addr``, ``cfg_rdata``, ``cfg_wdata``, ``cfg_ack``, ``cfg_req``,
       ``cfg_write``, ``cfg_clk``
   * - Clock and resets
     - 3
     - north, x 77.1 to 85.8 um
     - ``clk``, ``rst_n``, ``cfg_rst_n``
   * - Scan
     - 33
     - north, x 90.6 to 158.6 um
     - ``scan_in``, ``scan_out``, ``scan_en``

South pins are about 0.64 um apart.

Scan
====

The block has 16 scan chains, shifted at 10 ns on both clocks with ``scan_en``
high and every clock gate open through its test enable. Chain *k* runs from
``scan_in[k]`` to ``scan_out[k]``, and no chain mixes the two clocks.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops a chain
     - Run
   * - 0
     - ``cfg_clk``
     - 50
     - 007
   * - 1 to 7
     - ``clk``
     - 480 in release 1.0, 481 in release 1.1
     - 007, 009
   * - 8 to 15
     - ``clk``
     - 479 in release 1.0; 481 in release 1.1, 482 on chains 11 and 15
     - 007, 009

Loading the longest chain takes 480 shift cycles in release 1.0 and 482 in
release 1.1, 4.8 us. The release 1.1 ECO put each of its 25 new flops into a
chain that was short of the others, so chains 1 to 10 begin with a flop of the
cone unit, reached by a buffered scan wire from the chain's first release 1.0
flop. The parent
connects ``scan_in`` and ``scan_out`` to its test controller and drives
``scan_en`` low in functional operation and during reset. Shift mode can be
entered at any time, and after it the parent applies both resets, as at
power-up, before functional operation resumes (Plover-PFTAU interface, section
Scan). The project's scan
check shifted every chain through the final netlist of run 007 and passed.

Supply and IR drop
==================

The supply pins are vertical M9 straps, 1.6 um wide, running the core height
(y 1.07 to 80.47 um) at a 21.6 um pitch. ``VDD`` has 7 straps with the first
centred at x 11.68 um, and ``VSS`` has 8 with the first at x 9.08 um. M8
straps at 10.8 um join them to the block's mesh. The parent must connect every
strap, because the block's drop was computed with each one taken as an ideal
source.

The limit is 3% static drop per rail at the typical corner, 21 mV at 0.7 V,
and it covers the whole path from the chip's supply to the worst cell. The
block's drop, measured from its M9 pins, and the parent's drop to those pins
add, so the parent's share is what the block leaves.

.. list-table::
   :header-rows: 1

   * - Rail
     - Block's drop
     - Worst point
     - Parent's share
     - Run
   * - ``VDD``
     - 1.06% (7.4 mV)
     - tau buffer macro
     - 1.94% (13.6 mV)
     - 007
   * - ``VSS``
     - 1.02% (7.1 mV)
     - a candidate macro
     - 1.98% (13.9 mV)
     - 007

Should a later run raise the block's drop, the parent's share shrinks by the
same amount.

SRAM models
===========

The five macros are the kit's ``fakeregfile_64x64``. Its Liberty is a typical
view only, and sign-off derates it by 10% at every corner. Every timing figure
of a path through a macro is therefore an estimate, in the block's own
sign-off and in the block's Liberty views at all three corners. The port
timing does not rest on it, since no port path passes through a macro.

Each macro is taken at 2 mW for IR analysis, which is also an estimate. The
worst drop of both rails lies at a macro, so the block's drop and the parent's
share above depend on that allowance. A macro drawing more would take the
difference out of the parent's share.

The macro has no GDS, so it stays a black box in the block's and the chip's
DRC and LVS. Its shipped Verilog model has other ports, so the simulation
model is the project's own. A real memory in its place would need the block to
be timed and signed off again.

Power
=====

The testbench's full-load, partial-load and idle runs give the three power
figures for the hand-off. Each is standard-cell power at the TT corner on the
routed layout with its extracted parasitics, from the switching activity of a
zero-delay simulation of the final netlist. The activity window is 520 cycles
(ten region periods) from cycle 240, with ``clk`` at 941 ps and ``cfg_clk`` at
10 ns. The macros' power comes from their typical-only view and is an
estimate, which is not part of the ratios.

.. list-table::
   :header-rows: 1
   :widths: 14 32 12 12 10 12 8

   * - Load
     - Traffic
     - Standard cells
     - Share of full load
     - Limit
     - Macros, estimate
     - Run
   * - Full load
     - 36 full regions (24 tracks, 20 clusters), last words 52 cycles
       apart
     - 7.259 mW
     - 
     - 
     - 11.03 mW
     - 007
   * - Partial load
     - 36 regions of 6 tracks and 5 clusters, at the same spacing
     - 3.153 mW
     - 43.4%
     - 45%
     - 3.74 mW
     - 007
   * - Idle
     - clock running, no valid input, a few register reads and writes
     - 0.599 mW
     - 8.3%
     - 15%
     - 0.64 mW
     - 007

For supply planning, the sign-off's own power check gives 27.3 mW for the
whole block at TT on the full-load run (run 007). Its macro estimate is
larger (20.5 mW of the total), so that figure is the safer one for the
parent's grid.

Partial load keeps only 1.6 points of margin, because the link and cone region
gates stay open at the 52-cycle rate of the partial run.

Views
=====

``make views`` builds these views from the final layout into
``build/pftau/views``. Each Liberty view is written in a session with only its
own corner loaded, and without the neighbours' input drivers. ``make
views-check`` reads each back against the layout. The Liberty arcs carry no
OCV derate, so the parent applies its own 5% to them, as to any cell: at SS
the clock-to-output arcs lie 19 ps under the block's derated timing at the
median and 28.75 ps at worst (``tau_valid``), and within 0.5 ps of it without
derates (run 007). The files of a release, with their sizes and checksums, are
listed in Plover-PFTAU release notes, section Views.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Content
   * - GDS
     - Layout, with the macros as black boxes.
   * - LEF
     - Outline, signal pins on M5, M9 supply pins, and every layer that the
       block uses, M1 to M9, blocked over the whole die. The parent joins the
       block's supply at its M9 pins and routes nothing across it. The LEFs
       of releases 1.1, 1.2 and 1.3 are equal to release 1.0's.
   * - Liberty
     - Timing at SS, TT and FF from the clock pins, the tree included,
       estimates wherever a path meets a macro.
   * - Netlist
     - Routed netlist with scan chains stitched.
   * - SPEF
     - Parasitics of the routed block.
   * - SDC
     - One constraint file for each mode, ``func`` and ``shift``, with the
       shared constraints and the port drivers and loads.
   * - Pin order
     - Pin names, edges, positions and layers, west to east on each edge.
   * - Spare cells (release 1.3)
     - ``pftau_spares.csv``: every spare with its cell, placement origin,
       orientation and status, from the final DEF.

Limitations
===========

These are the known limits of the block as delivered, each with its reason.

.. list-table::
   :header-rows: 1
   :widths: 32 34 34

   * - Limitation
     - Reason
     - What follows
   * - Timing through the macros is an estimate at every corner.
     - The kit's macro has a typical Liberty view only, derated by 10%.
     - The slack of internal paths through a macro is uncertain. The port
       budgets are not affected.
   * - The macros' power, and with it the static drop, is an estimate.
     - Each macro is taken at 2 mW, and the worst drop lies at a macro.
     - The parent's share of the drop holds only while the macros stay
       within that allowance.
   * - The macros are black boxes in DRC and LVS.
     - The kit's macro has no layout.
     - The chip's DRC and LVS see the same black boxes.
   * - LVS extracts no devices.
     - The kit has no LVS deck, so sign-off traced the GDS's metal and vias
       to the cells' pins.
     - Connectivity is checked, device parameters are not.
   * - DRC ran on 36 of the die's 153 windows, and 17,993 markers in 13 rule
       classes that stock blocks also break were not judged (run 007).
     - The sign-off runs its deck on a sample of windows and does not judge
       the kit's known marker classes.
     - The chip's DRC covers the whole block.
   * - No antenna check.
     - The kit has no antenna rules.
     - Antenna effects are not checked at the block level.
   * - The slow and fast corners share one set of RC rules.
     - ASAP7 has one set.
     - Wire parasitics are the same at SS and FF, and only the cells differ.
   * - The IR drop is static, with ideal supplies at every M9 strap.
     - The sign-off's drop analysis is static.
     - The parent adds its own drop within its share, and dynamic drop is
       not analysed.
   * - Glitch power is left out.
     - The activity comes from a zero-delay simulation.
     - The power figures are low by the glitch share.
   * - The switching of ``scan_en`` is not timed.
     - Each mode holds ``scan_en`` at a constant, and capture with
       ``scan_en`` at 0 is timed as functional mode.
     - The test controller must let ``scan_en`` settle before the next clock
       edge, for example by changing it with the clocks stopped.
   * - Equivalence was proved only with ``scan_en`` at 0, and 24 of the
       22,541 compare points of the netlist-to-RTL check rest on 20,000
       random cycles (run 007).
     - The equivalence checks compare the functional mode, and the check
       fell back to simulation for a few state bits of the seed list.
     - The scan paths are covered by the project's shift simulation of every
       chain on the final netlist.
   * - Release 1.1 keeps three tie cells without a load.
     - The ECO removes no cell of release 1.0, and the tau SRAM's write pins
       53 to 55 left their tie cells for the count.
     - None at the ports. They add a little leakage.
   * - In release 1.1, 13 of the new scan flops sit up to 135 um from the
       chains they join.
     - Each chain took as many of the 25 new flops as it lacked, so that the
       chains stay within one flop of each other.
     - Their scan wires are buffered and meet the slew limits, and the shift
       check passes on every chain. Their shift paths keep more than 6 ns of setup slack (run 008).
   * - The RTL of releases 1.0 to 1.4 stops a simulation on the cone's seed
       copy assertion when shift mode is entered with a region in flight.
     - Their assertions are armed by a reset and do not look at
       ``scan_en``, while shift mode opens every clock gate. Release 1.5's
       RTL disarms them while ``scan_en`` is high and until the next reset.
     - A chip-level scan simulation of those releases' RTL enters shift mode
       from idle, or runs without assertions. Their netlists are not
       affected.
