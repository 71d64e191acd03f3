==============================================================
Plover-PFTAU release 1.2: closing plan of the 1.2 GHz grade
==============================================================

Release 1.2 is a faster grade of release 1.1: the same function, ports, pins,
pin order, outline, macros and cycle counts, with the core clock at 833 ps
(1.2 GHz) at SS, 0.63 V, 100 C. It is a new layout from synthesis to GDS on
release 1.1's floorplan, not an ECO. This plan lists what fails at 833 ps on
release 1.1's layout, names the cause of each class of failing paths from the
timing report, and gives the fix planned for each, with its reason.

The grade's limits are release 1.1's where the clock does not enter them: the
stream budgets keep their share of the cycle (332 ps for tracks and clusters,
416 ps for taus), each macro is taken at 2.3 mW, and the SLVT cap (32% of
cells), the idle (15%) and partial-load (45%) power ratios, gating (90% of
flops), static drop (3% a rail), the cell ceiling, the die area and the cycle
goals are unchanged.

What stays and what is the grade's own
======================================

* Function: release 1.1's RTL, ``rtl/`` with ``eco/rtl.patch``, unchanged.
  The bench is release 1.1's (``tb/`` with ``eco/tb.patch``) and the model is
  ``model/pftau_model.sv``.
* Floorplan: outline (die 162.864 x 81.540 um), pins and pin order, the five
  register files' places and the power grid come from the release's
  floorplan script and settings unchanged, so the grade's abstract equals
  release 1.1's.
* The grade's own: constraints (``constraints/pftau_1200_*.sdc``: the
  release's with the 833 ps period, the stream budgets and the one-period
  bounds of the resets, handshake levels and scan ports at 833 ps), the
  synthesized netlist, placement, clock trees, scan stitching, routing and
  the final ECO stage, in ``build/pftau_1200``. Layout settings of its own go
  in ``flow/settings_1200.tcl``, read after the release's.

Release 1.1 at 833 ps
=====================

Release 1.1's routed layout (run 009) was timed with the grade's functional
constraints at SS with the sign-off's extracted parasitics (``make
path-classes`` on a copy of the layout, ``flow/path_classes.tcl``), one path
an endpoint. Of 15,430 timed endpoints, 1,301 fail, worst -73.9 ps:

================ ========= ========== ========== ===================================================
Class            failing   endpoints  worst ps   worst path
================ ========= ========== ========== ===================================================
sort key             479        960      -73.9   ``u_link.g_stage1[15].phi_q`` -> ``g_stage2[15].key_q``
bank to distance      88        199      -73.4   ``u_link.g_bank[3].phi_q`` -> ``g_stage1[3].phi_q``
cone add              56        153      -69.4   ``u_cone.add_present`` -> ``g_lane[5].signal``
seed finder          283      2,137      -66.8   ``u_seed.cut_phi[1]`` -> ``u_seed.remaining[1]``
other                107     10,497      -63.9   ``u_link.config_win_hi`` -> ``u_link.hi_lower[15]``
pair to distance     242        377      -61.6   ``u_link.pair_eta[1]`` -> ``g_stage1[17].eta_q``
candidate read        13         68      -48.1   ``u_cone.cast_phi[0]`` -> ``g_lane[0].phi_offset``
accumulator           33        560      -35.6   ``u_link.s4_pt[0]`` -> ``g_accumulator[2].sum_q``
output ports           0        101       +2.2   ``u_core_rst_sync.stage[2]`` -> ``tau_valid``
gate enables           0        252      +23.9   ``u_link.clu_count`` -> ``g_stage2[4].u_gate`` enable
input ports            0        131      +47.7   ``trk_valid`` -> ``u_trk_buf.write_bank``
================ ========= ========== ========== ===================================================

"Other" holds 84 failing endpoints inside the cone lanes (offsets into the
window bits) and 23 in the link's configuration compares.

The script times a port path against the clock arrival of one register near
the mean, taken early and with reconvergence pessimism, while the sign-off
counts the budget from the registers' mean arrival. On the same layout at
941 ps the script gives ``tau_valid`` +56.2 ps and the sign-off +97.2 ps, so
its port rows are about 41 ps pessimistic, and the sign-off's port items
decide. By the sign-off's measure ``tau_valid`` keeps about +43 ps at 833 ps.

Causes, from the report
=======================

