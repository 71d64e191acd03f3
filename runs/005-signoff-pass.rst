Run 005: whole sign-off from a clean checkout
=============================================

A fresh clone of commit 30e1b14 (the bench changes after run 004, with the
outline frozen) was built and signed off by one command, ``make signoff``, with
an empty build folder: synthesis to GDS, the whole sign-off and the project's
own checks on the routed layout. It took 34 minutes with 8 jobs.

The sign-off ended in ``SIGNOFF PASS pftau: 29 passed; not applicable: frozen,
antenna, rebuilt, levels, faults``. Lines from its report:

::

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS pftau: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The not-applicable checks have nothing to judge here: nothing is frozen for an
ECO, no committed view is compared, the kit has no antenna rules, the block has
no hardened sub-block, and no project-specific fault is planted.

The figures equal those of run 004, which the record check confirms against
``runs/signoff.csv``: setup +35.7 ps at SS, hold +7.3 ps at FF, clock skew
16.8 ps, static drop 1.06%, 39,899 placed cells, utilization 57.8%. Mutants
were caught at 90% (27 of 30) and 95% in control logic, coverage reached 100%
of lines and 96.3% of branches.

The project's own checks in the same command:

::

   power_ratio: full        7.342 mW
   power_ratio: partial     3.183 mW   43.36% of full load (limit 45%)
   power_ratio: idle        0.574 mW    7.81% of full load (limit 15%)
   gating: 7172 of 7239 flops behind 232 clock gates (99.07%)
   vt_share: 2480 of 39443 cells are SLVT (6.29%)
   scan: PASS: 16 chains, 7239 flops
   xprop: PASS: 860 core and 80 register-port samples known after reset
   cases: PASS: 11 cases

The block is signed off at these targets. Figures that involve the macros rest
on their typical-only view and the 2 mW allowance and are estimates. Not
checked by this run: any hierarchy (the block is flat), a parent's supply drop
(the drop assumes ideal supplies along every M9 strap), and glitch power.
