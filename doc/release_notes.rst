==========================
Plover-PFTAU release notes
==========================

Release 1.5
===========

Release 1.5 is release 1.4 with the charged count's 2 GeV cut, made as a
metal-only functional ECO: the count in ``tau_data[55:53]`` takes a kept
track of the signal cone only when its pT is at least 8 (2 GeV). No cell was
added, removed, moved or resized, and only signal wires and vias on M1 to M7
changed. Clocks, constraints, ports, pins, pin order, outline, supply mesh,
limits, register map, latency and region rate are release 1.4's, and the LEF
and the Liberty views' pins are release 1.1's. **It is signed off**: run 020
cloned commit dbbc442 and ran release 1.5's own target, ``make signoff-count
SIGNOFF_FLAGS=--release``, which rebuilt releases 1.0, 1.1 and 1.4 from
committed files, made release 1.5 on release 1.4's routed layout with run
017's netlist and DEF, and ended in SIGNOFF PASS with the release bars, with
the project's own checks passing in the same command, in 52 minutes. Its RTL
and bench are as delivered: the RTL's assertions stand down in shift mode,
and the ``core_reset`` run enters shift mode with regions in flight (Shift
mode, below). Runs 018 and 019 had signed off the RTL and bench before that
change, run 019 with all eight configurations.

.. list-table::
   :widths: 30 70

   * - Version
     - 1.5 (1.4 with the charged count's 2 GeV cut)
   * - Block
     - ``pftau``, ``CLUSTERS`` 20, five 64x64 register-file macros
   * - Die, pins, macros, supply
     - as release 1.1; the LEF is equal to release 1.1's
   * - Function and testbench
     - release 1.1's with the patches in ``eco_count/`` (RTL, model and
       bench)
   * - Spares
     - release 1.4's 760 cells, of which 11 are used and 749 free
   * - Sign-off runs
     - run 017 (``--record``); run 018, a clean checkout of 0da510d, and
       run 019, a clean checkout of 9e1a60f with all eight configurations,
       and run 020, a clean checkout of dbbc442 with the RTL and bench as
       delivered, each with the release bars

What changed and why
--------------------

The identification after the sorter wants the number of tracks above 2 GeV
in the cone. Releases 1.1 to 1.4 count every kept track, and soft tracks in
the cone, most of them from pile-up, read a three-prong tau as a
four-or-more one. From release 1.5 a softer track still adds its pT to the
signal sum but not to the count, and the seed counts under the same rule, so
at the default ``SEED_PT_MIN`` every seed counts itself and a seed under 2 GeV
(possible only with ``SEED_PT_MIN`` written below 8) does not. The cut is the
package constant ``CHARGED_PT_MIN``, not a register.

The cut sits on the cone's shared charged tag of the add stage
(``add_charged``), which now takes ``distance_charged`` and ``distance_pt >=
8``, so the six lanes share it. Eleven spare gates of release 1.4 make it, in
clusters ``c07_r3`` (seven) and ``c06_r3`` and ``c08_r3`` (two each): an OR of
``distance_pt[13:3]`` from the flops' inverted outputs and the true copies at
``add_pt``, and an OAI21 and an inverter in front of the tag's data pin
(``eco_count/count.eco``). No spare flop is used and all ten spare clock gates
stay closed. The plan (Plover-PFTAU release 1.5: the charged count's 2 GeV
cut) gives every decision with its reason, and the design review lists what
the reviews found (M1 to M4, R52 to R56).

``signoff/pftau_count.toml`` starts from release 1.4's final layout and keeps
its ports, pins, pin order, outline, placement, base layers, clock tree and
the M8 and M9 mesh; ``logic`` is not kept, and ``equiv`` against the patched
RTL resynthesized and ``rtl`` against the patched RTL prove the change. It
plants the cut at 7, at 9 and as a strict comparison as faults, and the bench
catches each.

Shift mode
----------

In release 1.5's RTL none of the four assertions judges while ``scan_en`` is
high, and ``scan_en`` clears each module's armed code, so that only the next
reset arms them again. With ``scan_en`` high every clock gate is open and
every register loads whatever its enable, which the assertions' premises do
not allow for. The armed code drives no logic, so the netlist, the layout and
the equivalence are as before. The ``core_reset`` run ends with two entries
into shift mode with regions in flight, each followed by both resets and
three regions checked against the model (Plover-PFTAU specification, section
Verification). The RTL of releases 1.0 to 1.4 keeps its assertions as they
were.

Measured results
----------------

