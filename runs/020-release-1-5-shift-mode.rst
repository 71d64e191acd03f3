Run 020: release 1.5 with its assertions disarmed in shift mode
===============================================================

Shift mode entered with a region in flight stopped the simulation of
release 1.5's RTL. Three full regions were sent, both clocks stopped low in a
cycle after edge S + 41 of the first, ``scan_en`` rose and both clocks ran
at 10 ns. At the first shift edges the cone's ``a_seed_copy_stable`` failed:
with ``scan_en`` high every clock gate is open, so the lanes' seed copies load
every cycle, and the property assumes that they load only at the copy. The
four assertions of the RTL (SRAM wrapper, candidate banks, input buffer and
cone) were armed by a reset and did not look at ``scan_en``.

Fix
---

Release 1.5's RTL patch now clears each module's armed code while
``scan_en`` is high, so that only the next reset arms it again, and no
assertion judges while ``scan_en`` is high. The armed code drives no logic,
so synthesis removes it as before, and the layout of release 1.5 did not
change. The frozen RTL and the patches of releases 1.1 to 1.4 are unchanged.

Release 1.5's bench patch lets the clock generators stop both clocks low and
run them at 10 ns, and ends the ``core_reset`` run with two shift entries,
at S + 44 and S + 64 of the first of three full regions. Each shifts for 100
cycles with random ``scan_in``, applies both resets at their power-up lengths
(70 ``clk`` and 7 ``cfg_clk`` cycles) with the clocks at their own periods,
reads ``STATUS`` and checks three more regions against the model. The run
then reads every configuration register. The checks of each side pause from
the clock stop until its reset window has begun. The sign-off allows twelve
runs and all twelve are in use, so the case is part of ``core_reset``.

Before and after
----------------

The new bench was run on the RTL patch before the fix, with the sign-off's
``bench`` group into a folder of its own, and with the project's simulator at
12 clusters (``tests/sizes/run_sizes.py``):

::

   FAIL  bench        15 of 16 items passed, 234 s
         fail run/test=core_reset: %Error: pftau_cone.sv:495: Assertion failed in
         pftau_tb.dut.u_cone.g_check[0].a_seed_copy_stable: 'assert' failed.
   sizes FAIL: CLUSTERS = 12, run core_reset: ERROR: .../pftau_cone.sv:495:
         [ProcAssertFail] concurrent assertion failed

With the fix, ``bench`` and ``coverage`` passed on the same sources, and
``make count-sizes`` passed all twelve runs at 12 and 16 clusters (latency
90 and 94, regions of 44 and 48 cycles, as before).

========================== ================= ==================
Figure                     run 017           run 020
========================== ================= ==================
bench runs on the RTL      12 of 12          12 of 12
RTL coverage, lines        100%              100% (737 of 737)
RTL coverage, branches     96.31%            98.01% (296 of 302)
mutants, all and control   29 of 30, 19 of   29 of 30, 19 of 20
                           20
gatesim, both netlists     24 of 24          24 of 24
========================== ================= ==================

Branch coverage rose because the shift entries run the RTL with every clock
gate open. The mutant survivors are release 1.1's two (2 and 90), with their
recorded reasons.

A probe with only the cone's assertion mended, and the other three as before,
entered shift mode at S + 2, 10, 18, 26, 33, 38, 44, 64, 70, 80, 90 and 96
with the project's simulator: none of the other three fired. So no run shows
that their mend is needed; they are mended because their premise, that a
register loads only when its gate is enabled, does not hold in shift mode
either.

Sign-off
--------

The run cloned commit dbbc442 into an empty folder, linked an empty build
folder to it, and ran release 1.5's own target with the release bars::

   make signoff-count SIGNOFF_FLAGS=--release

It rebuilt releases 1.0, 1.1 and 1.4, made release 1.5 on release 1.4's
routed database with the final netlist and DEF of run 017 (``5548ee52...``,
``09c1909a...``), resynthesized the patched RTL, signed release 1.5 off and
ran its own checks and views. The command ended with exit status 0:

::

   PASS  bench        16 of 16 items passed, 1162 s
   PASS  gatesim      24 of 24 items passed, 1482 s
   PASS  mutants      2 of 2 items passed, 1662 s
   PASS  faults       3 of 3 items passed, 322 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS pftau_count: 31 passed; not applicable: antenna, rebuilt, levels

``equiv`` and the own equivalence check proved the final netlist equal to
the patched RTL. In the final netlist ``scan_en`` drives the scan flops'
select, so the shift entries of the netlist runs shift the stitched chains.
The own checks gave run 017's figures: +366.7 ps setup at SS and +48.6 ps
hold at FF through the spares, all ten spare clock gates closed, 749 free
and 11 used spares, power 7.489, 3.281 and 0.727 mW, scan shift through 16
chains with the 50 spare flops off them, and the views read back with the LEF
and the Liberty pins equal to release 1.1's.

The sign-off's clocks check gave the arrivals that the integration notes now
give the parent (section Clocks):

::

   port_skew/func/SS/clk | 0.0092755 ns (at most 0.04705), ... mean 0.2849
   port_skew/func/TT/clk | 0.0054361 ns (at most 0.04705), ... mean 0.2022
   port_skew/func/FF/clk | 0.0074866 ns (at most 0.04705), ... mean 0.1569
   port_skew/func/SS/cfg_clk | 0.0075479 ns (at most 0.5), ... mean 0.1071
   port_skew/func/TT/cfg_clk | 0.0033102 ns (at most 0.5), ... mean 0.07501
   port_skew/func/FF/cfg_clk | 0.0013021 ns (at most 0.5), ... mean 0.05783

A ``--only clocks`` run on the development build of the same database, into
a folder of its own, gave the same figures. The 299 to 324 ps in run 015's
record is the clock stage's report of the tree before routing, its lowest and
highest latency over the registers, not the sign-off's mean arrival after
extraction.

The command took 52 minutes with 8 sign-off jobs, read from the files' times:
12 for releases 1.0, 1.1 and 1.4 and release 1.5's change, 2 for the
resynthesis, 33 for the sign-off and 5 for the own checks and views. The
``--only clocks`` run shared the machine for its first 18 minutes.

What was not run
----------------

The whole ``make signoff SIGNOFF_FLAGS=--release`` was not run again: only
release 1.5's RTL and bench patches changed, and releases 1.0 to 1.4 keep
run 019's sign-off. Their RTL keeps the four assertions as they were, so a
simulation of releases 1.0 to 1.4 that enters shift mode with a region in
flight still stops on the cone's assertion.

Continuous integration
----------------------

``.ci/run`` passed on a clean clone of commit 8b61efc with an empty home
folder in 12 minutes, among it release 1.5's bench and coverage checks and
its runs at 12 and 16 clusters with the shift entries.
