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
(1.0625 GHz) at the SS corner (0.63 V, 100 C). It holds five 64x64
register-file macros and 39,899 placed cells at 20 clusters (run 005). A
sign-off run of that size fits the machine comfortably, and a partition would
only add port budgets, views and a second power grid, so we keep it flat.

Every step of a region runs at a fixed cycle offset from the region's start.
There is no arbitration inside the block, and the only flow control is the
ready signal of each input stream. The arithmetic is integer with truncation
and saturation, and the tau words match the reference model bit for bit.

The sizes live in ``pftau_pkg``. ``TRACKS`` is 24 and ``SEEDS`` is 6.
``CLUSTERS`` is the sizing parameter, planned at 16 and accepted from 12 to 20.
It was set after the first synthesis to the value whose placed cell count
came nearest the requirements' estimate of 49,000. Run 001 placed 30,789 cells
at 16 clusters and 35,862 at 20, so ``CLUSTERS`` is 20, the top of the accepted
range. The estimate was not a size to reach, so the planned size is the
design's own, 39,899 placed cells in run 005, and no logic was added or removed
to move it. The size limit is a ceiling on the synthesized size at twice that
plan. The RTL is still written for any value from 12 to 20, and the figures
below are given for 20 unless a value is named.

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
     - Cluster bank with window bounds, track staging, one lane per cluster
       that tests both tracks of a pair, the nearest-cluster select, the
       per-cluster accumulators and the neutral read-out.
   * - ``u_cand``
     - ``pftau_cand``
     - Writes charged and neutral candidates into a ping-pong pair of SRAMs,
       each with its own write port control.
   * - ``u_seed``
     - ``pftau_seed``
     - 24-entry charged list with its pT order matrix, seed selection with
       cone exclusion, and the signal radius lookup.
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
``pftau_sram_64x64``, ``pftau_clock_gate`` and ``pftau_sync``. There is no
shared distance module. The link lanes, the seed exclusion and the cone lanes
each compute the same saturated distance inside their own pipeline stages, as
described under Arithmetic.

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
tau words, which pass through the tau SRAM and leave on the tau stream.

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
and it is fixed for each use. Each use also spreads the distance over two
pipeline steps of its own.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - Use
     - First operand
     - Second operand
     - Pipeline steps
   * - Linking
     - track
     - cluster
     - Lane stage 1 takes the saturated differences (as magnitudes) and the
       pT window. Lane stage 2 squares, adds and tests against
       ``LINK_DR2_MAX``.
   * - Seed exclusion
     - list entry
     - seed
     - The max cycle registers every entry's saturated offsets to the leader.
       The exclusion cycle squares, adds and compares with the radius.
   * - Cone lanes
     - candidate
     - seed
     - The first lane stage registers the saturated offsets. The second
       squares, adds and registers the signal and isolation windows.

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
exceeds 16383, the lower bound is stored saturated at 16384 and the upper at
16383 without changing any comparison. The bounds are computed once per
cluster as it is loaded, so a lane only compares. Each track links to the
qualifying cluster with the smallest ``dr2``, and a tie goes to the lower
cluster index. The select works in two stages, first the nearest lane within
each group of four and then the nearest group, and gives one win bit per
cluster. A track that qualifies for no cluster is not linked.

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
CLUSTERS`` slots (44 at 20 clusters), and an absent object leaves its slot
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

A round takes two cycles. The leader is not found by a 24-way max tree,
because such a tree followed by the exclusion does not fit a two-cycle round at
the slow corner in RVT cells. Instead, each track records its pT order as it
enters the list, one bit for every earlier entry whose pT is at least its own.
This order matrix lets the max cycle pick the one remaining entry that no other
remaining entry beats, which also settles ties in favour of the earlier track.
The same cycle looks up the leader's radius and registers every entry's
offsets to it, and the exclusion cycle removes the entries in its cone.

Cone lanes
----------

Lane *k* serves seed *k*. For every present candidate, charged and neutral, it
computes ``d = dr2(candidate, seed)``. When ``d`` is at or below the seed's
radius the candidate's pT is added to the signal sum, and when ``d`` is above
the radius and at or below ``ISO_DR2`` it is added to the isolation sum. The
seed itself has ``d`` = 0 and counts as signal. Both sums saturate at 65535.

From release 1.1 the lane also counts the charged candidates of its signal
cone, which are the kept tracks (slots below ``TRACKS``) with ``d`` at or below
the radius, the seed included. The count saturates at 7. A neutral candidate
in the cone adds its pT to the signal sum but nothing to the count. For
example, a seed with two other tracks and a cluster inside its radius counts
3, and one with eight other tracks inside counts 7. The cone pipeline tags each
slot read as charged by its slot number, and the count is loaded on the first
slot like the sums and shares their clock gate.

