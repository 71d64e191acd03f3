Run 015: release 1.4, spare flops behind spare clock gates, and its rehearsal
=============================================================================

Run 015 built release 1.4 as the spare plan describes (Plover-PFTAU release
1.3: spare cells and metal ECOs, section "Release 1.4"), signed it off with
``--record``, made the metal-only ECO rehearsal on it with one spare clock
gate opened, and signed that off with ``--record`` too. Both ended in SIGNOFF
PASS. The own checks passed on both layouts. Release 1.4 started from release
1.1's routed database, which this run rebuilt with the changed flow scripts
together with release 1.0: both kept their final netlists (``6a308d00...``
and ``1453e691...``), and release 1.1's DEF was byte for byte the one that
release 1.4 had started from.

Probes on release 1.3's layout
------------------------------

Before the build, a spare clock gate was put into release 1.3's routed
database (run 014's build) by a scratch script, with the spare flops moved
onto its output, to see what the timers make of a closed gate:

* The flow's timer, with ``scan_en`` at 0 and the enable on a tie-low, gave
  the flop no clock ("There is 1 unclocked register/latch pin"); with the
  enable on a tie-high, or ``scan_en`` free or at 1, the flop was clocked and
  its paths were timed.
* The sign-off, with all fifty spare flops at the chain tails behind one
  closed gate, in an early run and in a whole run of ``clocks`` and
  ``constrained``::

     PASS  clocks       16 of 16 items passed, 510 s
     FAIL  constrained  16 of 19 items passed, 510 s
             fail output_delay/func: 15 outputs have no set_output_delay: scan_out[10], ...
             fail endpoints/func: 15 endpoints are unconstrained: scan_out[10], ...
             fail endpoints/shift: 15 endpoints are unconstrained: scan_out[10], ...

  With one gated flop in the middle of a chain the next flop's scan input
  failed in the same way in both modes. With the enable on a tie-high, the
  early run passed ``constrained``.

So the spare flops of release 1.4 stay off the scan chains, and the plan's
section on the probes gives the reasons.

Build
-----

``flow/spares_place.tcl`` took release 1.1's routed database apart as for
release 1.3 and placed the clusters and the gates
(``build/pftau_spares_gated/3_place.log``)::

   Start: 176891 fill cells, 740 clock tree buffers and 2023 hold buffers taken out
   Spares: 750 cells in 50 clusters, 50 flops
   Spares: gate spare_c00_cg at (8.64, 40.23) clocks 5 flops, enable on spare_c00_r2_low
   ...
   Spares: gate spare_c09_cg at (153.25, 40.23) clocks 5 flops, enable on spare_c09_r2_low

The placed layout had 50 unclocked register pins in functional mode, all
behind the closed spare gates, which the flow's stop let pass, and no other.

The first build treated the spare gates' branches like the functional ones,
and the tree builder balanced them together. It padded the functional
branches to the spare flops' later arrival, and the block's power rose with
it, although the spares' own power was small:

=============================== ================= =================
Figure                          first build       final build
=============================== ================= =================
leaf buffers of ``clk``         688               599
latency of ``clk``              309 to 343 ps     299 to 324 ps
full load                       7.655 mW          7.485 mW
partial load                    3.411 mW (44.56%) 3.280 mW (43.82%)
idle                            0.864 mW (11.28%) 0.727 mW (9.71%)
spares' own power               0.0047 mW         0.0247 mW
=============================== ================= =================

Release 1.3 had 601 leaf buffers and a latency of 297 to 320 ps. The first
build's partial load missed the plan's aim of one point under its 45% bar, so
the clock stage now builds the main trees with the closed gates' flops out of
view and then gives each gated net a small tree of its own (``flow/cts.tcl``).
Each got one buffer, with a latency of 46 to 63 ps below its gate and a clock
slew of at most 30 ps at SS. The spares' own power rose from 0.0047 to
0.0247 mW because two leaf buffers of the main tree now drive only spare
gates, and they count as the spares'. The first build's sign-off, run without
``--record``, passed every check but the record, which had no row yet.

Sign-off of release 1.4
-----------------------

::

   PASS  frozen       8 of 8 items passed, 124 s
           note: logic: frozen.except allows 50 changes
   PASS  slack        36 of 36 items passed, 136 s
   PASS  clocks       16 of 16 items passed, 708 s
   PASS  constrained  19 of 19 items passed, 708 s
   SIGNOFF PASS pftau_spares_gated: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check, against release 1.1's routed layout with ``spare_*`` alone
in ``except``, kept ports, pins, pin order, outline, logic and the M8/M9 mesh;
the 50 changes it allowed are the spare flops. The record rows of
``pftau_spares_gated`` were written in this run.

Own checks
----------

=================================== ==================================================
Check                               Result
=================================== ==================================================
Spread and counts of the spares     every site within 20 um of each of 11 types, 17.3 um
                                    at most (TIEHI); counts equal the mix; 10 gates
                                    left out and counted
Spare clock gates                   50 spare flops behind 10 gates, 5 each, all closed
                                    on a tie-low, test enable on ``scan_en``
Hand-off list of spares             760 spares written and read back
Equivalence with release 1.1's RTL  ``build/pftau_spares_gated/6_final.v equals the RTL``
Scan shift                          16 chains, 7,317 flops, 50 of them (the spare
                                    flops) off the chains
Four-state check                    PASS in both reset orders
Gating share                        7,247 of 7,317 flops behind clock gates, 99.04%
SLVT share                          2,276 of 38,972 cells, 5.84%
Room                                56.0% of all rows, fullest grid cell 72.3%
LEF                                 equal to release 1.1's
=================================== ==================================================

Beside releases 1.1 and 1.3 (sign-off figures for slack, the project's power
check for power, per instance for the spares):

=============================== =========== =========== ===========
Figure                          1.1         1.3         1.4
=============================== =========== =========== ===========
setup, SS                       +34.5 ps    +39.1 ps    +38.4 ps
hold, FF                        +6.7 ps     +7.5 ps     +7.1 ps
full load                       7.307 mW    7.650 mW    7.485 mW
partial load                    43.44%      44.87%      43.82%
idle                            8.21%       11.25%      9.71%
spares' own power, each run     none        0.192 mW    0.025 mW
gating share                    99.0%       98.36%      99.04%
placed cells                    38,469      39,534      39,525
static drop, VDD                1.06%       1.06%       1.06%
clock power (sign-off, TT)      2.496 mW    2.726 mW    2.628 mW
=============================== =========== =========== ===========

The spares' own power of release 1.3 was measured with the same check
(``POWER_SPARES``) on run 014's layout: 0.1922 mW in 763 cells, 13 of them
tree cells that clock only spare flops, the same in all three runs. In
release 1.4 it is 0.0247 mW in 772 cells, 12 of them tree cells, under the
0.05 mW aim in each run. The block's partial load is 1.18 points under its
bar.

Rehearsal
---------

``make spares-gated-pick`` took the cluster of the fullest grid cell, column
7, row 4 (72.3%), and the flop ``u_seed.cone_copy[1][3]`` with 658 ps of
setup and 29.5 ps of hold slack on its data pin, and wrote
``spares/rehearsal_gated.eco``. It is release 1.3's change (a spare inverter
and a spare NAND2 in front of the flop, and the spare flop on the same net)
with the column's gate opened by moving its enable to the tie-high of the
middle cluster. The stage took four spares, opened one gate and routed seven
nets again::

   Spare ECO: spare clock gates opened: spare_c07_cg
   slow       setup worst     30.9 ps  through the spares    613.4 ps
   fast       hold  worst      7.7 ps  through the spares      8.8 ps
   spare_c07_cg enable driven by TIEHIx1_ASAP7_75t_R
     spare_c07_r0_dff_0 clocked by clk, data pin on spare_c07_r0_low
     ...
     spare_c07_r4_dff_0/D slow setup 692.1 ps
     spare_c07_r4_dff_0/D fast hold 8.8 ps

