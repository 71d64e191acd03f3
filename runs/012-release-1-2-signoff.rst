Run 012: release 1.2 signed off, with the grade's bench placing its reset tries across the clock period
=========================================================================================================

Run 012 signed off the 1.2 GHz grade with the release bars. It is the first
release run with the grade's own copy of the testbench, which differs from
release 1.1's only in how the ``cfg_reset`` run's zero-delay tries place the
falling edge of ``cfg_rst_n`` against ``clk`` (Plover-PFTAU design review,
R32). A fresh clone of commit 69f8c7c was built and signed off with one
command, ``make signoff SIGNOFF_FLAGS=--release``, from an empty build folder,
with 8 sign-off jobs. ``make views views-check manifest``, ``make eco-views``,
``make grade-views`` and ``make grade-sweep grade-sweep-test`` followed on the
same build folder. CI (``.ci/run``) passed on a second clean clone of the same
commit with an empty home folder.

The bench change
----------------

Release 1.1's testbench clocks ``cfg_clk`` at a fixed 10 ns. The ``cfg_reset``
run ends by cutting a register write with both resets, and its reach check
asks that at least one of its four tries with no release delay saw
``cfg_rst_n`` fall while ``clk`` was high. At 833 ps, 12.005 core periods to
one ``cfg_clk`` period, all four tries fell while ``clk`` was low (run 010).

``grade/tb.patch`` is applied to the grade's copy of the testbench after
release 1.1's ``eco/tb.patch``. Before each zero-delay try it stretches one
low phase of ``cfg_clk`` by less than one core period, so that the falling
edge two ``cfg_clk`` cycles later, at which the try pulls ``cfg_rst_n`` low,
lands 1/8, 3/8, 5/8 or 7/8 of the core period after a rising edge of ``clk``,
one eighth a try. Each try prints the phase that it reached. Every other
``cfg_clk`` cycle stays at 10 ns, and no case, check, assertion or reach check
of the testbench changes. ``tb/`` and ``eco/`` are unchanged, so releases 1.0
and 1.1 keep their benches, and the grade's items are gone from the open
lists of the testbench.

The sweep
---------

``make grade-sweep`` runs the grade's patched testbench on the grade's RTL in
the simulator. The ``cfg_reset`` run at 18 core periods, the phase of each
try in picoseconds after a rising ``clk`` edge, and whether it sampled
``cfg_rst_n`` low and ``rst_n`` high at the same edge (1) or not (0)::

     period clk ps  run            verdict  tries (phase ps after a rising clk edge: same edge)
     0.7000    700  cfg_reset      pass     87:1  262:1  437:0  612:0
     0.7250    725  cfg_reset      pass     90:1  271:1  453:0  634:0
     0.7500    750  cfg_reset      pass     93:1  281:1  468:0  656:0
     0.7692    769  cfg_reset      pass     96:1  288:1  480:0  672:0
     0.7750    775  cfg_reset      pass     96:1  290:1  484:0  678:0
     0.8000    800  cfg_reset      pass     100:1  300:1  500:0  700:0
     0.8250    825  cfg_reset      pass     103:1  309:1  515:0  721:0
     0.8330    833  cfg_reset      pass     104:1  312:1  520:0  728:0
     0.8333    833  cfg_reset      pass     104:1  312:1  520:0  728:0
     0.8500    850  cfg_reset      pass     106:1  318:1  531:0  743:0
     0.8750    875  cfg_reset      pass     109:1  328:1  546:0  765:0
     0.9000    900  cfg_reset      pass     112:1  337:1  562:0  787:0
     0.9091    909  cfg_reset      pass     113:1  340:1  568:0  795:0
     0.9250    925  cfg_reset      pass     115:1  346:1  578:0  809:0
     0.9410    941  cfg_reset      pass     117:1  352:1  588:0  823:0
     0.9500    950  cfg_reset      pass     118:1  356:1  593:0  831:0
     0.9750    975  cfg_reset      pass     121:1  365:1  609:0  853:0
     1.0000   1000  cfg_reset      pass     125:1  375:1  625:0  875:0
   sweep: 18 runs in 7 s
   sweep PASS

The testbench builds ``clk`` from two halves of whole picoseconds, so 0.7692,
0.8333 and 0.9091 ns, 10 ns over 13, 12 and 11, run at 769, 833 and 909 ps.
At every period the two tries in the high phase of ``clk`` reach the case and
the two in the low phase do not, as placed. The same target ran all twelve
runs at 833 and 941 ps, and all 24 passed (8 s). ``make grade-sweep-test``
ran release 1.1's testbench on the grade's RTL at 833 ps, which failed as in
run 010::

   sweep FAIL: 0.833 ns, run cfg_reset: no BENCH PASS at the end; ERROR cycle 4118
   (3430000): no case sampled cfg_rst_n low and rst_n high at the same clk edge first;
   0 CFG_RESET_TRY lines, expected 4
   grade-sweep-test PASS: release 1.1's bench fails its cfg_reset reach check at 833 ps, as expected

Sign-off
--------

