Runs
====

One row a run that decided something. Setup slack is at the SS corner and hold
at the FF corner; "ideal" marks timing before the clock tree. Area is the
area of cells and macros, from the sign-off where it ran, else from the flow's report.

.. list-table::
   :header-rows: 1

   * - run
     - ``CLUSTERS``
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - 001a
     - 16
     - placement
     - +17.8 ideal
     - 0
     - not timed
     - not routed
     - not routed
     - 5,958
     - Run 001: sizing the cluster count
   * - 001b
     - 20
     - placement
     - +26.1 ideal
     - 0
     - not timed
     - not routed
     - not routed
     - 6,902
     - Run 001: sizing the cluster count
   * - 002
     - 20
     - sign-off
     - +36.5
     - 0
     - +7.8
     - 0
     - 0
     - 7,178
     - Run 002: first layout to GDS and first whole sign-off
   * - 003
     - 20
     - GDS, partial sign-off
     - +28.7 (flow)
     - 0
     - +6.5 (flow)
     - 0
     - 0
     - not recorded
     - Run 003: power ratios and the SRAM grid
   * - 004
     - 20
     - sign-off
     - +35.7
     - 0
     - +7.3
     - 0
     - 0
     - 7,328
     - Run 004: whole sign-off with the region gates and the SRAM grid
   * - 005
     - 20
     - sign-off, SIGNOFF PASS
     - +35.7
     - 0
     - +7.3
     - 0
     - 0
     - 7,328
     - Run 005: whole sign-off from a clean checkout
   * - 006
     - 20
     - sign-off, SIGNOFF PASS
     - +34.5
     - 0
     - +7.8
     - 0
     - 0
     - 7,184
     - Run 006: sign-off of the reset-order change, with the figures recorded
   * - 007
     - 20
     - release sign-off, SIGNOFF PASS
     - +34.5
     - 0
     - +7.8
     - 0
     - 0
     - 7,184
     - Run 007: release 1.0 from a clean checkout
   * - 008
     - 20
     - release 1.1 ECO sign-off, SIGNOFF PASS
     - +34.5
     - 0
     - +6.7
     - 0
     - 0
     - 7,206
     - Run 008: the release 1.1 ECO, signed off and recorded
   * - 009
     - 20
     - release sign-off of 1.0 and 1.1, SIGNOFF PASS for both
     - +34.5
     - 0
     - +6.7
     - 0
     - 0
     - 7,206
     - Run 009: release 1.1 from a clean checkout
   * - 010
     - 20
     - 1.2 GHz grade at 833 ps, sign-off FAIL on the locked bench's
       ``cfg_reset`` run only
     - +32.0
     - 0
     - +5.9
     - 0
     - 0
     - 7,320
     - Run 010: the 1.2 GHz grade from synthesis to sign-off
   * - 011
     - 20
     - release sign-off of 1.0, 1.1 and the grade; PASS for 1.0 and 1.1,
       the grade FAIL on the four items of ``tb/pending`` only
     - +32.0 (grade)
     - 0
     - +5.9 (grade)
     - 0
     - 0
     - 7,320 (grade)
     - Run 011: releases 1.0, 1.1 and the 1.2 GHz grade from a clean checkout
   * - 012
     - 20
     - release sign-off of 1.0, 1.1 and the grade with its own bench
       change; SIGNOFF PASS for all three
     - +32.0 (grade)
     - 0
     - +5.9 (grade)
     - 0
     - 0
     - 7,320 (grade)
     - Run 012: release 1.2 signed off, with the grade's bench placing its
       reset tries across the clock period

   * - 013
     - 20
     - release 1.3 (spare cells) and its metal-only ECO rehearsal, both
       SIGNOFF PASS with ``--record``
     - +39.1
     - 0
     - +7.5
     - 0
     - 0
     - 7,311
     - Run 013: release 1.3, spare cells in release 1.1's layout, and the
       metal-only ECO rehearsal

   * - 014
     - 20
     - release sign-off of 1.0, 1.1, the grade, release 1.3 and its
       rehearsal; SIGNOFF PASS for all five
     - +39.1 (1.3)
     - 0
     - +7.5 (1.3)
     - 0
     - 0
     - 7,311 (1.3)
     - Run 014: release 1.3 from a clean checkout

   * - 015
     - 20
     - release 1.4 (spare flops behind spare clock gates) and its rehearsal
       with one gate opened, both SIGNOFF PASS with ``--record``
     - +38.4
     - 0
     - +7.1
     - 0
     - 0
     - 7,317
     - Run 015: release 1.4, spare flops behind spare clock gates, and its
       rehearsal

   * - 016
     - 20
     - release sign-off of 1.0, 1.1, the grade, release 1.3 and its
       rehearsal, release 1.4 and its rehearsal; SIGNOFF PASS for all seven
     - +38.4 (1.4)
     - 0
     - +7.1 (1.4)
     - 0
     - 0
     - 7,317 (1.4)
     - Run 016: release 1.4 from a clean checkout

   * - 017
     - 20
     - release 1.5 (the charged count's 2 GeV cut by eleven spares of release
       1.4, metal only), SIGNOFF PASS with ``--record``
     - +38.4
     - 0
     - +7.1
     - 0
     - 0
     - 7,317
     - Run 017: release 1.5, the charged count's 2 GeV cut as a metal-only
       ECO

   * - 018
     - 20
     - release 1.5's own target from a clean checkout with the release bars
       (releases 1.0, 1.1 and 1.4 rebuilt for its start), then release 1.4
       and its rehearsal again; SIGNOFF PASS for all three
     - +38.4
     - 0
     - +7.1
     - 0
     - 0
     - 7,317
     - Run 018: release 1.5 from a clean checkout

   * - 019
     - 20
     - ``make signoff`` from a clean checkout with the release bars: releases
       1.0 to 1.5 and both rehearsals, SIGNOFF PASS for all eight, every
       recorded netlist kept
     - +38.4 (1.5)
     - 0
     - +7.1 (1.5)
     - 0
     - 0
     - 7,317 (1.5)
     - Run 019: all eight configurations from a clean checkout

   * - 020
     - 20
     - release 1.5's own target from a clean checkout with the release bars,
       with its assertions disarmed in shift mode and the ``core_reset``
       run's shift entries; SIGNOFF PASS, run 017's netlist and DEF kept
     - +38.4
     - 0
     - +7.1
     - 0
     - 0
     - 7,317
     - Run 020: release 1.5 with its assertions disarmed in shift mode

``signoff.csv`` beside this table holds the main figures of run 006 for
``pftau``, of run 008 for ``pftau_eco``, of run 010 for ``pftau_1200`` and of
run 013 for ``pftau_spares`` and ``pftau_spares_eco``, of run 015 for
``pftau_spares_gated`` and ``pftau_spares_gated_eco`` and of run 017 for
``pftau_count``,
written by the sign-off command's ``--record``. Run 005's record check compared against
run 004's figures, and later runs compare against run 006's.
