======================
Plover-PFTAU interface
======================

Overview
========

The block takes tracks and clusters on two valid/ready streams, returns six tau
words per region on a valid-only stream, and holds its thresholds and cone
table behind a request/acknowledge register port. The three streams are
synchronous to the rising edge of ``clk``, and the register port to the rising
edge of ``cfg_clk``. The two clocks are asynchronous to each other. ``C``
below stands for the ``CLUSTERS`` parameter, which is 20 in this design, and
``P`` for the period ``24 + C + 8``, which is 52.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 18 8 7 10 8 49

   * - Port
     - Dir
     - Width
     - Clock
     - Side
     - Function
   * - ``clk``
     - in
     - 1
     - 
     - north
     - Core clock, 941 ps (833 ps in the 1.2 GHz grade).
   * - ``cfg_clk``
     - in
     - 1
     - 
     - north
     - Register-port clock, 10 ns.
   * - ``rst_n``
     - in
     - 1
     - async
     - north
     - Core reset, active low.
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - north
     - Register-port reset, active low.
   * - ``trk_valid``
     - in
     - 1
     - ``clk``
     - south
     - Track word valid.
   * - ``trk_ready``
     - out
     - 1
     - ``clk``
     - south
     - Track stream can take a word.
   * - ``trk_data``
     - in
     - 64
     - ``clk``
     - south
     - Track word.
   * - ``trk_last``
     - in
     - 1
     - ``clk``
     - south
     - Last word of a region on the track stream.
   * - ``clu_valid``
     - in
     - 1
     - ``clk``
     - south
     - Cluster word valid.
   * - ``clu_ready``
     - out
     - 1
     - ``clk``
     - south
     - Cluster stream can take a word.
   * - ``clu_data``
     - in
     - 64
     - ``clk``
     - south
     - Cluster word.
   * - ``clu_last``
     - in
     - 1
     - ``clk``
     - south
     - Last word of a region on the cluster stream.
   * - ``tau_valid``
     - out
     - 1
     - ``clk``
     - south
     - Tau word valid. There is no ready.
   * - ``tau_data``
     - out
     - 64
     - ``clk``
     - south
     - Tau word. It holds the last word while ``tau_valid`` is low, except
       that at E3 of a core reset it can take a word that is not delivered.
       It is 0 from E4 of a core reset until the first word after it.
   * - ``tau_last``
     - out
     - 1
     - ``clk``
     - south
     - Sixth tau word of a region.
   * - ``cfg_req``
     - in
     - 1
     - ``cfg_clk``
     - north
     - Access request, held until ``cfg_ack`` rises.
   * - ``cfg_write``
     - in
     - 1
     - ``cfg_clk``
     - north
     - 1 for a write, 0 for a read.
   * - ``cfg_addr``
     - in
     - 8
     - ``cfg_clk``
     - north
     - Register address.
   * - ``cfg_wdata``
     - in
     - 16
     - ``cfg_clk``
     - north
     - Write data.
   * - ``cfg_ack``
     - out
     - 1
     - ``cfg_clk``
     - north
     - Access done.
   * - ``cfg_rdata``
     - out
     - 16
     - ``cfg_clk``
     - north
     - Read data of the last read, 0 after a register-port reset.
   * - ``scan_en``
     - in
     - 1
     - 
     - north
     - Scan shift enable, 0 in functional operation and during reset.
   * - ``scan_in``
     - in
     - 16
     - 
     - north
     - Scan chain inputs.
   * - ``scan_out``
     - out
     - 16
     - 
     - north
     - Scan chain outputs, low until the chains are stitched.

Every output comes from a register, and the ready and valid outputs pass only
an AND with the synchronized reset. Buses are placed LSB first from the west.

Input streams
=============

Transfers
---------

A word is transferred at a rising edge of ``clk`` at which both ``*_valid`` and
``*_ready`` are high. While ``*_valid`` is high and ``*_ready`` is low, the
source holds the word. Each stream carries one region after another, and a
region ends with the word that has ``*_last`` set. The *n*-th region on the
track stream is paired with the *n*-th region on the cluster stream, so both
streams must carry every region, even an empty one.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Content of ``trk_data`` and ``clu_data``
   * - [13:0]
     - pT (tracks) or ET (clusters), unsigned, 0.25 GeV a unit
   * - [23:14]
     - eta, two's complement, local to the region
   * - [33:24]
     - phi, two's complement, local to the region
   * - [62:34]
     - ignored
   * - [63]
     - null. A null word carries no object, so a region can be empty (one null
       word with ``*_last`` set).

