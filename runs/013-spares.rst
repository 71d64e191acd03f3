Run 013: release 1.3, spare cells in release 1.1's layout, and the metal-only ECO rehearsal
============================================================================================

Run 013 built release 1.3 as the spare plan describes (Plover-PFTAU release
1.3: spare cells and metal ECOs), signed it off with ``--record``, made the
metal-only ECO rehearsal on it and signed that off with ``--record`` too. Both
ended in SIGNOFF PASS. The own checks of release 1.3 passed on the same
layout. Releases 1.0 and 1.1 were not rebuilt in this run: release 1.3 started
from release 1.1's routed database as run 012 had rebuilt it.

Start and spares
----------------

``flow/spares_place.tcl`` took release 1.1's routed database apart and placed
the spares (``build/pftau_spares/3_place.log``)::

   Start: 176891 fill cells, 740 clock tree buffers and 2023 hold buffers taken out
   Spares: 750 cells in 50 clusters, 50 flops
   Spares: chain  1  481 flops + 3 spares
   ...
   Spares: chain 15  482 flops + 3 spares
   Spares: 999.7 um of scan links through the spares, by distance between centres

Chains 9, 10, 12, 13 and 14 took four spares and the others three, so the
fifteen ``clk`` chains hold 484 or 485 flops. Ten clusters moved off a macro,
its halo or its pin strip, by 7.4 to 8.8 um. The clock tree, repair, routing
and fill then ran with release 1.1's settings, with no overflow and no router
violation.

Three builds led to this one:

* The first linked each spare flop into its chain at the cheapest link, ahead
  of a flop's scan input. Where a chain's link ran through a repair inverter
  that also fed logic, the spare went in ahead of that inverter, which changed
  the function: the frozen check against release 1.1 failed its logic item
  with 548 changes. The spare flops now join the chains' tails, between the
  last flop and the scan output's buffer, and no flop of the function changes
  its scan input.
* The second build's repair rebuilt the data cones of 215 registers (cells
  named ``remap*``). A hook now keeps the logic through repair
  (``tools/README.rst``, Spare cells), and the final netlist differs from
  release 1.1's only by buffers, inverter pairs, sizes and the spares.
* The second build's sign-off, with only ``spare_*`` in ``except``, failed the
  logic item on the fifteen scan outputs alone, because the chains' tails are
  now spare flops, and the record check, which had no row for
  ``pftau_spares``::

     FAIL  frozen       7 of 8 items passed, 190 s
             fail logic: 15 changes: scan_out[10] (its logic differs from spare_c00_r0_dff_0.QN on),
             scan_out[11] (its logic differs from spare_c07_r0_dff_0.QN on), ... and 10 more

  ``scan_out*`` joined ``except`` with its reason, and this run wrote the
  record.

The third build moved each scan output's buffer beside its chain's last
spare; before, the links back to the old tails added 1,768 um of scan wire.

Sign-off of release 1.3
-----------------------

``signoff run signoff/pftau_spares.toml --record``::

   PASS  frozen       8 of 8 items passed, 216 s
           note: logic: frozen.except allows 65 changes
   PASS  equiv        6 of 6 items passed, 286 s
   PASS  rtl          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS pftau_spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The 65 changes that ``except`` allows are the 50 spare flops and the 15 scan
outputs. The frozen figures against release 1.1 are 3,258 cells added, 2,193
removed, 3,289 resized and 3,453 moved, and 28,567 nets rerouted: the spares,
and a new clock tree, hold repair and routing. The mutant survivors are
release 1.1's two (the register read word, the cone region gate's reset term).

Own checks of release 1.3
-------------------------

====================================== ============================ ============================
Figure                                 Release 1.3 (run 013)        Release 1.1 (run 009)
====================================== ============================ ============================
Setup slack, ``func``, SS              +39.1 ps                     +34.5 ps
Hold slack, both modes, FF             +7.5 ps                      +6.7 ps
Full-load standard-cell power (TT)     7.650 mW                     7.307 mW
Partial load, share of full            3.433 mW, 44.87%             3.174 mW, 43.4%
Idle, share of full                    0.861 mW, 11.25%             0.600 mW, 8.2%
Whole block, sign-off's power check    27.68 mW                     27.36 mW
Leakage, clock power in that figure    0.678 mW, 2.726 mW           0.674 mW, 2.496 mW
Flops behind clock gates               98.36% (7,197 of 7,317)      99.0% (7,197 of 7,267)
SLVT cells                             5.87% (2,287 of 38,981)      5.4%
Static drop, ``VDD``                   1.06% (7.41 mV)              1.06% (7.4 mV)
Placed cells, cell area                39,534, 6,140.7 um2          38,469, 6,036.1 um2
Utilization (cells and macros)         57.7%                        56.9%
Wire length                            224,370 um                   219,974 um
Fullest grid cell (``spares-room``)    70.4% (column 7, row 4)      68.2% (column 7, row 4)
Scan                                   pass, 16 chains, 7,317 flops pass, 16 chains, 7,267 flops
Four-state reset check                 pass                         pass
====================================== ============================ ============================

