Run 018: release 1.5 from a clean checkout
==========================================

Run 018 cloned commit 0da510d into an empty folder, linked an empty build
folder to it, and ran release 1.5's own target with the release bars::

   make signoff-count SIGNOFF_FLAGS=--release

It rebuilt releases 1.0, 1.1 and 1.4 for the start database, made release 1.5
on it, resynthesized the patched RTL, signed release 1.5 off, and ran its own
checks and views. The command ended with exit status 0:

::

   15:15:52 PASS  frozen       9 of 9 items passed, 198 s
   15:16:06 PASS  equiv        6 of 6 items passed, 212 s
   15:33:22 PASS  mutants      2 of 2 items passed, 1248 s
   15:34:21 PASS  rtl          7 of 7 items passed, 1307 s
   15:38:15 PASS  faults       3 of 3 items passed, 233 s
   15:38:15 PASS  record       21 of 21 items passed, 0 s
   15:38:16 SIGNOFF PASS pftau_count: 31 passed; not applicable: antenna, rebuilt, levels

Each record check matched run 017's figures, so every figure of run 017's
record stands for release 1.5. The mutant survivors are release 1.1's two,
with their recorded reasons.

Times
-----

The whole command took 42 minutes with 8 sign-off jobs, read from the time
stamps of its output:

====================================================== =========
Part                                                   minutes
====================================================== =========
release 1.0, synthesis to final                        5
release 1.1, its ECO                                   2.5
release 1.4, from release 1.1's routed database        2.5
release 1.5's change and the resynthesis               2
sign-off of release 1.5                                26
own checks and views                                   4
====================================================== =========

Final netlists
--------------

=========================== ==================================== ========
Layout                      netlist, DEF (SHA-256)               as in
=========================== ==================================== ========
release 1.0                 ``6a308d00...``                      run 007
release 1.1                 ``1453e691...``                      run 009
release 1.4                 ``7b261add...``, ``53005689...``     run 015
release 1.5                 ``5548ee52...``, ``09c1909a...``     run 017
=========================== ==================================== ========

Own checks
----------

The own checks gave run 017's figures: equivalence with the resynthesized
patched RTL, +366.7 ps of setup at SS and +48.6 ps of hold at FF through the
spares (+563.4 and +54.3 ps from the pT flops), all ten spare clock gates
closed, 749 free and 11 used spares with the worst distance at 17.3 um and the
four types of ``c07_r3`` emptied there only, the hand-off list read back with
its states, power 7.489, 3.281 (43.81%) and 0.727 mW (9.71%), gating 99.04%,
SLVT 5.84%, scan shift with the 50 spare flops off the chains, both orders of
the four-state check, and the views read back with the LEF and the Liberty
pins equal to release 1.1's.

Release 1.4 and its rehearsal
-----------------------------

In the same clone, after the command above, ``make signoff-spares-gated
SIGNOFF_FLAGS=--release`` signed release 1.4 and its rehearsal off again,
since the ECO stage that the rehearsal runs gained the stop on a spare in use.
It took 52 minutes and ended with exit status 0:

::

   16:08:37 PASS  record       21 of 21 items passed, 0 s
   16:08:39 SIGNOFF PASS pftau_spares_gated: 30 passed; not applicable: antenna, rebuilt, levels, faults
   16:36:41 PASS  record       21 of 21 items passed, 0 s
   16:36:42 SIGNOFF PASS pftau_spares_gated_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.4's own checks gave run 015's figures (every site within 20 um of
each spare type, ten gates closed, 760 spares in the list, 43.82% and 9.71%,
scan with the spare flops off the chains, the LEF equal to release 1.1's), and
the rehearsal rebuilt with run 015's netlist and DEF (``1698e96b...``,
``05509b34...``), passed equivalence, the gate check with its one open gate,
power at 43.97% and 9.95%, scan and the four-state check.

What was not run
----------------

The whole ``make signoff SIGNOFF_FLAGS=--release``, which signs off all eight
configurations, was not run for release 1.5: at about 26 minutes a sign-off
here it would take some four hours. Releases 1.0 and 1.1 were rebuilt in this
run with their recorded netlists, and releases 1.2 and 1.3 and release 1.3's
rehearsal in run 017's build, with theirs; their last release sign-off is
run 016. Since then their configurations and build scripts are unchanged
except the ECO stage, which gained its stop on a spare in use and under which
release 1.3's rehearsal rebuilt with its recorded netlist and DEF (run 017).
Of their own checks, the spread and list scripts gained options that their
targets do not give, and the ECO path script a setting that release 1.1's
target does not set; the own checks of releases 1.1 and 1.3 were not run
again.