.. list-table::
   :header-rows: 1
   :widths: 34 22 24 10 10

   * - Target
     - Limit
     - Release 1.5
     - 1.4
     - Run
   * - Cells added, removed, resized, moved
     - none
     - 0, 0, 0, 0; 30 nets rerouted
     - 
     - 017
   * - Setup slack, ``func``, SS
     - 0 ps, and no worse than release 1.1's +34.5 ps
     - +38.4 ps
     - +38.4
     - 017
   * - Hold slack, both modes, FF
     - 0 ps, and no worse than release 1.1's +6.7 ps
     - +7.1 ps
     - +7.1
     - 017
   * - Through the new logic, SS and FF
     - 0 ps
     - +366.7 ps setup, +48.6 ps hold; from the pT flops +563.4 and +54.3 ps
     - 
     - 017
   * - Partial-load standard-cell power
     - 45% of full load, and one point under it
     - 43.81% (3.281 of 7.489 mW, TT)
     - 43.82%
     - 017
   * - Idle standard-cell power
     - 15% of full load
     - 9.71% (0.727 mW, TT)
     - 9.71%
     - 017
   * - The spares' own power, full, partial and idle
     - 0.05 mW
     - 0.027, 0.025, 0.025 mW
     - 0.025
     - 017
   * - Flops behind clock gates
     - 90%, and release 1.1's 99.0%
     - 99.04% (7,247 of 7,317)
     - 99.04%
     - 017
   * - SLVT cells
     - 32% or less
     - 5.84%
     - 5.84%
     - 017
   * - Static drop
     - 3%
     - 1.06% (VDD), 1.02% (VSS)
     - 1.06%
     - 017
   * - Remaining spares' worst distance, per type
     - reported (release 1.4's 20 um rule is not held)
     - 17.3 um (TIEHI); NAND2, NOR2 and AOI21 16.0 um, OAI21 17.1 um, all
       four emptied in ``c07_r3`` only
     - 17.3
     - 017
   * - Scan shift through every chain
     - every chain shifts
     - pass, 16 chains, 7,317 flops, the 50 spare flops off the chains
     - pass
     - 017
   * - Four-state reset check, both reset orders
     - no control output unknown after reset
     - pass
     - pass
     - 017
   * - Spare clock gates
     - closed unless opened by the change
     - all 10 closed, 5 flops behind each
     - 10
     - 017
   * - Bench coverage, lines and branches
     - 90%, and release 1.1's 100% and 96.3%
     - 100% and 98.01%
     - 
     - 020
   * - Mutants caught, all and control
     - 26 of 30, 14 of 20
     - 29 of 30, 19 of 20; release 1.1's two survivors
     - 
     - 017

What stays open
---------------

* Eleven spares are used, and in ``c07_r3`` no NAND2, NOR2, AOI21 or OAI21
  is left, so a later fix near the cone's pipeline takes those types from the
  clusters next to it, 16 um away.
* The cut has no mutant of the sign-off's own draw, which cannot be steered
  onto it; the three planted faults stand in for it.
* Without the fix, the shift entries make only the cone's assertion fire.
  No entry from S + 2 to S + 96 made the other three fire, so no run shows
  that their part of the fix is needed (run 020).
* Every item that release 1.4 leaves open stands: the spare flops and gates
  are not tested by scan, a spare flop is clocked late and tight for hold,
  and release 1.1's own items.

Views
-----

``make count-views`` builds the views of release 1.5 under
``build/pftau_count/views`` and reads them back as release 1.1's; the LEF is
equal to release 1.1's, and each Liberty view has release 1.1's pins.
``pftau_spares.csv`` lists every spare cell and gate with its cell, placement
origin, orientation, status and state (``free`` or ``used``). The manifest of
run 018's views; the views of runs 019 and 020 have the same sizes and digests
but for the GDS, which differs in its date stamps:

.. Generated by checks/view_manifest.py from the views folder. Do not edit.

The table lists every hand-off view with its size and SHA-256 digest. It is generated by
``checks/view_manifest.py`` (``make manifest``) from the views that ``make views`` writes.

.. list-table::
   :header-rows: 1
   :widths: 30 20 14 66

   * - file
     - content
     - bytes
     - SHA-256
   * - ``6_final.fast.spef``
     - parasitics, fast corner
     - 37076852
     - ``7d2073829c44d6f7bbb3a9c14e87e8a474f946dd5ac2c4cdf75df6ab88182eef``
   * - ``6_final.gds``
     - layout
     - 59803000
     - ``447379f20dce6319f86a69aacee73cb854185a7e0f1bb97ee07cfdb75517187e``
   * - ``6_final.slow.spef``
     - parasitics, slow corner
     - 37076852
     - ``7d2073829c44d6f7bbb3a9c14e87e8a474f946dd5ac2c4cdf75df6ab88182eef``
   * - ``6_final.v``
     - netlist
     - 4958848
     - ``5548ee52c53f109be0594d6deb0c04b81b695dff92cd60152ac9e68297e347e6``
   * - ``pftau.lef``
     - abstract
     - 43776
     - ``75ff7b0865e21d09618672813dde2a429ff57bc76a40212bd1aaeafed8881368``
   * - ``pftau_FF.lib``
     - timing model, FF corner
     - 580749
     - ``b9e8b298f944f8e923186a117a12d14cfe004829de48d26009ae11878235dbeb``
   * - ``pftau_SS.lib``
     - timing model, SS corner
     - 599902
     - ``75228ed53450b35ba4fa08472becd9e153b8640ba466d33a74c06516e62c374a``
   * - ``pftau_TT.lib``
     - timing model, TT corner
     - 592377
     - ``ece3aec0d81fae450851a93ed1a414f74cf56831427ca38a93871331c9fcb8e4``
   * - ``pftau_common.sdc``
     - constraints
     - 3172
     - ``60c46a9eaf3c14632c6aab4eb3d7ae5f6a2d7b37077bef4b9d691174e0aa4b5c``
   * - ``pftau_func.sdc``
     - constraints
     - 1947
     - ``174979091da98fecdf5267296cb19eb3be498416a4f84c21ec4799058b0b29a3``
   * - ``pftau_pins.csv``
     - pin order
     - 9864
     - ``b4d719939262fd811fc90d508d3a4ca3ade35ed9a833f7ba6eeb5f518ddefe4f``
   * - ``pftau_ports.sdc``
     - constraints
     - 571
     - ``004b461f260fd7e29716a39e46909ca3273e8ba438c32bb925768be32295c326``
   * - ``pftau_shift.sdc``
     - constraints
     - 1883
     - ``9e65b3d5b9306183e43316a043f8b4110d0e0ac7f58584862289e0847074557b``
   * - ``pftau_spares.csv``
     - spare cells
     - 50689
     - ``dc690355eb9d52db4fd24b4706bb393ec668da4e5592b5a547dd368bd742422e``

Release 1.4
===========

Release 1.4 is release 1.3 with its fifty spare flops behind ten spare clock
gates, closed in functional mode, so that the spares stop spending the
partial-load margin. Function, ports, pins, pin order, outline, macros, supply
mesh, clock period, cycle counts, the spare mix and its spread are release
1.3's, and the LEF is release 1.1's. **It is signed off**: run 016 built commit
48815ec from a clean checkout with ``make signoff SIGNOFF_FLAGS=--release``,
and release 1.4 ended in SIGNOFF PASS with the release bars, beside releases
1.0, 1.1, 1.2 and 1.3, with the project's own checks passing in the same
command. The rehearsal of the metal-only ECO, which opens one spare clock
gate, also ended in SIGNOFF PASS there, with its base layers kept; it is not
a release.

.. list-table::
   :widths: 30 70

   * - Version
     - 1.4 (1.3 with its spare flops behind spare clock gates)
   * - Block
     - ``pftau``, ``CLUSTERS`` 20, five 64x64 register-file macros
   * - Die, pins, macros, supply
     - as release 1.1; the LEF is equal to release 1.1's
   * - Function and testbench
     - release 1.1's (``rtl/`` and ``tb/`` with the patches in ``eco/``),
       unchanged
   * - Spares
     - release 1.3's 750 cells and ten spare clock gates, 760 cells, 1.98%
       of release 1.1's 38,469 placed cells; every site within 17.3 um of
       each type of the mix
   * - Sign-off runs
     - run 015 (``--record``) and run 016, a clean checkout of 48815ec with
       the release bars; the rehearsal in both

What changed and why
--------------------

Release 1.3's spare flops are free-running sinks of ``clk`` and cost 0.19 mW
in every mode, which left partial load 0.13 points under its bar. In release
1.4 each column of the spare grid has a spare clock gate
(``ICGx1_ASAP7_75t_R``, ``spare_c<column>_cg``) beside its middle cluster,
with its enable on that cluster's tie-low and its test enable on ``scan_en``,
and the column's five spare flops behind it. A closed gate leaves its flops
without a clock, and a flop without a clock launches no timed path, so a scan
chain link after it would be untimed in functional mode, which the sign-off
reports (probes of run 015). The spare flops therefore stay off the scan
chains, which are release 1.1's again, with their data, scan input and scan
enable pins tied low. The flops behind the closed gates stay out of the main
clock trees, which the tree builder otherwise padded to their later arrival
(run 015), and get small trees of their own. The spare plan (Plover-PFTAU
release 1.3: spare cells and metal ECOs, section "Release 1.4") gives every
decision with its reason, and the design review lists what the reviews found
(G1 to G3, R42 to R51).

``signoff/pftau_spares_gated.toml`` starts from release 1.1's routed layout and
keeps its ports, pins, pin order, outline, logic and supply mesh, with only
``spare_*`` in ``except``. The metal-only ECO stage opens a gate by moving its
enable to the tie-high (``make spares-gated-eco``), and its rehearsal
(``spares/rehearsal_gated.eco``, ``signoff/pftau_spares_gated_eco.toml``)
opened one gate, took two spare logic cells and a spare flop, and kept the
base layers.

Measured results
----------------

.. list-table::
   :header-rows: 1
   :widths: 34 22 24 10 10

   * - Target
     - Limit
     - Release 1.4
     - 1.3
     - Run
   * - Setup slack, ``func``, SS
     - 0 ps, and no worse than release 1.1's +34.5 ps
     - +38.4 ps
     - +39.1
     - 015
   * - Hold slack, both modes, FF
     - 0 ps, and no worse than release 1.1's +6.7 ps
     - +7.1 ps
     - +7.5
     - 015
   * - Partial-load standard-cell power
     - 45% of full load, and one point under it
     - 43.82% (3.280 of 7.485 mW, TT)
     - 44.87%
     - 015
   * - Idle standard-cell power
     - 15% of full load
     - 9.71% (0.727 mW, TT)
     - 11.25%
     - 015
   * - The spares' own power, each run
     - 0.05 mW
     - 0.025 mW
     - 0.192
     - 015
   * - Flops behind clock gates
     - 90%, and release 1.1's 99.0%
     - 99.04% (7,247 of 7,317)
     - 98.4%
     - 015
   * - SLVT cells
     - 32% or less
     - 5.84%
     - 5.87%
     - 015
   * - Spares, gates and ties
     - 1% to 2% of 38,469
     - 650 spares, 100 ties, 10 gates, 760 in all (1.98%)
     - 750
     - 015
   * - Spread of each type of the mix
     - 20 um from every site
     - 17.3 um at most
     - 17.3
     - 015
   * - Scan shift through every chain
     - every chain shifts
     - pass, 16 chains, 7,317 flops, the 50 spare flops off the chains
     - pass
     - 015
   * - Four-state reset check, both reset orders
     - no control output unknown after reset
     - pass
     - pass
     - 015
   * - Rehearsal with one gate open
     - each power ratio within its bar
     - 43.97% and 9.95%; opened flop +692 ps setup, +8.8 ps hold
     - 
     - 015

What stays open
---------------

* The spare flops and gates are not tested by scan, and a fix that takes a
  spare flop gets a non-scan register unless the same change stitches it into
  a chain, which makes that chain one flop longer than the balance allows and
  changes its patterns.
* A spare flop is clocked about 50 ps below its gate, later than the
  functional flops around it, and the tree never balanced it, so a short new
  path into it is tight for hold (+8.8 ps in the rehearsal); the stage stops
  on a miss and the cluster's spare delay cell can pay for hold.
* A fix that needs a flop on ``cfg_clk`` or with a reset has no spare of its
  kind, and a gate opened to a function net would gate all five flops of its
  column.
* Every item that release 1.1 leaves open stands, because release 1.4 keeps
  release 1.1's logic and chain order.

Views
-----

``make spares-gated-views`` builds the views of release 1.4 under
``build/pftau_spares_gated/views`` and reads them back as release 1.1's; the
LEF is equal to release 1.1's. ``pftau_spares.csv`` lists every spare cell and
gate with its cell, placement origin, orientation and status. The manifest of
run 016's views:

.. Generated by checks/view_manifest.py from the views folder. Do not edit.

The table lists every hand-off view with its size and SHA-256 digest. It is generated by
``checks/view_manifest.py`` (``make manifest``) from the views that ``make views`` writes.

.. list-table::
   :header-rows: 1
   :widths: 30 20 14 66

   * - file
     - content
     - bytes
     - SHA-256
   * - ``6_final.fast.spef``
     - parasitics, fast corner
     - 37065062
     - ``8a2a9494b1b4828c05fe3a2c1acd06f4f09c61298ba3fe4350c80d85c684fc21``
   * - ``6_final.gds``
     - layout
     - 59793658
     - ``c270847f7f8c513ffe3d725ac12f97a02eddea2fa78c3834a0ea30a4755a89ad``
   * - ``6_final.slow.spef``
     - parasitics, slow corner
     - 37065062
     - ``8a2a9494b1b4828c05fe3a2c1acd06f4f09c61298ba3fe4350c80d85c684fc21``
   * - ``6_final.v``
     - netlist
     - 4958498
     - ``7b261add855fa52e3e83a018a876b0ee2055298863e4896c45d040d845170a99``
   * - ``pftau.lef``
     - abstract
     - 43776
     - ``75ff7b0865e21d09618672813dde2a429ff57bc76a40212bd1aaeafed8881368``
   * - ``pftau_FF.lib``
     - timing model, FF corner
     - 580742
     - ``237ef9838075e4086bd53ae217b009ceb128d37dfab1ae052ac8b9a136d09032``
   * - ``pftau_SS.lib``
     - timing model, SS corner
     - 599929
     - ``a6905acc85d3fa64764954655cbd44ea94f24a97b46965825be730b1341f9215``
   * - ``pftau_TT.lib``
     - timing model, TT corner
     - 592472
     - ``bfb593259e7d7eecbcc6aafebfd4a1c60210b9ab63649066fdcc3c6848095d3b``
   * - ``pftau_common.sdc``
     - constraints
     - 3172
     - ``60c46a9eaf3c14632c6aab4eb3d7ae5f6a2d7b37077bef4b9d691174e0aa4b5c``
   * - ``pftau_func.sdc``
     - constraints
     - 1947
     - ``174979091da98fecdf5267296cb19eb3be498416a4f84c21ec4799058b0b29a3``
   * - ``pftau_pins.csv``
     - pin order
     - 9864
     - ``b4d719939262fd811fc90d508d3a4ca3ade35ed9a833f7ba6eeb5f518ddefe4f``
   * - ``pftau_ports.sdc``
     - constraints
     - 571
     - ``004b461f260fd7e29716a39e46909ca3273e8ba438c32bb925768be32295c326``
   * - ``pftau_shift.sdc``
     - constraints
     - 1883
     - ``9e65b3d5b9306183e43316a043f8b4110d0e0ac7f58584862289e0847074557b``
   * - ``pftau_spares.csv``
     - spare cells
     - 46883
     - ``29acdf6f83d761f135f89adb34e1fef062fc298b5200991964170b87e6e0f600``

Releases 1.0, 1.1, 1.2 and 1.3 are still rebuilt and signed off by ``make
signoff`` ahead of release 1.4, each as its own notes below describe. In run
016 their final netlists kept the checksums of runs 007, 009, 010 and 013,
and all four passed the release bars again.

Release 1.3
===========

Release 1.3 is release 1.1 with spare cells: the same function, ports, pins,
pin order, outline, macros, supply mesh, clock period and cycle counts, with
750 spare cells in 50 clusters over the core and a scripted metal-only ECO
stage that puts them to use. A parent that placed release 1.1 takes its views
without a change to its floorplan. **It is signed off**: run 014 built commit
d3c8cf7 from a clean checkout with ``make signoff SIGNOFF_FLAGS=--release``,
and release 1.3 ended in SIGNOFF PASS with the release bars, beside releases
1.0, 1.1 and 1.2, with the project's own checks passing in the same command.
The rehearsal of the metal-only ECO also ended in SIGNOFF PASS there, with
its base layers kept; it is not a release.

.. list-table::
   :widths: 30 70

   * - Version
     - 1.3 (1.1 with spare cells)
   * - Block
     - ``pftau``, ``CLUSTERS`` 20, five 64x64 register-file macros
   * - Die, pins, macros, supply
     - as release 1.1; the LEF is equal to release 1.1's
   * - Function and testbench
     - release 1.1's (``rtl/`` and ``tb/`` with the patches in ``eco/``),
       unchanged
   * - Spares
     - 50 clusters of 13 spares and 2 ties, 750 cells, 1.95% of release
       1.1's 38,469 placed cells; every site within 17.3 um of each type
   * - Sign-off runs
     - run 013 (``--record``) and run 014, a clean checkout of d3c8cf7 with
       the release bars; the rehearsal in both

What changed and why
--------------------

The layout starts from release 1.1's routed database. Its fill, its wires,
its clock tree buffers and its hold buffers are taken out, and every other
cell stays where it stood. The spare clusters are placed on a 10 by 5 grid,
tied off, and their flops linked into the tails of the fifteen core scan
chains and clocked from ``clk``'s root, so a later fix rewires only a spare
flop's data pin. Release 1.1's settings then build a new clock tree, repair,
route and fill, with repair held to sizes and buffers so that the logic stays
release 1.1's. The sign-off configuration, ``signoff/pftau_spares.toml``,
starts from release 1.1's routed layout and keeps its ports, pins, pin order,
outline, logic and supply mesh, with the spares and the scan outputs of the
core chains in ``except``. The spare plan (Plover-PFTAU release 1.3: spare
cells and metal ECOs) gives the mix, the grid, the room and every decision
with its reason; the design review lists what its review found (R34 to R41).

The metal-only ECO stage, ``make spares-eco``, reads a list of spares to take
and connections to make, stops if any cell would change, routes only the nets
whose pins changed, and writes a new database, GDS, netlist and parasitics.
Its rehearsal, ``spares/rehearsal.eco``, puts a spare inverter and a spare
NAND2 in front of a flop's data pin in the fullest grid cell, and a spare
flop's data pin on the same net, without changing the function.
``signoff/pftau_spares_eco.toml`` signs it off against release 1.3 with the
base layers, pins, pin order, outline and supply mesh kept: no cell added,
removed, resized or moved, and five nets rerouted (run 013).

Measured results
----------------

.. list-table::
   :header-rows: 1
   :widths: 34 22 24 10 10

   * - Target
     - Limit
     - Release 1.3
     - 1.1
     - Run
   * - Setup slack, ``func``, SS
     - 0 ps or more at 941 ps
     - +39.1 ps
     - +34.5
     - 013
   * - Hold slack, both modes, FF
     - 0 ps or more
     - +7.5 ps
     - +6.7
     - 013
   * - Idle standard-cell power
     - 15% of full load
     - 11.25% (0.861 of 7.650 mW, TT)
     - 8.2%
     - 013
   * - Partial-load standard-cell power
     - 45% of full load
     - 44.87% (3.433 mW, TT)
     - 43.4%
     - 013
   * - Flops behind clock gates
     - 90% or more
     - 98.4% (7,197 of 7,317)
     - 99.0%
     - 013
   * - SLVT cells
     - 32% or less
     - 5.87% (2,287 of 38,981)
     - 5.4%
     - 013
   * - Static IR drop
     - 3% per rail
     - 1.06% (7.41 mV)
     - 1.06%
     - 013
   * - Placed cells, spares among them
     - 
     - 39,534, 750
     - 38,469
     - 013
   * - Spread of each spare type
     - 20 um from every site
     - 17.3 um at most
     - none
     - 013
   * - Scan shift through every chain
     - every chain shifts
     - pass, 16 chains, 7,317 flops
     - pass
     - 013
   * - Four-state reset check, both reset orders
     - no control output unknown after reset
     - pass
     - pass
     - 013
   * - Testbench, coverage and mutants
     - as release 1.1
     - 12 of 12 runs; 100%, 96.3%; 29 of 30, 19 of 20
     - same
     - 013

The spares cost 0.34 mW of full-load standard-cell power and 0.26 mW at
partial load and idle, almost all of it in the clock tree that reaches the
fifty free-running spare flops, so partial load keeps only 0.13 points of
margin to its limit. Their leakage is 4 uW. Setup and hold came out better than
release 1.1's, from the new tree and repair.

What stays open
---------------

* Partial load keeps 0.13 points to its 45% limit, against 1.6 in release
  1.1, because the spare flops and their clock branches run in every mode.
  Gating them behind a clock gate whose enable a fix would tie high would save
  that power, at the cost of sinks that the timing checks see without a clock
  until then; it was not tried.
* A fix that needs a flop on ``cfg_clk``, with a reset or behind a clock gate
  has no spare of its kind, and a fix that takes a spare flop changes the scan
  patterns of its chain.
* A metal-only change cannot repair timing. The stage stops on a miss through
  the spares that it took, and the router may reroute neighbouring nets,
  which the frozen check counts.
* Every item that release 1.1 leaves open stands, the ECO's three unloaded
  tie cells and the long scan wires to its new flops among them, because
  release 1.3 keeps release 1.1's logic and chain order.

Views
-----

``make spares-views`` builds the views of release 1.3 under
``build/pftau_spares/views`` and reads them back as release 1.1's; the LEF is
equal to release 1.1's. ``pftau_spares.csv`` lists every spare cell with its
cell, placement origin, orientation and status. The manifest of run 014's
views:

.. Generated by checks/view_manifest.py from the views folder. Do not edit.

The table lists every hand-off view with its size and SHA-256 digest. It is generated by
``checks/view_manifest.py`` (``make manifest``) from the views that ``make views`` writes.

.. list-table::
   :header-rows: 1
   :widths: 30 20 14 66

   * - file
     - content
     - bytes
     - SHA-256
   * - ``6_final.fast.spef``
     - parasitics, fast corner
     - 37261064
     - ``2517b038545ba28e5f92d52d3251f61782cd6a357fce90b230336e285ea932b2``
   * - ``6_final.gds``
     - layout
     - 59815826
     - ``916e566a096e95fc34f2599b528d0d143e50da2b598c2f4b857b32e6a76791fe``
   * - ``6_final.slow.spef``
     - parasitics, slow corner
     - 37261064
     - ``2517b038545ba28e5f92d52d3251f61782cd6a357fce90b230336e285ea932b2``
   * - ``6_final.v``
     - netlist
     - 4961203
     - ``1fee0c874e553ed876457fd92828073449e0a6cbc94dd8f51685e5a954944df0``
   * - ``pftau.lef``
     - abstract
     - 43776
     - ``75ff7b0865e21d09618672813dde2a429ff57bc76a40212bd1aaeafed8881368``
   * - ``pftau_FF.lib``
     - timing model, FF corner
     - 582064
     - ``e7ad7b13b633d90347cd7148d9742e7a56c41850bf4b900a547040b270096109``
   * - ``pftau_SS.lib``
     - timing model, SS corner
     - 597549
     - ``78a73893f48fc181e126c2ee1089db4bf4429e739b74357628fba83925c2a309``
   * - ``pftau_TT.lib``
     - timing model, TT corner
     - 600085
     - ``0d7326a9535b1a2484863a478eec01ef0827902a2645fdb6879f773dc3825df6``
   * - ``pftau_common.sdc``
     - constraints
     - 3172
     - ``60c46a9eaf3c14632c6aab4eb3d7ae5f6a2d7b37077bef4b9d691174e0aa4b5c``
   * - ``pftau_func.sdc``
     - constraints
     - 1947
     - ``174979091da98fecdf5267296cb19eb3be498416a4f84c21ec4799058b0b29a3``
   * - ``pftau_pins.csv``
     - pin order
     - 9864
     - ``b4d719939262fd811fc90d508d3a4ca3ade35ed9a833f7ba6eeb5f518ddefe4f``
   * - ``pftau_ports.sdc``
     - constraints
     - 571
     - ``004b461f260fd7e29716a39e46909ca3273e8ba438c32bb925768be32295c326``
   * - ``pftau_shift.sdc``
     - constraints
     - 1883
     - ``9e65b3d5b9306183e43316a043f8b4110d0e0ac7f58584862289e0847074557b``
   * - ``pftau_spares.csv``
     - spare cells
     - 46340
     - ``b646aadbcd61da17e40d079fb6581592c7472a291d27bef148f2740124c29431``

Releases 1.0, 1.1 and 1.2 are still rebuilt and signed off by ``make
signoff`` ahead of release 1.3, each as its own notes below describe. In run
014 their final netlists kept the checksums of runs 007, 009 and 010, and all
three passed the release bars again.

Release 1.2
===========

Release 1.2 is the 1.2 GHz grade of release 1.1: the same function, ports,
pins, pin order, outline, macros and cycle counts, with ``clk`` at 833 ps at
SS, 0.63 V, 100 C. It is a layout of its own from synthesis to GDS on release
1.1's floorplan, and a parent that placed release 1.1 takes its views without
a change to its floorplan. **It is signed off**: run 012 built commit 69f8c7c
from a clean checkout with ``make signoff SIGNOFF_FLAGS=--release``, and the
grade ended in SIGNOFF PASS with the release bars, beside releases 1.0 and
1.1, with the project's own checks passing in the same command.

.. list-table::
   :widths: 30 70

   * - Version
     - 1.2 (1.2 GHz grade of 1.1)
   * - Block
     - ``pftau``, ``CLUSTERS`` 20, five 64x64 register-file macros
   * - Die, pins, macros, supply
     - as release 1.1; the LEF is equal to release 1.1's
   * - Function
     - release 1.1's RTL (``rtl/`` with ``eco/rtl.patch``), unchanged
   * - Testbench
     - release 1.1's (``tb/`` with ``eco/tb.patch``) with ``grade/tb.patch``,
       which places the ``cfg_reset`` run's zero-delay tries across the
       ``clk`` period
   * - Sign-off runs
     - run 012, a clean checkout of 69f8c7c with the release bars: SIGNOFF
       PASS for the grade and for releases 1.0 and 1.1. Before it, run 010
       and run 011 passed every check of the grade but the ``cfg_reset`` run
       of release 1.1's testbench and the checks that it stops

What changed and why
--------------------

The grade's constraints are release 1.1's with the period at 833 ps, the
stream budgets at 332 and 416 ps (the same share of the cycle as 375 and
470 ps of 941) and the one-period bounds at 833 ps (Plover-PFTAU
specification, 1.2 GHz grade). At 833 ps release 1.1's layout failed 1,301
endpoints by up to 73.9 ps, all in adder datapaths that synthesis had built as
carry chains at 941 ps, where the clock left it time to trade for area. The
grade is synthesized against its own constraints with SLVT cells offered
beside RVT and LVT: its adders get carry networks where the time is short, and
the netlist grows by 0.9% in area and 1.6% in cells. Placement, clock tree,
scan stitching, repair and routing take release 1.1's settings unchanged. No
RTL changed. The grade's closing plan gives the classes of failing paths, their
causes and the fixes, and the design review lists what the review of the plan
found (R24 to R31).

The grade's testbench is release 1.1's with one patch of its own,
``grade/tb.patch``. Before each of the ``cfg_reset`` run's four zero-delay
tries it stretches one low phase of the 10 ns ``cfg_clk`` by less than one
core period, so that the edge at which ``cfg_rst_n`` falls lands at 1/8, 3/8,
5/8 and 7/8 of the core period after a rising edge of ``clk``. No ``cfg_clk``
cycle is shorter than 10 ns, and no case or check of the bench changed. With
release 1.1's bench the run missed its own case at 833 ps (R32).

Measured results
----------------

.. list-table::
   :header-rows: 1
   :widths: 34 22 24 10 10

   * - Target
     - Limit
     - Release 1.2
     - 1.1
     - Run
   * - Setup slack, ``func``, SS
     - 0 ps or more at 833 ps
     - +32.0 ps
     - +34.5 at 941
     - 010
   * - Hold slack, both modes, FF
     - 0 ps or more
     - +5.9 ps
     - +6.7
     - 010
   * - Idle standard-cell power
     - 15% of full load
     - 9.3% (0.820 of 8.846 mW, TT)
     - 8.2%
     - 010
   * - Partial-load standard-cell power
     - 45% of full load
     - 44.2% (3.913 mW, TT)
     - 43.4%
     - 010
   * - Flops behind clock gates
     - 90% or more
     - 99.0% (7,197 of 7,267)
     - 99.0%
     - 010
   * - SLVT cells
     - 32% or less
     - 13.5% (5,266 of 38,979)
     - 5.4%
     - 010
   * - Static IR drop
     - 3% per rail
     - 1.20% (8.4 mV)
     - 1.06%
     - 010
   * - Latency and region rate
     - as release 1.1
     - 98 cycles, 52 a region of 44 candidates
     - same
     - 010
   * - Scan shift through every chain
     - every chain shifts
     - pass, 16 chains, 7,267 flops
     - pass
     - 010
   * - Four-state reset check, both reset orders
     - no control output unknown after reset
     - pass
     - pass
     - 010
   * - Testbench and gate-level runs
     - every run passes
     - 12 of 12, and on both netlists
     - same
     - 012
   * - RTL coverage, lines and branches
     - 90% each
     - 100%, 95.97% (286 of 298)
     - 100%, 96.3%
     - 012
   * - Mutants caught, all and in control logic
     - 85% of 30, 70% of 20
     - 96.7% (29 of 30), 95% (19 of 20)
     - same
     - 012

The grade's full-load power is 21% above release 1.1's: 13% from the clock,
the rest from the larger netlist and the SLVT cells' leakage, which also
takes partial load to 0.77 points under its limit.

What stays open
---------------

* The testbench of releases 1.0 and 1.1 clocks ``cfg_clk`` at a fixed 10 ns,
  and its ``cfg_reset`` run reaches its case of ``cfg_rst_n`` low and
  ``rst_n`` high at one ``clk`` edge by the ratio of the two clock periods
  alone. At 941 ps that ratio puts some of the tries in the high phase of
  ``clk``; at 833 ps, 12.005 core periods to a ``cfg_clk`` period, it put
  none there, and the run failed (runs 010 and 011; Plover-PFTAU design
  review, R32). The grade's copy of the bench places its tries at 1/8, 3/8,
  5/8 and 7/8 of the core period, and ``make grade-sweep`` shows the case
  reached at 18 core periods from 700 to 1000 ps (run 012). The released
  benches of 1.0 and 1.1 stay as they are.
* At 833 ps the grade's bench misses one branch that release 1.1's reaches at
  941 ps, the clamp of a cluster's lower link bound to its limit, which the
  ``operands`` run reaches at 941 ps only, by the timing of a configuration
  write (Plover-PFTAU design review, R33). Branch coverage stays 95.97%.
* The two surviving mutants are release 1.1's, and the specification gives
  the reason why no port shows them (Verification).
* Partial load keeps 0.77 points to its limit.
* Hold keeps 5.9 ps at FF, on a scan link in the link unit.
* The macros' timing, power and drop are estimates, from their typical-only
  view and a 2.3 mW allowance a macro.
* Every item that release 1.1 leaves open stands, except the ECO's unloaded
  tie cells and long scan wires, which the grade's own layout does not have.

Views
-----

``make grade-views`` builds the views of the grade under
``build/pftau_1200/views`` and reads them back as release 1.1's. The LEF is
equal to release 1.1's. The Liberty carries the grade's faster arcs: at SS
its minimum ``clk`` period is 806.3 ps, against 913.6 ps in release 1.1's. The
manifest of run 010's views; those of runs 011 and 012 are the same but for
the GDS, which differs in its date stamps:

.. Generated by checks/view_manifest.py from the views folder. Do not edit.

The table lists every hand-off view with its size and SHA-256 digest. It is generated by
``checks/view_manifest.py`` (``make manifest``) from the views that ``make views`` writes.

.. list-table::
   :header-rows: 1
   :widths: 30 20 14 66

   * - file
     - content
     - bytes
     - SHA-256
   * - ``6_final.fast.spef``
     - parasitics, fast corner
     - 37153836
     - ``fa8a7b76b25c5dbc36fbb74d93f8dfd52bc1810af0744edc69c4a9ffb3bc3a1c``
   * - ``6_final.gds``
     - layout
     - 60482080
     - ``ab4df932833ef6a2b42e474ad573bf59a76a6ee7104ac387ae3377d9b7bf5902``
   * - ``6_final.slow.spef``
     - parasitics, slow corner
     - 37153836
     - ``fa8a7b76b25c5dbc36fbb74d93f8dfd52bc1810af0744edc69c4a9ffb3bc3a1c``
   * - ``6_final.v``
     - netlist
     - 4944893
     - ``525bb50f465107d0145bdb3ee4fb5e08651793765e30b81c43d14cb8f59e6f2b``
   * - ``pftau.lef``
     - abstract
     - 43776
     - ``75ff7b0865e21d09618672813dde2a429ff57bc76a40212bd1aaeafed8881368``
   * - ``pftau_1200_common.sdc``
     - constraints
     - 3293
     - ``91c4cd088cc4dbd1cddb0558e3b504cce6d8ad0daa8d378f47e1578f68bc116b``
   * - ``pftau_1200_func.sdc``
     - constraints
     - 2154
     - ``ef9df85a4856434ee7577849ad3a051be268b246eddf6f9ca96d0f3f543982f9``
   * - ``pftau_1200_shift.sdc``
     - constraints
     - 1999
     - ``3a2a5bb607e0889d81d8f10ec485ce76dfc418ecc1a87a3483b095ace69c1495``
   * - ``pftau_FF.lib``
     - timing model, FF corner
     - 584033
     - ``24c655cddc2db3ba0673d0ea0b99bd85de606a0781c5825ccb1c1a6588f96544``
   * - ``pftau_SS.lib``
     - timing model, SS corner
     - 593222
     - ``126d42e9871384c5b4804f71e28021b077703ad041b223b1e270d0fd129328a9``
   * - ``pftau_TT.lib``
     - timing model, TT corner
     - 584617
     - ``5b7f265587bf1a59f336df1e985accb2bfa1dc68687cfa6e2b48cdaa0a9142f0``
   * - ``pftau_pins.csv``
     - pin order
     - 9864
     - ``b4d719939262fd811fc90d508d3a4ca3ade35ed9a833f7ba6eeb5f518ddefe4f``
   * - ``pftau_ports.sdc``
     - constraints
     - 571
     - ``004b461f260fd7e29716a39e46909ca3273e8ba438c32bb925768be32295c326``

Rebuilding releases 1.0 and 1.1
-------------------------------

Releases 1.0 and 1.1 are built and signed off as before: ``make final`` and
``signoff run signoff/pftau.toml`` for release 1.0, ``make eco`` and
``signoff run signoff/pftau_eco.toml`` for release 1.1, and ``make signoff``
does both before the grade. In runs 010, 011 and 012 release 1.0's final
netlist had run 007's checksum and release 1.1's run 009's, and in runs 011
and 012 both passed the release bars again, each with its own testbench.

Release 1.1
===========

Release 1.1 delivers ``pftau`` with one new field in the tau word: the number
of charged candidates in each seed's signal cone. It is made as a functional
ECO on release 1.0's routed layout, so everything that release 1.0 delivered
stands unless this section says otherwise.

.. list-table::
   :widths: 30 70

   * - Version
     - 1.1
   * - Commit
     - e599f4a
   * - Block
     - ``pftau``, ``CLUSTERS`` 20, five 64x64 register-file macros
   * - Die, pins, macros, supply
     - as release 1.0; the LEF is equal to release 1.0's
   * - Release run
     - run 009, a clean checkout of e599f4a, SIGNOFF PASS with the release
       bars for release 1.0 and for the ECO

What changed and why
--------------------

``tau_data[55:53]`` carries the number of charged candidates whose squared
distance to the seed is at or below the seed's radius, the seed itself
included, saturated at 7. A word without a seed stays all zeros, and bits
[63:56] stay zero. The tau identification after the sorter tells one-prong
from three-prong decays by this count, and without it would have to rebuild
the count from the tracks. No port, register, latency or region rate changes:
the latency stays ``78 + C`` and a region still takes its candidates plus
eight cycles. Release 1.0 sends zeros in these bits.

The RTL change is small and local to the cone unit. The cone pipeline tags
each slot read as charged when its slot number is below ``TRACKS``, and each
lane counts the charged candidates inside its signal window on the clock of
its sums. The change is kept as patches in ``eco/``, and release 1.0's RTL and
testbench are unchanged, so that ``make`` still rebuilds release 1.0's
database. The ECO carries the patched RTL's new cones into that database by
script: 172 cells are added, and no cell of release 1.0 moves, is removed or
changes size. Plover-PFTAU ECO plan gives the details, and the design review
lists what the review of that plan found (R19 to R23).

Measured results
----------------

Run 009 built commit e599f4a from a clean checkout with ``make signoff
SIGNOFF_FLAGS=--release``. It rebuilt release 1.0 and signed it off, made the
ECO, and signed the ECO off on its own configuration, which names release
1.0's routed layout as its frozen start. Both ended in SIGNOFF PASS with the
release bars, and the project's own checks passed on both layouts.

.. list-table::
   :header-rows: 1
   :widths: 34 22 24 10 10

   * - Target
     - Limit
     - Release 1.1
     - 1.0
     - Run
   * - Setup slack, ``func``, SS
     - 0 ps or more at 941 ps
     - +34.5 ps
     - +34.5
     - 009
   * - Hold slack, both modes, FF
     - 0 ps or more
     - +6.7 ps
     - +7.8
     - 009
   * - Latency, last input word to last tau word
     - 108 cycles at 20 clusters
     - 98 cycles
     - 98
     - 009
   * - Idle standard-cell power
     - 15% of full load
     - 8.2% (0.600 of 7.307 mW, TT)
     - 8.3%
     - 009
   * - Partial-load standard-cell power
     - 45% of full load
     - 43.4% (3.174 mW, TT)
     - 43.4%
     - 009
   * - Flops behind clock gates
     - 90% or more
     - 99.0% (7,197 of 7,267)
     - 99.0%
     - 009
   * - SLVT cells
     - 32% or less
     - 5.4% (2,051 of 38,016)
     - 5.4%
     - 009
   * - Static IR drop
     - 3% per rail
     - 1.06% (7.4 mV) on ``VDD``
     - 1.06%
     - 009
   * - ECO cells added, moved
     - 204 at most, none moved
     - 172 added, none moved, removed or resized
     - 
     - 009
   * - Mutants caught
     - 85% of all, 70% in control logic
     - 97% (29 of 30), 95% (19 of 20)
     - 93%, 95%
     - 009
   * - RTL coverage
     - 90% of lines and of branches
     - 100% of lines, 96.3% of branches
     - same
     - 009
   * - Scan shift through every chain
     - every chain shifts
     - pass, 16 chains, 7,267 flops
     - pass
     - 009
   * - Four-state reset check, both reset orders
     - no control output unknown after reset
     - pass
     - pass
     - 009

The hold slack lost 1.1 ps on a scan link into lane 0, whose clock gate now
also drives the small leaf buffer of the count flops. Full load rose by 0.7%
with the count logic. The scan chains now hold 481 and 482 flops, so a scan
load takes two more cycles.

What stays open
---------------

* The three tie cells of the tau SRAM's write pins 53 to 55 stay without a
  load, because the ECO removes no cell of release 1.0.
* Thirteen of the new flops join scan chains more than 40 um away, at the
  chains' heads, through long scan wires with buffers.
* The sign-off's mutant draw put one mutant into the count logic. The count's
  own faults were tried on hand-made RTL copies, each caught by the bench.
  Another draw of the mutant check (seed 2) first caught 25 of 30, below the
  bar, with all its survivors in release 1.0's logic. The release 1.1
  testbench now catches 28 of 30 and 18 of 20 there; the four left change
  nothing at the ports (Plover-PFTAU specification, Verification).
* The testbench of releases 1.0 and 1.1 clocks ``cfg_clk`` at a fixed 10 ns,
  and its ``cfg_reset`` run reaches its case of ``cfg_rst_n`` low and
  ``rst_n`` high at one ``clk`` edge only because of the ratio of the two
  clock periods, which at 941 ps puts some of its tries in the high phase of
  ``clk``. At 833 ps the same run misses the case (Plover-PFTAU design
  review, R32). Release 1.2's copy of the bench places the tries across the
  ``clk`` period; the benches of releases 1.0 and 1.1 stay as released.
* Every item that release 1.0 leaves open below stays open.

Views
-----

The views of release 1.1 are built by ``make eco-views`` under
``build/pftau_eco/views`` and read back as release 1.0's are. The LEF equals
release 1.0's, which now blocks each layer that the block uses over the whole
die. Release 1.0's LEF of run 007 differs from the one that ``make views``
writes now in its obstructions only, which were shapes on M1 to M7 and are now
whole-layer blockages. In both releases ``tau_data[55:53]`` leave output flops,
so the Liberty views have clock-to-output arcs for them.

Run 009 built the views of both releases from its layouts and read each back:
``make views-check`` and ``make eco-views`` passed, the 14 bad views of
``views-check-test`` failed as they must against release 1.1's views, and
``checks/same_lef.py`` found release 1.1's LEF equal to release 1.0's. The
table below is the manifest that ``make eco-views`` wrote in run 009, pasted
unchanged.

.. Generated by checks/view_manifest.py from the views folder. Do not edit.

The table lists every hand-off view with its size and SHA-256 digest. It is generated by
``checks/view_manifest.py`` (``make manifest``) from the views that ``make views`` writes.

.. list-table::
   :header-rows: 1
   :widths: 30 20 14 66

   * - file
     - content
     - bytes
     - SHA-256
   * - ``6_final.fast.spef``
     - parasitics, fast corner
     - 36548868
     - ``7d4d21ce5d429bac980210b9e6b38b79b2003b1a0a07e6994d935a5d3869d6b3``
   * - ``6_final.gds``
     - layout
     - 59457880
     - ``5535e76a170af15ed4866b669488122384f7ff65bf9da1ad35ca1266be990626``
   * - ``6_final.slow.spef``
     - parasitics, slow corner
     - 36548868
     - ``7d4d21ce5d429bac980210b9e6b38b79b2003b1a0a07e6994d935a5d3869d6b3``
   * - ``6_final.v``
     - netlist
     - 4864435
     - ``1453e691acccb164abd5f9af4de33182121d068be3d641af1485d6ce4083cb78``
   * - ``pftau.lef``
     - abstract
     - 43776
     - ``75ff7b0865e21d09618672813dde2a429ff57bc76a40212bd1aaeafed8881368``
   * - ``pftau_FF.lib``
     - timing model, FF corner
     - 594552
     - ``95b63c2b08bb117f6400cb07c88db8fefbbbf43206ee6500d870e305a994ecc7``
   * - ``pftau_SS.lib``
     - timing model, SS corner
     - 598742
     - ``68b4f4e147106737a49bad498706dc2d7d8a34b793fe2c6661bb16d98c3a1ba2``
   * - ``pftau_TT.lib``
     - timing model, TT corner
     - 605303
     - ``f33bb31b5d5e8893c54748cf0cad202bc5b31def17f3f4fb8a802b0c2814dc65``
   * - ``pftau_common.sdc``
     - constraints
     - 3172
     - ``60c46a9eaf3c14632c6aab4eb3d7ae5f6a2d7b37077bef4b9d691174e0aa4b5c``
   * - ``pftau_func.sdc``
     - constraints
     - 1947
     - ``174979091da98fecdf5267296cb19eb3be498416a4f84c21ec4799058b0b29a3``
   * - ``pftau_pins.csv``
     - pin order
     - 9864
     - ``b4d719939262fd811fc90d508d3a4ca3ade35ed9a833f7ba6eeb5f518ddefe4f``
   * - ``pftau_ports.sdc``
     - constraints
     - 571
     - ``004b461f260fd7e29716a39e46909ca3273e8ba438c32bb925768be32295c326``
   * - ``pftau_shift.sdc``
     - constraints
     - 1883
     - ``9e65b3d5b9306183e43316a043f8b4110d0e0ac7f58584862289e0847074557b``

Rebuilding release 1.0
----------------------

``make final`` rebuilds release 1.0's layout from ``rtl/`` as before, and
``signoff run signoff/pftau.toml`` signs it off; ``make signoff`` does both
before it turns to release 1.1. ``make views`` writes release 1.0's views. In
run 009 they had the checksums of run 007 listed below, except two. The LEF
now blocks each used layer over the die (43776 bytes, SHA-256
``75ff7b0865e21d09618672813dde2a429ff57bc76a40212bd1aaeafed8881368``, the same file as release 1.1's). The GDS differs only in the
date stamps of its structure headers.

Release 1.0
===========

Delivery
--------

Release 1.0 delivers ``pftau``, the particle-flow tau finder of one phi sector
of a Level-1 correlator trigger, as one flat hard block for ASAP7.

.. list-table::
   :widths: 30 70

   * - Version
     - 1.0
   * - Commit
     - 56bf5b6
   * - Block
     - ``pftau``, ``CLUSTERS`` 20, five 64x64 register-file macros
   * - Die
     - 162.864 x 81.540 um, frozen with the RTL
   * - Release run
     - run 007, a clean checkout of 56bf5b6, SIGNOFF PASS with the release
       bars

Design
------

For every region the block takes up to 24 tracks and up to 20 calorimeter
clusters on two 64-bit valid/ready streams. It links each track to its nearest
compatible cluster, builds charged and neutral candidates, picks up to six
seeds and sums signal and isolation pT in a cone around each. Six tau words per
region leave on a 64-bit valid stream, and they match the reference model bit
for bit. The thresholds and the cone table sit behind a request and
acknowledge register port on its own 10 ns clock, asynchronous to the core
clock. A scan shift mode drives 16 chains at 10 ns.

The block is built for a 941 ps core clock (1.0625 GHz) at the SS corner
(0.63 V, 100 C) and takes one region every 52 cycles, the candidate count plus
eight. The ports, registers and reset behaviour are given in Plover-PFTAU
interface, and the port budgets, clock insertion, reset order, pins, supply
and power figures for the parent in Plover-PFTAU integration.

Measured results
----------------

Run 007 built commit 56bf5b6 from a clean checkout with ``make signoff``,
asking the sign-off for its release bars, under which nothing may stand open.
It ended in SIGNOFF PASS, and the project's own checks passed in the same
command. The views were then built from that layout with ``make views`` and
read back with ``make views-check``. The figures below are from that run.

.. list-table::
   :header-rows: 1
   :widths: 34 22 34 10

   * - Target
     - Limit
     - Measured
     - Run
   * - Setup slack, ``func``, SS
     - 0 ps or more at 941 ps
     - +34.5 ps
     - 007
   * - Hold slack, both modes
     - 0 ps or more
     - +7.8 ps at FF
     - 007
   * - Cycles between regions
     - 52 (candidates plus 8)
     - 52
     - 007
   * - Latency, last input word to last tau word
     - 108 cycles at 20 clusters
     - 98 cycles
     - 007
   * - Idle standard-cell power
     - 15% of full load
     - 8.3% (0.599 of 7.259 mW, TT)
     - 007
   * - Partial-load standard-cell power
     - 45% of full load
     - 43.4% (3.153 mW, TT)
     - 007
   * - Flops behind clock gates
     - 90% or more
     - 99.0% (7,172 of 7,242)
     - 007
   * - SLVT cells
     - 32% or less
     - 5.4% (2,051 of 37,844)
     - 007
   * - Static IR drop
     - 3% per rail
     - 1.06% (7.4 mV) on ``VDD``
     - 007
   * - Synthesized cells
     - 80,000 or fewer
     - 32,873
     - 007
   * - Die area
     - 13,280 um2 or less
     - 13,279.9 um2
     - 007
   * - Mutants caught
     - 85% of all, 70% in control logic
     - 93% (28 of 30), 95% (19 of 20)
     - 007
   * - RTL coverage
     - 90% of lines and of branches
     - 100% of lines, 96.3% of branches
     - 007
   * - Scan shift through every chain
     - every chain shifts
     - pass, 16 chains, 7,242 flops
     - 007
   * - Four-state reset check, both reset orders
     - no control output unknown after reset
     - pass
     - 007

Changes since run 005
---------------------

* The core performs no register access while the register port is in reset.
  It takes ``cfg_rst_n`` through a three-stage synchronizer of its own on
  ``clk``, so the two resets can be applied and released in either order,
  including at power-up (Plover-PFTAU design review, finding R16).
* The four-state check also powers the block up with the core released first.
  The placed netlist of run 005 fails that order, with the configuration
  registers unknown after reset, which is the fault that the change above
  removes.
* The testbench gained cases for the reset order, a stream running ahead of
  the other past its bank's slack, and the exact rule of a register write
  against a region's start. Its macro model fails a run on any macro access
  while the core is in reset. ``make sizes`` runs the bench at 12 and 16
  clusters.
* The hand-off views are read back against the layout (``make views-check``)
  and listed with their checksums (``make manifest``).
* The limits took a ceiling of 80,000 synthesized cells and a die-area goal
  of 13,280 um2.

Open and estimated
------------------

* The five macros are the kit's ``fakeregfile_64x64``, whose Liberty is a
  typical view only. Sign-off derates it by 10% at every corner, so every
  timing figure of a path through a macro is an estimate, in sign-off and in
  the Liberty views.
* Each macro is taken at 2 mW for the IR analysis, and the worst drop of each
  rail lies at a macro, so the drop and the parent's share of the limit are
  estimates. The macros' power in the power figures comes from their
  typical-only view and is an estimate as well.
* The macro has no layout and is a black box in DRC and LVS.
* Partial-load power keeps 1.6 points of margin to its limit.
* Three mutants survive, none of which changes anything at the ports or at
  the macro pins, as Plover-PFTAU specification, section Verification,
  explains.
* The other limits of the delivered block, and what follows from each for the
  parent, are listed in Plover-PFTAU integration, section Limitations.

Views
-----

Run 007 built the views with ``make views`` from its final layout and read
each back with ``make views-check``: the LEF's size, pins and M9 supply pins
against the layout and the pin order, every Liberty view in the timer with an
arc for every timed port, and the GDS with its top cell and the five macros as
black boxes. The Liberty view at SS agrees with the block's own input timing
within 0.01 ps, and its clock-to-output arcs carry no OCV derate, so the parent
applies its own. The views are built, not committed. The table below is the
manifest that ``make manifest`` wrote in run 007, pasted unchanged.

.. Generated by checks/view_manifest.py from the views folder. Do not edit.

The table lists every hand-off view with its size and SHA-256 digest. It is generated by
``checks/view_manifest.py`` (``make manifest``) from the views that ``make views`` writes.

.. list-table::
   :header-rows: 1
   :widths: 30 20 14 66

   * - file
     - content
     - bytes
     - SHA-256
   * - ``6_final.fast.spef``
     - parasitics, fast corner
     - 36205905
     - ``5611bba7c1c0dc4195b021e4ecbddd280dec980529db01266634aaeaca3395b6``
   * - ``6_final.gds``
     - layout
     - 59141194
     - ``52b8a6c1aa15541505deef3e03a57fdfa77c5d7c8042631c2511ef97bf1bed01``
   * - ``6_final.slow.spef``
     - parasitics, slow corner
     - 36205905
     - ``5611bba7c1c0dc4195b021e4ecbddd280dec980529db01266634aaeaca3395b6``
   * - ``6_final.v``
     - netlist
     - 4841723
     - ``6a308d00a0ea8e7e3e9906dbb772c3b0ee7eefd4e60500344d23b482783cb39e``
   * - ``pftau.lef``
     - abstract
     - 1417849
     - ``c88e8d8f623c7fe28d89e79baca71953fbd8127bfc5bc9b5057e9d4784bc9ec8``
   * - ``pftau_FF.lib``
     - timing model, FF corner
     - 592547
     - ``2a18dafb2e2a78d129633574c5668515b25f6ec9cc26b6ed364f5a2e24d30925``
   * - ``pftau_SS.lib``
     - timing model, SS corner
     - 599645
     - ``e0b21492ae6cb4414f1ec7a7f651ead6b0643dd3c4b6c425af4942feb25b84b8``
   * - ``pftau_TT.lib``
     - timing model, TT corner
     - 605701
     - ``e0a976639e54892843a411fa1078edccab77b7eed900c67d95962c90c70b5c77``
   * - ``pftau_common.sdc``
     - constraints
     - 3172
     - ``60c46a9eaf3c14632c6aab4eb3d7ae5f6a2d7b37077bef4b9d691174e0aa4b5c``
   * - ``pftau_func.sdc``
     - constraints
     - 1947
     - ``174979091da98fecdf5267296cb19eb3be498416a4f84c21ec4799058b0b29a3``
   * - ``pftau_pins.csv``
     - pin order
     - 9864
     - ``b4d719939262fd811fc90d508d3a4ca3ade35ed9a833f7ba6eeb5f518ddefe4f``
   * - ``pftau_ports.sdc``
     - constraints
     - 571
     - ``004b461f260fd7e29716a39e46909ca3273e8ba438c32bb925768be32295c326``
   * - ``pftau_shift.sdc``
     - constraints
     - 1883
     - ``9e65b3d5b9306183e43316a043f8b4110d0e0ac7f58584862289e0847074557b``
