==========================
Plover-PFTAU design review
==========================

The plan was reviewed against the requirements before any design work, by
working concrete cases through it. Every finding below came with a failing
case, and the specification carries each fix. Findings R1 to R11 are from the
first review, R12 to R15 from the second, and R16 to R18 from the review of
the design as built, which read the changes made after the second review
against the requirements, the specification, the interface and the RTL
without running anything. R19 to R23 are from the review of the release 1.1
ECO plan (the charged count), which worked the seed counted once, eight or
more charged candidates in a cone, a neutral candidate in a cone, a word
without a seed, regions back to back, a core reset in mid-region and
``CLUSTERS`` at 12 and 16 through the plan and the patched RTL, in simulation
on copies of the bench and model. None of those cases showed a fault; the
findings are about scan, clocks, cells and documents. R24 to R31 are from the
review of the 1.2 GHz grade's closing plan, which recomputed its budgets
(SLVT share, leakage in the power ratios, hold at FF, static drop,
utilization, on-chip variation on the clock tree) from the plan, the
requirements, the specification, the grade's limits, the run records and the
kit's Liberty, without running a tool. R32 is a fault of the testbench that
the grade's sign-off found (run 010), and R33 a gap in its coverage that a
probe of the grade's release run found (run 012). R34 to R41 are from the
review of the spare plan of release 1.3, which read the plan and its scripts
against release 1.1's run record and the build of run 013, working cases of a
later metal-only fix through them with small scripts over the built DEF and
netlists, and without running the router or the sign-off. G1 to G3 are from
the review of the order for release 1.4 (spare flops behind spare clock
gates) before it was taken up, and R42 to R51 from the review of the release
1.4 section of the spare plan, which read it against release 1.3's records,
its scripts and the first changes to them, without running a tool. M1 to M4
are from the review of the order for release 1.5 (the charged count's 2 GeV
cut as a metal-only ECO) before it was taken up, and R52 to R56 from the
review of release 1.5's plan and change list, which worked the order's cases
through the plan, the RTL patch and the change list, checked each named net's
polarity in release 1.4's netlist, evaluated the trial netlist's new gates
for every pT pattern, and simulated copies of the bench and model on the
patched RTL and the trial netlist, without running the sign-off. R57 to R63
are findings on release 1.5 as delivered, each with its failing case: one of
the RTL's assertions in shift mode and six of the interface and integration
notes.

Coverage names the testbench runs, selected by ``+test=NAME``, and the RTL
assertions. Every run also compares each region with the reference model and
checks the latency bound. All twelve runs pass on the RTL at 20 clusters, and
"passes on RTL (bench, N runs)" counts the runs named for the finding. Layout
and power checks whose run is not recorded in ``runs/`` are marked "not yet
run".