Objects are numbered in arrival order among the non-null words of their
region, starting at 0. Null words take no number. The track bank holds 24
objects and the cluster bank ``C``. Objects past that are still transferred,
are dropped, and set the stream's overflow bit in ``STATUS`` at the next
``clk`` edge after their transfer. The region is processed with the objects it
kept. A region may have any number of words.

Flow control
------------

Each stream has two banks, one region each. One bank can fill while the other
holds a region that waits for its start or is being played out. A bank holds a
region from the edge that transfers the region's last word until edge
*S* + *n* + 1, where *S* is the edge that begins the region's start cycle and
*n* is the region's object count on that stream (0 for an empty region).
``*_ready`` is low exactly while both banks hold a region, so it never falls
within a region. It falls just after the edge that transfers a region's last
word while the other bank still holds the previous region, and it is high again
just after edge *S* + *n* + 1 of that previous region, so by *S* + 25 for
tracks and *S* + ``C`` + 1 for clusters.

At the arrival rate defined below, each region starts one cycle after the
other stream's last word when one stream runs ahead, so only the ready of the
stream ahead can fall. Let that stream's last word of region *N* come *D*
cycles before the other stream's, and its last word of region *N* + 1 come *P*
cycles after its own of region *N*. Its ready then falls when *D* is larger than *P* - *n* - 1,
with *n* its object count in region *N*. For full regions that is 31 cycles
for clusters at any ``C``, and 27 cycles (``C`` + 7) for tracks. The ready is
low for *D* - (*P* - *n* - 1) cycles, and a word of region *N* + 2 offered in
that time waits. For example, with full regions and clusters 40 cycles ahead,
``clu_ready`` is low for 9 cycles after each cluster region's last word. The
wait only shortens the lead, so every region still starts one cycle after its
later last word and the latency is unchanged.

Region start
------------

A region starts one cycle after the later of its two last words, and never
sooner than ``P`` cycles after the previous region's start. A core reset
clears this spacing. The start is the
cycle that begins at the edge transferring the later last word, unless the
previous start was less than ``P`` cycles before. The arrival rate is defined
by the spacing of successive regions' last words, which are at least ``P``
cycles apart on each stream. At that rate every region starts one cycle after
its own last word, including a short region that follows a full one. Faster
traffic is throttled by the ready signals and waits for its start, and that
wait adds to its latency.

Tau stream
==========

Each region gives six tau words on ``tau_valid`` and ``tau_data`` in six
consecutive cycles, with ``tau_last`` on the sixth. Regions leave in start
order, and their words never interleave. The stream has no ready, so the tau
sorter must take a word in every cycle in which ``tau_valid`` is high.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Content of ``tau_data``
   * - [15:0]
     - signal pT sum, 0.25 GeV a unit, saturated at 65535
   * - [31:16]
     - isolation pT sum, 0.25 GeV a unit, saturated at 65535
   * - [41:32]
     - seed eta
   * - [51:42]
     - seed phi
   * - [52]
     - 1 when the seed is present
   * - [55:53]
     - charged count, 0 to 7 (release 1.1). From release 1.5 only tracks of
       at least 2 GeV count. Release 1.0 sends zero.
   * - [63:56]
     - zero

A word without a seed is all zeros. The latency from the edge that transfers
a region's later last word to the edge that transfers its ``tau_last`` word is
``78 + C`` cycles when the region starts without waiting, which is 98 cycles.
It must not exceed ``100 + 2 (C - 16)`` cycles, 108, at the arrival rate. The
first tau word of a region is on the port five cycles before ``tau_last``.

Tau contents
============

These rules define the tau words bit for bit. All arithmetic is on integers,
with truncation and saturation as stated.

