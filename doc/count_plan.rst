=========================================================
Plover-PFTAU release 1.5: the charged count's 2 GeV cut
=========================================================

Release 1.5 is release 1.4 with one change of function, made in metal alone
as a fix after tape-out would be made. The charged count in ``tau_data[55:53]``
counts a kept track of the signal cone only when its pT is at least
``CHARGED_PT_MIN`` = 8 (2 GeV). A softer track still adds its pT to the signal
sum. The cut is a constant of the design, not a register. Everything else in
the tau word, the word count, the latency (``78 + C``), the region rate, the
clocks, constraints, ports, pins, outline, limits and register map stay as in
releases 1.1 to 1.4, and those releases keep building as recorded.

The change uses only spare cells of release 1.4. No cell is added, removed,
moved or resized, and only signal wires and vias on M1 to M7 change. The
figures below come from release 1.4's routed database as ``make`` rebuilds it
(run 015's netlist and DEF, rebuilt with the same checksums in run 017) and
from ``flow/count_survey.tcl``, which reads that database (``make
count-survey``).

Where the change lands
======================

The cone pipeline tags each slot read as charged by its slot number
(``read_charged``, ``cast_charged``, ``distance_charged``, ``add_charged``),
and the six lanes share the add stage's tag, so a cut on that one register
reaches all six counts alike. The pT of the candidate in the distance stage is
``distance_pt``, which the add stage copies into ``add_pt`` for the sums. We
put the cut on the next state of ``add_charged``:

.. code-block:: systemverilog

   add_charged <= distance_charged & (distance_pt >= CHARGED_PT_MIN);

``distance_pt`` moves only with a present candidate, while the tag moves every
cycle, so in a cycle without a present candidate the tag may be formed from an
older pT. The lanes read the tag only together with ``add_present``, so such a
tag is never counted. The RTL patch (``eco_count/rtl.patch``) states the cut
at exactly this register, which is the one whose data pin the change list
rewires, so ``equiv`` and ``rtl``, which compare next states register by
register, see one changed register in both designs. The same rule in each
lane's add term would give the same tau words but a different next state of
``add_charged`` and of the count flops, and both checks would fail.

The survey finds one flop of each, with no copies from synthesis, repair or
release 1.1's ECO:

.. list-table::
   :header-rows: 1
   :widths: 24 18 24 34

   * - register
     - place (um)
     - data pin
     - output
   * - ``u_cone.add_charged``
     - (126.87, 58.73)
     - NOR2 of ``distance_charged`` and the core reset
     - QN to the lanes' count terms and one hold buffer
   * - ``u_cone.distance_pt[3]`` to ``[13]``
     - 115.8 to 119.4, 55.2 to 58.2
     - from ``cast_pt``
     - QN to an inverter at x = 122 to 123 that drives ``add_pt`` (x = 139 to
       153), and to the next scan flop (bits 4, 9 and 11 through a hold
       buffer)

So every pT bit is at hand in both polarities: inverted on the flop's QN net
(which the change list names ``net_of u_cone.distance_pt[i] QN``) and true on
the data pin of its ``add_pt`` copy (``net_of u_cone.add_pt[i] D``), a net
that runs from x = 122 past the cluster at column 8 to x = 139 to 153. The
tag's present data net is named ``net_of u_cone.add_charged D``. Every net
that the change list reads is named through a pin of the start database,
never by a name that repair gave (design review, R34).

The logic
=========

``distance_pt >= 8`` is the OR of bits 3 to 13, eleven bits, and the new data
pin is that OR ANDed with the old data. The spare mix has two-input NAND2 and
NOR2, an AOI21 and an OAI21 a cluster. Eleven inputs need ten two-input
reductions and one AND, and the OAI21 does the last OR and the AND in one
cell, so nine reductions, the OAI21 and an inverter make the change, eleven
cells. Taking both polarities of the bits lets the tree alternate NAND2 and
NOR2 without inverters, and an AOI21 whose ``B`` stays on its tie-low is a
NAND2:

======================= ============================================= ===========================================
cell                    inputs                                        output
======================= ============================================= ===========================================
NAND2 (c07_r3)          ``~pt[3]``, ``~pt[4]``                        ``pt[3] | pt[4]``
NOR2 (c07_r3)           that, ``pt[5]``                               ``~(pt[3] | pt[4] | pt[5])``
NAND2 (c07_r3)          ``~pt[6]``, ``~pt[7]``                        ``pt[6] | pt[7]``
NOR2 (c07_r3)           that, ``pt[8]``                               ``~(pt[6] | pt[7] | pt[8])``
NAND2 (c06_r3)          ``~pt[9]``, ``~pt[10]``                       ``pt[9] | pt[10]``
NOR2 (c06_r3)           that, ``pt[11]``                              ``~(pt[9] | pt[10] | pt[11])``
NOR2 (c08_r3)           ``pt[12]``, ``pt[13]``                        ``~(pt[12] | pt[13])``
AOI21 (c07_r3)          ``A1``, ``A2``: bits 3 to 5 and 9 to 11;      OR of bits 3 to 5 and 9 to 11
                        ``B`` on its tie-low
NAND2 (c08_r3)          bits 6 to 8 and 12 to 13                      OR of bits 6 to 8, 12 and 13
OAI21 (c07_r3)          the two ORs, and the old data                 ``~(old data & pt >= 8)``
INV (c07_r3)            that                                          the tag's new data
======================= ============================================= ===========================================

So the change takes four NAND2, four NOR2, one AOI21, one OAI21 and one
inverter. No buffer or delay cell is planned: the longest new wire is about
16 um, which an x1 gate drives, and the hold margin is expected in hand.

Which clusters
==============

Release 1.4 has fifty clusters on a grid of 10 by 5, each holding two NAND2,
two NOR2 and one AOI21 and OAI21. The survey ranks them by distance from the
tag and from the centroid of the eleven pT flops:

=========== ================== ============= =====================
cluster     place (um)         from the tag  from the pT centroid
=========== ================== ============= =====================
``c07_r3``  (120.34, 56.56)    8.7 um        2.9 um
``c08_r3``  (136.43, 56.56)    11.7 um       19.0 um
``c06_r3``  (104.25, 56.56)    24.8 um       13.9 um
``c07_r4``  (120.34, 72.50)    20.3 um       18.8 um
``c07_r2``  (120.34, 40.63)    24.6 um       18.2 um
=========== ================== ============= =====================

``c07_r3`` stands between the pT flops and their inverters, and 5 um from the
tag, so it gives seven cells: both NAND2, both NOR2, the AOI21, the OAI21 and
one inverter. That empties four types in this one cluster. The two remaining
reductions of each kind come from its neighbours in the same row, one NAND2
and one NOR2 from each of ``c06_r3`` and ``c08_r3``, which keep one of each.
``c08_r3`` stands on the true pT nets on their way to ``add_pt``, so it takes
bits 12 and 13 and forms the second OR; ``c06_r3`` takes bits 9 and 10 from
their QN nets and bit 11 from its true net, 12 to 16 um to its east.

A fix this wide must empty a type somewhere. We empty each type in one
cluster only, and in none of its neighbours. Two emptied neighbours, or an
emptied cluster of an edge row, would leave a site about 24 um from the next
spare of that type (design review, M2); around a single emptied interior
cluster the neighbours stand 16 um away on every side. We expect the
remaining spares' worst distance for NAND2, NOR2, AOI21 and OAI21 to stay
near 18 um, against 17.3 um for release 1.4's worst type. The 20 um rule is
release 1.4's, and release 1.5 reports the figure per type with the emptied
cluster named (``make count-spread``), without a bar.

Wire and timing
===============

Estimated from cell places by Manhattan distance, the new wires add about
130 um: 40 um for the two QN and one true input of ``c06_r3`` and its output
back to ``c07_r3``, 20 um for the true inputs of ``c08_r3`` (which stand on
nets that pass it) and 16 um for its output, about 45 um inside ``c07_r3`` and
to the pT nets beside it, and 6 um from the inverter to the tag's data pin.

At SS the tag's data pin has 377.9 ps of setup slack today, on the path from
the core reset through the NOR2 of its present data. The change puts an OAI21
and an inverter behind it, about 50 ps at SS, and the new pT paths run from a
flop's QN through at most five gates and 35 um of wire, about 220 ps after the
clock against a period of 941 ps. We expect at least 300 ps of setup slack
through the spares at SS. At FF the tag's data pin has 43.7 ps of hold slack
through one NOR2; every new path adds at least two gates to it, so we expect
more than 45 ps of hold at FF. The pT flops' own paths into ``add_pt`` (at
least 19.7 ps of hold at FF, 724.8 ps of setup at SS) see one more gate input
on each net and move by a few picoseconds. The ECO stage stops on a miss at SS
or FF through the spares, and the run record gives the measured figures.

