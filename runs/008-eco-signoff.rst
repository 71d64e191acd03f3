Run 008: the release 1.1 ECO, signed off and recorded
=====================================================

Release 1.1 adds the charged count to the tau word as a functional ECO on
release 1.0's routed layout. The run took the release 1.0 database of commit
f44577c (rebuilt by ``make final``, identical in content to run 007's), made
the ECO with ``make eco``, signed it off with ``signoff run
signoff/pftau_eco.toml -j 8 --record`` and ran the ECO's own checks:
``make eco-equiv``, ``eco-paths`` and ``eco-checks``. The record it wrote is
the ``pftau_eco`` part of ``runs/signoff.csv``.

::

   PASS  frozen       9 of 9 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  electrical   19 of 19 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        5 of 5 items passed
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pftau_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ECO
-------

``flow/eco_cones.py`` compares release 1.0's synthesized netlist with that of
the patched RTL. It found 25 new registers, three SRAM write-data pins that
leave their tie cells, and 111 gates in their fan-in cones: 136 cells, the
patch's own synthesized size, from which the sign-off's ceiling of 204 added
cells was set. ``flow/functional_eco.tcl`` carried them into the routed
database and added what the layout needed around them:

.. list-table::
   :header-rows: 1

   * - cells added
     - count
     - why
   * - cone gates and registers
     - 136
     - the patch
   * - buffers from start signals
     - 6
     - start signals that feed three or more new loads, or whose copies all
       lie on critical paths of release 1.0 (``add_present`` and
       ``add_first`` among them)
   * - clock buffers
     - 6
     - the lane sum leaves were full at 32 sinks
   * - scan buffers
     - 13
     - 13 new flops join chains more than 40 um away, at their heads
   * - repair buffers and delay cells
     - 11
     - 7 buffers for slew on the long scan links, and 4 delay cells for hold
       at the tau SRAM's write pins (about 50 ps each) and at one scan link
   * - total
     - 172
     - ceiling 204

The sign-off's frozen figures: 172 cells added, none moved, removed or
resized, 289 nets rerouted. The start's outline, pins, pin order, macros,
clock tree and M8/M9 supply layers are unchanged, with the added cells and
registers listed as the exceptions. The scan chains hold 481 and 482 flops
(479 and 480 before), and the check of the chains passes.

Equivalence proves the ECO's netlist equal to the patched RTL in both the
sign-off (``equiv`` against the resynthesized netlist, ``rtl`` against the
RTL) and ``make eco-equiv``:

::

   Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0
   equivalence: build/pftau_eco/6_final.v equals the RTL

Own checks
----------

::

   power_ratio: full        7.307 mW
   power_ratio: partial     3.174 mW   43.44% of full load (limit 45%)
   power_ratio: idle        0.600 mW    8.21% of full load (limit 15%)
   gating: 7197 of 7267 flops behind 232 clock gates (99.04%)
   vt_share: 2051 of 38016 cells are SLVT (5.40%)
   scan: PASS: 16 chains, 7267 flops, shifted in 1.0 s
   port_first: xprop: PASS: 3432 core and 323 register-port samples known after reset
   core_first: xprop: PASS: 3475 core and 323 register-port samples known after reset
   cases: PASS: 11 cases

The power figures come from the patched power bench on the ECO's layout. The
static drop is the sign-off's: 1.06% (7.4 mV) on ``VDD``.

Margins against run 007
-----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 007 (1.0)
     - run 008 (1.1)
     - change and what it bought
   * - setup slack, ``func``, SS
     - +34.5 ps
     - +34.5 ps
     - none; the same link path is worst
   * - hold slack, FF
     - +7.8 ps
     - +6.7 ps
     - -1.1 ps on a scan link into lane 0, whose clock gate now also drives
       the small leaf buffer of the count flops
   * - full load
     - 7.259 mW
     - 7.307 mW
     - +0.7%, the count logic
   * - partial load
     - 43.4%
     - 43.4%
     - none
   * - idle
     - 8.25%
     - 8.21%
     - none
   * - flops behind clock gates
     - 99.03%
     - 99.04%
     - the 25 new flops are all gated
   * - SLVT cells
     - 5.42%
     - 5.40%
     - the new cells are RVT and LVT
   * - static drop
     - 1.06%
     - 1.06%
     - none
   * - placed cells
     - 38,297
     - 38,469
     - the 172 cells above

Worst paths
-----------

Through the ECO's cells, from ``make eco-paths`` with the sign-off's
parasitics (one corner a session):

::

   setup, SS, func:  +327.4 ps  u_cone.add_first -> u_cone.g_lane[2].charged[1]
   setup, SS, scan input to a new head (maximum delay):  +321.3 ps  scan_in[4] -> u_cone.g_lane[5].charged[1]/SI
   hold, FF:          +7.8 ps  u_cone.distance_charged/QN -> u_seed.lead_count[3]/SI

The five worst setup paths of ``func`` at SS and hold paths at FF, from the
sign-off's timing reports, as in run 007:

::

   +34.5 ps  u_link.g_stage1[15].phi_q[0][1]  ->  u_link.g_stage2[15].key_q[0][0]
   +35.6 ps  u_link.g_stage1[15].phi_q[0][1]  ->  u_link.g_stage2[15].key_q[0][8]
   +35.9 ps  u_link.g_stage1[15].phi_q[0][1]  ->  u_link.g_stage2[15].key_q[0][6]
   +36.2 ps  u_link.g_stage1[15].phi_q[0][1]  ->  u_link.g_stage2[15].key_q[0][9]
   +36.5 ps  u_link.g_stage1[15].phi_q[0][1]  ->  u_link.g_stage2[15].key_q[0][4]

   +6.7 ps  u_cone.g_lane[2].phi[5]         ->  u_cone.g_lane[0].iso[5]
   +7.6 ps  u_link.g_staging[22].pt_q[11]   ->  u_link.g_staging[5].pt_q[6]
   +7.8 ps  u_cone.distance_charged         ->  u_seed.lead_count[3]
   +8.1 ps  u_seed.g_seed[4].radius[9]      ->  u_seed.cut_radius[9]
   +8.1 ps  u_link.s3_key[1][1][9]          ->  u_link.g_stage2[7].key_q[1][10]

Through the known risks (``make risk-paths``):

::

   track pair into the distance lanes   +39.8 ps
   candidate read into the cone lanes   +59.9 ps
   accumulator merge                    +72.4 ps
   clock-gate enable                   +108.7 ps

.. image:: ../doc/images/pftau_eco_layout.png
   :width: 600
   :alt: Routed layout of pftau release 1.1, run 008

The picture is the ECO's layout, drawn by ``make eco-picture``. The 172 new
cells sit among the cone lanes and beside the tau SRAM, and they are too small
to pick out at this scale.

How the ECO got there
---------------------

The first scripts put each new flop into the chain of its nearest flop. The
review of the plan showed that this puts 22 of them on one chain and fails the
check of the chains (design review, R19), so each chain now takes what it
lacks. Moving the chain cuts instead was tried and dropped, because some
chains' scan outputs share a repair buffer with functional loads, and moving
one put a scan output port on a functional net (a 265 ps clock-to-output).
New loads on ``rst`` and ``add_present`` first cost 20 ps of setup on
release 1.0 paths, which the buffers from start signals removed. The router's
hold repair, with the start cells held, put in 205 buffers for four endpoints,
so the script inserts its own delay cells. A first copy of the full lane leaf
buffer took 8 ps of hold from paths into lane 3, and a small buffer took its
place.

Not checked
-----------

The three tie cells of the SRAM pins [55:53] stay without a load, because the
ECO removes no cell (design review, R21). The mutant check drew one mutant in
the new logic, which was caught; the count logic's own faults were tried on
hand-made RTL copies (Plover-PFTAU specification, Verification). Figures that
involve the macros are estimates, as in release 1.0.