The table describes the design as built. ``CLUSTERS`` is 20, the cone lanes
copy their seeds at cycle 41 rather than at their first read, and the tau
buffer adds one cycle, so the latency is ``78 + CLUSTERS``. The seed unit's
pT order matrix and the distance stages inside each unit replace the plan's
max tree and shared distance module without changing the schedule. The review
of the design as built found these sound, along with the per-unit
configuration copies, the region clock gates, the both-edge reset
synchronizers and the held acknowledge, and checked every ``CLUSTERS`` value
from 12 to 20 against the fixed schedule by reading.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 28 18 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - At 16 clusters region N's cone lanes use their seeds until cycle 84,
       but region N + 1's seed rounds rewrite the seed registers from cycle
       75. Lane 0 then sums region N's last neutrals around region N + 1's
       seed, and tau 0 leaves with the wrong eta and phi. Holding region N + 1
       back instead costs 56 cycles a region against 48.
     - serious
     - Each cone lane copies its seed's valid bit, eta, phi and radius, and
       ``ISO_DR2``, and works on the copy. The copy is taken at cycle 41, the
       cycle of slot 0's read data, because at minimum spacing the next
       region copies at ``P + 41``, the cycle in which tau word 5 is formed.
     - ``workload``, ``saturated``, ``seeds``, and the cone assertion
       ``a_seed_copy_stable``
     - passes on RTL (bench, 3 runs)
   * - R2
     - If the cone read only the candidates present, back to back, a region
       with one track and 20 clusters would read neutral *j* at cycle 41 + j
       but write it at 42 + j, and the lanes would sum stale words of region
       N - 2.
     - serious
     - Fixed slots (track *i* in slot *i*, cluster *j* in slot 24 + j) read
       on a fixed schedule from cycle 40, so a neutral slot is read
       42 - CLUSTERS cycles after its write.
     - ``sparse``, ``limits``, ``random``, and the SRAM wrapper's assertion
       against a read and a write of one address in one cycle
     - passes on RTL (bench, 3 runs)
   * - R3
     - A core reset after 12 of a region's track words, with two cluster
       regions buffered, clears both banks. The streams resume out of step,
       and every later region pairs tracks and clusters of different
       regions. The synchronizer also leaves ready high for a few edges after
       ``rst_n`` falls.
     - serious
     - A core reset loses every region in flight, the regionizer and the tau
       sorter are reset with the core and restart at a region boundary, and
       the interface gives the exact edges of ready and valid.
     - ``core_reset``, with the ready and ``tau_valid`` edges checked from E3
       to R3
     - passes on RTL (bench, 1 run)
   * - R4
     - A write to ``LINK_WIN_LO`` ten cycles into a region changes the window
       only of clusters loaded later. The result is neither the old nor the
       new configuration, and the split moves with the synchronizer phase.
     - serious
     - Each region uses one whole configuration, copied by the link and seed
       units at its start.
     - ``config_writes``, ``cfg_reset``, ``random``
     - passes on RTL (bench, 3 runs)
   * - R5
     - The outline was sized from the first synthesis at 16 clusters, but
       ``CLUSTERS`` is set afterwards. At 20 clusters the frozen core starts
       at 58% and at 12 at 47%. The 2:1 ratio was also applied to the core
       rather than the die.
     - serious
     - Cells per cluster from two syntheses and growth from a trial
       placement, then ``CLUSTERS`` set, a new synthesis, and a 2:1 die sized
       for 53% from it, frozen with the RTL. Run 001 set 20 clusters and a
       161.9 x 81.3 um die, placed at 54.7%.
     - CI floorplan check of utilization and aspect ratio on the placed
       design
     - passes: 53.0% at the floorplan, die 162.864 x 81.540 um, frozen in
       run 004
   * - R6
     - Every register resets through its D input and needs clock edges during
       reset. A gate whose enable register starts at 0 passes no edge, and the
       gated pipeline carries random valid bits and partial sums into the
       first region.
     - serious
     - Every clock gate is held open while its domain is in reset, and a
       reset lasts at least 4 cycles.
     - ``core_reset`` on the RTL, then on the placed netlist from random and
       all-ones start states, and the four-state reset simulation
     - passes on RTL, on the synthesized and final netlists from random and
       all-ones starts (sign-off gatesim), and in the four-state reset check,
       run 004
   * - R7
     - Full load is itself mostly gated (the link lanes work 16 cycles in
       48). At the 90% floor, the ungated flops, the clock trunk and leakage
       give 14 to 20% of full-load power at idle, against 15%.
     - serious
     - 97% of flops behind gates, per-entry gating of the cluster bank and
       track staging, and each SRAM clock pin behind a gate driven by its
       enable.
     - ``workload``, ``partial`` and ``idle`` power on the first placed
       netlist, with the ratios in that run's record
     - idle 21.0% of full load on the routed layout of run 002 (fail), then
       7.8% after region gates ahead of the fine gates, with partial at
       43.4% and 99.1% of flops gated, run 004
   * - R8
     - The latency table counted the cluster count twice and claimed 7
       cycles of margin. The seed rounds set the cone start, so the latency
       is 77 + CLUSTERS, which leaves 3 cycles at 12 clusters (89 against
       92).
     - minor
     - The schedule gives every step as a function of ``CLUSTERS``, with the
       margin at 12, 16 and 20. As built the tau buffer adds one cycle, so the
       latency is 78 + CLUSTERS, 2 cycles inside the bound at 12 clusters.
       Run 001 measured 98 against 108 at 20.
     - Latency figure of ``workload``, and the bound checked in every run
     - passes on RTL (bench, 12 runs)
   * - R9
     - Region N's neutral builder reads cluster entries while region N + 1
       loads them, and both candidate RAMs are written in the same cycles for
       a few cycles. Clearing every cluster-valid bit at a new start would
       drop region N's last neutrals.
     - minor
     - Cluster entries are replaced one at a time in load order, the
       accumulators clear on the first link pair, and each candidate RAM has
       its own write counter.
     - ``workload``, ``saturated``, ``sparse``, and the candidate store's
       assertion of one write a bank a cycle
     - passes on RTL (bench, 3 runs)
   * - R10
     - The requester still holds ``cfg_req`` after a register-port reset cut
       its access, so a write of 1 to clear ``STATUS`` is performed twice and
       an overflow set in between is lost. A read cut by a core reset returns
       the reset value.
     - minor
     - The interface states that such an access can be performed twice, that
       a read cut by a core reset returns unspecified data, and that an
       overflow set in the cycle of a clear stays set.
     - ``cfg_reset``, ``core_reset``, each with an access raised during the
       reset and performed in the first cycles after it
     - passes on RTL (bench, 2 runs)
   * - R11
     - With sparse M5 straps, a single 0.12 um strap over a 2 mW SRAM drops
       about 39 mV against 21 mV (3% of 0.7 V). A strap pitch above the
       macro's 8.2 um stripe length can miss a macro.
     - minor
     - Each SRAM gets its own grid of M5 and M6 straps at about 2 um and 4 um
       pitch, and two M7 strap pairs of its own, because the core M7 pitch
       is wider than a macro with its halo (run 002 measured 10.6% at a
       candidate SRAM reached through one via array).
     - Grid and IR checks of the sign-off run
     - fails at 10.6% in run 002; passes at 1.06% in run 004
   * - R12
     - The arrival rate was counted between region starts. With regions 48
       cycles apart by their first words, a full region whose last track
       comes at cycle 23 starts at 24, and a one-track region whose only word
       comes at cycle 48 cannot start before 72. Its last tau word leaves 117
       cycles after its last word, against 100.
     - serious
     - The arrival rate is defined by the spacing of successive regions' last
       words, at least ``P`` cycles. Every region then starts one cycle after
       its own last word and the latency stays 78 + CLUSTERS.
     - ``sparse`` and ``limits``, full and short regions alternating at that
       rate, and ``random``, with the bound checked
     - passes on RTL (bench, 3 runs)
   * - R13
     - The plan had the reset synchronizers assert asynchronously and ready
       fall at the first edge after ``rst_n`` falls. The kit's scan flops have
       no asynchronous reset, so ready stays high for three edges, words are
       taken that the plan said were refused, and a testbench written to the
       plan fails.
     - serious
     - Both resets are synchronized on both edges in three stages and every
       register resets synchronously. Ready, valid and acknowledge fall just
       after the third edge after the reset input falls and can rise from the
       third edge after it rises.
     - ``core_reset``, ``cfg_reset``, with ready, ``tau_valid`` and
       ``cfg_ack`` checked low from the third edge and ready high after R3
     - passes on RTL (bench, 2 runs)
   * - R14
     - ``cfg_req`` falls while a short core reset holds the done level low.
       The port sees done low and returns to idle at once. The core leaves
       reset with the old request still high in its synchronizer, performs
       it again and raises done, and that stale done acknowledges the next
       request with the previous read data.
     - serious
     - ``cfg_ack`` stays high until ``cfg_req`` falls and the request level
       has been low for four ``cfg_clk`` cycles with the done level low.
     - ``core_reset``, with short resets at nine points of a register
       handshake and two while ``cfg_ack`` is high and ``cfg_req`` held, and
       the handshake edges checked in every run
     - passes on RTL (bench, 1 run)
   * - R15
     - The distance had no operand order, and the 6-bit clamp is not
       symmetric. With ``ISO_DR2`` = 1000, a seed at eta 0 and a candidate at
       eta 40 give 961 (isolation) as candidate minus seed, but 1024 (not
       counted) the other way, so the RTL and the model can differ.
     - serious
     - The order is fixed: track minus cluster for linking, list entry minus
       seed for seed exclusion, and candidate minus seed for the cone lanes.
     - ``operands``, at +40 and -40 against a limit of 1000 in each of the
       three uses, and differences of 23 to 41 in either sign and axis
     - passes on RTL (bench, 1 run)
   * - R16
     - Both resets are low from power-up, each held for its minimum, and the
       core is released first. The core leaves reset near 6.6 ns, while the
       register port's synchronized reset first clears the request level at
       the fourth ``cfg_clk`` edge, about 35 ns. Until then the core acts on
       the power-up state of the request level and words, so it can write any
       register (``LINK_DR2_MAX`` = 0 with the words 1, 1, 0x03, 0), and no
       ``cfg_ack`` ever rises for it. The bench held the core reset 70 cycles
       and the four-state check released ``cfg_rst_n`` first, so neither saw
       it.
     - serious
     - The core takes ``cfg_rst_n`` through a three-stage synchronizer of its
       own and performs no register access, and opens no access clock gate,
       from P4 to Q3. Either reset can then be released first.
     - The four-state check's core-first order, which failed on the placed
       netlist of run 005 with every configuration register unknown.
       ``core_reset`` powers up with both resets at their minimum and the
       core first, then reads every register back. ``cfg_reset`` captures a
       write of 0 to ``LINK_DR2_MAX`` while the core is in reset and cuts it
       with a port reset as the core leaves its own, and failed on the
       earlier RTL (read of 0x03 returned 0x0000, expected 0x0064). Every
       run fails on an acknowledge without a request.
     - passes on RTL (bench, 2 runs) and on the final netlist (four-state)
   * - R17
     - The interface said that at the arrival rate neither ready falls. At 20
       clusters, with clusters leading tracks by more than 31 cycles (or
       tracks leading by more than 27), a cluster word of region N + 2 meets
       ``clu_ready`` low. Starts and latency are unchanged, so only the
       statement was wrong.
     - minor
     - The interface gives when a bank is held and when each ready falls:
       only the stream ahead, once its lead passes ``P - n - 1`` cycles, for
       the lead less that slack.
     - ``limits``, with clusters 31, 32 and 40 cycles ahead and tracks
       ``C + 7``, ``C + 8`` and ``C + 15`` ahead, checking the low cycles,
       the starts and a latency of exactly ``78 + C``; every run checks
       both readies against the bank rule in each cycle
     - passes on RTL (bench, all runs, at 12, 16 and 20 clusters)
   * - R18
     - The register-write run accepted any whole configuration requested
       before a region's first tau word. That shows that no region uses a
       mix of two, but not the rule that a region uses a new value when its
       start cycle begins at or after the write.
     - minor
     - The bench judges each region at its start edge, and allows either
       value only when the write lands on the third or fourth ``clk`` edge
       after A0 and that window holds the start.
     - ``config_writes``, with 28 writes aimed at short regions starting
       from three edges before to three edges after the write; it failed
       on RTL copies with a one-stage and a four-stage request synchronizer
     - passes on RTL (bench, 1 run)
   * - R19
     - The plan put each new flop into the chain of the nearest release 1.0
       flop. Every lane's sum flops sit on core chain 15, so 22 of the 25 new
       flops went there: with the flops inserted so into a copy of the
       release 1.0 netlist, the scan check failed with "chains on clk hold
       479 to 501 flops, not an equal share".
     - serious
     - Each core chain takes as many new flops as it lacks, to 481 and 482.
       A chain more than 40 um from the new flop takes it at its head, so
       that the long wires belong to the scan input and the new flop and no
       functional net of release 1.0 gains a long load.
     - scan shift check on the ECO's netlist (``make eco-checks``)
     - passes on the ECO layout (scan, run 008)
   * - R20
     - The plan's count flops join their lane's sum clock leaf, which
       already drives 32 flops, the fanout limit of the constraints, so six
       leaves would drive 35.
     - minor
     - Each lane sum leaf gets a twin of its buffer, on the same input, for
       its three count flops.
     - sign-off electrical check on the ECO layout
     - passes on the ECO layout (run 008)
   * - R21
     - The three tie cells of the tau SRAM's write-data pins 53 to 55 lose
       their loads when the pins take the count, and the plan left them in
       place without saying so.
     - minor
     - The plan states that they stay, because the ECO removes no cell of
       the start layout. They serve no function in release 1.1.
     - none (a cell without a load changes no function)
     - open, kept by choice
   * - R22
     - The plan put the slot tag on a free-running region clock. The cone's
       region clock is gated by the cone's region gate.
     - minor
     - The plan names the cone's region clock.
     - none (wording)
     - fixed in the plan
   * - R23
     - The specification (Cone lanes) and the interface (Tau stream) still
       said that bits [63:53] are zero. A region with one track of pT 500
       gives a release 1.1 word with [55:53] = 1.
     - minor
     - Both give the field for release 1.1 and say that release 1.0 sends
       zeros there.
     - ``seeds`` in the release 1.1 bench, with regions built for counts of
       1, 2, 3, 7 and 24 tracks in a cone and lanes without a seed
     - passes on the patched RTL (bench, all runs)
   * - R24
     - The plan's output-port row (``tau_valid`` -4.6 ps at 833 ps) does not
       follow from run 007's +98.5 ps for the same port and the 54 ps that
       the budget and period take away, and the plan called the 416 ps
       budget the block's own.
     - moderate
     - The class script read the constraints before the clocks were
       propagated, so the port budgets counted from a register picked
       with ideal clocks. It now reads them again after extraction
       (``tau_valid`` +2.2 ps). It still times ports against one
       register's early arrival, about 41 ps below the sign-off's measure
       at 941 ps (+56.2 against +97.2 ps), which the plan states. The plan
       gives the block's share of the tau cycle as 387 ps.
     - sign-off output setup item of the grade
     - fixed in the plan; passes (run 010)
   * - R25
     - The fallback swap to SLVT after routing says nothing about hold. A
       swap of three RVT or six LVT stages shared by the key select speeds
       the ``s3_key`` to ``key_q`` hold path (+8.1 ps in release 1.0) to
       zero at FF.
     - moderate
     - The swap stage times hold at FF after the swap and repairs what it
       breaks with delay cells.
     - sign-off hold at FF
     - fixed in the plan; no swap was needed (run 010)
   * - R26
     - The plan gave 27 ps of on-chip variation on the tree. Undoing the
       derates, the launch branch is 26 ps later than the capture branch
       and only about 2 ps is derate, so faster tree buffers would save
       under a picosecond.
     - moderate
     - The second attempt became a tighter skew bound on the lane gates'
       branches; faster tree buffers were dropped from the plan.
     - none (the first attempt met the clock)
     - fixed in the plan
   * - R27
     - Faster tree buffers would move the registers' mean clock arrival,
       from which the parent feeds ``clk``, by about 40 ps at SS and 20 ps
       at FF, more than the 8 ps hold uncertainty at the tau sorter.
     - moderate
     - The tree keeps release 1.1's builder settings, and the grade's mean
       arrival at SS and FF is measured and published beside release
       1.1's.
     - sign-off clocks figures; integration notes
     - fixed in the plan; published (run 010)
   * - R28
     - The power bench must run at the grade's clock, or the grade's power
       figures come out 13% low (7.31 against about 8.25 mW at full load).
     - moderate
     - The grade's power checks take the period from the grade's design
       file (833 ps), and the power check fails when the constraints'
       period differs from the activity's.
     - own power check on the grade's layout
     - passes (run 010)
   * - R29
     - The plan called the SLVT cells' leakage a fraction of release 1.1's
       32 uW. The 3,346 SLVT cells of the grade's netlist add 14 to 62 uW.
     - minor
     - The plan gives the figures and the margin of partial load in
       leakage (about 240 uW); both ratios still hold.
     - own power check on the grade's layout
     - passes (run 010)
   * - R30
     - The plan did not republish the figures a parent uses: the parent's
       share of the drop (13.6 mV plus the grade's 8.5 mV would exceed
       21 mV), the clock arrivals, the power and the chain lengths.
     - minor
     - The integration notes give the grade's figures.
     - integration notes
     - fixed (run 010)
   * - R31
     - The trial and the two syntheses that chose the threshold-voltage
       set had no run record.
     - minor
     - Run 010 records them.
     - run record
     - fixed
   * - R32
     - The testbench clocks ``cfg_clk`` at a fixed 10 ns. At 833 ps that is
       12.005 ``clk`` periods, so the falling edges at which the
       ``cfg_reset`` run's four zero-delay tries pull ``cfg_rst_n`` low
       drift by 4 ps a cycle against ``clk``; all four fell while ``clk``
       was low, and the run failed its own reach check "no case sampled
       cfg_rst_n low and rst_n high at the same clk edge first" (run 010).
       Whether the case is reached depends on the ratio of the two clock
       periods. At 941 ps it is reached by that ratio alone, and the
       benches of releases 1.0 and 1.1 rely on nothing else.
     - moderate
     - ``grade/tb.patch``, applied to the grade's copy of the bench after
       release 1.1's patch, stretches one low phase of ``cfg_clk`` by less
       than one ``clk`` period before each zero-delay try, so that the edge
       at which ``cfg_rst_n`` falls lands at 1/8, 3/8, 5/8 and 7/8 of the
       ``clk`` period after a rising edge. Every case and check of the bench
       is unchanged. ``tb/`` and ``eco/`` stay as they are, so releases
       1.0 and 1.1 keep their benches.
     - ``cfg_reset`` in the grade's bench; ``make grade-sweep`` (the run at
       18 core periods from 700 to 1000 ps, and every run at 833 and
       941 ps); ``make grade-sweep-test`` (release 1.1's bench fails at
       833 ps)
     - fixed for the grade; passes (bench, all runs, run 012)
   * - R33
     - The grade's testbench covers one branch fewer at 833 ps than release
       1.1's at 941 ps: the clamp of a cluster's lower link bound to its
       limit in the link unit (``load_lo``). A probe counted the cycles with
       the bound above its limit in every run of both benches on the grade's
       RTL: only the ``operands`` run reaches it, at 941 ps only, with
       either bench (run 012). No run sets a link window and a cluster
       energy that pass the limit on purpose; the case came from the timing
       of a configuration write against the regions.
     - minor
     - A run that writes a lower window factor above one and sends a
       cluster whose scaled energy passes the limit reaches it at any core
       period. Release 1.5's bench has it: the ``operands`` run writes
       ``LINK_WIN_LO`` = 40 and sends a cluster of ET 16383, whose lower
       bound of 40957 is held at 16384, so the track of 10000 beside it must
       stay unlinked (it would link if the bound were cut to 15 bits), and
       checks the three signal sums. The benches of releases 1.0 to 1.4, the
       grade's included, do not have it, since their patches are frozen with
       their releases.
     - branch coverage still 95.97%, over its 90% bar (run 012); the
       ``operands`` run of release 1.5's bench, which fails on a copy of the
       RTL without the clamp (run 017)
     - closed for release 1.5's bench; open for releases 1.0 to 1.4
   * - R34
     - The rehearsal's change list named the nets that it rewired by the
       names that repair had given them (``net4000``). In the same build the
       flop's data pin was on ``net923``, and ``net4000`` was a repair
       buffer's copy of it, so the function survived by chance; a rebuild
       renumbers such nets, and the spare inverter could then land on an
       unrelated net.
     - serious
     - A connection names the net that a pin has at the start
       (``net_of CELL PIN``), resolved before any change, and the list is
       written that way.
     - rehearsal sign-off and its equivalence (run 013)
     - fixed
   * - R35
     - The rehearsal took its cluster by the cell area in a 20 um square
       around each cluster, which the core's edge cuts short, so it chose
       column 7, row 1 (66.1%), not the fullest grid cell of the plan's own
       measure, column 7, row 4 (71.1%).
     - moderate
     - The pick reads the density by grid cell (``make spares-room``) and
       takes the fullest one's cluster.
     - ``make spares-pick`` (run 013)
     - fixed
   * - R36
     - The ECO stage reported the slack through the spares but never failed
       on it, and the pick checked hold only at the functional flop, not at
       the spare flop, whose clock arrival differs.
     - moderate
     - The stage stops if setup or hold through the spares it took misses
       at SS or FF.
     - ``make spares-eco`` (run 013)
     - fixed
   * - R37
     - A change list that connects a spare's output to a net that already
       has a driver, or moves a driver off its net, passed the stage, which
       compared only the cells.
     - moderate
     - Every net whose pins changed must have one driver and a load (a tie's
       net may have none).
     - ``make spares-eco`` (run 013)
     - fixed
   * - R38
     - Repair may resize a scan flop although ``SDF*`` is on the list of
       cells not to use (release 1.1 holds 43 scan flops above x1), and a
       spare flop carries no ``dont_touch``. A resized spare flop could
       overlap its FIRM neighbours or leave the mix short, and the spread
       check would still pass while other clusters cover its type.
     - moderate
     - The spread check counts the spares of each type against the mix.
     - ``make spares-spread``; the bad-count case of ``make spares-cases``
     - fixed
   * - R39
     - Figures of the plan: INVx1 is also allowed, so x2 is a choice, not
       the smallest size; columns 0 and 5 in rows 0, 1, 3 and 4 and column 9
       in rows 0 and 1 moved, not column 9 in four rows; cells lie up to
       1.7 um from their cluster's centre.
     - minor
     - Corrected in the plan.
     - the plan
     - fixed
   * - R40
     - The scan wire figure counted the links to the spares but not the
       return from the last spare to the scan output's buffer at the old
       tail, which added 1,768 um.
     - minor
     - The buffer moves beside the last spare, and the figure counts every
       link through the spares (1,000 um).
     - release 1.3 placement log (run 013)
     - fixed
   * - R41
     - The pick could take a synchronizer stage, whose data pin is not
       timed, and the rehearsal's sign-off shifted no scan chain.
     - minor
     - The pick leaves synchronizer stages out and asks for finite slack;
       ``make signoff-spares-eco`` runs the scan shift and four-state checks
       on the rehearsal's netlist.
     - ``make signoff-spares-eco`` (run 013)
     - fixed
   * - G1
     - Named ``spare_*``, the spare clock gates fall under the spread
       check's prefix and its count against the mix, which then fails at
       once; meeting 20 um with gates would take 25 to 32 of them, against
       the 19 cells that the 2% bar leaves over release 1.3's 750.
     - serious
     - The 20 um rule and the mix count apply to the mix's eleven types
       only; the gates are left out by name (``--skip``), counted beside
       them (ten ``ICGx1_ASAP7_75t_R``), and placed by branch length. The
       whole is 760 cells.
     - ``make spares-gated-spread`` and ``make spares-gated-gates`` on
       release 1.4 (run 015); the gate and skip cases of
       ``make spares-cases``
     - fixed
   * - G2
     - Release 1.3 rose 0.343 mW at full load but 0.26 mW at partial and
       idle load, so about 0.08 mW came from the new tree, hold repair and
       routing. A block-level cap of 0.05 mW would judge the new layout, not
       the spares.
     - serious
     - The cap applies to the spares' own power, summed per instance (spare
       cells, gates, ties, and tree cells that clock only spares) in each
       run; the block's figures and ratios are reported beside releases 1.1
       and 1.3.
     - the power check with ``POWER_SPARES`` on releases 1.3 and 1.4
       (run 015)
     - fixed
   * - G3
     - A gate opened by a tie-high may pass no rising edge in a timer, so the
       ECO stage's stop on setup and hold through the spares would not see
       the opened flop.
     - serious
     - For each flop behind a gate that it opens, the stage requires the
       flow's timer to see a clock there and, where the data pin left its
       tie, shows setup at SS and hold at FF ending at it, or stops. The
       flow's timer passes the clock through a gate opened by a tie-high
       (probe of run 015), and the rehearsal's sign-off times it as well.
     - ``make spares-gated-eco`` and its sign-off (run 015)
     - fixed
   * - R42
     - While a spare gate is closed the flow's timer sees no clock at its
       flops, so neither the tree's balancing nor hold repair looks at their
       arrival. A later fix with a short path into a spare flop meets that
       arrival as it is, and may miss hold with nothing left to repair.
     - serious
     - The spare flops' branches are built after the main trees, small and
       unbalanced; the ECO stage shows setup at SS and hold at FF at each
       taken flop behind an opened gate and stops on a miss; the cluster's
       spare delay cell can pay for hold. The plan says so.
     - the rehearsal's stage and sign-off (run 015)
     - fixed, the risk stays listed
   * - R43
     - A gate opened to a net of the function has its own enable check, which
       a stop on paths through the spares and at the flop's data pin does not
       see.
     - serious
     - The stage times the gate's enable at SS and FF whenever it is not on a
       tie-high, and stops on a miss; the plan asks for the tie-high and an
       enable built in front of the data pin.
     - ``flow/spare_eco.tcl``; not exercised, since the rehearsal opens its
       gate with the tie-high
     - fixed
   * - R44
     - The flow's exemption for registers behind a gate whose enable is on a
       tie-low took any clock gate, so a functional gate whose enable had
       folded to 0 would unclock real registers and pass.
     - serious
     - Only gates that ``closed_gate_names`` matches are exempt, and only
       release 1.4's settings set it (``spare_*_cg``).
     - flow case ``closed_function_gate`` in ``make flow-checks-test``
     - fixed
   * - R45
     - Off the chains, the spare flops and gates are untested by scan, a
       taken spare flop is a non-scan register, and stitching it in later
       makes one chain two flops longer than the shortest.
     - serious
     - The plan lists the cost; the scan check fails a listed spare flop
       whose output drives anything while it is off the chains, so a fix
       that uses one must stitch it or say why not.
     - case ``scan_spare_output_used`` in the scan cases
     - open, listed
   * - R46
     - The rehearsal's taken spare flop keeps its output open, so neither
       equivalence nor scan observes it; the rehearsal shows only that the
       opened gate clocks it and that its data pin is timed.
     - minor
     - Said in the plan and the run record.
     - the rehearsal's record (run 015)
     - open, listed
   * - R47
     - The scan check's list of flops allowed off the chains would also pass
       a listed spare flop that a fix had wired into the function.
     - minor
     - A listed flop passes only with ``SI`` and ``SE`` on a tie-low and its
       output without a load.
     - case ``scan_spare_output_used``
     - fixed
   * - R48
     - A closed gate's clock pin still switches, so the ten gates might take
       much of the 0.05 mW cap; a default activity on the gated nets would
       count their flops as clocked.
     - minor
     - Measured per instance from the simulation of the final netlist, which
       gives the gated nets their own activity.
     - the power check on release 1.4 (run 015)
     - fixed
   * - R49
     - ``SE`` of the gates on the scan enable adds ten loads to that net and
       serves only to load the spare flops with 0 in shift.
     - minor
     - Kept, since the order asks the test enable to follow scan enable;
       repair buffers the net as it does the rest of it.
     - ``make spares-gated-gates`` (run 015)
     - kept
   * - R50
     - One gate clocks a whole column, so a fix that opens it to a function
       net gates all five flops with that net.
     - minor
     - The plan opens gates with the tie-high and builds enables from spare
       AOI21 or OAI21 in front of the data pin.
     - the plan
     - fixed
   * - R51
     - Nothing held the gates to their number and flops, since they carry no
       ``dont_touch``.
     - minor
     - The spread check counts exactly ten gates, and the gate check wants
       exactly five flops behind each.
     - ``make spares-gated-spread`` and ``make spares-gated-gates`` (run
       015); case ``gates_per_gate_short``
     - fixed
   * - M1
     - The RTL puts the cut in each lane's add term while the change list
       rewires the data pin of the shared add-stage tag. With the tag at 1
       and the distance-stage pT at 3, the RTL's next tag is 1 and the
       netlist's is 0, so ``equiv`` and ``rtl``, which compare next states
       register by register, fail on that register and on the count flops,
       although the tau words agree.
     - serious
     - The RTL patch states the cut at exactly the register that the change
       list rewires, ``add_charged``, named in the plan for both.
     - the sign-off's ``equiv`` and ``rtl`` on release 1.5 (run 017)
     - fixed
   * - M2
     - The eleven-bit OR and the AND with the tag need more two-input
       reductions than one cluster holds, so the fix empties a type
       somewhere; two emptied neighbours, or an emptied cluster of an edge
       row, leave a site about 24 um from the next spare of that type.
     - serious
     - Each type is emptied in one interior cluster only (``c07_r3``), the
       neighbours giving one NAND2 and one NOR2 each; the remaining spares'
       worst distance is reported per type with the emptied cluster named,
       and the 20 um rule stays release 1.4's.
     - ``make count-spread`` on release 1.5's final DEF (run 017)
     - fixed
   * - M3
     - The build copied only ``rtl/`` and ``tb/``, and the ECO's design file
       and power bench read the model in place, so a model hunk would find
       no file; left unpatched, the model fails the bench on any cone with a
       track under pT 8, and the power bench stops on that error.
     - serious
     - Release 1.5's build copies ``model/`` too, and its design file, its
       power bench and ``make count-sizes`` name the patched copy.
     - the bench, ``make count-sizes`` and the power check of release 1.5
       (run 017)
     - fixed
   * - M4
     - The sign-off draws its mutants from each expression's text, so no
       setting steers the draw onto the cut, and release 1.1's two known
       survivors have no test that could kill them.
     - serious
     - The cut at 7, at 9 and as a strict comparison are planted as faults in
       release 1.5's configuration, each caught by the bench; the draw must
       still reach its bars, and the two survivors keep their recorded
       reason.
     - the sign-off's ``faults`` and ``mutants`` on release 1.5 (run 017)
     - fixed
   * - R52
     - Release 1.5 had no model or bench patch. On the patched RTL the
       unchanged model fails the ``workload`` run in ``[55:53]``, and with
       the cut in the model, release 1.1's directed regions of soft tracks
       (pT 4 to 10) expect 7, 7, 3, 1, 2 and 2 where the cut gives 4, 3, 1,
       1, 1 and 1.
     - serious
     - ``eco_count/model.patch`` puts the cut in the model, and
       ``eco_count/tb.patch`` gives the directed regions their new counts
       and adds the cases at the cut.
     - ``make count-bench`` and the sign-off's ``bench`` (run 017)
     - fixed
   * - R53
     - A model that reads the cut from the RTL's package moves with it, so a
       fault planted in the package (the cut at 7 or 9) moves the model too,
       and the ``workload`` and ``random`` runs then see no difference.
     - moderate
     - The model keeps its own 2 GeV constant, and each directed case checks
       its expected count by number as well as against the model.
     - the sign-off's ``faults`` on release 1.5 (run 017)
     - fixed
   * - R54
     - The stage's new stop on a spare already in use had no standing bad
       input.
     - moderate
     - Seen to fail once on a bad list that takes a spare of release 1.5
       again, and once on a list that names a function cell, with the lines
       in the run record. The order keeps such cases out of CI, since they
       would test a build script.
     - run 017
     - fixed
   * - R55
     - The stage's paths through the spares showed only the reset and
       ``distance_charged`` paths through the OAI21's third input, so the
       new pT paths were never measured.
     - minor
     - ``make count-paths`` also reports the worst paths from the pT flops
       through the spares at SS and FF with the sign-off's parasitics.
     - ``make count-paths`` (run 017)
     - fixed
   * - R56
     - The plan's wording: ``c06_r3`` takes two inverted inputs and one true,
       not three and one, and three pT flops reach their next scan flop
       through a hold buffer.
     - minor
     - Corrected.
     - the plan
     - fixed
   * - R57
     - Shift mode entered with a region past cycle 41 of its schedule stops
       the simulation of release 1.5's RTL on the cone's seed copy assertion
       at the first shift edges, at 20 and at 12 clusters, because every
       clock gate is open and the seed copies load every cycle. The other
       three assertions were armed the same way and did not look at
       ``scan_en`` either.
     - serious
     - In release 1.5's RTL patch ``scan_en`` disarms all four until the next
       reset, and none judges while it is high. No logic changes.
     - ``core_reset`` run, two shift entries (run 020)
     - fixed
   * - R58
     - A core reset whose E3 is the edge of a tau word leaves that word on
       ``tau_data`` with ``tau_valid`` low until E4, and a read whose
       ``cfg_ack`` would rise just after F3 leaves its data on ``cfg_rdata``
       until F4. The interface said the ports held or cleared.
     - minor
     - The interface (Ports, Register port, Register-port reset alone and
       Edges at a glance) and the specification's description of the
       testbench's checks give both cases.
     - the interface
     - fixed
   * - R59
     - ``STATUS.busy`` had no edges, while a read returns the values just
       before its access edge.
     - minor
     - The ``STATUS`` table gives its rising and falling edges.
     - the interface
     - fixed
   * - R60
     - A region whose last words are transferred at R4 starts at R4 even when
       a region started a few cycles before the reset, which the start
       spacing rule did not allow for.
     - minor
     - A core reset clears the spacing (Region start).
     - the interface
     - fixed
   * - R61
     - Nothing said that shift mode can be entered with regions in flight,
       or that both resets must follow it.
     - minor
     - The interface and the integration notes (Scan) say both.
     - the interface
     - fixed
   * - R62
     - Software that stops the traffic with one stream a region ahead waits
       for ``STATUS.busy`` to read 0 for ever, because that region waits for
       its partner.
     - minor
     - Software stops both streams after the same region.
     - the interface
     - fixed
   * - R63
     - The integration notes gave release 1.0's ``clk`` arrivals (290 ps at
       SS) as the insertion delay, while release 1.4's tree, which release
       1.5 keeps, arrives later, so a parent balanced to them gives up hold
       margin at its port registers.
     - serious
     - The Clocks table gives release 1.5's arrivals and offsets from the
       sign-off's clocks check.
     - the sign-off's ``clocks`` on release 1.5 (run 020)
     - fixed

