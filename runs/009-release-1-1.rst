Run 009: release 1.1 from a clean checkout
==========================================

A fresh clone of commit e599f4a, which holds run 008's record and the final
release 1.1 testbench, was built and signed off with one command, ``make
signoff SIGNOFF_FLAGS=--release``, from an empty build folder. The command
built release 1.0 from synthesis to GDS, signed it off with the release bars
and ran its own checks, then synthesized the patched RTL, made the ECO on
release 1.0's routed database, signed the ECO off on its own configuration
with the release bars, proved it equal to the patched RTL and ran its own
checks. It took 55 minutes with 8 jobs. ``make views``, ``views-check``,
``manifest`` and ``make eco-views`` followed on the same layouts.

::

   SIGNOFF PASS pftau: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  frozen       9 of 9 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        5 of 5 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS pftau_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.0's sign-off matched run 006's record and gave run 007's figures:
setup +34.5 ps, hold +7.8 ps, full load 7.259 mW, partial 43.44%, idle 8.25%,
gating 99.03%, SLVT 5.42%, and the same worst paths through the known risks.
Its final netlist, parasitics and Liberty views have run 007's checksums. Its
GDS differs only in the date stamps of its structure headers (1,362 bytes
between two builds of this session, all in those stamps), and its LEF in the
obstructions, as the release notes explain.

The ECO's layout is the same as run 008's: its final DEF and netlist are equal
byte for byte. The ECO's sign-off found its record within tolerance of run
008's. Its figures:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - setup slack, ``func``, SS
     - +34.5 ps
     - +34.5 ps
   * - hold slack, FF
     - +7.8 ps
     - +6.7 ps
   * - cells added, moved, removed, resized
     -
     - 172, 0, 0, 0 (289 nets rerouted)
   * - placed cells
     - 38,297
     - 38,469
   * - full, partial, idle power
     - 7.259 mW, 43.44%, 8.25%
     - 7.307 mW, 43.44%, 8.21%
   * - flops behind clock gates
     - 99.03%
     - 99.04%
   * - SLVT cells
     - 5.42%
     - 5.40%
   * - static drop
     - 1.06%
     - 1.06%
   * - mutants caught
     - 28 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - scan shift
     - 16 chains, 7,242 flops
     - 16 chains, 7,267 flops
   * - four-state check, both orders
     - pass
     - pass

The project's own checks on the ECO in the same command:

::

   equivalence: build/pftau_eco/6_final.v equals the RTL
   Worst setup slack through the ECO's 172 cells at SS: 321.3 ps, scan_in[4] -> u_cone.g_lane[5].charged[1]$_DFFE_PP_/SI
   Worst hold slack through the ECO's 172 cells at FF: 7.8 ps, u_cone.distance_charged$_DFF_P_/QN -> u_seed.lead_count[3]$_DFFE_PP_/SI
   power_ratio: partial     3.174 mW   43.44% of full load (limit 45%)
   power_ratio: idle        0.600 mW    8.21% of full load (limit 15%)
   gating: 7197 of 7267 flops behind 232 clock gates (99.04%)
   vt_share: 2051 of 38016 cells are SLVT (5.40%)
   scan: PASS: 16 chains, 7267 flops, shifted in 1.1 s
   port_first: xprop: PASS: 3432 core and 323 register-port samples known after reset
   core_first: xprop: PASS: 3475 core and 323 register-port samples known after reset

The worst paths of the block and through the known risks are those of run
008, and the picture of the ECO's layout is run 008's.

Hand-off views
--------------

``make views``, ``views-check`` and ``manifest`` for release 1.0, then ``make
eco-views`` for release 1.1, passed on run 009's layouts. For release 1.1:

::

   views_check: LEF size 162.864 x 81.540 um, layout die 162.864 x 81.540 um
   views_check: pins: 280 signal pins in the LEF, 280 ports in the layout, 280 in pftau_pins.csv
   views_liberty: SS pftau_SS.lib: 280 ports, 116 with setup, 98 with hold, 101 outputs with clock-to-output, 2 clocks
   views_liberty: SS input setup over 98 ports, view minus layout as constrained: worst +0.02 ps (clu_data[63]), median 0.00 ps
   views_liberty: SS clock-to-output over 85 ports, view minus layout as constrained: worst -28.87 ps (tau_valid), median 19.47 ps
   views_liberty: SS clock-to-output, view minus layout without OCV derates: worst +0.47 ps (clu_ready), median 0.35 ps
   views_gds: top cell pftau, 227 cells, outline 0.000 0.000 162.864 81.540 um
   same_lef: PASS: pftau 162.864 x 81.54 um, 282 pins and the obstructions equal
   eco-lef-check-test: fails as it must: same_lef: FAIL: 1 differences between build/pftau/views/pftau.lef and build/pftau_eco/lef_case.lef

The Liberty views of both releases have clock-to-output arcs for
``tau_data[55:53]``, which leave output flops in both. The 14 bad views of
``views-check-test`` failed as they must against release 1.1's views. The
manifest is in the release notes.

Not checked
-----------

As in runs 007 and 008: figures that involve the macros are estimates, the
read-back compares timing at SS only and with the same timer that wrote the
views, and the slow and fast parasitics come from one set of RC rules.
