==========================
Plover-PFTAU specification
==========================

Design
======

Plover-PFTAU is the particle-flow tau finder for one phi sector of a Level-1
correlator trigger. The processor carries four of them, one per
time-multiplexed sector, and this document covers one. For every region the
block receives up to 24 tracks and up to ``CLUSTERS`` calorimeter clusters,
links each track to its nearest compatible cluster, builds charged and neutral
candidates, picks up to six seeds, and sums signal and isolation pT in a cone
around each seed. Six tau words leave for every region.

The block is one flat level, ``pftau``, built on ASAP7 for a 941 ps clock
(1.0625 GHz) at the SS corner (0.63 V, 100 C). It holds about 49,000 placed
cells and five 64x64 register-file macros. A sign-off run of that size fits the
machine comfortably, and a partition would only add port budgets, views and a
second power grid, so we keep it flat.

Every step of a region runs at a fixed cycle offset from the region's start.
There is no arbitration inside the block, and the only flow control is the
ready signal of each input stream. The arithmetic is integer with truncation
and saturation, and the tau words match the reference model bit for bit.

The sizes live in ``pftau_pkg``. ``TRACKS`` is 24 and ``SEEDS`` is 6.
``CLUSTERS`` is the sizing parameter, planned at 16 and accepted from 12 to 20.
It is set once, after the first synthesis, to the value whose placed cell count
comes nearest 49,000, and the RTL is written for any value in that range.

Data flow
=========

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Instance
     - Module
     - Function
   * - ``u_trk_buf``
     - ``pftau_in_buf``
     - Takes the track stream and double-buffers it in its SRAM, one region a
       bank of 32 words.
   * - ``u_clu_buf``
     - ``pftau_in_buf``
     - The same for clusters.
   * - ``u_seq``
     - ``pftau_sequencer``
     - Issues the start pulse of a region and keeps the busy state.
   * - ``u_link``
     - ``pftau_link``
     - Cluster bank with window bounds, track staging, ``2*CLUSTERS`` distance
       lanes, the nearest-cluster select for both tracks of a pair, the
       crossbar and the per-cluster accumulators. It also forms the neutral
       candidates.
   * - ``u_cand``
     - ``pftau_cand``
     - Writes charged and neutral candidates into a ping-pong pair of SRAMs,
       each with its own write counter.
   * - ``u_seed``
     - ``pftau_seed``
     - 24-entry charged list, seed selection with cone exclusion and the
       signal radius lookup.
   * - ``u_cone``
     - ``pftau_cone``
     - Reads every candidate slot once and broadcasts it to six cone lanes,
       then forms the six tau words.
   * - ``u_tau_out``
     - ``pftau_tau_out``
     - Tau SRAM used as a circular buffer of whole regions, and the tau stream.
   * - ``u_regs``
     - ``pftau_regs``
     - Configuration and status registers in the core clock domain.
   * - ``u_cfg_port``
     - ``pftau_cfg_port``
     - The register port in the ``cfg_clk`` domain and its handshake with
       ``u_regs``.

SRAMs, clock gates and synchronizers are instantiated only through the wrappers
``pftau_sram_64x64``, ``pftau_clock_gate`` and ``pftau_sync``. The squared
distance is computed by one module, ``pftau_dr2``, which the link lanes, the
seed exclusion units and the cone lanes all use.

A region flows through the block as follows. Its track and cluster words are
written into the free bank of each input buffer. One cycle after the later of
the two last words, the sequencer raises ``start``, and both buffers play their
bank out, one object a cycle. Clusters are loaded into the link unit's cluster
bank together with their pT window bounds. Tracks go at the same time to their
charged candidate slots and into the seed list. Once every cluster is loaded,
the link array takes two tracks a cycle, finds each one's nearest qualifying
cluster and adds its pT to that cluster's accumulator. Meanwhile the seed unit
picks up to six seeds from the charged list. When linking ends, one neutral
candidate per cluster is written. The cone unit then reads every candidate slot
in order and broadcasts it to six lanes, one per seed, and the six sums become
tau words, which wait in the tau SRAM and leave on the tau stream.

Arithmetic
==========

Objects
-------

