Run 016: release 1.4 from a clean checkout
==========================================

Run 016 built commit 48815ec from a clean checkout, with an empty build
folder, by ``make signoff SIGNOFF_FLAGS=--release``. The command rebuilt and
signed off releases 1.0, 1.1 and 1.2, release 1.3 with its rehearsal, and then
built release 1.4 from release 1.1's routed layout, signed it off, ran its own
checks and views, made its rehearsal with one spare clock gate opened and
signed that off. Every configuration ended in SIGNOFF PASS with the release
bars::

   SIGNOFF PASS pftau: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pftau_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS pftau_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS pftau_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS pftau_spares_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS pftau_spares_gated: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS pftau_spares_gated_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The whole command took 120 minutes with 8 sign-off jobs. Times are read from
a log of the command's output taken once a minute, so each is within a
minute or two:

====================================================== =========
Part                                                   minutes
====================================================== =========
releases 1.0 and 1.1, with their own checks            37
release 1.2 (the grade), with its own checks           18
release 1.3, with its own checks and views             18
release 1.3's rehearsal, with its checks               15
release 1.4, with its own checks and views             18
release 1.4's rehearsal, with its checks               14
====================================================== =========

Final netlists
--------------

Every earlier release kept its checksums, and releases 1.4 and its rehearsal
equal run 015's:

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
=========================== ==================================== ========

Each record check matched its recorded run (21 of 21 items for release 1.4).
So every figure of run 015's record stands for release 1.4.

Release 1.4 in this run
-----------------------

::

   PASS  frozen       8 of 8 items passed, 146 s
           note: logic: frozen.except allows 50 changes
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS pftau_spares_gated: 30 passed; not applicable: antenna, rebuilt, levels, faults

The own checks passed with run 015's figures: spread within 17.3 um with the
ten gates counted apart, all fifty spare flops behind closed gates, 760 spares
in the hand-off list, equivalence with release 1.1's RTL, scan shift with the
50 spare flops off the chains, the four-state check, power 7.485, 3.280
(43.82%) and 0.727 mW (9.71%) with the spares' own 0.0247 mW, gating 99.04%,
and the LEF equal to release 1.1's. Release 1.3's own checks now also sum its
spares' own power, 0.1922 mW in each run, as run 015 measured on run 014's
layout. The rehearsal passed its stage, its sign-off, equivalence, the gate
check with its one open gate, the scan and four-state checks, and its power
check (43.97% and 9.95%).

CI
--

``.ci/run`` passed on a clean clone of 48815ec with an empty home folder in 7
minutes.