Every failing class but the output port is a datapath of adders, and the
report shows the same pattern on each worst path:

* Carry chains. The sort key runs an AO32 and then seven full adders
  (``FAx1``) in series, 447 to 938 ps, before the key's compare and select;
  the track pair and the cluster bank into the distance lanes run nine and
  ten full adders; the candidate read into the cone lanes runs eight; the
  accumulator merge five after an adder and three levels of AO/OA. Synthesis
  built these adders at 941 ps, where it reported the clock as loose (some
  215 ps to spare in a build for speed) and traded the spare time for area,
  so the adders came out as narrow carry chains.
* Threshold voltages. Synthesis was offered RVT and LVT only; the full adders
  on the worst paths are ``FAx1`` in RVT and LVT. The layout's 5.4% SLVT
  cells came from repair alone, against a cap of 32%.
* Start flops. The sort key starts at an ``SDFHx1`` whose QN drives eight
  loads (130 ps clock to output at SS); the accumulator merge starts at one
  with a buffer of fanout 17.
* Clock tree. On the sort key's worst path the launch clock arrives at
  317 ps late and the capture at 262 ps early, and reconvergence pessimism
  gives back 27 ps. Undoing the 5% derates, the launch branch is about
  26 ps later than the capture branch, and only about 2 ps of the remaining
  28 ps is on-chip variation on the unshared branches. The loss is skew
  between lane clock branches, the same at 833 as at 941 ps.
* Output port. ``tau_valid`` is forced low from the core reset
  synchronizer's last stage through two buffers of fanout 12 and 10 and a
  NOR, 262 ps from the flop to the port. The block's share of the tau cycle
  falls from 441 to 387 ps (the period less the 416 ps budget and 30 ps of
  uncertainty), and the path keeps a margin at 833 ps.
* Clock-gate enables and input ports pass with 24 and 50 ps to spare at
  833 ps; they are watched, not changed.

Fixes planned
=============