Tracks carry pT in 14 bits at 0.25 GeV, and eta and phi as 10-bit two's
complement values local to the region. Clusters carry ET, eta and phi in the
same formats. Objects are numbered by arrival among the non-null words of a
region's stream. A null word (bit 63 set) is not stored and takes no index.
Objects past the capacity of a bank (24 tracks or ``CLUSTERS`` clusters) are
accepted, dropped and reported by the sticky overflow bit of their stream in
``STATUS``.

Distance
--------

The squared distance of two objects *a* and *b* is::

   dr2(a, b) = sat6(a.eta - b.eta)^2 + sat6(a.phi - b.phi)^2

Each difference is 11 bits wide, and ``sat6`` clamps it to -32..31, so
``dr2`` lies in 0..2048 and fits 12 bits. Because the clamp is not symmetric,
the order of the operands changes the result for differences of 32 or more,
and it is fixed for each use:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Use
     - First operand
     - Second operand
   * - Linking
     - track
     - cluster
   * - Seed exclusion
     - list entry
     - seed
   * - Cone lanes
     - candidate
     - seed

As an example, take ``ISO_DR2`` = 1000 and a seed at eta 0, phi 0 with pT 40
(10 GeV, radius 324 from the default table). A candidate at eta 40, phi 0
gives a difference of +40, clamped to 31, and ``dr2`` = 961. It lies between
324 and 1000, so its pT counts as isolation. The opposite order would give -40,
clamped to -32, and ``dr2`` = 1024, which is outside the isolation cone.

Linking
-------

A track qualifies for a cluster when ``dr2(track, cluster) <= LINK_DR2_MAX``
and ``lo <= pT <= hi``, where ``lo = (ET * LINK_WIN_LO) >> 4`` and
``hi = (ET * LINK_WIN_HI) >> 4``. The products are 22 bits wide. Since no pT
exceeds 16383, each bound is stored saturated to 15 bits without changing any
comparison. The bounds are computed once per cluster as it is loaded, so a lane
only compares. Each track links to the qualifying cluster with the smallest
``dr2``, and a tie goes to the lower cluster index. A track that qualifies for
no cluster is not linked.

Every cluster has an accumulator of the linked track pT, saturating at 16383.
Both tracks of a pair can link to one cluster, so the accumulator adds both in
one cycle and saturates once. A neutral candidate has pT
``max(ET - linked, 0)`` with the cluster's eta and phi. Every cluster present
gives one, even when its pT is 0. The charged candidate of track *i* is the
track itself.

Candidate slots
---------------

Candidates sit in fixed slots of the candidate SRAM: track *i* in slot *i* and
cluster *j* in slot ``TRACKS + j``. A region therefore has ``TRACKS +
CLUSTERS`` slots (40 at 16 clusters), and an absent object leaves its slot
empty. A slot word holds pT in [13:0], eta in [23:14], phi in [33:24] and a
present bit in [34].

Seeds
-----

The seed list holds the tracks of the region. A track can be a seed when its
pT is at least ``SEED_PT_MIN``. A seed round picks the highest pT still in the
list, and a tie goes to the lower index. The seed's signal radius is
``CONE_DR2[idx]`` with ``idx = min(pT >> 5, 15)``, one bin every 8 GeV. The
round then removes the seed and every list entry with ``dr2(entry, seed)`` at
or below that radius. Seed *k* is the pick of round *k*, and there are six
rounds, fewer seeds being left when the list runs empty. For example, a 25 GeV
track (pT 100) falls in bin 3 and gets a radius of 196 by default.

Cone lanes
----------

Lane *k* serves seed *k*. For every present candidate, charged and neutral, it
computes ``d = dr2(candidate, seed)``. When ``d`` is at or below the seed's
radius the candidate's pT is added to the signal sum, and when ``d`` is above
the radius and at or below ``ISO_DR2`` it is added to the isolation sum. The
seed itself has ``d`` = 0 and counts as signal. Both sums saturate at 65535.

The tau word of lane *k* holds the signal sum in [15:0], the isolation sum in
[31:16], the seed's eta in [41:32] and phi in [51:42], and a 1 in bit 52. Bits
[63:53] are zero. A lane without a seed gives an all-zero word. The six words
leave in seed order.

Configuration per region
------------------------