The spares cost 0.34 mW of full-load standard-cell power and 0.26 mW at
partial load and idle, almost all of it clock power: the fifty spare flops are
free-running sinks scattered over the die, and the new tree reaches them from
its root. The partial-load ratio keeps 0.13 points of margin to its 45% limit,
the thinnest of the three releases at 941 ps. Leakage rose by 4 uW. Setup and
hold came out better than release 1.1's, because the new tree and repair
worked on a placement whose hold buffers had been taken out.

Worst setup slack through each known risk at SS (``make risk-paths`` with the
sign-off's parasitics), release 1.1's in brackets: track pair into the
distance lanes +46.8 ps (+39.8), candidate read into the cone lanes +153.9 ps
(+59.9), accumulator merge +79.4 ps (+72.4), clock-gate enable +103.2 ps
(+108.7).

Spread, counts and list
-----------------------

``make spares-spread`` on the final DEF (518 rows, 758,912 sites)::

   master                       count  worst_um   at_x_um   at_y_um
   AOI21x1_ASAP7_75t_L             50    16.011    34.371    48.465
   BUFx2_ASAP7_75t_L              100    16.200   161.757    48.465
   HB4xp67_ASAP7_75t_R             50    16.146    32.967     1.215
   INVx2_ASAP7_75t_L              100    16.713   161.757    48.465
   NAND2x1_ASAP7_75t_L            100    15.849    33.183    48.465
   NOR2x1_ASAP7_75t_L             100    15.849    33.831    48.465
   OAI21x1_ASAP7_75t_L             50    17.145   161.757    48.735
   SDFHx1_ASAP7_75t_R              50    16.146    33.831     1.215
   TIEHIx1_ASAP7_75t_R             50    17.280   161.757    48.465
   TIELOx1_ASAP7_75t_R             50    17.118   161.757    48.465
   XOR2x1_ASAP7_75t_L              50    16.605   161.757    48.735
   spare_distance: PASS: every site is within 20 um of each of 11 spare masters

The counts equal the mix, so repair resized no spare. ``make spares-list``
wrote ``build/pftau_spares/views/pftau_spares.csv`` and read it back::

   spare_list: PASS: 750 spares match 6_final.def

The rehearsal
-------------

``make spares-pick`` took the cluster of the fullest grid cell and wrote
``spares/rehearsal.eco``::

   Pick: cluster spare_c07_r4 at (120.34, 72.50), its grid cell 70.4% used
   Pick: u_seed.cone_copy\[1\]\[3\]$_DFF_P_  net net7183  detour 2.6 um  setup 684.0 ps  hold 22.1 ps

``make spares-eco`` applied it (``build/pftau_spares_eco/6_final.log`` and
``reports/6_final_summary.rpt``)::

   Spare ECO: 3 spares taken: spare_c07_r4_inv_0, spare_c07_r4_nand2_0, spare_c07_r4_dff_0
   Spare ECO: 5 nets routed again: net7183, spare_c07_r4_high, spare_c07_r4_low, spare_eco_buffered, spare_eco_inverted
   router violations 0
   slow       setup worst     28.0 ps  through the spares    635.9 ps
   fast       hold  worst      7.9 ps  through the spares     27.4 ps

``signoff run signoff/pftau_spares_eco.toml --record``::

   PASS  frozen       6 of 6 items passed, 195 s
   PASS  equiv        6 of 6 items passed, 253 s
   SIGNOFF PASS pftau_spares_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check kept the base layers, pins, pin order, outline and the M8 and
M9 wires, with 0 cells added, removed, resized or moved and 5 nets rerouted,
the five that the change touched. Setup and hold at sign-off stayed at +39.1
and +7.5 ps.

Not run here
------------

The project's own equivalence check proved release 1.3's final netlist equal
to release 1.1's RTL (``build/pftau_spares/equiv``), with ``scan_en`` held at
0; the checker's own verdict line is in its log there.

Releases 1.0, 1.1 and 1.2 were not rebuilt or signed off in this run, and the
hand-off views of release 1.3, the equivalence and scan checks of the
rehearsal's netlist were not run. The release run (run 014) does all of it
from a clean checkout.
