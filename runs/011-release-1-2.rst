Run 011: releases 1.0, 1.1 and the 1.2 GHz grade from a clean checkout
======================================================================

A fresh clone of commit a83e645, which holds run 010's record, was built and
signed off with one command, ``make signoff SIGNOFF_FLAGS=--release``, from
an empty build folder, with 8 sign-off jobs. The command built release 1.0,
signed it off with the release bars and ran its own checks, made the release
1.1 ECO and did the same for it, then built the 1.2 GHz grade from synthesis
to GDS and signed it off with the release bars. ``make grade-equiv
grade-checks``, ``make views views-check manifest``, ``make eco-views`` and
``make grade-views`` followed on the same layouts.

::

   SIGNOFF PASS pftau: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pftau_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

   FAIL  bench        15 of 16 items passed, 860 s
   ERROR coverage     1 of 2 items passed, 1125 s
   ERROR mutants      0 of 1 items passed, 1432 s
   FAIL  gatesim      22 of 24 items passed, 1540 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL pftau_1200 (not signed off): 26 passed; failed: bench, coverage, mutants,
   gatesim; not applicable: antenna, rebuilt, levels, faults

Releases 1.0 and 1.1 passed the release bars as in run 009. The grade failed
them on the four items of ``tb/pending`` only, because the release bars allow
nothing open: the locked testbench's ``cfg_reset`` run misses its own case at
833 ps (run 010), and coverage, mutants and its gate-level runs stop with it.
Every other check of the grade passed, and its record check found run 010's
figures.

Checksums
---------

================================ ====================== ==================
Final netlist                    SHA-256 (first 16)     same as
================================ ====================== ==================
release 1.0, ``6_final.v``       ``6a308d00a0ea8e7e``   run 007
release 1.1, ``6_final.v``       ``1453e691acccb164``   run 009
grade, ``6_final.v``             ``525bb50f465107d0``   run 010
================================ ====================== ==================

The grade's final DEF equals run 010's byte for byte, and its views have run
010's checksums except the GDS, which differs in the date stamps of its
structure headers, as for the releases.

Own checks
----------

The grade's own checks gave run 010's figures::

   equivalence: build/pftau_1200/6_final.v equals the RTL
   power_ratio: full        8.846 mW
   power_ratio: partial     3.913 mW   44.23% of full load (limit 45%)
   power_ratio: idle        0.820 mW    9.27% of full load (limit 15%)
   gating: 7197 of 7267 flops behind 232 clock gates (99.04%)
   vt_share: 5266 of 38979 cells are SLVT (13.51%)
   scan: PASS: 16 chains, 7267 flops, shifted in 1.3 s
   port_first: xprop: PASS: 3432 core and 323 register-port samples known after reset
   core_first: xprop: PASS: 3475 core and 323 register-port samples known after reset
   same_lef: PASS: pftau 162.864 x 81.54 um, 282 pins and the obstructions equal

and those of releases 1.0 and 1.1 gave run 009's. The views of all three
were built and read back, and the grade's LEF was found equal to release
1.1's, which is equal to release 1.0's.

Time
----

================================================ ==========
Part                                             minutes
================================================ ==========
release 1.0: synthesis, layout, GDS              4
release 1.0: sign-off                            25
release 1.0: own checks                          2
release 1.1: synthesis of the patch, ECO         3
release 1.1: sign-off                            29
release 1.1: own checks                          3
grade: synthesis, layout, GDS                    3
grade: sign-off                                  28
grade: own checks, in a command of their own     4
views of all three, read back                    6
total                                            103
================================================ ==========

``make signoff-grade`` alone, from a clean checkout, builds releases 1.0 and
1.1 for its frozen start without signing them off. It was not timed on its
own; by the parts above it takes about 45 minutes.

Not checked
-----------

As in run 010: the grade's coverage and mutants, and its ``cfg_reset``
gate-level runs, did not run to a verdict. Figures that involve the macros are
estimates.
