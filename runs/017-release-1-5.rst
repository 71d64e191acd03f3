Run 017: release 1.5, the charged count's 2 GeV cut as a metal-only ECO
=========================================================================

Run 017 made release 1.5 as its plan describes (Plover-PFTAU release 1.5:
the charged count's 2 GeV cut), on release 1.4's routed database, and signed
it off with ``--record``. It ended in SIGNOFF PASS, and the own checks passed.
The build folder started empty, so releases 1.0, 1.1 and 1.4 were rebuilt
first, and then releases 1.2 and 1.3 and both rehearsals, with the ECO stage's
new stop in place:

=========================== ==================================== ========
Layout                      netlist, DEF (SHA-256)               as in
=========================== ==================================== ========
release 1.0                 ``6a308d00...``                      run 007
release 1.1                 ``1453e691...``                      run 009
release 1.2                 ``525bb50f...``, ``97ce11c3...``     run 010
release 1.3                 ``1fee0c87...``, ``d8f455ab...``     run 013
release 1.3's rehearsal     ``25602c2d...``, ``f38dc6d9...``     run 013
release 1.4                 ``7b261add...``, ``53005689...``     run 015
release 1.4's rehearsal     ``1698e96b...``, ``05509b34...``     run 015
release 1.5                 ``5548ee52...``, ``09c1909a...``     this run
=========================== ==================================== ========

The sign-offs of releases 1.0 to 1.4 were not run again in this run.

Survey and plan
---------------

``make count-survey`` read release 1.4's routed database. It found one flop
of the add stage's charged tag and one of each pT bit, with no copies:

::

   survey: register u_cone.add_charged$_DFF_P_  SDFHx1_ASAP7_75t_R  at (126.87, 58.73) D on eco__32368_ from eco__58540_/Y (NOR2x1_ASAP7_75t_R); QN on eco__07099_, 2 loads: eco__38835_/B, hold8546/A
   survey:   u_cone.add_charged$_DFF_P_/D setup 377.9 ps, hold 43.7 ps
   survey: bit  3: QN net _00582_; add_pt at (151.06, 55.22), D on _12638_ from _40601_ (INVx1_ASAP7_75t_R) whose input is _00582_, the QN net
   survey: cluster c07_r3 at (120.34, 56.56): 8.69 um from the tag, 2.86 um from the pT centroid

The plan was written from these figures, and the change list from the plan.
One reviewer who had no part in them read both against the specification,
release 1.4's records, the ECO stage and the requirements, worked the order's
cases through them, checked the polarity of every net that the list names in
release 1.4's netlist, evaluated the trial netlist's new gates for all 2,048
patterns of the eleven pT bits with the tag and the reset (no mismatch), and
simulated copies of the bench and model on the patched RTL, on the trial
netlist and at 12 and 16 clusters. The findings are R52 to R56 of the design
review. The serious one, R52, was that release 1.5 had no model or bench patch
yet: with the cut in the model, release 1.1's directed region of soft tracks
expects 7, 7, 3, 1, 2 and 2 where the cut gives 4, 3, 1, 1, 1 and 1. R53 made
the model keep its own 2 GeV constant, since a model that reads the RTL's
package moves with a fault planted there.

The change
----------

``make count`` ran ``flow/spare_eco.tcl`` with ``eco_count/count.eco`` on
release 1.4's routed database (``build/pftau_count/6_final.log``)::

   Spare ECO: 11 spares taken: spare_c07_r3_nand2_0, spare_c07_r3_nand2_1, spare_c07_r3_nor2_0, spare_c07_r3_nor2_1, spare_c07_r3_aoi21_0, spare_c07_r3_oai21_0, spare_c07_r3_inv_0, spare_c06_r3_nand2_0, spare_c06_r3_nor2_0, spare_c08_r3_nand2_0, spare_c08_r3_nor2_0
   router violations 0
   nets routed again 29
   slow       setup worst     30.9 ps  through the spares    355.4 ps
   fast       hold  worst      7.7 ps  through the spares     50.0 ps

The first run of the stage was a trial, made while the review read the plan;
the review found nothing to change in the list, so the trial's database is
the release's. The sign-off counted 30 nets rerouted, one more than the
stage, since the router moved one neighbouring net.

The stage's two stops on a bad change list were each seen to fail once, on
release 1.5's own database, with a list that takes a spare of the change again
and one that names a function cell:

::

   FLOW-ERROR: /var/cache/pftau/stops/used.eco:2: spare spare_c07_r3_nand2_0 is in use already: its input A is on _00582_
   FLOW-ERROR: /var/cache/pftau/stops/not_spare.eco:2: u_cone.add_charged$_DFF_P_ is not a spare cell

Sign-off
--------

A first ``--record`` run was stopped after a few minutes, because a
concurrent ``make count-power`` rebuilt release 1.4's final stage and then
release 1.5's change (their stamps had changed with a picture script that was
edited and put back) and rewrote the files that the sign-off was reading. Both
rebuilds gave the same netlists and DEFs as before. The stopped run wrote no
record rows. The second ``--record`` run, with nothing else touching the build
folder, took 31 minutes with 8 jobs:

::

   PASS  frozen       9 of 9 items passed, 347 s
   PASS  equiv        6 of 6 items passed, 523 s
   PASS  coverage     3 of 3 items passed, 999 s
   PASS  power        4 of 4 items passed, 1283 s
   PASS  ir           2 of 2 items passed, 1377 s
   PASS  mutants      2 of 2 items passed, 1424 s
           note: survivor 2 (all): .../pftau_regs.sv:47: u_regs.read_access stuck at 1
           note: survivor 90 (control): .../pftau_clock_gate.sv:13: u_cand.u_ram0.u_read_gate.reset stuck at 1 in 'enable | reset', in the logic of u_cone.u_region_gate.open_enable
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       3 of 3 items passed, 320 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pftau_count: 30 passed; not applicable: antenna, rebuilt, levels, record

The frozen figures were 0 cells added, removed, resized and moved, and 30 nets
rerouted, with ``ports``, ``pins``, ``pin_order``, ``outline``,
``placement``, ``base_layers``, ``clock_tree`` and the M8 and M9 wires kept.
``rtl`` proved the final netlist against release 1.5's RTL except 24 of
22,616 compare points in the seed unit, which rest on random cycles as in
earlier releases. Each planted fault was caught by the ``seeds`` run. The two
mutant survivors are release 1.1's, with their recorded reasons.

Own checks
----------

======================================= ============================================ ==================
check                                   release 1.5                                  release 1.4
======================================= ============================================ ==================
equivalence with the resynthesized RTL  equivalent                                   equivalent
setup and hold (sign-off), SS and FF    +38.4 ps, +7.1 ps                            +38.4 ps, +7.1 ps
through the spares, SS and FF           +366.7 ps, +48.6 ps                          
from the pT flops, SS and FF            +563.4 ps, +54.3 ps                          
signal wire (sign-off)                  222,669 um, 110 um more                      222,559 um
power, full, partial, idle (TT)         7.489, 3.281 (43.81%), 0.727 mW (9.71%)      7.485, 3.280, 0.727
the spares' own power                   0.0274, 0.0254, 0.0247 mW                    0.0247 mW
gating share                            99.04%                                       99.04%
SLVT share                              5.84%                                        5.84%
static drop, VDD and VSS                1.06%, 1.02%                                 1.06%
scan shift                              pass, 16 chains, 50 spare flops off them     pass
four-state check, both reset orders     pass                                         pass
spare clock gates                       10 closed, 5 flops each                      10 closed
spares free and used                    749 free, 11 used                            760 free
remaining spares' worst distance        17.3 um (TIEHI)                              17.3 um
hand-off list, read back                760 spares with their states                 760 spares
LEF, Liberty pins                       equal to release 1.1's                       equal
======================================= ============================================ ==================

The paths through the spares are from ``make count-paths``, which times the
final database at one corner a session with the sign-off's parasitics. The
worst setup path through the spares at SS starts at the core reset
synchronizer and passes the OAI21's third input; the worst from the pT flops
starts at ``distance_pt[8]``. The plan expected at least 300 ps and more than
45 ps, and about 130 um of new wire. The spares' own power is higher at full load than in release 1.4,
since eleven of them now switch with the count's tag.

``make count-spread`` on the final DEF, with the used spares left out:

::

   master                        free  used  worst_um
   AOI21x1_ASAP7_75t_L             49     1    16.011
   NAND2x1_ASAP7_75t_L             96     4    16.011
   NOR2x1_ASAP7_75t_L              96     4    16.011
   OAI21x1_ASAP7_75t_L             49     1    17.145
   TIEHIx1_ASAP7_75t_R             50     0    17.280
   spare_distance: no free NAND2x1_ASAP7_75t_L left in spare_c07_r3
   spare_distance: PASS: worst distance to a free spare of each of 11 spare masters reported, no bar

Each type is emptied in ``c07_r3`` only, and its neighbours each keep one
NAND2 and one NOR2, so the worst distance stays at release 1.4's 17.3 um.

Bench
-----

The patched bench passed all twelve runs on the patched RTL, and ``make
count-sizes`` all twelve at 12 and 16 clusters (latency 90 and 94 cycles,
regions of 44 and 48 cycles). On a copy of release 1.1's RTL the same bench
failed nine of the twelve runs (``workload``, ``saturated``, ``seeds``,
``sparse``, ``cfg_reset``, ``config_writes``, ``limits``, ``operands`` and
``random``); ``partial``, ``idle`` and ``core_reset`` hold no region whose
count differs. A probe on a scratch copy of the RTL without the clamp
of the lower link bound failed only the new region of the ``operands`` run
(signal sum 16383 where 26383 is due), and a probe counted four loads with the
bound over its limit in that run, three of them from the timing of writes as
before (design review, R33).

What was not run
----------------

The sign-offs of releases 1.0 to 1.4 and their rehearsals were not run in
this run; their netlists and DEFs equal the recorded ones. The cut has no
mutant of the sign-off's own draw; the three planted faults stand in for it.