F1. Synthesis at the grade's clock, with every threshold voltage.
   Synthesis builds each sum and compare by the time it has: small where
   there is time, wide where there is none. Synthesizing against the grade's
   constraints (833 ps, 332 and 416 ps budgets) gives it no spare time to
   trade, so the carry networks of the sort key, distance, cone and
   accumulator datapaths come out wider. SLVT is offered beside RVT and LVT
   (``GRADE_VTS``), so that synthesis can use the fast cells where a path
   needs them instead of widening logic everywhere. Two syntheses of the
   grade's netlist were compared, each estimated with its layout estimate:
   RVT and LVT only gave 36,279 cells, 5,291 um2 (5.7% more than release
   1.1's 5,007 um2) and met 833 ps with 0 ps to spare; RVT, LVT and SLVT gave
   33,797 cells, 5,053 um2 (0.9% more), 9.9% SLVT, and met it with 3 ps to
   spare. The second is chosen: it costs the least area on the frozen
   outline (52.9% utilization at the floorplan, with scan flops, against
   release 1.0's 52.3%) and leaves more than two thirds of the SLVT cap.

F2. Threshold voltage by slack, within the cap. Repair after the tree, on
   the global routes and in the final ECO stage may take SLVT, as in the
   release. The SLVT share is measured on the routed layout; a swap of cells
   back to LVT or RVT where slack allows is the fix if the share nears the
   cap, and a swap to SLVT on the worst paths is the fix if setup misses by a
   few picoseconds after routing, as a scripted ECO stage on the routed
   database. A swap to a faster cell also shortens every hold path through
   it (1 to 2 ps a stage from LVT to SLVT at FF, 3 to 6 ps from RVT), so the
   stage times hold at FF after the swap and repairs what it breaks with
   delay cells, as the final stage does after its setup repair.

F3. Sizing. The start flops of the sort key and accumulator merge and the
   loads on their outputs are left to the flow's repair after the tree and
   on the global routes, which sizes and buffers by slack, with the release's
   setup margin of 10 ps.

F4. Placement. The release's timing-driven, routability-driven global
   placement at a density of 0.60 is kept. No region or fence is planned for
   the link and cone: the worst paths of every class stay inside one unit,
   and fences on ASAP7 leave clock and repair buffers outside them.

F5. Clock tree. The release's builder settings are kept: LVT buffers of the
   x12 class, root ``BUFx16f``, skew bound 25 ps, slew bound 60 ps, the
   region clock gates where the RTL puts them. No useful skew is planned:
   the failing paths spread over every lane of the link, cone and seed, so
   no one stage boundary can borrow time. Faster tree buffers are not
   planned either. After reconvergence pessimism they would save well under
   a picosecond of derate, and they would move the registers' mean clock
   arrival, from which a parent that placed release 1.1 feeds ``clk`` and
   counts the stream budgets. The grade's mean arrival at SS and FF is
   measured and published beside release 1.1's. If the skew between lane
   branches decides the last picoseconds, the fix is a tighter skew bound
   on the stage 1 and stage 2 lane gates' branches.

F6. Output port. The reset forcing of ``tau_valid`` has 416 ps of budget
   against 262 ps of logic and wire at 941 ps; repair after the tree buffers
   and sizes it against the grade's budget.

F7. Flow settings. The grade starts with the release's layout settings
   (placement density, repair margins, hold margin, routing layers and
   adjustment) and changes one only for a cause read in the grade's own
   reports.

Budgets to watch
================

* SLVT share: 9.9% of the synthesized cells, before repair. Measured on the
  routed layout by the project's check.
* Leakage and the power ratios: at TT, where the power figures are taken,
  the standard cells of release 1.1 leak 32 uW (run 009's partial-load
  report: 24 uW combinational, 6 uW clock, 3 uW sequential) of the 3.17 mW
  partial-load figure. An SLVT cell leaks about ten times its LVT twin (4 to
  20 nW more a cell), so the 3,346 SLVT cells of the grade's netlist add
  some 14 to 62 uW. The dynamic power of full, partial and idle load grows
  alike with the clock (13%), so the ratios move by the leakage only:
  50 uW more gives about 43.8% partial and 8.7% idle, and partial reaches
  45% only at about 240 uW more, which the SLVT cap does not allow. The power
  runs are clocked at 833 ps (the power bench takes the grade's period), so
  the grade's power figures are its own and not release 1.1's.
* Hold at FF: the release closed at +6.7 ps (1.1) with a hold margin of
  5 ps. Wider and faster logic gives more short paths; the flow's hold
  repair at both corners stays.
* Static drop: the macros are taken at 2.3 mW each (11.5 mW for five)
  against 10 mW, and the standard cells at 833 ps; release 1.1 dropped
  1.06% against 3%, so 15% more current leaves room.
* Congestion and utilization: the grade's netlist is 0.9% larger than
  release 1.1's by area, on the same core (52.9% at the floorplan against
  52.6% for release 1.1), before repair adds its buffers and sizes. Global route must end without
  overflow, as in the release.
* On-chip variation: the derates are those of the release (5% on cells and
  nets, 10% on the register files), and the tree is built alike. With
  reconvergence pessimism removed a longer shared trunk costs almost
  nothing.
* Figures that a parent uses change with the grade and are published again
  in the integration notes: the mean clock arrival at SS and FF, the power,
  the block's static drop and the parent's share of the 3% drop (the grade's
  drop rises by at most 15%, from 1.06% to about 1.22%), and the scan chain
  lengths, which the grade's own stitch sets.

Trial
=====

Before this plan was written, F1 alone was taken through the release's
layout flow unchanged (a trial build of the grade's netlist, in a scratch
build folder, with the release's settings): placement estimated +13.6 ps,
after the tree and repair +25.5 ps setup and +5.9 ps hold at FF, routed
+26.7 ps setup and +6.1 ps hold, with no router violation and no overflow,
by the flow's own extraction. The grade's own build of the same inputs gave
the same layout. Run 010 records both syntheses, the trial and the grade's
sign-off.

Three attempts
==============

If 833 ps is missed after the fixes above, each further attempt fixes one
named cause from the grade's own report: first F2's swap to SLVT on the
worst paths, second a tighter skew bound on the lane gates' branches (F5),
third a synthesis with a tighter internal target for the class that the
report shows worst. If it is
still missed after three, the grade stays open in ``signoff/pending`` and
the README, with the best slack reached.

RTL
===

No RTL change is planned. An RTL change would need a timing report on which
the fixes above were tried and could not close.

Review
======

The plan was reviewed against the requirements, the specification and the
grade's limits before the grade's sign-off. The review's findings are R24 to
R31 of the design review, and the plan above carries their fixes.