From release 1.5 a track counts only when its pT is at least
``CHARGED_PT_MIN``, a constant of the design at 8 (2 GeV), and not a register.
Soft tracks in the cone, most of them from pile-up, would otherwise lift a
three-prong tau into the four-or-more class of the identification after the
sorter, which wants the count of tracks above 2 GeV. A softer track still
adds its pT to the signal sum. The seed counts under the same rule, so at the
default ``SEED_PT_MIN`` of 20 every seed counts itself, and a seed under 8,
possible only with ``SEED_PT_MIN`` written below 8, does not. The cut sits on
the charged tag of the add stage (``add_charged``), which then reads
``distance_charged`` and ``distance_pt >= CHARGED_PT_MIN``, so the six lanes
share it. Releases 1.1 to 1.4 count every kept track in the cone.

The tau word of lane *k* holds the signal sum in [15:0], the isolation sum in
[31:16], the seed's eta in [41:32] and phi in [51:42], a 1 in bit 52, and the
charged count in [55:53]. Release 1.0 sends zeros in [55:53]. Bits [63:56] are
zero. A lane without a seed gives an all-zero word. The six words leave in
seed order.

Configuration per region
------------------------

Each region is processed with one whole configuration, the one in force at its
start. At the start pulse the link unit copies ``LINK_DR2_MAX``,
``LINK_WIN_LO`` and ``LINK_WIN_HI``, and the seed unit copies ``SEED_PT_MIN``,
``ISO_DR2`` and the sixteen ``CONE_DR2`` entries. The seed unit hands each
seed's radius and the region's ``ISO_DR2`` to the cone lanes, which copy them
with the seeds. These copies are the per-region configuration slots. Two
regions never share one, because each unit has finished with a region's copy
before the next start overwrites it. The link unit last uses its copy in lane
stage 2 of pair 11 at ``C + 16``, and the seed rounds end at 38, both before
the next start at ``P = C + 32``. A register write therefore affects a region
either wholly or not at all.

Schedule and latency
====================

Arrival rate and start
----------------------

The time-multiplexing period is ``P = TRACKS + CLUSTERS + 8`` cycles, 52 at 20
clusters, which is the candidate count plus eight. The arrival rate is defined
by the spacing of successive regions' last words, which are at least ``P``
cycles apart on each stream. A region starts one cycle after the later of its
two last words, and never sooner than ``P`` cycles after the previous start.
At the arrival rate the second condition is always met, so every region starts
one cycle after its own last word, whatever the size of the region before it.
A short region that follows a full one (one track after 24, say) therefore
starts without waiting, and the latency bound holds for it.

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
       The link and seed units copy their configuration at the end of the
       cycle.
   * - 3 + i
     - Track *i* leaves the track bank (3 to 26).
   * - 3 + j
     - Cluster *j* leaves the cluster bank (3 to C + 2). Its window bounds
       are formed in the next cycle, and entry *j* of the cluster bank holds
       it from 5 + j.
   * - 4 + i
     - Charged slot *i* is written and track *i* enters the seed list with
       its order bits.
   * - C + 4 + k
     - Link pair *k* (tracks 2k and 2k + 1) is in the pair register, for the
       12 pairs up to C + 15. It passes the two lane stages and the two
       select stages, and reaches the accumulators at C + 8 + k. The
       accumulators load instead of add on pair 0.
   * - C + 20
     - Accumulators final.
   * - 27 + 2r
     - Seed round *r* picks its leader, and removes the entries in its cone
       in the next cycle, up to cycle 38. Seed *k* is on the unit's outputs
       from 28 + 2k, and all six with the region's ``ISO_DR2`` from 38. They
       hold until the next region's round *k*, at P + 27 + 2k or later.
   * - C + 21 + j
     - Neutral *j* leaves the link unit, and is written to slot TRACKS + j in
       the next cycle. The last is written at 2C + 21.
   * - 40 + s
     - The cone unit reads slot *s* (up to C + 63) if the slot is present.
   * - 41
     - The read data of slot 0 arrives, and in this cycle each cone lane
       copies its seed's valid bit, eta, phi and radius, and ``ISO_DR2``.
   * - 41 + s
     - The read data of slot *s* is registered at the end of the cycle into
       the broadcast register, and reaches the lane sums at the end of
       44 + s.
   * - C + 68
     - Lane sums final.
   * - C + 69 to C + 74
     - The six tau words are on the cone's write port, one a cycle, and are
       written to the tau SRAM.
   * - C + 72 to C + 77
     - Each word is read one cycle after its write, leaves the macro a cycle
       later, and is on the tau stream from the output register in the cycle
       after that. ``tau_last`` is on the port in cycle C + 77.

The cone unit copies the seeds at cycle 41 rather than at its first read at
cycle 40 because of the next region. At minimum spacing that region's lanes
copy their seeds at ``P + 41 = C + 73``, which is the cycle in which tau word 5
of this region is formed from lane 5's copy. A copy at cycle 40 would land one
cycle earlier and give word 5 the next region's seed.

Latency
-------