Each region is processed with one whole configuration, the one in force at its
start. At the start pulse the link unit copies ``LINK_DR2_MAX``,
``LINK_WIN_LO`` and ``LINK_WIN_HI``, and the seed unit copies ``SEED_PT_MIN``,
``ISO_DR2`` and the sixteen ``CONE_DR2`` entries. The seed unit hands each
seed's radius and the region's ``ISO_DR2`` to the cone lanes, which copy them
with the seeds at the region's first cone read. These copies are the
per-region configuration slots. Two regions never share one, because each unit
has finished with a region's copy before the next start overwrites it (the
last link pair enters at ``CLUSTERS + 15`` and the seed rounds end at 38, both
well before the next start at ``P``), and the cone lanes keep their own. A register write
therefore affects a region either wholly or not at all.

Schedule and latency
====================

Arrival rate and start
----------------------

The time-multiplexing period is ``P = TRACKS + CLUSTERS + 8`` cycles, which is
the candidate count plus eight. The arrival rate is defined by the spacing
of successive regions' last words, which are at least ``P`` cycles apart on
each stream. A region starts one cycle after the later of its two last words, and
never sooner than ``P`` cycles after the previous start. At the arrival rate
the second condition is always met, so every region starts one cycle after its
own last word, whatever the size of the region before it. A short region that
follows a full one (one track after 24, say) therefore starts without waiting,
and the latency bound holds for it.

Traffic faster than that rate is held off by ``trk_ready`` and ``clu_ready``.
The extra wait of such a region before its start is queueing and is outside the
latency bound.

Region schedule
---------------

Cycle 0 is the cycle of the start pulse, and the later last word was
transferred at the edge that begins it. ``C`` stands for ``CLUSTERS``.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Cycle
     - Step
   * - 0
     - Start pulse. Both buffers begin play-out and latch the object counts.
       The link and seed units copy their configuration.
   * - 3 + i
     - Track *i* leaves the track bank (3 to 26).
   * - 3 + j
     - Cluster *j* leaves the cluster bank (3 to C + 2) and is loaded into
       entry *j* with its window bounds.
   * - 4 + i
     - Charged slot *i* is written and track *i* enters the seed list.
   * - C + 4 + k
     - Link pair *k* (tracks 2k and 2k + 1) meets every cluster, for the 12
       pairs up to C + 15. The accumulators load instead of add on pair 0.
   * - C + 20
     - Accumulators final, after 4 pipeline stages.
   * - 27 + 2r
     - Seed round *r* picks its maximum, and removes the entries in its cone
       in the next cycle, up to cycle 38.
   * - 39
     - Seeds, radii and the region's ``ISO_DR2`` valid, held until the next
       region's rounds begin at P + 27 or later.
   * - C + 21 + j
     - Neutral *j* leaves the link unit, and is written to slot TRACKS + j in
       the next cycle. The last is written at 2C + 21.
   * - 40
     - Each cone lane copies its seed's valid bit, eta, phi and radius, and
       ``ISO_DR2``.
   * - 40 + s
     - The cone unit reads slot *s* (up to C + 63) if the slot is present.
       The data is registered at the end of 41 + s and broadcast to the lanes.
   * - C + 68
     - Lane sums final, after 4 pipeline stages.
   * - C + 69 to C + 76
     - The six tau words are written to the tau SRAM in consecutive cycles,
       each read one cycle after its write and sent from registers. The last
       tau word is on the port in cycle C + 76.

Latency
-------

Latency runs from the edge that transfers the later last word of a region to
the edge that transfers its ``tau_last`` word. With the start one cycle after
the last word and the last tau word sent in cycle ``C + 76``, the latency is
``77 + C`` cycles. The seed rounds end at 38 whatever the cluster count, so
they, and not the clusters, set the cone start at 40. ``C`` enters once, as the
cone reads ``C`` more slots. The bound is 100 cycles at 16 clusters plus two
per added cluster.

.. list-table::
   :header-rows: 1

   * - CLUSTERS
     - Period P (cycles)
     - Region time (ns)
     - Latency (cycles)
     - Bound (cycles)
     - Margin (cycles)
   * - 12
     - 44
     - 41.4
     - 89
     - 92
     - 3
   * - 16
     - 48
     - 45.2
     - 93
     - 100
     - 7
   * - 20
     - 52
     - 48.9
     - 97
     - 108
     - 11

