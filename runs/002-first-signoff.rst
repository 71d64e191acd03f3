Run 002: first layout to GDS and first whole sign-off
=====================================================

The placed design of run 001 was taken through the clock trees, routing, fill
and the ECO stage to GDS (``make final``, 3.5 minutes with 8 threads), and the
whole sign-off ran on it (``make signoff``, 24 minutes).

First attempt
-------------

The first sign-off attempt stopped on three failures that had one cause each:

- ``structure``: 60 unread inputs, the stream word bits 62 to 34 that the format
  ignores and the two top bits of ``cfg_wdata``. They are now listed with that
  reason.
- ``crossings``: the register-port handshake and the reset inputs had no
  ``[[crossing]]`` entries. The request and done levels are listed as
  synchronizers, the held words as qualified, and the resets as reset
  crossings.
- ``slack``, func setup at SS, -250 ps on 72 endpoints:

  ::

    fail setup/func/SS: -0.24958 ns (at least 0), u_cfg_port.req_addr[4]$_DFFE_PP_/QN
         to u_regs.u_iso_dr2_gate.u_icg/ENA; 72 of 14909 endpoints miss

  The bound on the held request words had been narrowed to end at registers,
  to keep a false cfg_clk to clk path off ``scan_out[0]`` in the shift mode
  (-1,276 ps in the flow's report), and so no longer covered the clock-gate
  enables of the configuration registers. The bound now ends at the core's
  registers and at those enables.

A layout fault came out on the way: the macros were placed at y = 1.080 um,
off the 48 nm M4 track grid, and the router found no access point for 922
macro pins. The macros are now placed on the grid.

Second attempt
--------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, bench, coverage, mutants, gatesim
     - pass (lines 100%, branches 97.1%, mutants 86.7% and 95% control)
   * - size, structure, crossings, equiv
     - pass
   * - placement, macros, grid, routing, drc, lvs
     - pass (0 router violations, 0 DRC markers beyond the stock rules)
   * - corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions
     - pass: setup +36.5 ps at SS, hold +7.8 ps at FF, skew 22 ps
   * - power
     - pass: 27.2 mW in all, 20.5 mW of it the macros' estimate
   * - goals
     - pass: region overhead 8 cycles, latency 90 cycles at 16-cluster equivalence
   * - ``ir``
     - **fail**: 10.6% (74.5 mV) on VDD at ``u_cand.u_ram1``
   * - ``rtl``
     - **fail**: 320 registers' next states differ
   * - ``record``
     - **fail**: no runs/signoff.csv yet

The ``rtl`` failure is a naming mismatch, not a logic fault (the equivalence
proof of the same netlist passed): the stage-4 win bits of the link array were
assigned as one unpacked array, which the RTL reader names ``s4_win[39]`` and
the netlist ``s4_win[0][0]``, so 32 registers found no partner and the 288
accumulator bits they feed could not be compared. They are now assigned bit by
bit. The IR drop is the subject of the next run.

Figures: 38,404 placed cells, 6,008 um2 of cells, utilization 57.4% on a
161.8 x 81.0 um die, 7,217 flops, 0.236 ns clock insertion at SS.