Latency runs from the edge that transfers the later last word of a region to
the edge that transfers its ``tau_last`` word. With the start one cycle after
the last word and ``tau_last`` on the port in cycle ``C + 77``, the latency is
``78 + C`` cycles. The seed rounds end at 38 whatever the cluster count, so
they, and not the clusters, set the cone start at 40. ``C`` enters once, as the
cone reads ``C`` more slots. The bound is 100 cycles at 16 clusters plus two
per added cluster.

The plan had ``77 + C``. The extra cycle sits in the tau buffer. A word
written at cycle *t* is read at *t* + 1, leaves the macro unregistered at
*t* + 2 and is registered onto the port for *t* + 3, because every output comes
from a register. The plan had counted two cycles from the write to the port.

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
     - 90
     - 92
     - 2
   * - 16
     - 48
     - 45.2
     - 94
     - 100
     - 6
   * - 20
     - 52
     - 48.9
     - 98
     - 108
     - 10

The margin is smallest at 12 clusters, where at most two stages could be added
to the link or cone pipelines. At the set 20 clusters the latency is 92.2 ns,
and run 001 measured 98 cycles. The testbench measures 90 and 94 cycles at 12
and 16 clusters in ``make sizes``, as the table gives.

Overlap of regions
------------------

Region N + 1 starts at ``P`` while region N is still writing its neutrals and
reading candidates, so several resources are shared in time. Each is safe by
schedule alone.

* Candidate SRAMs. Region N uses ``u_ram0`` when N is even and ``u_ram1`` when
  it is odd. Region N + 1 writes charged slots from ``P + 4`` into the other
  RAM, while region N writes its last neutrals until ``2C + 21``. At 15
  clusters and above the two RAMs are written in the same cycles for up to
  ``C - 14`` cycles (6 at 20), so each has its own write port control. The
  neutral bank is taken with neutral 0 at ``C + 21``, before the next start.
  Region N + 2 writes region N's RAM from ``2P + 4 = 2C + 68``, after region
  N's last read at ``C + 63``.
* Neutral slots. Neutral *j* is written at ``C + 22 + j`` and read at
  ``64 + j``, ``42 - C`` cycles later (22 at 20 clusters). Reading slots on a
  fixed schedule keeps this distance for sparse regions, and the SRAM wrapper
  asserts that no address is read and written in one cycle.
* Cluster bank. Region N + 1 writes entry *j* at ``P + 4 + j``, 16 cycles
  after region N's neutral read-out has used it at ``C + 20 + j``. Entries
  are replaced one at a time in load order, and the bank has no valid bits to
  clear at a new start.
* Accumulators. They load region N + 1's pair 0 at ``P + C + 8``, after region
  N's last neutral has read them at ``2C + 19``.
* Seeds. Region N + 1's seed rounds begin at ``P + 27`` (``C + 59``), before
  region N's last candidate reaches the lanes. The lanes therefore work on
  their own copy of the seed, taken at cycle 41.
* Cone lanes. Region N's sums are final at ``C + 68`` and are read into tau
  words up to ``C + 73``. Region N + 1's first candidate reaches the sums at
  ``P + 44 = C + 76``.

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

No macro is accessed while the core is in reset. From E4 to R3 (Plover-PFTAU
interface, section Resets) every macro's read and write enables are low at its
pins, whatever the state of the registers that drive them, so an access in
flight when ``rst_n`` falls ends by E3. The wrapper masks both enables with
the synchronized reset, because the read and write gates are held open in
reset. The testbench's macro model fails a run on any enable at an edge in
that window.

Floorplan
=========

Outline
-------

The die is a 2:1 rectangle with its long side south and a 1.08 um core margin
on every side. The floorplan script sizes it from the synthesized netlist for
53% starting utilization, counted as sign-off counts it: standard cells, with
every flop taken at the area of its scan twin, and macros over the core area.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Quantity (run 004, 20 clusters, frozen)
     - Value
   * - Standard-cell area with scan flops
     - 5,589 um2
   * - Macro area, 5 x 8.36 x 28 um
     - 1,170 um2
   * - Core area at 53%, (5,589 + 1,170) / 0.53
     - 12,753 um2
   * - Core, rounded to whole rows and sites
     - 160.704 x 79.380 um
   * - Die
     - 162.864 x 81.540 um

The plan's estimate of 6,200 um2 of cells was high, and the die came out
smaller than the 170 x 85 um first drawn. The outline depends on ``CLUSTERS``,
so the order was fixed. Syntheses at 16 and 20 clusters gave the cells per
cluster (run 001), and a trial placement the growth from synthesized to placed
cells. ``CLUSTERS`` was then set to 20 and the die sized from the synthesis at
that value.

The RTL and the outline are frozen from run 004. The floorplan script now
takes the frozen core size from its settings and only reports the share that
the netlist fills. An RTL change from here on needs a reason from a report, a
review or a failing test, recorded in the runs.

Macros
------

