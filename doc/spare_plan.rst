=====================================================
Plover-PFTAU release 1.3: spare cells and metal ECOs
=====================================================

Release 1.3 is release 1.1 with spare cells. Release 1.1 (run 009) is the
block that an integrator would tape out at 941 ps, and it has no spare gates
or flops, so a logic fix found once the base layers are frozen would need a
new layout. Release 1.3 carries clusters of tied-off spare cells over the whole
core and a scripted metal-only ECO stage that puts them to use and proves that
the base layers did not change. The function, clocks, constraints, ports,
pins, pin order, outline, supply mesh and limits stay release 1.1's, and
releases 1.0, 1.1 and 1.2 keep building as recorded.

The figures for release 1.1 below come from its routed layout as ``make``
rebuilds it (run 009's database, rebuilt unchanged in run 012). Figures for
release 1.3 come from run 013.

The mix
=======

Each cluster holds fifteen cells. Thirteen are spares and two are the ties
that hold their inputs:

============ ========================= ======= ==========================================================
role         cell                      count   kept for
============ ========================= ======= ==========================================================
``inv``      ``INVx2_ASAP7_75t_L``     2       inverting a signal, or a buffer from two
``buf``      ``BUFx2_ASAP7_75t_L``     2       a repeater on a longer new wire, or a copy of a signal
``nand2``    ``NAND2x1_ASAP7_75t_L``   2       an enable or a qualifier (AND with an inverter)
``nor2``     ``NOR2x1_ASAP7_75t_L``    2       a clear or a mask (OR with an inverter)
``aoi21``    ``AOI21x1_ASAP7_75t_L``   1       a set or hold term, and with a NAND2 a 2:1 select
``oai21``    ``OAI21x1_ASAP7_75t_L``   1       the same in the other polarity
``xor2``     ``XOR2x1_ASAP7_75t_L``    1       a polarity fix, a parity bit or an equality compare
``delay``    ``HB4xp67_ASAP7_75t_R``   1       hold on a new short path; release 1.1's ECO used this cell
``dff``      ``SDFHx1_ASAP7_75t_R``    1       a state bit, of the kind that scan stitches
``tiehi``    ``TIEHIx1_ASAP7_75t_R``   1       holds the NAND2 inputs high
``tielo``    ``TIELOx1_ASAP7_75t_R``   1       holds every other input low
============ ========================= ======= ==========================================================

A control fix most often needs an inverter, a two-input gate and a select, so
NAND2 and NOR2 come in pairs, and the AOI21 and OAI21 with a NAND2 or NOR2
make a 2:1 multiplexer in either polarity. The XOR covers compares and parity.
A multiplexer cell, wider AOIs and a second flop were left out, since the count
is capped at 2% of the placed cells.

The gates are LVT, since a fix usually lands on a path that must still meet
941 ps, and LVT switches faster than RVT at SS for a little more leakage. Inverters and buffers are x2, so that one of them can drive a
new wire of a few tens of microns, and the two-input gates are x1, the
smallest outside the layout's list of cells not to use (``*xp*`` and
``*x1p*``). The delay cell is the one release 1.1's ECO used for hold. The
flop is the RVT scan flop that synthesis and the scan swap give most
registers. No spare is SLVT, so the SLVT share (5.4% in release 1.1, against a
bar of 32%) does not rise.

Count and spread
================

Release 1.1 has 38,469 placed cells, so 1% to 2% is 385 to 769 spares. Fifty
clusters of fifteen cells make 750, or 1.95%, ties included; the 650 spares
without ties are 1.69%.

The clusters stand on a grid of 10 columns by 5 rows over the core (160.704 x
79.380 um), at a pitch of 16.07 x 15.88 um, each at the centre of its grid
cell. The farthest point of a grid cell from its centre is a corner, 8.04 +
7.94 = 15.97 um away (Manhattan), which leaves 4 um of the 20 um bar for the
spread of a cluster and for clusters that must move off a macro. A grid of 8
by 4 would reach 20 um at its exact pitch and leave nothing. Each cluster lies
along two rows, about 2.9 um of each, so no cell centre of a cluster is more
than about 1.7 um from the cluster's centre.