The margin is smallest at 12 clusters, where no stage can be added to the link
or cone pipelines. At 16 clusters the latency is 87.5 ns.

Overlap of regions
------------------

Region N + 1 starts at ``P`` while region N is still linking its neutrals and
reading candidates, so several resources are shared in time. Each is safe by
schedule alone.

* Candidate SRAMs. Region N uses ``u_ram0`` when N is even and ``u_ram1`` when
  it is odd. Region N + 1 writes charged slots from ``P + 4`` into the other
  RAM, while region N writes its last neutrals until ``2C + 21``. At 16
  clusters and above the two RAMs are written in the same cycles for up to
  ``C - 14`` cycles, so each has its own write counter. Region N + 2 writes
  region N's RAM from ``2P + 4 = 2C + 68``, after region N's last read at
  ``C + 63``.
* Neutral slots. Neutral *j* is written at ``C + 22 + j`` and read at
  ``64 + j``, ``42 - C`` cycles later (22 at 20 clusters). Reading slots on a
  fixed schedule keeps this distance for sparse regions, and the SRAM wrapper
  asserts that no address is read and written in one cycle.
* Cluster bank. Region N + 1 replaces entry *j* at about ``P + 4 + j``, more
  than 12 cycles after region N's neutral builder has read it. Entries are
  replaced one at a time in load order, and the valid bits are never cleared
  all at once.
* Accumulators. They clear on region N + 1's first link pair at
  ``P + C + 4``, after region N's last neutral at ``2C + 20``.
* Seeds. Region N + 1's seed rounds begin at ``P + 27`` (``C + 59``), before
  region N's last candidate reaches the lanes. The lanes therefore work on
  their own copy of the seed taken at cycle 40.
* Cone lanes. Region N's sums are final at ``C + 68``. Region N + 1's first
  candidate reaches the lanes about ``P + 44 = C + 76``, so the lanes hand
  their sums to the tau words before then.

Memories
========

All five macros are the kit's ``fakeregfile_64x64``: 1R1W, 64 words of 64 bits,
8.36 x 28 um, with every signal pin on one long edge on M4, M1 to M4 blocked
and supply stripes on M4. Read data appears about 218 ps after the read clock,
and setup and hold are 50 ps. Its Liberty is a typical view only, so sign-off
derates it by 10%, and every timing and power figure that rests on it is an
estimate. It has no GDS and is a black box in DRC and LVS. Its shipped Verilog
model has other ports, so the project keeps its own model for simulation. The
write mask is tied high.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Instance
     - Use
   * - ``u_trk_buf/u_ram``, ``u_clu_buf/u_ram``
     - Input double buffers. Address bit 5 selects the bank, 32 words each.
   * - ``u_cand/u_ram0``, ``u_cand/u_ram1``
     - Candidate ping-pong, one region each, ``TRACKS + CLUSTERS`` slots used.
   * - ``u_tau_out/u_ram``
     - Tau buffer, 10 regions of 6 words, used circularly.

The wrapper gates the read clock with the read enable and the write clock with
the write enable. A read issued in cycle *t* delivers unregistered macro data
in cycle *t* + 1, about 240 ps into the cycle, and the data holds until the
next read. A write in cycle *t* is stored at the end of that cycle. Every
address, data and enable pin is driven from a register.

Floorplan
=========

Outline
-------

The die is a 2:1 rectangle with its long side south, sized for 53% starting
utilization counted as sign-off counts it (standard cells and macros over the
core area). The plan's estimate gives these sizes.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Quantity
     - Value
   * - Standard-cell area, scan flops included (estimate)
     - 6,200 um2
   * - Macro area, 5 x 8.36 x 28 um
     - 1,170 um2
   * - Core area at 53%, (6,200 + 1,170) / 0.53
     - 13,900 um2
   * - Die, 2:1 with a 1 um core margin on every side
     - about 170 x 85 um
   * - Core
     - about 168 x 83 um

The outline depends on ``CLUSTERS``, since the cell area grows by roughly 200
um2 per cluster. With the outline frozen at 16 clusters, 20 clusters would
start at 58% and 12 at 47%. The order is therefore fixed. The first synthesis at
16 clusters and one at another value give the cells per cluster, and a trial
placement gives the growth from synthesized to placed cells. ``CLUSTERS`` is
then set, the netlist is synthesized again, and the die is sized from that run
for 53%. The outline and the RTL are frozen together.