::

    north: cfg_* and cfg_clk (west), clk and resets (centre), scan_* (east)
   +----------------------------------------------------------------------+
   |[clu RAM]                         [cand RAM0]                         |
   |                                                                      |
   |   link lanes, cluster bank          cone lanes, seed list,           |
   |   and track staging                 tau builder                      |
   |                                                                      |
   |[trk RAM]                         [cand RAM1]                [tau RAM]|
   +----------------------------------------------------------------------+
    south: trk_* (x 9.5-52.4)   clu_* (x 57.1-100.0)   tau_* (x 109.5-152.4)

The macros are placed by rule. Only they are fixed, and the standard cells
go where the placer puts them, which follows the data flow drawn above.

* The input SRAMs stand flush with the west edge, ``u_trk_buf`` in the south
  corner and ``u_clu_buf`` in the north corner, pins facing east (MY).
* The candidate pair stands at the middle of the core width, where the link
  array ends and the cone lanes begin, pins facing east toward the cone reader
  (MY). ``u_ram1`` is flush with the south edge and ``u_ram0`` with the north
  edge.
* The tau SRAM stands flush with the east edge in the south corner, near the
  tau pins, pins facing west (R0).

A macro sits flush with a core edge or at least 14 um from it, because rows
narrower than that beside a macro get no tap cells. A column of two macros
kept 14 um from both the south and the north edge would need 28 + 28 + 14 +
14 = 84 um, more than the 79.1 um core, so each column is split between the
two halves of the core with one macro flush with each edge. Every macro keeps
its pin edge vertical and its lower edge on the M4 track grid (offset
0.012 um, pitch 0.048 um), so its M4 pins meet M4 tracks. Each has a 2 um
halo, and beyond the halo and its end caps a 3 um soft blockage along the pin
edge keeps room for about five hold buffers an input. Tap cells are placed
every 25 um.

The widest fan-outs are the track pair, which reaches ``CLUSTERS`` lanes of two
tracks each, and the broadcast register, which reaches six lanes one cycle
after the read. Each source register should sit at the centre of its lanes.

Pins
----

The regionizer and the tau sorter share the south channel, so the three wide
buses sit on the south edge in the regionizer's order: tracks, clusters, taus,
each LSB first from the west with the single-bit ports after the bus. The
windows are drawn on a 170 um die and scaled to the real width, so each spans
about 42.9 um and the pins are about 0.64 um apart. That is 200 pins (67 for
tracks, 67 for clusters, 66 for taus). The register port, the clocks and
resets, and the scan ports enter from the north, 80 pins spread over 2% to
45%, 46% to 54% and 55% to 98% of the width. Pins are on M5.

Signals are routed on M2 to M7 and the clock nets on M4 to M7. M1 carries only
the cell pins and the rails.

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
is signed off with 5% OCV on cells and nets. The two domains meet only at the
register-port crossing. The request and done levels each pass a two-stage
``pftau_sync``, and the address, write data and read data cross as words held
stable while their level crosses.

Port budgets
------------

The external delays count from the mean clock arrival at the block's
registers, so the insertion delay does not come out of the block's share. The
port registers must then stay close to that mean arrival, and every stream
input is registered at the port. Every output comes straight from a register,
with the ready and valid outputs passing only an AND with the reset.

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
     - 536 ps from the register to the pin
   * - ``tau_*`` outputs
     - 470 ps
     - 941 - 470 - 30 = 441 ps
   * - Register port, both directions
     - 4 ns
     - 10 - 4 - 0.03 = 5.97 ns
   * - Scan ports, shift mode, against both clocks
     - 2.5 ns
     - 7.47 ns

Exceptions
----------

Each exception in the constraints carries its reason. These are all of them.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Paths
     - Bound
     - Reason
   * - ``rst_n``, ``cfg_rst_n`` to the first synchronizer stage
     - 941 ps, no hold
     - Asynchronous inputs. One core period bounds the skew of their release
       across the die.
   * - ``req_level`` to the core's request synchronizer
     - 941 ps, no hold
     - The level enters a two-stage synchronizer, so only its delay needs a
       bound.
   * - Request words (``req_write``, ``req_addr``, ``req_wdata``) to the
       core's registers and the register clock-gate enables
     - 1400 ps, no hold
     - The words change with the level and are first used two core cycles
       after the synchronizer samples it. They are held for the whole access.
   * - ``done_level`` to the port's done synchronizer
     - 941 ps, no hold
     - As for ``req_level``.
   * - ``done_rdata`` to the ``cfg_clk`` registers
     - 4 ns, no hold
     - The word is captured two ``cfg_clk`` cycles after the synchronizer
       samples the level, and is held until the next read.
   * - ``scan_in`` and ``scan_out`` in ``func``
     - 941 ps, no hold from ``scan_in``
     - The chains carry nothing in this mode, so the ports are bounded like
       asynchronous ports.
   * - Functional ports in ``shift``
     - 10 ns, no hold from inputs
     - They carry nothing while the chains shift.

