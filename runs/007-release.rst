Run 007: release 1.0 from a clean checkout
==========================================

A fresh clone of commit 56bf5b6, which holds run 006's record, was built and
signed off with one command, ``make signoff SIGNOFF_FLAGS=--release``, from an
empty build folder: synthesis to GDS, the whole sign-off with its release bars
(nothing may stand open), the worst paths through the known risks and the
project's own checks. ``make views``, ``views-check``, ``views-check-test``,
``manifest`` and ``picture`` followed on the same layout. The whole sequence
took 42 minutes with 8 jobs.

::

   PASS  lock         2 of 2 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS pftau: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The not-applicable checks have nothing to judge: nothing is frozen for an
ECO, no committed view is compared, the kit has no antenna rules, the block has
no hardened sub-block, and no project-specific fault is planted. The record
check found every main figure within its tolerance of run 006's, and the
figures it printed are the same. The project's own checks in
the same command:

::

   power_ratio: full        7.259 mW
   power_ratio: partial     3.153 mW   43.44% of full load (limit 45%)
   power_ratio: idle        0.599 mW    8.25% of full load (limit 15%)
   gating: 7172 of 7242 flops behind 232 clock gates (99.03%)
   vt_share: 2051 of 37844 cells are SLVT (5.42%)
   scan: PASS: 16 chains, 7242 flops, shifted in 1.4 s
   port_first: xprop: PASS: 3432 core and 323 register-port samples known after reset
   core_first: xprop: PASS: 3475 core and 323 register-port samples known after reset
   cases: PASS: 11 cases

Margins against run 005
-----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 005
     - run 007
     - change and what it bought
   * - setup slack, ``func``, SS
     - +35.7 ps
     - +34.5 ps
     - -1.2 ps, from the new synthesis result after the R16 change
   * - hold slack, FF
     - +7.3 ps
     - +7.8 ps
     - +0.5 ps
   * - partial load
     - 43.4%
     - 43.4%
     - none
   * - idle
     - 7.8%
     - 8.3%
     - +0.45 points: the three flops of the new synchronizer run on the free
       clock, and full load fell from 7.342 to 7.259 mW with the smaller
       netlist while idle rose from 0.574 to 0.599 mW
   * - flops behind clock gates
     - 99.1%
     - 99.0%
     - the three new synchronizer flops are not gated, by design
   * - SLVT cells
     - 6.3%
     - 5.4%
     - fewer SLVT cells after the layout's repairs
   * - static drop
     - 1.06%
     - 1.06%
     - none
   * - starting utilization
     - 53.0%
     - 52.3%
     - the new netlist is 957 cells smaller in the frozen core

Every loss is bought by the R16 fix, the only RTL change since run 005. Its
synchronizer adds three ungated flops, and its small change to the register
unit moved the synthesis result of the flat netlist, as run 006 explains.

Worst paths
-----------

The five worst setup paths of ``func`` at SS, from the sign-off's
``timing/func/SS/setup.rpt``. All five start at one flop of the link unit's
distance stage and end at lane 15's sort key:

::

   +34.5 ps  u_link.g_stage1[15].phi_q[0][1]  ->  u_link.g_stage2[15].key_q[0][0]
   +35.7 ps  u_link.g_stage1[15].phi_q[0][1]  ->  u_link.g_stage2[15].key_q[0][8]
   +36.0 ps  u_link.g_stage1[15].phi_q[0][1]  ->  u_link.g_stage2[15].key_q[0][6]
   +36.3 ps  u_link.g_stage1[15].phi_q[0][1]  ->  u_link.g_stage2[15].key_q[0][9]
   +36.5 ps  u_link.g_stage1[15].phi_q[0][1]  ->  u_link.g_stage2[15].key_q[0][4]

The five worst hold paths at FF, from ``timing/func/FF/hold.rpt`` (the
``shift`` mode gives the same five):

