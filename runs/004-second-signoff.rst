Run 004: whole sign-off with the region gates and the SRAM grid
===============================================================

The commits of run 003 (region clock gates, per-SRAM M7 straps) and the
packed link select bits were built from synthesis to GDS (``make final``,
about 9 minutes) and signed off in one run with ``--record`` (24 minutes,
8 jobs). The RTL and the outline were frozen from this run.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, bench, coverage, gatesim
     - pass: lines 100%, branches 96.3%
   * - size, structure, crossings, equiv, rtl
     - pass
   * - placement, macros, grid, routing, drc, lvs, ir
     - pass: 0 router violations, 0 DRC markers beyond the stock rules'
       classes, static drop 1.06% (7.4 mV)
   * - corners, parasitics, slack, clocks, electrical, sdc, constrained,
       exceptions
     - pass: setup +35.7 ps (func, SS), hold +7.3 ps (FF), skew 16.8 ps,
       insertion 282 ps at SS, port-register skew 8.7 ps
   * - power, goals
     - pass: 27.4 mW in all, 20.5 mW of it the macros' estimate; region
       overhead 8 cycles, latency 90 cycles at the 16-cluster equivalent
   * - ``mutants``
     - **fail**: 25 of 30 caught (83.3%, at least 85%); control logic 95%

The ``rtl`` check, which failed in run 002, passes now that the link's select
bits are packed words.

The region gates moved the mutant draw. Six mutants survived:

::

   survivor 2 (all): rtl/pftau_regs.sv:46: u_regs.read_access stuck at 1
   survivor 7 (all): rtl/pftau_in_buf.sv:94: u_core_rst_sync.stage[2] stuck at 1
       in 'if (rst) begin', in the logic of u_clu_buf.read_bank
   survivor 10 (all): rtl/pftau_sram_64x64.sv:36: ... in 'ren & ~rst'
   survivor 22 (all): rtl/pftau_seed.sv:240: bit 3 of a constant inverted in
       'phi_diff < -11'sd32'
   survivor 27 (all): rtl/pftau_cone.sv:410: u_cone.add_valid stuck at 1 in
       'add_valid && add_last'
   survivor 90 (control): rtl/pftau_clock_gate.sv:13: ... reset stuck at 1 in
       'enable | reset', in the logic of u_cone.u_region_gate.open_enable

Three of them change nothing at the ports: 10 only adds a read of the tau
memory in the first reset cycle, whose data is never used; in 27 ``add_last``
can only be 1 with ``add_valid``; 90 holds a clock gate open, which costs power
only. Survivors 7 (the cluster buffer's read bank kept across a core reset),
22 (the seed unit's phi clamp at -24 instead of -32) and 2 (the read word
loaded in every access cycle) need better tests; the bench's earlier checks
against private copies of similar mutants did not reach the sign-off's exact
changes. The miss stands in ``signoff/pending`` until those tests land.

The project's own checks on the routed layout of this run:

.. list-table::
   :header-rows: 1

   * - check
     - limit
     - result
   * - idle standard-cell power
     - 15% of full load
     - 7.8% (0.574 of 7.342 mW)
   * - partial-load standard-cell power
     - 45% of full load
     - 43.4% (3.183 mW)
   * - flops behind clock gates
     - 90%
     - 99.1% (7,172 of 7,239, 232 gates)
   * - SLVT cells
     - 32%
     - 6.3% (2,480 of 39,443)
   * - scan shift, 16 chains
     - every chain shifts its traced length
     - pass, 7,239 flops
   * - four-state reset check
     - no control output unknown after reset
     - pass

Partial load keeps only 1.6 points of margin; the link and cone region gates
stay open at the 52-cycle partial rate because their windows are longer.

Figures: 39,899 placed cells, 6,158 um2 of cells, utilization 57.8% on a
162.864 x 81.540 um die (core 160.704 x 79.380 um, 53.0% at the floorplan),
7,239 flops.

Better tests after run 004
--------------------------

Two checks were added to the bench: a core reset after an odd number of
regions (idle, and with a complete cluster region waiting in a bank) in
``core_reset``, and list-entry-minus-seed differences of 25 to 31 on both
axes against a cone radius of 1000 at every list index in ``operands``. With
them the mutant check alone (``--only mutants``) caught 27 of 30 (90%) and 19
of 20 in control logic; survivors 7 and 22 are caught by ``core_reset`` and
``operands``. Survivor 2 also changes nothing the interface lets a test see:
the read word is then loaded on writes and during a core reset as well, but
the port captures it only when a read is acknowledged, and the one read that
could see the reload is a read cut by a core reset, whose data is unspecified.