The request-word bound ends at registers and clock-gate enables, because in
``shift`` the scan outputs are timed against both clocks. The register files'
cell delays get a 10% derate, twice the OCV, since their view is typical only.
Slew is held to 250 ps, below the library's 320 ps, and fanout to 32.

1.2 GHz grade
-------------

Release 1.2 is a faster grade of release 1.1 with ``clk`` at 833 ps
(1.2 GHz) at the same SS corner. Its function, ports, register port, scan
shift, uncertainties and cycle counts are release 1.1's. The stream budgets
keep their share of the cycle, and the exceptions that are bounded by one core
period take the grade's period.

.. list-table::
   :header-rows: 1

   * - Interface or exception
     - Release 1.1 at 941 ps
     - Grade at 833 ps
   * - ``trk_*``, ``clu_*`` inputs and ``trk_ready``, ``clu_ready``
     - 375 ps, 536 ps inside
     - 332 ps, 833 - 332 - 30 = 471 ps inside
   * - ``tau_*`` outputs
     - 470 ps, 441 ps inside
     - 416 ps, 833 - 416 - 30 = 387 ps inside
   * - Resets, ``req_level``, ``done_level`` and scan ports in ``func``
     - 941 ps, no hold
     - 833 ps, no hold
   * - Request words
     - 1400 ps, no hold
     - 1400 ps, no hold (two core cycles are 1666 ps)

The register files are taken at 2.3 mW each in the grade, their 2 mW at
1.0625 GHz scaled to 1.2 GHz. The grade's constraints are
``constraints/pftau_1200_*.sdc``.

Resets
======

``rst_n`` resets the core domain and ``cfg_rst_n`` the register-port domain.
Each passes through its own three-stage synchronizer on both edges, and every
register resets synchronously from the synchronized reset, because the kit's
scan flops have no asynchronous reset. The ready, valid and acknowledge
outputs therefore fall just after the third edge of their clock after the reset
input falls, and are free to rise again from the third edge after it rises.
Every clock gate is held open while its domain is in reset, so registers
behind a gate see the reset edges. A reset must last at least 4 cycles of its
clock.

A core reset alone loses every region in flight, returns the configuration to
its defaults and clears ``STATUS``. The register port keeps running, and a
request waits unacknowledged until the core leaves reset. The regionizer and
the tau sorter are reset with the core and restart both streams at a region
boundary. A register-port reset alone drops the acknowledge and the request
level and clears ``cfg_rdata``, while the core keeps processing with its
configuration. The exact edges, and the outcome of an access cut by either
reset, are given in Plover-PFTAU interface, section Resets.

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
M7, M8 and M9 carry the mesh, with M7 shared with signals. M8 straps stand at
10.8 um and M9 straps at 21.6 um. The block's supply pins are its M9 straps.
Each SRAM gets its own grid of M5 and M6 straps over its M4 stripes, at 2.16 um
and 4.32 um pitch, and two pairs of M7 straps of its own that join that grid to
M8. A single 0.12 um M5 strap over a 2 mW macro would drop about 39 mV, and a
strap pitch wider than the macro's 8.2 um stripe length could miss a macro
altogether.

The macros' own M7 straps matter because the core M7 pitch (21.6 um) is wider
than a macro with its halo (12.4 um). Without them, whether a macro reached M7
depended on where that pitch fell: the two candidate SRAMs each reached it
through one via array, and run 002 measured 74.5 mV (10.6%) on VDD there.

The limit is 3% static drop per rail at the typical corner, 21 mV at 0.7 V.
Each macro is taken at 2 mW (about 2.9 mA) for the IR analysis, which makes the
macro part of the drop an estimate.

Clock tree and scan
===================

``clk`` enters at the north centre and is balanced over every flop and SRAM
clock pin on one tree. ``cfg_clk`` has its own small tree near the register
port.

Every clock gate is an integrated clock gate whose test enable is ``scan_en``.
Its enable comes from a register or a shallow function of registers, so it
settles early in the 941 ps cycle under the SLVT cap. Full load is itself
mostly gated (the link array works about 16 cycles in 52), so the required 90%
of flops behind gates would leave idle power near the 15% limit. We aim at 97%
and clock most registers only when they hold something new:

* Port and lane registers are clocked only for present objects. The input
  port register takes a word only when it is stored, and masks the bus with
  its valid, so an idle bus does not toggle it. A link lane runs only for a
  pair with a track and a present cluster, and a cone lane only for a present
  candidate and a valid seed. Accumulators and lane sums are clocked on the
  first pair or slot and on a win or a candidate inside a window.
* The cluster bank, track staging, seed list and configuration registers are
  gated per entry, opened by their own write.
* Region counters and timers are gated while a region is active, from the
  start pulse to their last event.