Placement
---------

::

    north: cfg_* and cfg_clk (west half), clk and resets (centre), scan_* (east half)
   +--------------------------------------------------------------------------+
   | regs, cfg port         seed list and seeds                               |
   |[clu RAM]                                                                 |
   |         link lanes and cluster bank  [cand RAM0]   cone lanes 0..5       |
   |[trk RAM]  (track staging in centre)  [cand RAM1]   tau builder  [tau RAM]|
   +--------------------------------------------------------------------------+
    south: trk_* (x 10-55)     clu_* (x 60-105)     tau_* (x 115-160)

The link array is the largest unit and both input buffers feed it, so it takes
the west half. The input SRAMs stand flush with the west edge, pins facing
east. The candidate pair stands between the link array and the cone lanes, with
the candidate builder and the cone reader at its pin edge. The tau SRAM stands
flush with the east edge near the tau pins, pins facing west.

Every macro keeps its pin edge vertical (orientation R0 or MY), so its M4 pins
meet horizontal M4 tracks. A macro sits flush with a core edge or at least
14 um from it, because rows narrower than that beside a macro get no tap
cells, and has a 2 um halo. Room for about five hold buffers is kept near each
SRAM's pin edge.

The widest fan-outs are the track pair, which reaches ``2*CLUSTERS`` lanes, and
the registered candidate, which reaches six lanes one cycle after the read.
Each source register is placed at the centre of its lanes.

Pins
----

The regionizer and the tau sorter share the south channel, so the three wide
buses sit on the south edge in the regionizer's order: tracks, clusters, taus,
each LSB first from the west. That is 200 pins (67 for tracks, 67 for
clusters, 66 for taus) in three windows of 45 um, about 0.67 um apart, or 14
M5 tracks per pin. The register port and the clocks enter from the north, with
the scan ports. The north edge carries 80 pins.

Clocking
========

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Functional mode
     - Shift mode
   * - ``clk``
     - ``clk``
     - 941 ps
     - 10 ns
   * - ``cfg_clk``
     - ``cfg_clk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns

The uncertainty is 30 ps for setup and 8 ps for hold in both modes, and timing
is signed off with 5% OCV. The two domains meet only at the register-port
crossing. The request and done levels each pass a two-stage ``pftau_sync``, and
the address, write data and read data cross as words held stable while their
level crosses, so the two clocks are declared asynchronous to each other.

The port budgets leave these times inside the block, before clock insertion
delay.

.. list-table::
   :header-rows: 1

   * - Interface
     - External delay
     - Left inside the block
   * - ``trk_*``, ``clu_*`` inputs
     - 375 ps
     - 941 - 375 - 30 = 536 ps to the port register
   * - ``trk_ready``, ``clu_ready``
     - 375 ps
     - 536 ps from the clock edge to the pin
   * - ``tau_*`` outputs
     - 470 ps
     - 941 - 470 - 30 = 441 ps
   * - Register port, both directions
     - 4 ns
     - 10 - 4 - 0.03 = 5.97 ns
   * - Scan ports, shift mode
     - 2.5 ns
     - 7.47 ns

The insertion delay to the port registers comes out of the 536 ps and 441 ps,
so these registers are placed next to their pins. Every stream input is
registered at the port, and every output comes straight from a register, with
the ready and valid outputs passing only an AND with the reset.

Resets
======

``rst_n`` resets the core domain and ``cfg_rst_n`` the register-port domain.
Each passes through its own three-stage synchronizer on both edges, and every
register resets synchronously from the synchronized reset, because the kit's
scan flops have no asynchronous reset. The ready, valid and acknowledge
outputs therefore fall at the third edge of their clock after the reset input
falls, and are free to rise again from the third edge after it rises. Every
clock gate is held open while its domain is in reset, so registers behind a
gate see the reset edges. A reset must last at least 4 cycles of its clock.

A core reset alone loses every region in flight, returns the configuration to
its defaults and clears ``STATUS``. The register port keeps running, and a
request waits unacknowledged until the core leaves reset. The regionizer and
the tau sorter are reset with the core and restart both streams at a region
boundary. A register-port reset alone drops the acknowledge and the request
level, while the core keeps processing with its configuration. The exact edges,
and the outcome of an access cut by either reset, are given in Plover-PFTAU
interface, section Resets.