A grid point that falls on a macro, its 2 um halo, the soft blockage of its
pin strip, a tap cell or another cluster moves to the nearest free place, row
by row and site by site, within 20 um; the macros stand at the core's west and
east edges and in its middle, so the clusters of columns 0 and 5 in rows 0,
1, 3 and 4, and of column 9 in rows 0 and 1, move by 7.4 to 8.8 um. ``checks/spare_distance.py`` measures the result on the final
DEF: for each spare cell type, the largest Manhattan distance from the centre
of any site of any row to the centre of the nearest cell of that type. It also
counts the spares of each type against the mix, since repair could resize a
spare flop, which carries no ``dont_touch``. Run 013
measured at most 17.3 um, for the TIEHI (the worst site is at the east edge
beside the tau buffer).

Room
====

``make spares-room`` (``flow/spare_room.tcl``) measures cell area without fill
against row area in each grid cell of the spare grid:

============= ========= ======================== =======================
layout        all rows  fullest grid cell        emptiest grid cell
============= ========= ======================== =======================
release 1.1   55.0%     68.2% (column 7, row 4)  9.9% (column 0, row 4)
============= ========= ======================== =======================

The fullest grid cell has 81 um2 of free rows, and a cluster takes 1.6 um2
(78.7 um2 for all fifty). The link lanes in the west half run at 50% to 61%,
the cone lanes and the seed list in the east half at up to 68%. Every grid
cell has room for its cluster and for the legalizer to move the few cells that
stood there.

Ties, names and protection
==========================

Every cluster has its own TIEHI and TIELO; the NAND2 inputs go to the TIEHI
and all other inputs to the TIELO, so that each spare's output rests at a
known level. Outputs are left open. Names are
``spare_c<column>_r<row>_<role>_<index>`` for the spares,
``spare_c<column>_r<row>_tiehi`` and ``_tielo`` for the ties, and
``spare_c<column>_r<row>_high`` and ``_low`` for the tie nets, so that a script
and a reader find them by the prefix ``spare_``. All spares are placed FIRM,
so the legalizer and the repair steps move none of them.

The spare gates, the ties and the tie nets get ``dont_touch`` once their ties
are made, so that repair neither sizes nor buffers them. The spare flops do
not: a ``dont_touch`` flop stops the clock tree builder. The ECO stage clears
``dont_touch`` on each spare that it takes before it rewires it, and lifts the
tie net's ``dont_touch`` only while it disconnects a pin from it, since the
other spares of the cluster stay on that net.

The spare flops
===============

The spare flops are clock sinks of ``clk``'s tree and links of the scan chains
in release 1.3 itself, so that a later fix rewires only their data pin. A flop
that joined the clock later would need a new leaf buffer wherever a leaf
already drives its 32 loads, which a metal-only change cannot add, and would
move that leaf's arrival against a hold margin of +6.7 ps (run 009) that metal
cannot repair.

* Clock: ``CLK`` on the root net of ``clk``, ahead of every clock gate, so the
  tree builder balances the spares with the other free-running flops.
* Scan: each of the fifteen chains of ``clk`` takes three or four spares at
  its tail, between its last flop and the buffer of its scan output, in the
  order nearest first from the tail. The chains then hold 484 or 485 flops,
  within one flop of each other, and the ``cfg_clk`` chain keeps its 50. ``SE``
  comes from the scan enable net of the chain's last flop, and the buffer of
  the scan output moves beside the chain's last spare, so the chain does not
  run back to its old tail. No flop of the function changes its scan input,
  and no chain can end on a synchronizer. The links through the spares add
  1,000 um of scan wire between cell centres (run 013).
* Data: ``D`` on the cluster's TIELO, so each spare flop holds 0 after its
  first clock in functional mode and shifts like any other flop in scan.
* Gating: the fifty spare flops are ungated, so the share of flops behind
  clock gates falls from 99.0% (7,197 of 7,267) to 98.4% (7,197 of 7,317),
  over the bar of 90%. Their clock pins add to idle power; the run record
  gives the figure.
* Equivalence: with ``scan_en`` held at 0, a spare flop's output reaches only
  the scan input of the next flop in its chain or the scan output, which both
  checks leave out, so the spare flops are unobservable registers. The
  equivalence of the final netlist with release 1.1's RTL and with its
  resynthesized netlist is checked with them in place.