* Each SRAM clock pin sits behind a gate driven by its read or write enable.
* The link, seed and cone units and the configuration registers each have one
  region gate on the main tree, ahead of all their fine gates. It opens with
  the start pulse (or, in the registers, with the access) and stays open for
  a window counted from the last start: 2 CLUSTERS + 23 cycles in the link,
  42 in the seed unit and SLOTS + 53 in the cone. A new start reloads the
  window, so overlapping regions keep it open. With no region in flight the
  clock then stops at four gates instead of reaching every fine gate.

A region gate is closed while its unit has no region in flight: from the end
of a reset until the first start pulse, and from the end of the window after
the last start until the next one. The idle power figure rests on this rule.
Nothing else depends on it, because every register behind a region gate
holds its idle value when clocked without a region, so it cannot be seen at
the ports or at the macro pins. The testbench does not check it, and the
sign-off's mutant check keeps a region gate held open as a survivor for that
reason. A gate left open would show only as higher idle power in the power
check on the routed layout, and not necessarily past its limit.

Only the synchronizers, the handshake and stage-valid bits, the input port
side, the sequencer and the small state machines run on the free clock.

The region gates were added after run 002, where the tree to every fine gate
kept toggling with no region in flight and idle power came to 21% of full
load. They cost a level of the tree (about 60 ps of insertion delay) and some
clock power at full and partial load.

There are 16 scan chains, stitched by location after the first global
placement. No chain mixes the two clocks, so the ``cfg_clk`` flops form one
chain and the core flops are spread over the other 15. No chain ends on the
first stage of a synchronizer. The scan ports exist in the RTL from the start,
with ``scan_out`` tied low until the chains are stitched.

SLVT cells are held to 32% of the cell count.

Spare cells
===========

From release 1.3 the block carries spare cells, so that a logic fix found
after the base layers are frozen can be made in metal alone. They serve the
function only through such a fix: each spare stands for the gate or flop that
a small change of control logic, an enable, a select, a compare or a state
bit, would need, and for the delay cell that would repair its hold. Fifty
clusters of fifteen cells stand on a grid of 10 by 5 over the core, so that
every placement site is within 20 um of each kind of spare. A cluster holds
two inverters, two buffers, two NAND2, two NOR2, an AOI21, an OAI21, an XOR2,
a delay cell and a scan flop, with a TIEHI and a TIELO that hold their inputs.

Until a fix takes them, the spare gates' outputs are open and their inputs
tied, so they never switch. The spare flops run on the free ``clk``, ahead of
every clock gate, and stand at the tails of the fifteen core scan chains with
their data pins tied low, so they hold 0 in functional mode, shift in scan
mode and are seen at no functional port. A fix that takes a spare flop
rewires its data pin only. The spare plan (Plover-PFTAU release 1.3: spare
cells and metal ECOs) gives the mix, the grid and the metal-only ECO stage.