1. ``sat6(x)`` clamps a signed difference to -32..31. The squared distance is
   ``dr2(a, b) = sat6(a.eta - b.eta)^2 + sat6(a.phi - b.phi)^2``, 0 to 2048.
   The operand order is fixed: track minus cluster for linking, list entry
   minus seed for seed exclusion, and candidate minus seed for the cones.
2. Track *t* qualifies for cluster *c* when ``dr2(t, c) <= LINK_DR2_MAX`` and
   ``(ET_c * LINK_WIN_LO) >> 4 <= pT_t <= (ET_c * LINK_WIN_HI) >> 4``, with full
   precision products. It links to the qualifying cluster with the smallest
   ``dr2``, ties to the lower cluster number.
3. Cluster *c* sums the pT of its linked tracks, saturating at 16383. Its
   neutral candidate has pT ``max(ET_c - sum_c, 0)`` and the cluster's eta and
   phi. Every kept cluster gives a neutral candidate, and every kept track a
   charged one with its own pT, eta and phi.
4. Seed rounds run over the kept tracks with ``pT >= SEED_PT_MIN``. A round
   picks the highest pT, ties to the lower track number, and looks up its
   radius ``CONE_DR2[min(pT >> 5, 15)]``. It removes the seed and every
   remaining track with ``dr2(track, seed)`` at or below that radius. There
   are at most six rounds, and tau word *k* belongs to the pick of round *k*.
5. For every candidate, charged and neutral, ``d = dr2(candidate, seed)``. The
   candidate's pT goes to the signal sum when ``d`` is at or below the seed's
   radius, and to the isolation sum when ``d`` is above the radius and at or
   below ``ISO_DR2``. The seed counts in its own signal sum.
6. The charged count is the number of kept tracks with ``d`` at or below the
   seed's radius, the seed included, saturated at 7. Neutral candidates never
   count. From release 1.5 a track counts only when its pT is at least
   ``CHARGED_PT_MIN`` = 8 (2 GeV), the seed under the same rule. Releases 1.1
   to 1.4 count every such track, and release 1.0 sends zeros in its place.

For example, with ``ISO_DR2`` = 1000, a seed of pT 40 at eta 0, phi 0 (radius
324) and a candidate at eta 40, phi 0, the difference +40 clamps to 31 and
``d`` = 961, so the candidate counts as isolation. The opposite order would
give -32 and 1024, outside the cone. A seed at eta 40 and a candidate at eta 0
give -40, clamped to -32, and ``d`` = 1024, which is not counted.

As an example of the count, take a seed of pT 400 (radius 64) with two more
tracks at ``d`` = 1 and 64, one at ``d`` = 65 and a cluster at ``d`` = 2. Its
word carries a charged count of 3. With eight more tracks inside the radius it
would carry 7. In release 1.5, if the track at ``d`` = 1 has pT 7 and the one
at ``d`` = 64 has pT 8, the count is 2, and the signal sum still takes both.

Register port
=============

Handshake
---------

The requester raises ``cfg_req`` with ``cfg_write``, ``cfg_addr`` and
``cfg_wdata`` and holds all four until ``cfg_ack`` rises. It then drops
``cfg_req``, and must not raise it again until ``cfg_ack`` has fallen. Let A0
be the first ``cfg_clk`` edge at which the idle port samples ``cfg_req`` high.
The port captures the write flag, address and data at A0 and ignores later
changes. With ``clk`` running at 941 ps and both domains out of reset:

* The core performs the access at the third or fourth rising ``clk`` edge
  after A0, depending on the phase of the two clocks. A write is in force from
  that edge, and a read returns the register values just before it. At
  941 ps the access is therefore done within 3.8 ns of A0, and at 833 ps
  within 3.4 ns, before edge A0 + 1.
* ``cfg_ack`` rises just after edge A0 + 3. For a read, ``cfg_rdata`` takes
  the read data at the same edge.
* With B0 the first ``cfg_clk`` edge at which the port samples ``cfg_req`` low
  while ``cfg_ack`` is high, ``cfg_ack`` falls just after edge B0 + 4.
* The next request can be sampled at B0 + 5 at the earliest.

