========================
Plover-PFTAU integration
========================

Block
=====

Plover-PFTAU is delivered as one flat hard block, ``pftau``, for ASAP7, built
with ``CLUSTERS`` at 20. Its die is a 2:1 rectangle with the long side south,
sized from the synthesized netlist for 53% utilization. Run 001 gave
161.9 x 81.3 um. The outline is frozen with the RTL, and the LEF is the
reference. Signals are routed on M2 to M7, and M7 to M9 carry the power mesh.
The supply pins are the M9 straps, and the chip should route no signal across
the block.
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

The stream budgets below count from the mean arrival of ``clk`` at the block's
registers, not from its pin. The chip's clock tree must therefore balance that
arrival with the regionizer's and the tau sorter's port registers, within the
30 ps setup and 8 ps hold uncertainty, by feeding the block pin earlier by the
block's own insertion delay. That delay comes with the routed views, and the
clock tree has not been built yet at 20 clusters. ``cfg_clk`` needs no
relation to ``clk``.

Resets
======

``rst_n`` and ``cfg_rst_n`` are active-low and asynchronous. Each passes a
three-stage synchronizer inside the block, so the chip needs no synchronizer of
its own. Each must be held low for at least 4 cycles of its clock, with the
clock running and ``scan_en`` at 0, and both must be asserted at power-up. The
regionizer and the tau sorter must be reset with ``rst_n`` and must restart both
input streams at a region boundary, because a core reset loses every region in
flight. The block bounds each reset input to one core period (941 ps) from its
pin to the first synchronizer stage, so the chip has no timing to meet on
them beyond the hold length. The edges at which the block's outputs respond
are given in Plover-PFTAU interface, section Resets.

Pins
====

The regionizer and the tau sorter share the south channel, so the three wide
buses sit on the south edge in the regionizer's order. Every bus is LSB first
from the west, with its single-bit ports east of it. Pins are on M5. The
windows below are for the 161.9 um die of run 001.

.. list-table::
   :header-rows: 1
   :widths: 25 12 28 35

   * - Group
     - Pins
     - Edge and position
     - Ports
   * - Tracks
     - 67
     - south, x 9.5 to 52.4 um
     - ``trk_data``, ``trk_last``, ``trk_ready``, ``trk_valid``
   * - Clusters
     - 67
     - south, x 57.1 to 100.0 um
     - ``clu_data``, ``clu_last``, ``clu_ready``, ``clu_valid``
   * - Taus
     - 66
     - south, x 109.5 to 152.4 um
     - ``tau_data``, ``tau_last``, ``tau_valid``
   * - Register port
     - 44
     - north, x 3.2 to 72.9 um
     - ``cfg_addr``, ``cfg_rdata``, ``cfg_wdata``, ``cfg_ack``, ``cfg_req``,
       ``cfg_write``, ``cfg_clk``
   * - Clock and resets
     - 3
     - north, x 74.5 to 87.4 um
     - ``clk``, ``rst_n``, ``cfg_rst_n``
   * - Scan
     - 33
     - north, x 89.0 to 158.7 um
     - ``scan_in``, ``scan_out``, ``scan_en``

The windows are drawn on a 170 um die and scale with the real width. The pin
order file delivered with the views is the reference.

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
uncertainty. Between the two clocks the block keeps its own bounds on the
register-port crossing, given in Plover-PFTAU specification, section
Exceptions. The tau stream has no ready, so the tau sorter must take a word in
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
the three power figures for the hand-off. They are standard-cell power at the
TT corner on the routed layout of run 004, with extracted parasitics and the
activity of the gate-level runs; the macros add about 20 mW by their own
estimate, which is not part of the ratios.

.. list-table::
   :header-rows: 1

   * - Run
     - Traffic
     - Limit
     - Power
   * - Full load
     - full regions at the period
     - 
     - 7.342 mW
   * - Partial load
     - a quarter of the tracks and clusters
     - 45% of full load
     - 3.183 mW (43.4%)
   * - Idle
     - clock running, no valid input
     - 15% of full load
     - 0.574 mW (7.8%)

Views
=====

``make views`` builds these views from the final layout into
``build/pftau/views``. Each Liberty view is written in a session with only its
own corner loaded, and without the neighbours' input drivers.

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
     - Pin names, edges, positions and layers, west to east on each edge.
   * - Power
     - The full, partial and idle figures above.

Scan
====

The block has 16 scan chains, shifted at 10 ns with ``scan_en`` high. No chain
mixes ``clk`` and ``cfg_clk`` flops. The chip connects ``scan_in`` and
``scan_out`` to its test controller and drives ``scan_en`` low in functional
operation. The chain lengths are given by the stitched netlist.