::

   SIGNOFF PASS pftau: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pftau_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

   PASS  frozen       6 of 6 items passed, 183 s
   PASS  slack        36 of 36 items passed, 210 s
   PASS  equiv        6 of 6 items passed, 370 s
   PASS  coverage     3 of 3 items passed, 576 s
   PASS  bench        16 of 16 items passed, 639 s
   PASS  power        4 of 4 items passed, 724 s
   PASS  gatesim      24 of 24 items passed, 890 s
   PASS  clocks       16 of 16 items passed, 956 s
   PASS  mutants      2 of 2 items passed, 1058 s
           note: survivor 2 (all): pftau_regs.sv:47: u_regs.read_access stuck at 1
           note: survivor 90 (control): pftau_clock_gate.sv:13: u_cand.u_ram0.u_read_gate.reset
           stuck at 1 in 'enable | reset', in the logic of u_cone.u_region_gate.open_enable
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS pftau_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults

The excerpt keeps the grade's checks that changed verdict since run 011 and a
few others; every one of its 30 checks passed. The record check found run
010's figures for the grade and run 006's and run 008's for releases 1.0 and
1.1, so ``runs/signoff.csv`` stays as it is. The gate-level runs passed all
twelve runs on both of the grade's netlists, the synthesized and the final,
at 833 ps.

Coverage and mutants
--------------------

Both measured by the sign-off with the same configuration and rules as
release 1.1's, the grade's at 833 ps and release 1.1's at 941 ps, in this
run:

================================ ===================== =====================
Figure                           grade, 833 ps         release 1.1, 941 ps
================================ ===================== =====================
lines                            100% (729 of 729)     100% (729 of 729)
branches                         95.97% (286 of 298)   96.31% (287 of 298)
mutants, all                     96.7% (29 of 30)      96.7% (29 of 30)
mutants, control logic           95% (19 of 20)        95% (19 of 20)
================================ ===================== =====================

The survivors are release 1.1's two: the register read word also loaded on
writes, and the reset term of a clock gate that holds the cone's region gate
open. The Plover-PFTAU specification (Verification) gives the reason why no
port shows them: the first changes only the read word of a read that a core
reset cuts, which the Plover-PFTAU interface leaves unspecified, and the
second only power. The patch adds no test for them.

The grade misses one branch that release 1.1's bench reaches at 941 ps: the
clamp of a cluster's lower link bound to its limit, in the link unit
(``load_lo``). A probe outside the project counted the cycles with the bound
above its limit in every run of both benches on the grade's RTL: only the
``operands`` run reaches it, and only at 941 ps, three times, with either
bench; at 833 ps neither bench does. The three cycles fall 5.83 to 5.85 us
into the run, in its part that writes new link windows between regions of
saturated clusters; that they come at 941 ps only points to the timing of a
configuration write against the regions, which was not traced further. No
run sets a window and a cluster energy that pass the limit on purpose. The
branch was reached at 941 ps by the core period, as the ``cfg_reset`` case
was, and it stays open (Plover-PFTAU design review, R33).

Checksums
---------

================================ ====================== ==================
Final netlist or layout          SHA-256 (first 16)     same as
================================ ====================== ==================
release 1.0, ``6_final.v``       ``6a308d00a0ea8e7e``   run 007
release 1.1, ``6_final.v``       ``1453e691acccb164``   run 009
grade, ``6_final.v``             ``525bb50f465107d0``   run 010
grade, ``6_final.def``           ``97ce11c3a2dbd66f``   run 010
================================ ====================== ==================

The grade's views have run 010's checksums except the GDS, which differs in
the date stamps of its structure headers, as for the releases.

Own checks
----------

The grade's own checks gave run 010's figures::

   equivalence: build/pftau_1200/6_final.v equals the RTL
   power_ratio: full        8.846 mW
   power_ratio: partial     3.913 mW   44.23% of full load (limit 45%)
   power_ratio: idle        0.820 mW    9.27% of full load (limit 15%)
   gating: 7197 of 7267 flops behind 232 clock gates (99.04%)
   vt_share: 5266 of 38979 cells are SLVT (13.51%)
   scan: PASS: 16 chains, 7267 flops, shifted in 0.7 s
   port_first: xprop: PASS: 3432 core and 323 register-port samples known after reset
   core_first: xprop: PASS: 3475 core and 323 register-port samples known after reset

The patch changes only the ``cfg_reset`` run, and the power figures come from
the ``workload``, ``partial`` and ``idle`` runs, so they stand as measured in
run 010; the own check measured them again here and found the same. Releases
1.0 and 1.1 gave run 009's figures.

Time
----

From the time stamps of the build folder:

================================================ ==========
Part                                             minutes
================================================ ==========
release 1.0: synthesis, layout, GDS              4
release 1.0: sign-off                            15
release 1.0: own checks                          1.5
release 1.1: synthesis of the patch, ECO         1.5
release 1.1: sign-off                            17.5
release 1.1: own checks                          2
grade: synthesis, layout, GDS                    3
grade: sign-off                                  18
grade: own checks                                1.5
``make signoff``, total                          63.5
views of all three, read back                    1
grade sweep and its failing case                 0.5
================================================ ==========

Run 011 took 97 minutes for the same command with the same number of jobs;
the cause of the difference was not looked into. ``make signoff-grade`` alone
was not timed.

Not checked
-----------

Figures that involve the macros are estimates. The gate-level runs and power
of releases 1.0 and 1.1 use their own benches, whose ``cfg_reset`` case is
reached at 941 ps by the ratio of the clock periods alone (R32).
