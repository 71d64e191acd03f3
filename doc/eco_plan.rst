==========================================================
Plover-PFTAU release 1.1: plan of the charged-count ECO
==========================================================

Release 1.1 adds one field to the tau word and is made as a functional ECO on
the routed layout of release 1.0. This plan says where the field is formed,
how it is clocked and reset, which flops and scan links it adds and where its
cells go. The RTL change is the patch ``eco/rtl.patch`` against release 1.0's
``pftau_cone``; no other RTL file changes.

The field
=========

``tau_data[55:53]`` holds the number of charged candidates whose squared
distance to the seed is at or below the seed's radius, the seed itself
included, saturated at 7. A word without a seed stays all zeros and bits
[63:56] stay zero. Release 1.0 sends zeros in [55:53]. Ports, registers,
latency (``78 + C``) and the region rate (candidates + 8 cycles) do not
change.

A charged candidate is a kept track. Tracks sit in slots 0 to ``TRACKS - 1``
of the candidate SRAM and clusters in slots ``TRACKS`` and up, so a candidate
is charged exactly when its slot number is below ``TRACKS`` (24, which does
not depend on ``CLUSTERS``). The seed is a kept track with ``d = 0``, which is
never above its radius, so it is counted once, in its own slot.

Where the count is formed
=========================

Slot tag
--------

The cone reads slot ``read_slot`` in the cycle in which ``reading`` is high,
and the slot's present bit reaches the lanes three cycles later as
``add_present``, beside ``add_first`` and ``add_last``. The patch adds one
more bit to that pipeline, on the cone's region clock and with the same
synchronous reset as its neighbours:

==================== ====================================== =====
Register             Next value                             Reset
==================== ====================================== =====
``read_charged``     ``reading & (read_slot < TRACKS)``     0
``cast_charged``     ``read_charged``                       0
``distance_charged`` ``cast_charged``                       0
``add_charged``      ``distance_charged``                   0
==================== ====================================== =====

``add_charged`` is high in the cycle in which the lanes see a charged slot,
present or not. It is always used together with ``add_present``.

Lane count
----------

Each of the six lanes gets a 3-bit register ``charged``:

* ``charged_add = add_present & add_charged & in_signal``, where ``in_signal``
  is the lane's window bit for the candidate, ``d <= radius``.
* On ``add_first`` (slot 0) the register loads ``charged_add`` (0 or 1).
* Otherwise it adds 1 when ``charged_add`` is high and it is below 7, and
  holds at 7.

The register sits behind the lane's existing sum gate ``u_sum_gate``, whose
enable is ``valid & (add_first | (add_present & (in_signal | in_iso)))``.
Every cycle in which the count can change (``add_first``, or a present
candidate inside the signal window) opens that gate, so the count needs no
gate of its own and adds no clock-gate cell. In a lane without a valid seed
the gate never opens; the count then holds, and it is never read, because
the word of such a lane is all zeros.

The count has no reset, like the signal and isolation sums beside it: it is
loaded on the first slot of every region before any word can use it, and a
core reset clears the pipeline, so no word leaves until a new region has
passed slot 0 again.

Tau word
--------

The word register ``tau_word`` of the tau builder grows from 53 to 56 bits.
Its new bits [55:53] take the count of lane ``emit_lane`` when that lane is
valid and zero otherwise, in the same ``word_clk`` cycle and under the same
condition as the other 53 bits, so a word without a seed stays all zeros.