``cfg_ack`` stays high until the request level inside the port has been low
for four ``cfg_clk`` cycles after ``cfg_req`` fell and the core's done level
has been seen low. ``cfg_rdata`` holds the data of the last read until the next
read is acknowledged, and a write leaves it unchanged. The only other changes
come from a register-port reset, at F3 and F4 (see Resets). Every address is
acknowledged, including unused and read-only ones.

Registers
=========

.. list-table::
   :header-rows: 1
   :widths: 9 18 8 10 14 41

   * - Address
     - Name
     - Access
     - Bits
     - Reset
     - Function
   * - 0x00
     - ``ID``
     - RO
     - [15:0]
     - 0x7A51
     - Block identifier.
   * - 0x01
     - ``STATUS``
     - RO, W1C
     - [2:0]
     - 0x0000
     - Busy and overflow bits, below.
   * - 0x02
     - ``SEED_PT_MIN``
     - RW
     - [13:0]
     - 20 (0x0014)
     - Lowest seed pT, 5 GeV by default.
   * - 0x03
     - ``LINK_DR2_MAX``
     - RW
     - [11:0]
     - 100 (0x0064)
     - Largest track to cluster ``dr2`` for a link.
   * - 0x04
     - ``LINK_WIN_LO``
     - RW
     - [7:0]
     - 8 (0x0008)
     - Lower pT window, ET times value / 16 (0.5 ET).
   * - 0x05
     - ``LINK_WIN_HI``
     - RW
     - [7:0]
     - 32 (0x0020)
     - Upper pT window, ET times value / 16 (2.0 ET).
   * - 0x06
     - ``ISO_DR2``
     - RW
     - [11:0]
     - 900 (0x0384)
     - Outer ``dr2`` of the isolation cone.
   * - 0x10 + n
     - ``CONE_DR2[n]``
     - RW
     - [11:0]
     - table below
     - Signal ``dr2`` for seed pT bin n (n = 0 to 15).

Unused addresses (0x07 to 0x0F and 0x20 to 0xFF) read zero and ignore writes.
Write data bits above a register's width are ignored, and reads return zero
there. Writes to ``ID`` are ignored.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Bit
     - Name
     - ``STATUS``
   * - 0
     - busy
     - Read only. It rises one cycle after the edge that transfers a
       region's first word on either stream, and falls one cycle after the
       edge that transfers the ``tau_last`` word of the last region in the
       block. A null word counts as a first word, and a region that waits for
       the other stream keeps the bit at 1.
   * - 1
     - track overflow
     - Set when a track object is dropped. Sticky, cleared by writing 1.
   * - 2
     - cluster overflow
     - Set when a cluster object is dropped. Sticky, cleared by writing 1.
   * - 15:3
     - 
     - Zero.

Writing 0 to an overflow bit leaves it unchanged. The signal radius is looked
up by the seed's pT bin, ``min(pT >> 5, 15)``, 8 GeV a bin. The defaults
narrow the cone as pT rises.

.. list-table::
   :header-rows: 1

   * - n
     - Seed pT (GeV)
     - Reset
     - Hex
     - Radius (units)
   * - 0
     - 0 to 8
     - 400
     - 0x190
     - 20
   * - 1
     - 8 to 16
     - 324
     - 0x144
     - 18
   * - 2
     - 16 to 24
     - 256
     - 0x100
     - 16
   * - 3
     - 24 to 32
     - 196
     - 0x0C4
     - 14
   * - 4
     - 32 to 40
     - 169
     - 0x0A9
     - 13
   * - 5
     - 40 to 48
     - 144
     - 0x090
     - 12
   * - 6
     - 48 to 56
     - 121
     - 0x079
     - 11
   * - 7
     - 56 to 64
     - 100
     - 0x064
     - 10
   * - 8
     - 64 to 72
     - 100
     - 0x064
     - 10
   * - 9
     - 72 to 80
     - 81
     - 0x051
     - 9
   * - 10
     - 80 to 88
     - 81
     - 0x051
     - 9
   * - 11
     - 88 to 96
     - 64
     - 0x040
     - 8
   * - 12
     - 96 to 104
     - 64
     - 0x040
     - 8
   * - 13
     - 104 to 112
     - 64
     - 0x040
     - 8
   * - 14
     - 112 to 120
     - 49
     - 0x031
     - 7
   * - 15
     - 120 and above
     - 49
     - 0x031
     - 7

