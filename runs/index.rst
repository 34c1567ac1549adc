Runs
====

Every run below used ``LANES = 4``, the SS corner (0.63 V, 100 C) for setup,
941.18 ps with 30 ps setup uncertainty and 5% derates, and the scan flops
swapped in before placement (and, from ``place-3``, stitched after global
placement). Area is standard cells without the SRAMs (11,236 um2). Cells are
the placed instances, taps included (and, before ``place-3``, the temporary
scan tie cells). ``route-2`` is the first routed database; its sign-off runs
are ``signoff-1`` and ``signoff-2``, whose figures come from sign-off's own
extraction.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - area (um2)
     - cells
     - Vt mix (R/L/SL)
   * - ``place-1``
     - RTL of 564bff1, flow of 66382f1
     - detailed placement
     - -498.9
     - -1180.1
     - not run
     - 0 in a trial global route
     - not run
     - 10,607 (synthesis)
     - 98,493
     - 72.3 / 24.2 / 3.5 %
   * - ``place-2``
     - RTL of 564bff1, flow with ``ABC_AREA = 1``
     - detailed placement
     - -147.1
     - -60.1
     - not run
     - not run
     - not run
     - 11,605 (synthesis)
     - 121,974
     - 81.7 / 18.3 / 0 %
   * - ``place-3``
     - dcebcf1
     - detailed placement
     - -39.1
     - -1.2
     - not run
     - not run
     - not run
     - 12,616 (synthesis)
     - 108,828
     - 84.8 / 15.2 / 0 %
   * - ``place-4``
     - 4163978
     - detailed placement
     - -10.0 (scan enable only; functional +2.4)
     - -0.2
     - not run
     - not run
     - not run
     - 12,695 (synthesis)
     - 108,850
     - 87.6 / 12.4 / 0 %
   * - ``cts-1``
     - 4163978
     - clock tree and repair
     - -347.0 (scan enable only; functional -36.5)
     - -244.8
     - 20.0 ps at SS, 7.8 ps at FF
     - not run
     - not run
     - 12,695 (synthesis)
     - not counted
     - not counted
   * - ``place-5``
     - RTL of 4163978, flow of 2e096cd
     - detailed placement
     - -37.0
     - -0.2
     - not run
     - not run
     - not run
     - 12,695 (synthesis)
     - 102,888 without taps
     - 87.9 / 12.1 / 0 %
   * - ``cts-2``
     - RTL of 4163978, flow of 2e096cd
     - clock tree and repair
     - -39.9 (rst_n only; functional +0.2)
     - -0.04
     - 16.0 ps at SS, 9.4 ps at FF
     - not run
     - not run
     - 12,695 (synthesis)
     - not counted
     - not counted
   * - ``cts-trial-sram-lead``
     - flow of d89b7be with SRAM leaf buffers (not kept)
     - clock tree and repair
     - +0.1
     - 0.0
     - 16.0 ps at SS, 7.6 ps at FF
     - not run
     - not run
     - 12,695 (synthesis)
     - not counted
     - not counted
   * - ``route-1``
     - RTL of 4163978, flow of 2e096cd
     - detailed route, not finished
     - -57.1 at global route (rst_n only; functional +0.1)
     - -0.06
     - 17.8 ps at SS, 8.8 ps at FF (global route)
     - 0
     - 90 routing violations after iteration 6
     - 12,695 (synthesis)
     - not counted
     - not counted
   * - ``route-trial-1``
     - RTL of 564bff1, flow of 62e55de
     - global route
     - -283.3 after the tree
     - -274.3
     - 9.8 ps at FF
     - 0
     - not run
     - 11,605 (synthesis)
     - 131,125
     - not counted
   * - ``route-trial-2``
     - tree database of ``cts-2``, scratch sessions
     - global route only (two layer-adjustment sets), scan reorder with the shift simulation
     - not timed
     - not timed
     - not timed
     - 0 with both sets
     - not run
     - 12,695 (synthesis)
     - not counted
     - not counted
   * - ``place-6``
     - RTL of 4163978, flow of 36743d1
     - detailed placement (repeats ``place-5``)
     - -37.0
     - -0.2
     - not run
     - not run
     - not run
     - 12,695 (synthesis)
     - 102,888 without taps
     - 87.9 / 12.1 / 0 %
   * - ``cts-3``
     - RTL of 4163978, flow of 36743d1
     - clock tree and repair
     - -0.4
     - -0.0004
     - 14.0 ps at SS, 9.4 ps at FF
     - not run
     - not run
     - 12,695 (synthesis)
     - 113,928 with taps
     - not counted
   * - ``route-2``
     - RTL of 4163978, flow of 36743d1
     - detailed route, fill, final database, GDS, views
     - -55.5 after extraction (-0.05 at global route)
     - -0.71
     - -16.0 ps at SS, -15.9 ps at FF after extraction
     - 0
     - 0 routing violations
     - 15,016 (routed, sign-off)
     - 114,332 without fill
     - 87.9 / 10.9 / 1.3 %
   * - ``signoff-1``
     - design of ``route-2``, configuration of 5beaa83
     - whole sign-off run, SIGNOFF FAIL (failures not yet listed)
     - -55.5
     - -0.71
     - -16.0 ps at SS, -15.0 at TT, -15.9 at FF
     - 0
     - 249 markers in 2 rule classes (100 of 496 windows)
     - 15,016
     - 114,332
     - 87.9 / 10.9 / 1.3 %
   * - ``signoff-2``
     - design of ``route-2``, every failure in ``signoff/pending``
     - whole sign-off run
     - -55.5 (SIGNOFF OPEN: drc, slack, clocks, electrical open; 24 checks pass)
     - -0.71
     - -16.0 ps at SS, -15.0 at TT, -15.9 at FF
     - 0
     - 249 markers in 2 rule classes (100 of 496 windows)
     - 15,016
     - 114,332
     - 87.9 / 10.9 / 1.3 %
   * - ``route-trial-3``
     - RTL of 4163978, flow of b760b34 (reverted in 13da481)
     - placement to GDS and a whole sign-off run (``signoff-3``, SIGNOFF FAIL on the old pending list)
     - -41.3 after extraction (+0.5 at placement, -0.1 at global route)
     - -0.62
     - -15.0 ps at SS, -16.5 ps at FF after extraction
     - 0
     - 0 routing violations; no DRC class in the sampled windows
     - not counted
     - 114,530 without fill
     - 87.9 / 10.9 / 1.2 %

   * - ``place-7``, ``cts-4``, ``route-3``
     - RTL of 4163978, flow of 0dec9a9, closure ECO of a71e9e0 and 9b86a1e
     - synthesis to GDS with the first round of the closure ECO (record ``route-3.rst``)
     - +0.3 at placement, +0.2 after the tree, -2.8 at global route, -42.1 after extraction, -7.7 after the ECO (``signoff-4``)
     - -0.01 after the ECO
     - -32.6 ps at FF, -18.3 ps at TT after the ECO (2 endpoints); SS passes
     - 0
     - 0 routing violations; no DRC class in the sampled windows
     - 15,077 (routed, sign-off)
     - 115,014 without fill
     - 87.9 / 10.8 / 1.3 %
   * - ``signoff-4``
     - design of ``route-3``, pending list with only the project's own rows
     - whole sign-off run, SIGNOFF FAIL: slack and electrical fail, 26 checks pass (``signoff-4.txt``)
     - -7.7
     - -0.01
     - -32.6 ps at FF
     - 0
     - pass (100 of 496 windows)
     - 15,077
     - not counted
     - not counted
   * - ``route-3`` second ECO round
     - flow of the commit that adds ``flow/eco_extract.tcl``, ``make eco-round2``
     - repair to +8.8 ps setup and +12.0 ps hold; three detailed routes stopped with DRT-1231
     - +8.8 at repair
     - 0 at repair
     - +12.0 ps at FF at repair
     - 0
     - not finished
     - not counted
     - 1,031 cells new or resized
     - not counted
   * - ``vt-trial-1``
     - flow/vt_recovery.tcl before the change to the views' SPEF, on ``route-3``
     - 8,680 cells to RVT; frozen check FAIL (re-encoded wires), slack unchanged
     - -7.7 (unchanged)
     - -0.01
     - -32.6 ps at FF (unchanged)
     - 0
     - not run
     - not counted
     - 115,014
     - not counted

   * - ``vt-1``, ``signoff-vt-1``
     - flow/vt_recovery.tcl of b2615a6 on ``route-3``
     - Vt recovery, 8,680 cells to RVT (95.4% RVT); sign-off FAIL on the carried-over misses, one new slew pin and the record (record ``vt-1.rst``)
     - -7.7 (unchanged)
     - -0.01
     - -32.6 ps at FF (unchanged)
     - 0
     - pass (100 of 496 windows)
     - not counted
     - 115,014
     - 95.4 / 3.4 / 1.1 %

   * - ``route-3`` second ECO round, narrower margins
     - flow of 5dbd3b7 (hold margins 4 ps and 6 ps at the SRAMs), from the first round's routed database
     - repair and detailed route of 71 changed cells; first try DRT-1231 on the same pin, second try (two flops' nets routed anew) 0 violations in 21 minutes
     - +8.8 at repair; -60.9 after the new route (views)
     - -0.20 after the new route
     - +4.3 ps at FF at repair, +6.3 ps after the route
     - 0
     - 0 routing violations
     - not counted
     - 71 cells new or resized
     - not counted
   * - ``route-3`` third ECO round, ``signoff-5``
     - flow of 739e0ae (flow/eco_vt_setup.tcl)
     - 41 cells one Vt faster, no wire changed; finish, views, whole sign-off run SIGNOFF PASS, 28 checks (``signoff-5.txt``, recorded in ``signoff.csv``)
     - +5.9
     - 0
     - +6.3 ps at FF, +10.6 ps at TT, +21.0 ps at SS
     - 0
     - pass (100 of 496 windows)
     - 15,081 (routed, sign-off)
     - 115,073 without fill
     - 87.9 / 10.9 / 1.3 %

   * - ``vt-2``, ``signoff-vt-2``
     - flow/vt_recovery.tcl of 01574c5 on the third round of ``route-3``
     - Vt recovery, 8,684 cells to RVT (95.4% RVT); whole sign-off run SIGNOFF PASS, 29 checks, frozen and goals among them (record ``vt-2.rst``, ``signoff-vt-2.txt``)
     - +5.6
     - 0
     - +6.3 ps at FF
     - 0
     - pass (100 of 496 windows)
     - not counted
     - 115,073
     - 95.4 / 3.5 / 1.1 %

   * - ``route-4``, ``signoff-6``
     - 4d60cd1 (``make signoff`` on a clean checkout, empty build folder, 12 threads a stage)
     - synthesis to GDS with the three ECO rounds (one DRT-1231 retry by script, 37 cells one Vt faster in round 3), views, whole sign-off run SIGNOFF PASS, 28 checks (record ``route-4.rst``, ``signoff-6.txt``, recorded in ``signoff.csv``)
     - +5.9
     - 0
     - +6.3 ps at FF, +10.6 ps at TT, +21.0 ps at SS
     - 0
     - pass (100 of 496 windows)
     - 15,081 (routed, sign-off)
     - 115,073 without fill
     - 87.9 / 10.8 / 1.3 %
   * - ``vt-3``, ``signoff-vt-3``
     - 4d60cd1, in the ``make signoff`` of ``route-4``
     - Vt recovery, 8,681 cells to RVT (95.4% RVT); whole sign-off run SIGNOFF PASS, 29 checks, frozen and goals among them (record ``vt-3.rst``, ``signoff-vt-3.txt``)
     - +5.6
     - 0
     - +6.3 ps at FF
     - 0
     - pass (100 of 496 windows)
     - not counted
     - 115,073
     - 95.4 / 3.5 / 1.1 %
   * - ``release-1``, ``release-vt-1``
     - checkout of 1cbd2f0, on the results of ``route-4`` and ``vt-3``
     - ``signoff run --release`` of both designs, SIGNOFF PASS, 29 and 30 checks, nothing open; Vt report of the release (record ``release-1.rst``, ``release-1.txt``, ``release-vt-1.txt``, ``vt-report-1.txt``)
     - +5.9 / +5.6
     - 0
     - +6.3 ps at FF
     - 0
     - pass (100 of 496 windows; further draws in ``release-1.rst``)
     - 15,081 (bpa)
     - 115,073
     - 87.9 / 10.8 / 1.3 % and 95.4 / 3.5 / 1.1 %
   * - ``handoff-1``
     - bbfcea2, on the databases of ``route-4`` and ``vt-3``
     - hand-off sets of both designs built by ``make handoff`` and read back by ``make handoff-check``, PASS; the check failed on three bad sets (record ``handoff-1.rst``)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not counted
     - not counted
     - not counted
   * - ``route-5``
     - 35a1150, RTL of 20ca7b5 (clean checkout, empty build folder, 12 threads a stage)
     - synthesis to the first ECO round's detailed route; stopped there (record ``route-5.rst``)
     - +6.3 (after round 1's repair, before its route)
     - 0
     - +10.0 ps at FF, +16.4 ps at SS (same)
     - 0
     - not run
     - not counted
     - 103,429 at detailed placement
     - 87.0 / 13.0 / 0 % placed
   * - ``figures-1``
     - 103acd9, on a stand-in hand-off set from ``route-5``'s fill database
     - ``make integration-figures`` read the set end to end in 778 s on 2 threads; every figure of the document's order (record ``figures-1.rst``)
     - -24.1 (no closure ECO)
     - not counted
     - -10.4 ps at FF
     - not run
     - not run
     - not counted
     - not counted
     - not counted
   * - ``route-6``, ``signoff-7``
     - 1fbbf85 (``make signoff`` on route-5's build folder, from the first ECO round's detailed route; RTL of 20ca7b5, flow of 35a1150)
     - the three ECO rounds (round 3 swapped nothing), final database, views, whole sign-off run SIGNOFF PASS, 28 checks; ``make signoff`` FAIL on ``clock-check-final`` alone (record ``route-6.rst``, ``signoff-7.txt``, recorded in ``signoff.csv``)
     - +7.4
     - 0
     - +6.3 ps at FF, +15.3 ps at TT, +14.9 ps at SS
     - 0
     - pass (100 of 496 windows)
     - 15,176 (routed, sign-off)
     - 115,750 without fill
     - 87.3 / 11.7 / 1.0 %
   * - ``vt-4``, ``signoff-vt-4``
     - 1fbbf85, in the ``make signoff`` of ``route-6``
     - Vt recovery, 9,299 cells to RVT (95.3% RVT); whole sign-off run SIGNOFF PASS, 29 checks, frozen and goals among them (record ``vt-4.rst``, ``signoff-vt-4.txt``, ``vt-report-2.txt``)
     - +6.5
     - 0
     - +6.3 ps at FF
     - 0
     - pass (100 of 496 windows)
     - not counted
     - 115,750
     - 95.3 / 3.7 / 1.0 %
   * - ``handoff-2``, ``figures-2``
     - 1fbbf85, in the ``make signoff`` of ``route-6``; figures from 64ac3a4
     - hand-off sets of both designs built by ``make handoff`` and read back by ``make handoff-check``, PASS (record ``handoff-2.rst``); ``make integration-figures`` on the delivered set (``figures-2.txt``), the source of doc/integration.rst's figures
     - +6.5 (function SDC alone at SS)
     - not run
     - +6.3 ps at FF (function SDC alone)
     - not run
     - not run
     - not counted
     - not counted
     - not counted
   * - ``route-7``, ``signoff-8``
     - 6042c81 (``make signoff`` on route-6's build folder, from the new port-register round; RTL of 20ca7b5)
     - port-register round (5 delay stages, route of 113 neighbour nets), third round (14 Vt swaps), final database, views, whole sign-off run SIGNOFF PASS, 28 checks; ``make signoff`` PASS, all 26 steps (record ``route-7.rst``, ``signoff-8.txt``, recorded in ``signoff.csv``)
     - +9.6
     - 0
     - +5.5 ps at FF, +13.2 ps at TT, +14.9 ps at SS
     - 0
     - pass (100 of 496 windows)
     - 15,177 (routed, sign-off)
     - 115,755 without fill
     - 87.3 / 11.7 / 1.1 %
   * - ``vt-5``, ``signoff-vt-5``
     - 6042c81, in the ``make signoff`` of ``route-7``
     - Vt recovery, 9,329 cells to RVT (95.3% RVT); whole sign-off run SIGNOFF PASS, 29 checks, frozen and goals among them (record ``vt-5.rst``, ``signoff-vt-5.txt``, ``vt-report-3.txt``)
     - +8.7
     - 0
     - +5.5 ps at FF
     - 0
     - pass (100 of 496 windows)
     - not counted
     - 115,755
     - 95.3 / 3.7 / 1.0 %
   * - ``handoff-3``, ``figures-3``
     - 6042c81, in the ``make signoff`` of ``route-7``; figures from 4ec994f
     - hand-off sets of both designs built by ``make handoff`` and read back by ``make handoff-check``, PASS (record ``handoff-3.rst``); ``make integration-figures`` on the delivered set (``figures-3.txt``), the source of doc/integration.rst's figures
     - +8.7 (function SDC alone at SS)
     - not run
     - +5.5 ps at FF (function SDC alone)
     - not run
     - not run
     - not counted
     - not counted
     - not counted

Records: ``place-1.rst``, ``place-2.rst``, ``place-3.rst``, ``place-4.rst``,
``place-5.rst``,
``cts-1.rst``, ``cts-2.rst``, ``cts-trial-sram-lead.rst``, ``route-1.rst``,
``route-trial-1.rst``, ``route-trial-2.rst``, ``cts-3.rst``, ``route-2.rst``, ``route-trial-3.rst``, ``route-3.rst``, ``vt-1.rst``, ``vt-2.rst``, ``route-4.rst``, ``vt-3.rst``, ``release-1.rst``, ``handoff-1.rst``, ``route-5.rst``, ``figures-1.rst``, ``route-6.rst``, ``vt-4.rst``, ``handoff-2.rst``, ``route-7.rst``, ``vt-5.rst``, ``handoff-3.rst``, and the sign-off
excerpts ``signoff-1.txt`` to ``signoff-8.txt``, ``signoff-vt-1.txt`` to ``signoff-vt-5.txt``, ``release-1.txt`` and ``release-vt-1.txt``, with the Vt reports ``vt-report-1.txt`` to ``vt-report-3.txt`` and the integration figures ``figures-2.txt`` and ``figures-3.txt``. ``signoff.csv`` holds the
main figures of ``signoff-8`` and ``signoff-vt-5``, written by ``signoff run --record``, against
which later runs' record check compares. The routed pictures are ``route-2.png``, ``route-3.png`` (route-4 drew the same picture, byte for byte) and ``route-6.png`` (route-7 drew the same picture from the same detailed route, byte for byte);
the placed pictures
are ``place-2.png`` and ``place-3.png`` (made by ``scripts/layout_dump.tcl`` and
``scripts/layout_picture.py``).
