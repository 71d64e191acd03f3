========================
Plover-PFTAU integration
========================

Block
=====

Plover-PFTAU is delivered as one flat hard block, ``pftau``, for ASAP7. Its
die is a 2:1 rectangle with the long side south, about 170 x 85 um in the plan.
The exact outline is fixed when the RTL is frozen and is given by the LEF. The
block uses M1 to M7 for signals and M8 and M9 for its power mesh. Its supply
pins are the M9 straps, and the chip should route no signal across the block.
The processor uses four instances, one per phi sector, and each is
independent of the others.

Clocks
======

.. list-table::
   :header-rows: 1

   * - Port
     - Functional mode
     - Shift mode
     - Entry
   * - ``clk``
     - 941 ps (1.0625 GHz)
     - 10 ns
     - north centre
   * - ``cfg_clk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns
     - north, west half

The stream budgets below are taken from the same ``clk`` edge at the block's
pin and at the neighbours' registers. The chip's clock tree must therefore
deliver ``clk`` to the block pin with the same latency as to the regionizer's
and the tau sorter's port registers, within the 30 ps setup and 8 ps hold
uncertainty. The block's own insertion delay from its ``clk`` pin will be
given with the routed views. ``cfg_clk`` needs no relation to ``clk``.

Resets
======

``rst_n`` and ``cfg_rst_n`` are active-low and asynchronous. Each passes a
three-stage synchronizer inside the block, so the chip needs no synchronizer of
its own. Each must be held low for at least 4 cycles of its clock, with the
clock running and ``scan_en`` at 0, and both must be asserted at power-up. The
regionizer and the tau sorter must be reset with ``rst_n`` and must restart both
input streams at a region boundary, because a core reset loses every region in
flight. The edges at which the block's outputs respond are given in
Plover-PFTAU interface, section Resets.

Pins
====

The regionizer and the tau sorter share the south channel, so the three wide
buses sit on the south edge in the regionizer's order. Every bus is LSB first
from the west.

.. list-table::
   :header-rows: 1
   :widths: 25 12 28 35

   * - Group
     - Pins
     - Edge and position (plan)
     - Ports
   * - Tracks
     - 67
     - south, x 10 to 55 um
     - ``trk_data``, ``trk_valid``, ``trk_last``, ``trk_ready``
   * - Clusters
     - 67
     - south, x 60 to 105 um
     - ``clu_data``, ``clu_valid``, ``clu_last``, ``clu_ready``
   * - Taus
     - 66
     - south, x 115 to 160 um
     - ``tau_data``, ``tau_valid``, ``tau_last``
   * - Register port
     - 44
     - north, west half
     - ``cfg_clk``, ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``,
       ``cfg_ack``, ``cfg_rdata``
   * - Clock and resets
     - 3
     - north, centre
     - ``clk``, ``rst_n``, ``cfg_rst_n``
   * - Scan
     - 33
     - north, east half
     - ``scan_en``, ``scan_in``, ``scan_out``

The positions above are the plan's. The pin order file delivered with the
views is the reference, including the place of each single-bit pin beside its
bus.

Neighbour timing
================

Each neighbour drives the block's inputs with ``BUFx2_ASAP7_75t_R``. The stream
ports see 4 fF, and the register and scan ports 10 fF. The external delay is
the neighbour's share of the cycle, wire included, and the block keeps the
rest.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - External delay
     - Block's share
   * - Tracks and clusters in
     - ``trk_*``, ``clu_*`` inputs
     - ``clk``
     - 375 ps
     - 536 ps
   * - Ready out
     - ``trk_ready``, ``clu_ready``
     - ``clk``
     - 375 ps
     - 536 ps
   * - Taus out
     - ``tau_*``
     - ``clk``
     - 470 ps
     - 441 ps
   * - Register port
     - ``cfg_*``
     - ``cfg_clk``
     - 4 ns each way
     - 5.97 ns
   * - Scan, shift mode
     - ``scan_*``
     - both
     - 2.5 ns each way
     - 7.47 ns

The block's share is the period less the external delay and the 30 ps setup
uncertainty. The tau stream has no ready, so the tau sorter must take a word in
every cycle in which ``tau_valid`` is high, six in a row per region. The
register port is a four-phase request and acknowledge. The register-port master
holds ``cfg_req`` and its address and data until ``cfg_ack`` rises, and raises
no new request until ``cfg_ack`` has fallen.

SRAM models
===========

The five macros are the kit's ``fakeregfile_64x64``. Its Liberty is a typical
view only, and sign-off derates it by 10% at every corner. Every timing figure
of a path through a macro is therefore an estimate, in the block's own
sign-off and in the block's Liberty views at all three corners. Each macro is
taken at 2 mW for IR analysis, which is also an estimate. The macro has no GDS,
so it stays a black box in the block's and the chip's DRC and LVS, and the
simulation model is the project's own.

Power
=====

The block keeps its static IR drop within 3% per rail, measured from its M9
supply pins, so the chip's own drop to those pins adds to it and must come out
of the chip's share. The testbench's full-load, partial-load and idle runs give
the three power figures for the hand-off. None has been run yet, and the
figures will come from ``runs/``.

.. list-table::
   :header-rows: 1

   * - Run
     - Traffic
     - Limit
     - Power
   * - Full load
     - full regions at the period
     - 
     - from runs/
   * - Partial load
     - a quarter of the tracks and clusters
     - 45% of full load
     - from runs/
   * - Idle
     - clock running, no valid input
     - 15% of full load
     - from runs/

Views
=====

The Makefile builds these views from the final layout.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Content
   * - GDS
     - Layout, with the macros as black boxes.
   * - LEF
     - Outline, pins, M9 supply straps and routing obstructions on M1 to M7.
   * - Liberty
     - Timing at SS, TT and FF, estimates wherever a path meets a macro.
   * - Netlist
     - Routed netlist with scan chains stitched.
   * - SPEF
     - Parasitics of the routed block.
   * - SDC
     - One constraint file for each mode, ``func`` and ``shift``.
   * - Pin order
     - Pin names, edges and positions.
   * - Power
     - The full, partial and idle figures above.

Scan
====

The block has 16 scan chains, shifted at 10 ns with ``scan_en`` high. No chain
mixes ``clk`` and ``cfg_clk`` flops. The chip connects ``scan_in`` and
``scan_out`` to its test controller and drives ``scan_en`` low in functional
operation. The chain lengths are given by the stitched netlist.