Each bin's lower edge is included and its upper edge is not.

Configuration and regions
-------------------------

Each region is processed with one whole configuration, the one in force at its
start. The units copy it at the edge that ends the start cycle. A region uses
the new value of a write when its start cycle begins at or after the edge at
which the core performs the write, and the old value otherwise. A region that
started before A0 therefore uses the old value, and a region whose first word
is transferred after ``cfg_ack`` rises uses the new one. A region never uses
part of each, and once one region has used the new value every later region
does. Each write stands
alone, so a region can see the first of two successive writes and not the
second. To change several registers for the same region, software stops both
streams after the same region and waits until ``STATUS.busy`` reads 0.

Resets
======

Each reset input is asynchronous and passes a three-stage synchronizer on both
edges. Every register resets synchronously. A reset must be held low for at
least 4 cycles of its own clock, with that clock running and ``scan_en`` at 0,
including at power-up.

For the core reset, E1 is the first ``clk`` edge that samples ``rst_n`` low and
R1 the first that samples it high. Since ``rst_n`` is asynchronous, E1 is the
first or the second edge after the fall, and likewise R1. F1 and G1 are the
same edges of ``cfg_clk`` for ``cfg_rst_n``. The core also takes
``cfg_rst_n`` through a synchronizer of its own, and P1 and Q1 are the first
``clk`` edges that sample it low and high.

The two resets can be applied and released in either order, at power-up too.
The core performs no register access from P4 to Q3, while the register port
may still hold a request level and request words from before its own reset
acted. The port clears its request level at F4, before ``cfg_rst_n`` rises,
so by Q3 the core sees no request that the port has not sampled after the
reset. At power-up with both resets low, every register therefore keeps its
default until the requester's first access after G4, and no ``cfg_ack``
rises before it, whichever reset ends first.

Core reset alone
----------------

* Every region in flight is lost: words in the input banks, regions being
  processed and tau words not yet sent. A word transferred at E1, E2 or E3 is
  lost with them.
* ``trk_ready`` and ``clu_ready`` fall just after E3, so no word is
  transferred from E4 on. They rise just after R3 with both banks empty, so a
  word offered in the first cycle after the reset ends is transferred at R4.
* ``tau_valid`` and ``tau_last`` fall just after E3. A tau word is last
  delivered at E3, and a region cut by the reset ends without ``tau_last``.
  ``tau_valid`` rises next with the first tau word of a region started after
  R3.
* The configuration returns to its defaults and ``STATUS`` to 0 at E4.
* The register port keeps running, and ``cfg_ack`` does not change because of
  the core reset. The core performs no access from E4 to R3, and performs at
  R4 every access whose request level is high at R2, unless the register port
  is in reset then (P4 to Q3). That is an access with
  its A0 before R2 and no B0 before R2, so both a request that reached the
  core during the reset and one whose ``cfg_req`` is still held are performed
  at R4, whether or not the core performed them before the reset. If
  ``cfg_ack`` is not high yet, it rises just after the third or fourth
  ``cfg_clk`` edge after R4, depending on the phase of the two clocks.
* The regionizer and the tau sorter are reset with the core. Both streams
  restart at a region boundary, and the first region of each stream after the
  reset is paired with the first of the other.

Register-port reset alone
-------------------------

* ``cfg_ack`` is low from just after F3, also for an access whose
  ``cfg_ack`` would rise then. At F3 ``cfg_rdata`` can take the data of a
  read whose ``cfg_ack`` the reset masks, and it is 0 from F4. The internal
  request level falls at F4. The core sees the request fall and drops its
  done level.
* The core keeps processing, and its configuration and ``STATUS`` are kept.
  It performs no register access from P4 to Q3, so an access whose request
  level reached the core before the reset is either performed before P4 or
  not at all.
* A request that ``cfg_req`` still holds when the reset ends is sampled at G4
  and acknowledged just after G7. An access that the reset cut can therefore
  be performed twice.

