Run 010: the 1.2 GHz grade from synthesis to sign-off
=====================================================

Run 010 made the first layout of the 1.2 GHz grade (release 1.2), release
1.1's function at 833 ps, and signed it off with ``--record``. It followed the
grade's closing plan: release 1.1's layout was timed against the grade's
constraints, the netlist was synthesized again at 833 ps with every threshold
voltage, and the release's layout flow was run on it unchanged. Every layout,
timing, power and equivalence check passed at 833 ps on the first layout.
The sign-off ended in SIGNOFF FAIL on one run of the locked testbench, which
misses its own stimulus case at 833 ps, and on the coverage, mutant and
gate-level checks that need every run to pass.

Release 1.1 at 833 ps
---------------------

``make grade-classes-before`` times release 1.1's routed layout (run 009's
rebuild, the sign-off's SS parasitics) against the grade's constraints. 1,301
of 15,430 endpoints fail, worst -73.9 ps. The worst path of every failing
class runs through a ripple chain of five to ten full adders that synthesis
built at 941 ps, where it reported the clock as loose. The sort key's worst
path, for example, spends 491 ps in an AO32 and seven ``FAx1`` (RVT and LVT)
before the key's compare and select.

Syntheses and trial
-------------------

Two syntheses of release 1.1's RTL against the grade's constraints were
compared by synthesis's own layout estimate:

================== ======== ========= ====== ======= =====================
Threshold voltages cells    area um2  SLVT   LVT     estimate at 833 ps
================== ======== ========= ====== ======= =====================
RVT, LVT           36,279   5,290.8   0.0%   26.0%   met, 0 ps to spare
RVT, LVT, SLVT     33,797   5,053.1   9.9%   24.0%   met, 3 ps to spare
release 1.1 (941)  33,253   5,006.9   0.0%   19.5%   met at 941, 0 ps
================== ======== ========= ====== ======= =====================

The second was chosen (plan, F1). A trial build of it through the release's
layout flow in a scratch folder gave +13.6 ps after placement (ideal clocks),
+25.5 ps setup and +5.9 ps hold after the tree and repair, and +26.7 ps setup
and +6.1 ps hold routed, by the flow's own extraction, with no overflow and
no router violation. ``make grade`` then built the grade in
``build/pftau_1200`` from the same inputs: its final DEF and netlist equal the
trial's apart from the folder names. The grade's floorplan holds 52.9% at the
frozen outline with scan flops, against release 1.1's 52.6%. The final
stage's ECO on the routed database found nothing to mend and rerouted no net::

   ECO: limits missed 0, setup missed 0, hold missed 0
   ECO: 0 nets routed again

Sign-off
--------