::

   +7.8 ps  u_link.g_staging[22].pt_q[11]  ->  u_link.g_staging[5].pt_q[6]
   +8.1 ps  u_link.s3_key[1][1][9]         ->  u_link.g_stage2[7].key_q[1][10]
   +8.1 ps  u_seed.g_seed[4].radius[9]     ->  u_seed.cut_radius[9]
   +8.3 ps  u_seed.g_seed[4].radius[8]     ->  u_seed.cut_radius[0]
   +8.4 ps  u_seed.g_seed[0].radius[5]     ->  u_seed.cut_radius[3]

The worst setup path through each known risk of the requirements, from
``make risk-paths`` on the final layout with the sign-off's SS parasitics:

::

   track pair into the distance lanes   +39.8 ps  u_link.pair_phi[1][0] -> u_link.g_stage1[3].phi_q[1][4]
   candidate read into the cone lanes   +60.0 ps  u_cone.cast_phi[0] -> u_cone.g_lane[0].phi_offset[0]
   accumulator merge                    +72.5 ps  u_link.s4_pt[0][7] -> u_link.g_accumulator[2].sum_q[1]
   clock-gate enable                   +108.4 ps  trk_valid -> u_trk_buf.u_port_gate.u_icg/ENA

The worst path squares lane 15's phi difference and adds it to the eta term
for the sort key. From the flop's output at 447 ps it runs through an AO32 and
a chain of seven full adders (``FAx1``, four of them RVT) to 937 ps, then the
key's compare and select to 1128 ps. What we would try next on it is a
threshold-voltage swap of that full-adder chain to LVT and SLVT by slack, as a
scripted ECO on the routed database. A swap keeps the footprint, so it needs
no new routing, and SLVT stands at 5.4% of the cells against a cap of 32%. The
step after that would split the square so that the carry chain is half as
long, which changes RTL and is not taken while the RTL is frozen.

Hand-off views
--------------

``make views-check`` read each view back once and passed:

::

   views_check: LEF size 162.864 x 81.540 um, layout die 162.864 x 81.540 um
   views_check: LEF supply VDD: 7 shapes on M9
   views_check: LEF supply VSS: 8 shapes on M9
   views_check: pins: 280 signal pins in the LEF, 280 ports in the layout, 280 in pftau_pins.csv
   views_liberty: SS pftau_SS.lib: 280 ports, 116 with setup, 98 with hold, 101 outputs with clock-to-output, 2 clocks
   views_liberty: SS input setup over 98 ports, view minus layout as constrained: worst -0.01 ps (cfg_wdata[4]), median 0.00 ps
   views_liberty: SS clock-to-output over 85 ports, view minus layout as constrained: worst -28.75 ps (tau_valid), median 19.44 ps
   views_liberty: SS clock-to-output, view minus layout without OCV derates: worst +0.47 ps (clu_ready), median 0.35 ps
   views_gds: top cell pftau, 227 cells, outline 0.000 0.000 162.864 81.540 um
   views_gds: 5 instances of fakeregfile_64x64, a black box (no shapes, no subcells)

TT and FF were read the same way, with the same port and arc counts. The
ports without arcs are the 60 input bits that the stream format and the
register widths leave unread, and ``scan_en``, which the functional mode
holds at 0.

The Liberty view at SS agrees with the block's own timing of its inputs within
0.01 ps. Its clock-to-output arcs carry no OCV derate, so they lie 19 ps under
the block's derated timing at the median and 28.75 ps at worst (``tau_valid``,
the port whose output setup slack the sign-off reports worst at SS,
+98.5 ps). Without derates they agree within 0.5 ps. A parent that times the
block with the views must apply its own 5% OCV to their arcs, as it does to
any cell. The comparison was made with the timer on the routed layout and the
sign-off's constraints, and not against the sign-off's own port report, which
gives slack rather than arrival times. ``make views-check-test`` built 14 bad
views and each failed as it must. The manifest of the views is in the release
notes.

Not checked
-----------

Figures that involve the macros rest on their typical-only view and the 2 mW
allowance and are estimates. Not checked by this run: a parent's supply drop
(the drop assumes ideal supplies along every M9 strap), glitch power, dynamic
drop, and the views' hold arcs and TT and FF timing against the layout (the
read-back compares timing at SS only). The cone's region gate held open still
survives the mutant check, because no port or macro pin can see it.