How they go in
==============

Release 1.3's layout starts from release 1.1's routed database. Its fill, its
wires, the 740 buffers of its clock trees and the 2,023 hold buffers (cells
named ``hold*`` and ``eco_hold*``) are taken out, and every other cell stays
where it stood. That placement stands in for the global placement of a new
layout. The spare clusters are placed FIRM on their grid, the spare flops are
joined to ``clk`` and to the chain tails, and the legalizer moves the cells
that stood where the clusters went. Release 1.1's settings then build new
clock trees, repair timing, route and fill, as for every other layout of the
project, with one setting of release 1.3's own (``flow/settings_spares.tcl``):
repair keeps the logic, so it may only size cells and add or remove buffers,
never swap pins or rebuild cones. That is an option of the router's own, read
from a hook (``tools/``); without it the first layout came out with 215
registers whose data cones repair had rebuilt.

A new global placement of release 1.1's netlist was not chosen. It would
restitch every chain and rebuild cones, so the logic item of the frozen check
would fail for reasons other than the spares. Starting from release 1.1's own
placement keeps its logic, its chain order and its timing. A placement ECO on
release 1.1's routed database was not chosen either, because the spare flops
would then join a built tree, which is the hold risk described above.

The sign-off configuration ``signoff/pftau_spares.toml`` includes release
1.1's locked limits and takes release 1.1's routed layout as its start, keeping
its ports, pins, pin order, outline and logic, and the wires of M8 and M9 (the
supply mesh). ``except`` lists ``spare_*`` and ``scan_out*``. The scan outputs
are there because the chain tails moved: with ``spare_*`` alone, the logic item
failed on exactly the fifteen scan outputs of the core chains, each now driven
through a spare flop ("scan_out[10] (its logic differs from
spare_c00_r0_dff_0.QN on)" and 14 more, run 013), and on nothing else.
Release 1.3's abstract LEF must equal release 1.1's.

What they cost
==============