Release 1.5 makes the count's cut with eleven spare gates of release 1.4,
seven of cluster ``c07_r3`` and two each of ``c06_r3`` and ``c08_r3``, by new
wires only (Plover-PFTAU release 1.5: the charged count's 2 GeV cut). Its
hand-off list of spares marks these eleven as used, and the ECO stage refuses
a spare that is not free.

Sizes
=====

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Quantity
     - Plan at 16 clusters
     - Run 001 at 20 clusters
     - Run 005 at 20 clusters
   * - Flops
     - about 5,000
     - 7,217
     - 7,239
   * - Synthesized cells
     -
     - 33,512
     - 33,830
   * - Placed cells
     - 40,000 to 50,000
     - 35,862
     - 39,899
   * - Change per cluster
     - about 1,500 cells
     - about 945 cells
     -
   * - Distance computations (link 2C, seed exclusion 24, cone 6)
     - 62
     - 70
     - 70
   * - Signal pins, south and north
     - 200 and 80
     - 200 and 80
     - 200 and 80
   * - Candidate slots per region
     - 40
     - 44
     - 44

The placed count of run 005 is the planned size of the block. Run 001 placed
the first netlist before the clock tree, hold repair and the later RTL changes,
which together added about 4,000 cells by run 005. The plan's 40,000 to 50,000 followed the
requirements' estimate of about 49,000 cells, which the design does not need
to reach.

Most of the added cells per cluster are in the link lanes and the cluster
bank.

Verification
============

The self-checking testbench drives the block at its ports and compares every
region's six tau words with the reference model, for each configuration that
can have been in force for that region. Its runs are selected by
``+test=NAME``. The release 1.0 testbench expects zeros in the charged count,
and the release 1.1 testbench compares the count with the model like every
other bit.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - Traffic and checks
   * - ``workload``
     - 36 full regions with last words ``P`` apart. Gives the latency figure
       and the activity for full-load power.
   * - ``saturated``
     - 30 full regions with both streams always valid. Gives the cycles
       between regions.
   * - ``partial``
     - 36 regions with a quarter of the tracks and clusters, at the period.
   * - ``idle``
     - No valid input for 400 cycles, with register reads and writes. No tau
       word may appear.
   * - ``seeds``
     - 30 full regions at the period whose seeds jump across the region from
       one region to the next. In release 1.1 they follow four regions built
       for the charged count, with 1, 2, 3, 7, 8 and 24 tracks in a cone,
       clusters inside cones, a track just outside a radius, lanes without a
       seed and a region without any.
   * - ``sparse``
     - Regions of one or two tracks with every cluster among full ones, and
       regions without tracks or clusters back to back, some with null words.
       In release 1.1 it also sends 20 regions of an odd track count, one for
       each cluster lane, whose unpaired last track is the seed and sits on
       that lane's cluster.
   * - ``core_reset``
     - A core reset in mid-traffic with clusters a region ahead, a read raised
       during the reset, short resets at nine points of an access, resets
       while ``cfg_ack`` is high and ``cfg_req`` still held, and resets after
       an odd number of regions, idle and with a complete cluster region
       waiting in a bank.
   * - ``cfg_reset``
     - Register-port resets at six points of a write handshake during traffic,
       a reset in the cycle ``cfg_req`` falls, and a read raised during it.
   * - ``config_writes``
     - Writes to every configuration register while 40 regions run.
   * - ``limits``
     - ``ID``, read-only and unused addresses, null, empty and mixed regions
       at the arrival rate, overflow of each stream, ``STATUS`` clears, the
       state that ``STATUS`` shows, and every ``CONE_DR2`` entry in use.
   * - ``operands``
     - Operand order at +40 and -40 against a limit of 1000 in all three
       uses, differences of 23 to 41, list-entry-minus-seed differences of 25
       to 31 against a cone radius of 1000 at every list index, coordinate
       extremes, saturated sums, ties and extreme settings, and seeds on the
       cone-table bin edges.
   * - ``random``
     - Random region sizes, bubbles, regions faster than the rate, and
       register accesses.

Every run also checks the latency bound, six consecutive tau words with
``tau_last`` on the sixth, the edges of ready, valid and acknowledge around
each reset, the register handshake edges of Plover-PFTAU interface (section
Register port) for every access that no reset disturbs, and that ``cfg_rdata``
holds while ``cfg_ack`` is high. The release 1.1 testbench also checks in
every run that ``tau_data`` holds between words and is 0 from E4 of a core
reset until the first word after it, and that ``cfg_rdata`` changes only at a
read's acknowledge and is 0 from F4 of a register-port reset until the next
read's acknowledge. Neither check judges the value just after E3 or F3, where
``tau_data`` can take a word that is not delivered and ``cfg_rdata`` the data
of a read whose ``cfg_ack`` the reset masks (Plover-PFTAU interface, section
Resets). The RTL carries four assertions, armed once a
reset has acted: no SRAM address is read and written in one cycle, no
candidate bank takes a charged and a neutral write in one cycle, a start comes
only for a complete input bank, and each cone lane's seed copy holds from its
first use to its tau word. Shift mode loads every register whatever its
enable, so in release 1.5's RTL none of them judges while ``scan_en`` is high,
and ``scan_en`` disarms them until the next reset. All twelve runs pass on the RTL at 20 clusters, and
``make sizes`` runs all twelve at 12 and 16 clusters from a copy of the
package, where the latency is 90 and 94 cycles against bounds of 92 and 100,
and a region takes 44 and 48 cycles, its candidates plus eight. The release
1.1 testbench passes all twelve runs on the release 1.1 RTL, and
``make eco-sizes`` gives the same latency and region figures at 12 and 16
clusters (run 008).

The sign-off's mutant check caught 28 of 30 drawn mutants and 19 of 20 in
control logic in run 006. The survivors change nothing at the ports or at the
macro pins: a condition (``add_valid && add_last``) whose second term implies
the first, the read word also loaded on writes and during a core reset, which
the port never captures except for a read cut by a core reset, whose data the
interface leaves unspecified, and the cone's region gate held open (see
Clock tree and scan). A tau-memory read in the first reset cycle, which survived
earlier runs, is now caught by the macro model's check of the reset rule in
Memories.

On release 1.1 the same check caught 29 of 30 and 19 of 20 (run 008). Its draw put one
mutant into the count logic (a slot tag inverted in the cone pipeline), which
the testbench caught. The ``add_valid && add_last`` condition was proved
equivalent this time, and the two survivors are the read word and the region
gate above. Another draw of the check (``--seed 2``) caught only 25 of 30 on
the first release 1.1 testbench, with seven survivors in release 1.0's logic.
Three of them are now caught: an unpaired track that links to the cluster of
its lane (``sparse``), ``tau_data`` not cleared in reset and the read-word
gates of the register port held in reset (the two checks above). That draw now
catches 28 of 30 and 18 of 20, and the sign-off's own draw still 29 of 30 and
19 of 20. The four left change nothing at the ports or macro pins: the enable
of the link's staging entry 23 inverted, which reloads the same track, the
seed unit's region gate held open, the redundant ``add_valid`` term above, and
the reset term of the register access, which shows only in the read word of a
read that a core reset cuts, which Plover-PFTAU interface leaves unspecified.