Spare flops and clock gates
===========================

No spare flop is needed. The cut is formed in the same cycle as the tag, from
a register of the same stage, so no state is added and no spare clock gate
opens. All ten spare clock gates stay on their tie-lows, and the spare gate
check must still find them closed.

What the checks see
===================

* ``frozen``: starts from release 1.4's final DEF and keeps ``ports``,
  ``pins``, ``pin_order``, ``outline``, ``placement``, ``base_layers`` and
  ``clock_tree``, and the M8 and M9 mesh. ``logic`` is not kept, since the
  function changes. The goals hold cells added, removed, resized and moved at
  0; the figure of nets rerouted is the router's.
* ``equiv``: the final netlist against release 1.5's RTL resynthesized with
  release 1.0's script, and ``rtl`` against release 1.5's RTL. Both compare
  ``add_charged``'s next state, which now holds the cut in both designs.
* Scan: no flop is taken, so the chains stay release 1.4's (481 or 482 flops
  on ``clk``, 50 on ``cfg_clk``) and the spare flops stay off them.
* The four-state check samples the control outputs, which the new logic does
  not reach. The new cells are driven from reset-cleared flops in functional
  mode; ``distance_pt`` has no reset, but it is read only behind
  ``add_present``.
* The spare gate check: all ten gates closed, five flops behind each.
* The hand-off list of spares gains a state column for release 1.5, written
  from the final DEF's connections: a spare whose inputs all rest on its
  cluster's ties and whose output drives nothing is ``free``, any other is
  ``used``. The ECO stage stops on a change list that takes a spare that is
  not free, so the next fix cannot take one of the eleven by mistake.

Specification, model and bench
===============================

The patches in ``eco_count/`` apply after those of ``eco/`` to copies of
``rtl/``, ``tb/`` and ``model/`` in release 1.5's build folder. Since the
ECO's design file and power bench read the model in place, release 1.5's
build copies ``model/`` too, and its design file, power bench and ``make
count-sizes`` name the patched copy (design review, M3). The bench checks the
count bit for bit in every run through the model, with directed cases at the
cut. Since the sign-off's mutant draw cannot be steered onto the cut, release
1.5's configuration plants the cut at 7, at 9 and as a strict comparison as
faults, each of which the bench must catch (design review, M4).

If it does not fit
==================

If the change missed setup or hold at SS or FF through the spares, the ECO
stage would stop and the miss would be recorded with its numbers. No cell is
added to make it fit: an all-layer ECO is a different release.