The word passes through the tau SRAM unchanged. The SRAM is 64 bits wide and
release 1.0 already writes all 64 bits, with [63:53] tied low. The output
register ``u_tau_out.tau_data`` already takes all 64 bits from the SRAM, and
its bits [55:53] already exist in release 1.0 (they carry the SRAM's zeros).
So the only change on that side is that the SRAM's write data pins 53 to 55
leave the tie net and take ``tau_word[55:53]``.

Flops, scan and clock
=====================

The patch adds 25 flops, all in ``u_cone`` and all on the ``clk`` tree:

* 4 slot-tag flops on the cone's region clock;
* 18 count flops, 3 in each lane, each on its lane's sum clock;
* 3 word flops ``tau_word[55:53]`` on the builder's word clock.

Each new flop is a scan flop (``SDFH``, the twin that the flow's scan swap
uses). The stitch cut the 15 core chains to 479 and 480 flops, and the scan
check holds the chains of one clock within one flop of each other, so each
core chain takes as many new flops as it lacks: one or two, to 481 and 482. A
chain near the cone lanes takes its new flop just ahead of its flop nearest to
the new one. A chain more than 40 um away takes it at its head, after the
scan input's delay cells and a new buffer beside the old head, so that the
long wires belong to the scan input and to the new flop, never to a
functional net of release 1.0. No new flop goes at
the end of a chain, so the ``scan_out`` paths and the rule that no chain ends
on a synchronizer's first stage stay as they are, and the ``cfg_clk`` chain is
untouched.

Each new flop's clock pin joins the leaf of its clock gate's tree nearest to
it. The leaves of the lane sum gates already drive 32 flops, the fanout limit,
so each of them gets a twin of its leaf buffer, on the same input and beside
it, for the three count flops. These six buffers are the only clock cells
that the ECO adds, and no clock cell moves.

Where the cells go
==================

The ECO synthesizes the patched RTL with the release's synthesis script,
which keeps every register under its own name. It then copies the fan-in
cone of each new register, and of the three SRAM pins, from that netlist into
the routed database of release 1.0: every gate between a new register (or
SRAM pin) and the existing registers, ports and macro outputs that feed it.
Existing registers are matched by name, so a copied gate connects to the same
register output in the layout, or to a copy of it behind the layout's buffers
and inverter pairs. A register output that feeds three or more new loads, or
whose copies all lie on paths with less than 60 ps of setup slack, feeds them
through one new buffer placed at its nearest pin, so that a critical net of
release 1.0 gains a single short load. Gates that the two netlists share are
copied rather than reused, so no existing cell changes its connections,
except:

* the three SRAM write-data pins, moved from their tie cells to the new word
  bits;
* the scan input of each flop that a new flop is inserted ahead of;
* the clock leaf nets, which gain the new sinks, and the inputs of the lane
  sum leaves, which gain the twin buffers.

The three tie cells of the SRAM pins [55:53] are left in place without a load,
because the ECO removes no cell of the start layout.

Each new cell is placed in free sites near the cells its nets reach (the cone
lanes in the east half for the lane counts, the broadcast and pipeline region
for the slot tag, the tau builder next to the tau SRAM for the word bits), by
the detailed placer with every cell of the start database locked. Filler
cells within 6 um and four rows of a new cell give way and are filled again
afterwards. No start cell moves or is removed. The changed and new nets are
then routed incrementally, and the database, DEF and GDS of the ECO are
written. The outline, pins, pin order, macros and the power
grid (M8 and M9 straps) are not touched.

Timing
======

The count's path is one window bit, two pipeline bits, a 3-bit incrementer
with a saturation test and a load mux, all from registers of the same lane;
the word's path is a 6-way select of 3 bits, like the 53 bits beside it.
Both are far shorter than the lane's 16-bit saturating adder, which meets
timing with margin in release 1.0. The risks are hold, on the flop-to-flop
paths of the slot tag, the scan links and the SRAM's write-data pins, which
need about 50 ps of hold, and slew on the long scan links to the far chains.
After the first route the ECO extracts the layout, buffers the nets that miss
a slew or load limit and adds delay cells where hold is missed, then places
and routes those cells in a second incremental round.

Cases to work through
=====================

* Seed counted once: the seed's own slot has ``d = 0``; no other slot is the
  seed.
* Eight or more charged candidates in one cone: the count stops at 7.
* A neutral candidate inside a cone: its slot is ``TRACKS`` or above, so
  ``add_charged`` is low and it adds only pT.
* A word without a seed: all 56 bits zero, from the same condition as today.
* Regions back to back: a lane reloads on the next region's slot 0, three
  cycles after its seed copy, exactly as its sums do.
* A core reset in mid-region: the slot tag is cleared with the pipeline.
* ``CLUSTERS`` at 12 and 16: ``TRACKS`` and the slot test are unchanged; only
  the number of neutral slots changes.

Verification
============

* Model: the reference model computes the count; the 1.0 bench keeps the
  1.0 word. A bench patch ``eco/tb.patch`` compares the 1.1 word bit for bit
  in every run and adds cases with 1, 3, 7 and 8 or more charged candidates
  in a cone, lanes without a seed (0) and a neutral candidate inside a cone.
* Mutants, coverage and ``make sizes`` run on the patched RTL and bench.
* Equivalence proves the ECO's netlist equal to the resynthesized patched
  RTL; the sign-off compares it with the patched RTL too.
* Scan shift runs through every chain of the ECO's layout, and the
  four-state check on its netlist.