Edges at a glance
-----------------

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Output
     - Falls
     - Rises
   * - ``trk_ready``, ``clu_ready``
     - just after E3
     - just after R3
   * - ``tau_valid``, ``tau_last``
     - just after E3
     - with the first tau word of a region started after R3
   * - ``cfg_ack``, register-port reset
     - just after F3
     - just after G7 for a request held through the reset
   * - ``cfg_ack``, core reset
     - not affected
     - third or fourth ``cfg_clk`` edge after R4 for an access that waited
   * - ``cfg_ack``, no reset
     - just after B0 + 4
     - just after A0 + 3
   * - ``cfg_rdata``
     - to 0 at F4
     - takes the data of a read at the edge at which ``cfg_ack`` rises, or
       at F3 for a read whose ``cfg_ack`` the reset masks

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Register write during traffic
     - Each region uses the whole old or the whole new configuration, as
       given under Configuration and regions.
   * - Write of 1 to an overflow bit in the cycle an overflow sets it
     - The bit stays set.
   * - Read of ``STATUS`` in the cycle an overflow sets a bit
     - The read returns the bit clear, and the next read returns it set.
   * - Track and cluster overflow in one cycle
     - Both bits are set.
   * - Access with its A0 at or after E3, while the core is in reset
     - It waits and is performed at R4, or three or four ``clk`` edges after
       A0 if that is later. A read returns the values after the reset, and a
       write is in force after it.
   * - Access cut by a core reset, that is with its A0 before E3 and its
       ``cfg_ack`` rising after ``rst_n`` falls
     - The handshake completes with one ``cfg_ack``. For a read,
       ``cfg_rdata`` is unspecified.
   * - Access whose ``cfg_req`` is still held at R2 (no B0 before R2), cut
       or already acknowledged
     - It is performed again at R4, so a write is in force after the reset.
       A read whose ``cfg_ack`` rose before ``rst_n`` fell keeps its
       ``cfg_rdata``.
   * - Write performed before a core reset whose ``cfg_req`` was dropped
       before R2
     - Lost. The register holds its default after the reset. When B0 and R2
       nearly coincide, either outcome can happen.
   * - Access cut by a register-port reset
     - It is performed again after the reset if ``cfg_req`` is still high,
       and acknowledged just after G7. A write of 1 to clear an overflow bit
       can then clear an overflow that was set between the two. For a read,
       ``cfg_rdata`` is 0 from F4 until that acknowledge.
   * - Core and register-port resets together
     - Each acts as it does alone, in either order. No register access is
       performed from P4 to Q3, so a core that leaves its reset first waits
       for the port, and a request left from before the port's reset is
       dropped.
   * - Request captured while the core is in reset, then cut by a
       register-port reset whose P1 is at or before R1, with ``cfg_req``
       low when the port's reset ends
     - Not performed, and no ``cfg_ack`` rises. The register keeps its
       default.
   * - ``cfg_req`` raised again while ``cfg_ack`` is high
     - Not allowed. The port takes the request after ``cfg_ack`` falls.
   * - Last words of the two streams in one cycle or in either order
     - The order is free. The region starts one cycle after the later one.
   * - Back-to-back regions at the arrival rate
     - Each region starts one cycle after its own last word, and its tau words
       are those it would give alone.
   * - Regions faster than the arrival rate
     - The ready signals hold the sources off. The tau words are unchanged and
       the latency includes the wait.
   * - One stream a region ahead of the other
     - The stream ahead fills its second bank and then waits. Regions still
       pair by number.
   * - Objects past capacity
     - Transferred and dropped, and the overflow bit is set. The region keeps
       its first 24 tracks and first ``C`` clusters.
   * - Region of null words only
     - Six all-zero tau words, the sixth with ``tau_last``.
   * - Read and write of one SRAM address in one cycle
     - Never happens by schedule, and the SRAM wrapper asserts it.

Scan
====

``scan_en`` high shifts the 16 chains at 10 ns on both clocks, with every clock
gate open. Chain *k* runs from ``scan_in[k]`` to ``scan_out[k]``. The chains
never mix the two clocks, and their lengths come from the stitched netlist.
``scan_en`` must be 0 in functional operation and during reset.

Shift mode can be entered at any time, also with regions in flight. It
replaces the state of every functional register, so the regions in flight,
the configuration and the handshake state are lost, and both resets must be
applied before functional operation resumes.
