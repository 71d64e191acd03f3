Run 019: all eight configurations from a clean checkout
========================================================

Run 019 cloned commit 9e1a60f into an empty folder on a newly set-up machine,
linked an empty build folder to it, and ran the whole sign-off with the
release bars::

   make signoff SIGNOFF_FLAGS=--release

The command rebuilt releases 1.0 to 1.4 with both rehearsals and release 1.5
from committed files, signed each of the eight configurations off, and ran
the project's own checks and views on each layout. It ended with exit status
0, and every configuration ended in SIGNOFF PASS with the release bars:

::

   17:18:17 SIGNOFF PASS pftau: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   17:37:30 SIGNOFF PASS pftau_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   17:56:26 SIGNOFF PASS pftau_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
   18:15:34 SIGNOFF PASS pftau_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
   18:34:43 SIGNOFF PASS pftau_spares_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   18:56:27 SIGNOFF PASS pftau_spares_gated: 30 passed; not applicable: antenna, rebuilt, levels, faults
   19:16:25 SIGNOFF PASS pftau_spares_gated_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   19:43:21 SIGNOFF PASS pftau_count: 31 passed; not applicable: antenna, rebuilt, levels

Each configuration's record check matched its recorded run (21 of 21 items
each), so the figures of runs 006, 008, 010, 013, 015 and 017 stand for
releases 1.0 to 1.5. Release 1.5 in this run:

::

   19:22:58 PASS  frozen       9 of 9 items passed, 169 s
   19:30:09 PASS  equiv        6 of 6 items passed, 601 s
   19:35:21 PASS  rtl          7 of 7 items passed, 913 s
   19:37:22 PASS  mutants      2 of 2 items passed, 1033 s
   19:43:20 PASS  faults       3 of 3 items passed, 315 s
   19:43:20 PASS  record       21 of 21 items passed, 0 s

Times
-----

The whole command took 168 minutes with 8 sign-off jobs, read from the time
stamps of its output (16:58:31 to 19:46:17). For its first eight minutes a CI
run (``.ci/run`` on a clean clone of the same commit) ran beside it:

====================================================== =========
Part                                                   minutes
====================================================== =========
releases 1.0 and 1.1, with their own checks            41
release 1.2 (the grade), with its own checks           19
release 1.3, with its own checks and views             20
release 1.3's rehearsal, with its checks               18
release 1.4, with its own checks and views             23
release 1.4's rehearsal, with its checks               19
release 1.5, with its own checks and views             28
====================================================== =========

Final netlists
--------------

Every layout rebuilt with its recorded checksums:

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
release 1.5                 ``5548ee52...``, ``09c1909a...``     run 017
=========================== ==================================== ========

Own checks
----------

Every own check passed in the same command, with the recorded figures:

============================ ========== ========== ========= ========= =========
Layout                       partial    idle       gating    SLVT      spares
============================ ========== ========== ========= ========= =========
release 1.0                  43.44%     8.25%      99.03%    5.42%     none
release 1.1                  43.44%     8.21%      99.04%    5.40%     none
release 1.2                  44.23%     9.27%      99.04%    13.51%    none
release 1.3                  44.87%     11.25%     98.36%    5.87%     750
release 1.4                  43.82%     9.71%      99.04%    5.84%     760
release 1.4's rehearsal      43.97%     9.95%      99.04%    5.84%     one gate open
release 1.5                  43.81%     9.71%      99.04%    5.84%     749 free, 11 used
============================ ========== ========== ========= ========= =========

Partial load and idle are shares of full-load standard-cell power (limits 45%
and 15%). Every layout passed its scan shift check (16 chains; the fifty spare
flops of releases 1.4 and 1.5 off the chains) and the four-state check in
both reset orders; every layout after release 1.0 passed the project's own
equivalence run against its RTL, and releases 1.3, 1.4 and 1.5 their views
read back. Releases 1.3 and 1.4 kept every site within 20 um of each
spare type; release 1.4's ten spare clock gates were closed, nine in its
rehearsal. Release 1.5 gave run 017's figures: +366.7 ps of setup at SS and
+48.6 ps of hold at FF through the eleven spares, +563.4 and +54.3 ps from the
pT flops, ten gates closed, the hand-off list read back with 749 free and 11
used spares, the four types of ``c07_r3`` emptied there only, power 7.489,
3.281 and 0.727 mW with the spares' own 0.0274, 0.0254 and 0.0247 mW, and
the LEF and the Liberty views' pins (18 pins and 8 buses at SS, TT and FF)
equal to release 1.1's.

CI
--

``.ci/run`` passed on a clean clone of 9e1a60f with an empty home folder in 8
minutes, beside the start of this run, and on a clean clone of 5474844, the
commit that added this record, in 7 minutes.

What was not run
----------------

Nothing of ``make signoff`` was left out. ``make signoff`` reads back no
views of releases 1.0, 1.1 and 1.2 (release 1.1's are written, for the LEF
comparisons of the later releases), so those read-backs were not run here;
runs 007, 009 and 012 record them.