The run record gives release 1.3's figures beside release 1.1's: setup and
hold, the three power figures, gating, SLVT share, static drop, cells added,
and the placement density in each grid cell. The spares add 78.7 um2 of cells
(1.3% of release 1.1's 6,036 um2) and their leakage; their outputs never
switch in functional mode, so they add no dynamic power except on the spare
flops' clock pins.

The metal-only ECO stage
========================

``make spares-eco`` runs ``flow/spare_eco.tcl`` on release 1.3's routed
database with a change list, and writes a new final database, DEF, GDS,
netlist and parasitics in its own folder. A change list has one command a line:

======================== ==============================================================
command                  effect
======================== ==============================================================
``use SPARE``            takes a spare cell (not a tie) and clears its ``dont_touch``
``net NAME``             makes a new net
``connect CELL PIN NET`` moves a pin from its net to NET
======================== ==============================================================

A connection may name the net that a pin has in release 1.3
(``net_of CELL PIN``), so that a list does not depend on the names that
repair gave to nets. The stage records every cell's master, place,
orientation and status, applies the list, and stops if any of these changed.
It also stops if a changed net is left with other than one driver, or without
a load (a tie's net excepted). Only the nets whose pins changed lose their
wires. The router then routes them incrementally, leaving every cell where it
stands and the fill in place, and the stage checks the cells again after
routing. Nothing is repaired: a metal-only change cannot repair the timing
that it spends, so a change is chosen on paths with slack in hand, and the
stage stops if setup or hold through the spares that it took misses at SS or
FF. The router may move neighbouring wires to make room, and the frozen check
counts the nets that it rerouted.

Its sign-off configuration, ``signoff/pftau_spares_eco.toml``, starts from
release 1.3's final DEF and keeps ``base_layers`` (the same cells in the same
places, fill too), pins, pin order and outline, and the supply mesh on M8 and
M9.

The rehearsal
=============

The rehearsal keeps the function, so that equivalence with release 1.1's RTL
still holds. ``flow/spare_pick.tcl`` writes its change list
(``spares/rehearsal.eco``) from release 1.3's routed layout. It takes the
cluster of the fullest grid cell by ``make spares-room`` (column 7, row 4,
70.4% in release 1.3, in the seed list) and the flop data pin nearest to it,
within 12 um, that has at least 80 ps of setup slack at SS and 15 ps of hold
slack at FF: 60 ps, plus the delay of two gates and their wires. Synchronizer
stages stay out, since their data pins are not timed. The change:

* a spare inverter takes the data pin's net on its input;
* a spare NAND2, whose second input stays on the TIEHI, takes the inverter's
  output, so it inverts again;
* the NAND2's output drives the flop's data pin, so the flop sees the same
  value two gates later;
* the same cluster's spare flop takes the data pin's old net on its own data
  pin, which rehearses a spare flop's data rewire. Its output only shifts in
  scan, so the function does not change.

The rehearsal is not a release. ``make signoff-spares-eco`` rebuilds and
signs it off, proves its netlist equal to release 1.1's RTL, and shifts its
scan chains.

What stays open
===============

* A fix that needs a flop on ``cfg_clk``, a reset flop or a flop behind a
  clock gate has no spare of its kind. The spare flops are free-running on
  ``clk`` without reset; a fix that needs an enable builds it from a spare
  AOI21 or OAI21 in front of the data pin.
* A spare flop used by a fix keeps its place in the scan chain, so scan
  patterns change with it.
* A fix with a short new path can miss hold, and metal cannot add delay except
  through the spare delay cell of its cluster.
* The router reroutes nets beside the changed ones when it needs their tracks,
  so a metal-only change may touch more wires than its own.

Release 1.4: the spare flops behind spare clock gates
=====================================================

Release 1.3's fifty spare flops are free-running sinks of ``clk`` spread over
the die. Against release 1.1 (run 014's figures) release 1.3 adds 0.34 mW of
full-load, 0.26 mW of partial-load and 0.26 mW of idle standard-cell power
(clock power 2.726 against 2.496 mW), so partial load stands at 44.87%, 0.13
points under its 45% bar, and idle at 11.25% of full load. Any fix that adds
activity could then fail the partial-load bar. Release 1.4 puts the spare
flops behind spare clock gates (clock-gating cells, as distinct from the spare
logic gates of the mix) that are closed in functional mode, so that opening
one for a fix is a metal-only change. Function, clocks, constraints, pins,
outline, limits, the mix of release 1.3 and its spread rule stay as they are.
The decisions below were made from release 1.3's records and from the probes
of run 015 on release 1.3's routed database.

What a closed gate does to timing and scan (probes)
---------------------------------------------------

A spare clock gate was added to release 1.3's routed database, its ``CLK`` on
the root net of ``clk``, its ``ENA`` on a cluster's tie-low, its ``SE`` on
the scan enable, with the spare flops moved onto its output:

* The flow's timer, with ``scan_en`` at 0, propagates no clock through a gate
  whose enable is on a tie-low: the flops behind it are unclocked registers,
  which the flow's constraint stop would end the layout on. With the enable on
  a tie-high, or with ``scan_en`` free or at 1, the flops are clocked and
  their paths timed. So the flow's stop exempts a register whose clock comes
  from a gate whose enable is on a tie-low, and nothing else, and a gate that
  is opened by a tie-high is timed by the flow (the ECO stage relies on this).
* The sign-off's timer, in an early run and in a whole run of ``clocks`` and
  ``constrained``, with all fifty spare flops at the tails of the chains behind
  one closed gate: ``clocks`` passed, and ``constrained`` failed in both
  modes on the fifteen scan outputs of the core chains ("15 endpoints are
  unconstrained: scan_out[10] ..." in ``func`` and in ``shift``, and "15
  outputs have no set_output_delay" in ``func``). With one spare flop gated in
  the middle of its chain, the next spare flop's scan input failed in the same
  way. In functional mode this is true of the layout: a register that no
  clock reaches launches no timed path, so whatever follows it in a chain is
  untimed. In shift mode the sign-off's timer does not pass the clock through
  a gate whose ``SE`` is held at 1 while its enable is on a tie-low, although
  the gate is open; that is the timer's, but the functional finding alone
  rules the design out. With the enable on a tie-high (an opened gate) the
  same run passed ``constrained``.

So a spare flop behind a closed gate cannot be a link of a scan chain, and
release 1.4's spare flops leave the chains. This departs from release 1.3,
whose spare flops shift, and from the first plan for this release, which
kept them shifting.

* The chains are release 1.1's again, with their ports, order and lengths
  (sixteen chains, fifteen on ``clk`` within one flop of each other and one
  of 50 on ``cfg_clk``), and the scan outputs are driven as in release
  1.1. ``scan_out*`` therefore leaves the frozen check's
  ``except``.
* Each spare flop has ``D``, ``SI`` and ``SE`` on its cluster's tie-low and
  ``QN`` open. It has no timed path while its gate is closed, and none that a
  skew or hold margin depends on.
* The project's scan check requires every scan flop to be on a chain. It now
  takes a list of cells that may stay off the chains, the spare flops by name,
  each only with ``SI`` and ``SE`` on a tie-low; any other scan flop off a
  chain still fails. The check therefore does not pass unchanged; it gains
  this one option, with a bad case in CI.
* A fix that takes a spare flop gets a non-scan register unless the same
  change also stitches it into a chain, which is metal-only but lengthens that
  chain by one and changes its patterns (release 1.3's fix also changed them).
  A non-scan register in the function is an unknown for capture patterns
  until the tester loads it through the function, and the scan check fails a
  listed spare flop whose output drives anything while it is off the chains,
  so such a fix must stitch it or extend the list with a reason.
* The fifty spare flops and the ten gates are not tested by scan in release
  1.4, where release 1.3 shifted its spare flops. A defective spare is found
  only when a fix uses it.

The spare clock gates
---------------------

* Cell: ``ICGx1_ASAP7_75t_R``, the cell of the functional gates
  (``pftau_clock_gate``), so that the tree builder, the gating share, the
  power check and the scan models treat the spare gates as they treat those.
  The other clock gates of the kit (x2 to x8, DC) drive more than five flops
  need and are larger.
* Count: ten, one for each column of the spare grid, each clocking that
  column's five spare flops. The trade is cells against the cost of opening a
  gate, since every flop behind an opened gate clocks again. Release 1.3's
  0.26 mW for fifty free-running flops with their tree branches is about
  5.2 uW a flop, so opening a gate of five costs about 0.026 mW in each of the
  three runs, and a gate of ten (five gates, one for two columns) about
  0.052 mW. A gate for each flop would need fifty cells, which the 2% bar
  does not allow (19 cells over release 1.3's 750).
* Place: each gate is placed FIRM beside its column's middle cluster (row 2),
  by the same row and site search as the clusters, and legalization moves
  the cells that stood there. Release 1.1's tree has leaf buffers over the
  whole core, so the branch from the nearest leaf to a gate is short wherever
  the gate stands, since flops fill the core and the tree is built anew
  over them as release 1.3's was; from the middle of its column the gated
  net reaches its five flops within about half the core's height, where
  from the tree's root it would cross half the core.
* Tree: the gates carry no ``dont_touch``, so the tree builder sees them as
  it sees the functional gates, with each gate's ``CLK`` a sink of ``clk``'s
  tree. In the first build of run 015 the builder also balanced the gated
  branches below them against the rest, and padded the functional branches
  to the spare flops' later arrival: 688 leaf buffers against release 1.3's
  601, a latency of 309 to 343 ps against 297 to 320, and 0.26 mW more idle
  power than release 1.1. The flops behind closed gates therefore leave the
  builder's view while it builds the main trees, and each gated net then
  gets a small tree of its own (one buffer, a slew of at most 30 ps at SS),
  which nothing balances: 599 leaf buffers and a latency of 299 to 324 ps.
  While its gate is closed the flow's timer sees no clock at a spare flop, so
  neither hold repair nor skew reports look at it, and a later fix meets its
  arrival as it is: about 50 ps below the gate, later than the functional
  flops around it. The ECO stage times the new paths at the flop and stops on
  a miss, and the cluster's spare delay cell can pay for hold. Hold at FF is
  judged on the result against release 1.1's +6.7 ps (release 1.3: +7.5 ps).
* Enables: ``ENA`` on the tie-low of the column's middle cluster, which also
  holds that cluster's spare inputs, and nothing else, with no reset term. A
  closed gate is one whose enable net has a tie-low for its only driver.
  ``SE`` follows the scan enable, so in shift mode the gate opens and its
  flops load 0 from their data pins, which leaves them at a known value after
  any scan load.
* Ties: the gates share their middle cluster's TIELO and need no ties of
  their own. The cells are release 1.3's 750 (1.95% of 38,469) and ten gates:
  760, or 1.98%, within the 769 that 2% allows; the mix does not give way.
* Names: ``spare_c<column>_cg`` for a gate and ``spare_c<column>_gclk`` for
  its output net, under the prefix ``spare_`` so that the hand-off list and
  the ECO stage find them, and with a role of their own (``cg``). The distance
  check leaves the gates out of the 20 um rule and out of the mix's count,
  and counts them beside it.
* Protection: the placement script gives ``dont_touch`` to every spare role
  but the flops and now the gates. The tie nets keep theirs.
* Four-state: a spare flop whose gate never opens holds an unknown value in
  four-state simulation. Its output is open, so the value reaches nothing;
  the four-state check samples the block's control outputs only and does not
  see these flops.
* Gating share: with every spare flop behind a spare gate, 7,247 of the
  7,317 flops are behind clock gates (99.04%), at least release 1.1's 99.0%.
* Equivalence: the spare flops and gates drive nothing, so equivalence with
  release 1.1's RTL holds with them in place.
* Frozen check: started from release 1.1's routed layout, keeping ports,
  pins, pin order, outline, logic and the M8/M9 mesh, with ``except`` naming
  ``spare_*`` only.
* Register-port domain: no spare flop on ``cfg_clk`` in this release. The
  port holds 50 registers in the west of the core, written by software; a fix
  there can usually be made in the logic behind a register with spare gates,
  and a ``cfg_clk`` spare flop would need a gate of its own on that clock's
  tree and count against the nine cells left under the 2% bar. It stays
  listed as open.

Opening a gate in the ECO stage
-------------------------------

Moving a gate's ``ENA`` from its tie-low to the cluster's tie-high (``connect
spare_c07_cg ENA spare_c07_r2_high``), or to a net of the function that is
not a reset, is a metal-only change in the change-list language of release
1.3's stage. A gate opened to a function net would gate all five flops of
its column with that net, so a fix opens a gate with the tie-high and builds
any enable it needs from a spare AOI21 or OAI21 in front of the flop's data
pin; where an enable from the function is used, the stage times the gate's
own enable check at SS and FF and stops on a miss. The stage stops if a spare flop that the change takes (any of its
pins moved off a tie) sits behind a gate whose enable is still on a tie-low.
For each flop behind a gate that it opens, it reports the clock's arrival at
SS and FF and, where the flop's data pin is off its tie, the setup path at SS
and the hold path at FF ending there; if the flow's timer shows no such path,
the stage stops. The rehearsal of release 1.4 takes two spare logic cells of
the fullest grid cell's cluster, as release 1.3's did, rewires that
cluster's spare flop, and opens its column's gate; its own sign-off times the
result, and its record gives the three power figures with the gate open. The
taken spare flop's output stays open, so the rehearsal shows that the opened
gate clocks it and that its data pin is timed, not that its value is used.

Measures
--------

The spares' own power is summed from per-instance power on the full, partial
and idle runs' activity: the spare cells, the spare gates, the ties, and the
clock-tree cells that drive only spare gates or spare flops. It is to be at
most 0.05 mW in each run; release 1.3's is measured the same way beside it.
A closed gate's clock pin still switches every cycle, so the ten gates are
the larger part of what remains. The activity comes from the simulation of
the final netlist, which also gives the gated nets their (zero) activity.
The block's figures, setup and hold, gating share, counts, spread and LEF are
compared with releases 1.1 and 1.3 in the run record.

The first fix
-------------

Release 1.5 is the first release that puts spares to use in the function: the
charged count's 2 GeV cut takes eleven spare gates of release 1.4 from three
clusters, by new wires only. Its plan (Plover-PFTAU release 1.5: the charged
count's 2 GeV cut) gives the cells and clusters. From release 1.5 the hand-off
list gives each spare's state, free or used, read from the final DEF's
connections, and the ECO stage stops on a change list that takes a spare that
is not free. The 20 um reach is this plan's rule for a layout with every
spare free; after a fix the remaining spares' worst distance per type is
reported without a bar, with the clusters that a type was emptied in named.