The 1.2 GHz grade runs release 1.1's testbench with one change of its own, in
``grade/tb.patch``. The testbench clocks ``cfg_clk`` at a fixed 10 ns, and
whether the ``cfg_reset`` run's zero-delay tries pull ``cfg_rst_n`` low while
``clk`` is high depended on the ratio of the two periods: at 833 ps, 12.005
core periods to one ``cfg_clk`` period, all four tries fell while ``clk`` was
low and the run failed its reach check (Plover-PFTAU design review, R32). The
grade's copy stretches one low phase of ``cfg_clk``, by less than one core
period, before each zero-delay try, so that the falling edge at which
``cfg_rst_n`` falls lands at 1/8, 3/8, 5/8 and 7/8 of the core period after a
rising edge of ``clk``; every other ``cfg_clk`` cycle stays at 10 ns, and every
case and check is unchanged. ``make grade-sweep`` runs ``cfg_reset`` at 18
core periods from 700 to 1000 ps, among them 769, 833 and 909 ps, the nearest
that the testbench's whole-picosecond clock makes to 10 ns divided by 13, 12
and 11, and all twelve runs at 833 and 941 ps; two of the four tries reach the
case at every period. On the grade's RTL at 833 ps the sign-off's coverage is
100% of lines and 95.97% of branches, one branch fewer than release 1.1's at
941 ps (Plover-PFTAU design review, R33), and its mutant check catches 29 of 30
and 19 of 20 in control logic, with release 1.1's two survivors, the read word
and the cone's region gate (run 012).

Release 1.5's testbench takes ``eco_count/tb.patch`` after release 1.1's
patch and compares the count with release 1.5's model, which keeps the 2 GeV
cut as a constant of its own, apart from the RTL's package, so that a wrong
cut in the RTL shows in every run. The ``seeds`` run gives release 1.1's first
charged-count region its new counts (4, 3, 1, 1, 1 and 1, where release 1.1
counts 7, 7, 3, 1, 2 and 2, since its softer tracks have pT 4 to 10) and adds
two regions at the cut. In the first, six seeds hold in turn tracks of pT 7
and 8, only tracks under 8, eight tracks of 8 to 14 among three softer ones,
a track of 8 with a cluster, a track of 7 with a cluster, and nothing, for
counts of 2, 1, 7, 2, 1 and 1. In the second, with ``SEED_PT_MIN`` at 4, a
seed of 40 takes a track of 8 and one of 7, a seed of 8 counts itself but not
its track of 7, a seed of 7 counts nothing, and a seed of 6 whose radius
holds the seed of 40 counts 2. Each region's counts are checked by number as
well as against the model. The ``operands`` run adds a lower link factor of 40
with a cluster of ET 16383, whose lower bound is then held at its limit, so
the track beside it stays unlinked (Plover-PFTAU design review, R33). The
``core_reset`` run ends with two entries into shift mode with regions in
flight. Three full regions are sent, and both clocks stop low in the cycle
after edge S + 44 of the first, when the lanes hold their seed copies and the
sums run (S + 64 in the second entry). The chains then shift for 100 cycles at
10 ns with random ``scan_in``, both resets follow at their power-up lengths
with the clocks at their own periods, ``STATUS`` must read 0 and three more
regions must match the model. The run then reads every configuration register
at its reset value. The checks of each side pause from the clock stop until
its reset window has begun. The benches of releases 1.0 to 1.4 do not have
these cases.

Measured results
================

The testbench prints ``FIGURE`` lines, which the sign-off goals read:
``latency_cycles`` and ``clusters`` from ``workload``, and ``region_cycles``
and ``region_candidates`` from ``saturated``. Figures come from the records
in ``runs/``. The table gives the figures of run 004, when the RTL froze;
the release notes give those of each release.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
   * - Cycles between regions (``saturated``)
     - TRACKS + CLUSTERS + 8 = 52
     - 52, run 004
   * - Latency at 20 clusters (``workload``)
     - 100 + 2 (CLUSTERS - 16) = 108
     - 98, run 004
   * - Worst setup slack, func, SS
     - 0 ps or more
     - +35.7 ps, run 004
   * - Worst hold slack, both modes
     - 0 ps or more
     - +7.3 ps at FF, run 004
   * - Idle over full-load power
     - 15% or less
     - 7.8%, run 004
   * - Partial over full-load power
     - 45% or less
     - 43.4%, run 004
   * - Flops behind clock gates
     - 90% or more
     - 99.1%, run 004
   * - SLVT share of cells
     - 32% or less
     - 6.3%, run 004
   * - Static IR drop per rail
     - 3% or less
     - 1.06%, run 004

Run 005 rebuilt the block from a clean checkout, repeated these figures and
ended in SIGNOFF PASS. Power and drop figures rest on the macros' typical-only
views and their 2 mW allowance, so they are estimates.