The flow's timer saw the clock at all five flops behind the opened gate. The
hold at the opened flop is the tightest path through the spares, as the
plan's section on the tree expected. With the gate open, the project's power
check gave 7.505, 3.300 (43.97%) and 0.747 mW (9.95%), each ratio within its
bar, and the spares' own power 0.0449 mW, so opening a gate of five costs
about 0.020 mW. The gate check passed with ``--open spare_c07_cg`` (9 closed,
1 open), equivalence with release 1.1's RTL held, and the scan and four-state
checks passed. The taken spare flop's output stays open, so neither the
equivalence nor the scan check observes its value.

Its sign-off, with ``--record``, kept the base layers, pins, pin order,
outline and the M8/M9 mesh against release 1.4's final DEF::

   PASS  frozen       6 of 6 items passed, 154 s
   PASS  slack        36 of 36 items passed, 140 s
   SIGNOFF PASS pftau_spares_gated_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with no cell added, removed, resized or moved and seven nets rerouted. The
sign-off's slack check, which times the opened flop with the gate's enable
held at 1, passed at every endpoint (setup +38.4 ps, hold +7.1 ps, as in
release 1.4).

What was not run
----------------

The rehearsal's stage times a gate's enable only when it is opened to a net of
the function; the rehearsal opened its gate with the tie-high, so that branch
of the stage did not run. No fix stitched a spare flop into a chain.