The register port's acknowledge stays high until ``cfg_req`` falls and the
request level has then been low for four ``cfg_clk`` cycles with the done level
low. Without that wait, a short core reset could clear the done level while the
acknowledge was still high, the core could perform the still-held request
again after the reset, and the port could take that second done as the
acknowledge of the next request.

Modes
=====

There are two modes. In ``func`` (``scan_en`` = 0) the block runs at the clocks
above. In ``shift`` (``scan_en`` = 1) both clocks run at 10 ns, every clock gate
is open through its test enable and the 16 scan chains shift. ``scan_en`` must
be 0 during reset and in functional operation. Both modes are constrained and
signed off separately.

Power grid
==========

Standard-cell rails are on M1 and M2. Straps on M5 and M6 reach the rails, and
M8 and M9 carry the mesh. The block's supply pins are its M9 straps, and
signals stay on M1 to M7. Each SRAM gets its own grid of M5 and M6 straps over
its M4 stripes, at about 2 um and 4 um pitch. A single 0.12 um M5 strap over a
2 mW macro would drop about 39 mV, and a strap pitch wider than the macro's
8.2 um stripe length could miss a macro altogether.

The limit is 3% static drop per rail at the typical corner, 21 mV at 0.7 V.
Each macro is taken at 2 mW (about 2.9 mA) for the IR analysis, which makes the
macro part of the drop an estimate.

Clock tree and scan
===================

``clk`` enters at the north centre and is balanced over every flop and SRAM
clock pin on one tree. ``cfg_clk`` has its own small tree near the register
port.

Every clock gate is an integrated clock gate whose test enable is ``scan_en``.
Its enable comes straight from a register, or a shallow function of registers,
so it settles early in the 941 ps cycle under the SLVT cap. Full load is itself
mostly gated (the link array works about 16 cycles in 48), so the required 90%
of flops behind gates would leave idle power near 14 to 20% of full load
against the 15% limit. We aim at 97% instead. Only the synchronizers, the
handshake and stage-valid bits and the small state machines run on the free
clock. The cluster bank, track staging, seed list and lane accumulators are
gated per entry, and each SRAM clock pin sits behind a gate driven by its read
or write enable.

There are 16 scan chains, stitched by location after the first global
placement. No chain mixes the two clocks, so the ``cfg_clk`` flops (about 80)
form one chain and the core flops are spread over the other 15 (about 330
each). No chain ends on the first stage of a synchronizer. The scan ports
exist in the RTL from the start, with ``scan_out`` tied low until the chains
are stitched. At 10 ns a shift of the longest chain takes about 3.3 us.

SLVT cells are held to 32% of the cell count.

Sizes
=====

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Quantity
     - Plan at 16 clusters
   * - Flops
     - about 5,000
   * - Flops on the free clock at 97% gated
     - at most 150
   * - Placed cells
     - 40,000 to 50,000, about 47,000 expected
   * - Change per cluster
     - about 1,500 cells
   * - Distance units (link 32, seed exclusion 24, cone 6)
     - 62
   * - Signal pins, south and north
     - 200 and 80
   * - Candidate slots per region
     - 40

Most of the cells are in the link lanes, the seed exclusion units, the cone
lanes and the hold buffers at the SRAMs.

Measured results
================

No run has been made yet. The figures below will come from the records in
``runs/`` and from the testbench's ``FIGURE`` lines.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
   * - Cycles between regions (saturated run)
     - TRACKS + CLUSTERS + 8
     - from runs/
   * - Latency at the set CLUSTERS (workload run)
     - 100 + 2 (CLUSTERS - 16)
     - from runs/
   * - Worst setup and hold slack, both modes
     - 0 ps or more
     - from runs/
   * - Idle over full-load power
     - 15% or less
     - from runs/
   * - Partial over full-load power
     - 45% or less
     - from runs/
   * - Flops behind clock gates
     - 90% or more
     - from runs/
   * - SLVT share of cells
     - 32% or less
     - from runs/
   * - Static IR drop per rail
     - 3% or less
     - from runs/