``make signoff-grade SIGNOFF_FLAGS=--record`` rebuilt release 1.0 (final
netlist SHA-256 ``6a308d00...``, run 007's), made the release 1.1 ECO on it
(final netlist ``1453e691...``, run 009's) and signed the grade off::

   PASS  frozen       6 of 6 items passed, 317 s
   PASS  electrical   19 of 19 items passed, 326 s
   PASS  slack        36 of 36 items passed, 340 s
   PASS  equiv        6 of 6 items passed, 434 s
   FAIL  bench        15 of 16 items passed, 1288 s
           fail run/test=cfg_reset: BENCH FAIL, after: ERROR cycle 4118 (3430000): no case
           sampled cfg_rst_n low and rst_n high at the same clk edge first
   PASS  clocks       16 of 16 items passed, 1420 s
   ERROR coverage     1 of 2 items passed, 1473 s
   ERROR mutants      0 of 1 items passed, 1552 s
   FAIL  gatesim      22 of 24 items passed, 1584 s
   PASS  ir           2 of 2 items passed, 1640 s
   PASS  rtl          7 of 7 items passed, 1679 s
   SIGNOFF FAIL pftau_1200 (not signed off): 25 passed; failed: bench, coverage, mutants,
   gatesim; not applicable: antenna, rebuilt, levels, faults, record

The frozen check found the grade's ports, pins, pin order, outline and M8 and
M9 supply wiring equal to release 1.1's routed layout.

The cfg_reset miss
------------------

The ``cfg_reset`` run ends by cutting a register write with both resets, and
checks that at least one of its four tries with no release delay saw
``cfg_rst_n`` fall while ``clk`` was high, so that one ``clk`` edge samples
the port reset before the core's. The testbench clocks ``cfg_clk`` at a fixed
10 ns, which is 12.005 periods of 833 ps, so the ``cfg_clk`` edges drift by
only 4 ps of ``clk`` phase a cycle and all four tries fall while ``clk`` is
low. The same compiled testbench passes the run at 800, 850 and 941 ps on the
same RTL. The testbench is locked, so the run stays failing: the bench,
gate-level, coverage and mutant items that it stops are listed in
``tb/pending`` under the grade's name. With the rows in place, ``signoff run
signoff/pftau_1200.toml --only lock,bench`` ended with the bench OPEN and the
lock passing. Coverage and mutants of the grade were therefore not measured;
those of the same RTL and testbench at 941 ps are run 009's.

As a probe outside the project, a scratch copy of the testbench with
``cfg_clk`` at 10.1 ns instead of 10 ns ran all twelve runs at 833 ps in the
simulator, on the grade's RTL, and every one passed, ``cfg_reset`` included;
the locked copy failed ``cfg_reset`` there as in the sign-off. The locked
testbench is unchanged, and the probe is no sign-off.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 36 22 22 20

   * - Figure
     - Grade, 833 ps
     - Release 1.1, 941 ps
     - From
   * - setup slack, ``func``, SS
     - +32.0 ps
     - +34.5 ps
     - sign-off
   * - hold slack, FF
     - +5.9 ps
     - +6.7 ps
     - sign-off
   * - worst output setup, SS
     - +149.8 ps (``tau_last``)
     - +97.2 ps (``tau_valid``)
     - sign-off
   * - placed cells, cell area
     - 39,430, 6,149.8 um2
     - 38,469, 6,036.1 um2
     - sign-off
   * - SLVT cells
     - 13.51% (5,266 of 38,979)
     - 5.40%
     - own check
   * - full, partial, idle power (TT)
     - 8.846 mW, 44.23%, 9.27%
     - 7.307 mW, 43.44%, 8.21%
     - own check
   * - flops behind clock gates
     - 99.04% (7,197 of 7,267)
     - 99.04%
     - own check
   * - static drop
     - 1.20% (8.4 mV)
     - 1.06% (7.4 mV)
     - sign-off
   * - ``clk`` mean arrival, SS and FF
     - 284.6 and 157.3 ps
     - 290.7 and 160.8 ps
     - sign-off
   * - ``cfg_clk`` mean arrival, SS and FF
     - 96.7 and 53.9 ps
     - 107.3 and 57.9 ps
     - sign-off
   * - clock skew, port-register skew
     - 22.1 ps, 9.3 ps
     - 25.5 ps, 15.3 ps
     - sign-off
   * - wire length
     - 222,349 um
     - 219,974 um
     - sign-off
   * - scan chains
     - 13 of 481 and 2 of 482 flops on ``clk``, 50 on ``cfg_clk``
     - 481 and 482
     - own check

The grade's power rises 21% at full load, 13% from the clock and the rest
from its larger and faster netlist. Partial load keeps 0.77 points to its
limit, less than release 1.1's 1.56. Leakage is the difference: the grade's
idle run draws 0.820 mW against 0.678 mW for release 1.1 scaled to 833 ps.

The five worst setup paths of ``func`` at SS and hold paths at FF, from the
sign-off's reports::

   +32.0 ps  u_link.g_bank[1].phi_q[0]        ->  u_link.g_stage1[1].phi_q[1][5]
   +33.6 ps  u_link.pair_eta[0][0]            ->  u_link.g_stage1[10].eta_q[0][5]
   +34.3 ps  u_link.g_bank[1].phi_q[0]        ->  u_link.g_stage1[1].phi_q[1][4]
   +34.8 ps  u_seed.g_entry[14].order[6]      ->  u_seed.cut_eta[20][0]
   +34.9 ps  u_seed.cut_eta[15][1]            ->  u_seed.remaining[15]

   +5.9 ps   u_link.g_stage1[3].eta_q[0][0]   ->  u_link.g_stage1[2].eta_q[1][2] (SI)
   +6.5 ps   scan_in[0]                       ->  u_cfg_port.cfg_rdata[12] (SI, shift)
   +7.2 ps   u_seq.busy                       ->  u_cone.next_parity (SI)
   +7.2 ps   u_link.config_win_lo[2]          ->  u_link.g_accumulator[6].sum_q[7] (SI)
   +7.6 ps   u_tau_out.valid_reg              ->  u_cone.tau_word[12] (SI)

Every hold path in the list is a scan link, as in release 1.1.

Classes before and after
------------------------

``make grade-classes`` and ``make grade-classes-before``, both with the
sign-off's SS parasitics of their layout and the grade's constraints. The only
fix applied was F1, synthesis at 833 ps with SLVT offered; placement, clock
tree, repair and routing settings are release 1.1's.

============== ========== ========== ===================================================
Class          release    grade      worst path of the grade
               1.1        
============== ========== ========== ===================================================
sort key       -73.9 ps   +35.8 ps   ``g_stage1[7].phi_q`` -> ``g_stage2[7].key_q``
bank to dist.  -73.4 ps   +32.0 ps   ``g_bank[1].phi_q`` -> ``g_stage1[1].phi_q``
cone add       -69.4 ps   +100.5 ps  ``add_present`` -> ``g_lane[1].signal``
seed finder    -66.8 ps   +33.5 ps   ``cut_eta[8]`` -> ``remaining[8]``
other          -63.9 ps   +40.2 ps   ``g_lane[5].phi_offset`` -> ``g_lane[5].in_iso``
pair to dist.  -61.6 ps   +33.1 ps   ``pair_eta[0]`` -> ``g_stage1[10].eta_q``
candidate read -48.1 ps   +86.3 ps   ``cast_phi[0]`` -> ``g_lane[1].phi_offset``
accumulator    -35.6 ps   +68.5 ps   ``s4_valid`` -> ``g_accumulator[3].sum_q``
gate enables   +23.9 ps   +56.4 ps   ``clu_data[63]`` -> ``u_clu_buf.u_port_gate`` enable
input ports    +47.7 ps   +95.8 ps   ``trk_valid`` -> ``u_trk_buf.ready_reg``
output ports   +2.2 ps    +104.9 ps  ``u_core_rst_sync.stage[2]`` -> ``tau_last``
============== ========== ========== ===================================================

The port rows come from the project's script, which times a port path against
one register's early clock arrival and is about 41 ps below the sign-off's
measure; the sign-off gives the grade's worst output +149.8 ps. The sort key's
worst path now spends 582 ps from its flop's output to the key register
against 682 ps in release 1.1: four full adders and a carry network of three
majority gates have taken the place of the seven-adder chain.

Own checks
----------

``make grade-equiv grade-checks`` on the grade's layout::

   equivalence: build/pftau_1200/6_final.v equals the RTL
   power_ratio: full        8.846 mW
   power_ratio: partial     3.913 mW   44.23% of full load (limit 45%)
   power_ratio: idle        0.820 mW    9.27% of full load (limit 15%)
   gating: 7197 of 7267 flops behind 232 clock gates (99.04%)
   vt_share: 5266 of 38979 cells are SLVT (13.51%)
   scan: PASS: 16 chains, 7267 flops, shifted in 1.0 s
   port_first: xprop: PASS: 3432 core and 323 register-port samples known after reset
   core_first: xprop: PASS: 3475 core and 323 register-port samples known after reset
   cases: PASS: 11 cases

The power runs were clocked at 833 ps (``+period_ns=0.833``), and the power
check found the constraints' period equal to the runs'.

Views
-----

``make grade-views`` wrote the grade's views and read them back: LEF size and
pins against the layout, the Liberty at SS, TT and FF, and the GDS. The
Liberty at SS agrees with the layout's input timing within 0.01 ps, and its
clock-to-output arcs lie within 0.41 ps of the layout's timing without
derates. ``checks/same_lef.py`` found the grade's LEF equal to release 1.1's.

.. image:: ../doc/images/pftau_1200_layout.png
   :width: 600
   :alt: Routed layout of the 1.2 GHz grade, run 010

Not checked
-----------

The coverage, mutant and ``cfg_reset`` gate-level items of the grade did not
run to a verdict, as above. The figures that involve the register files are
estimates (typical-only view, 2.3 mW each). The slow and fast parasitics come
from one set of RC rules, and the view read-back uses the timer that wrote the
views.
