Runs
====

Each row is one run of the flow or the sign-off command. Slack is at the slow corner unless stated.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - router DRC
     - area (um2)
     - record
   * - first placement, 8 banks
     - 03d2263 + front-end edits
     - placement
     - -90.4
     - -4,709
     - not timed
     - 163
     - not routed
     - 40,688 (synthesis)
     - First synthesis and placement
   * - first routed layout, 4 banks
     - about 4cff43b
     - GDS
     - -116.9 (flow)
     - -116.9
     - +5.7
     - 0
     - 0
     - 41,404 (cells and macros)
     - First whole sign-off run
   * - first whole sign-off run
     - same layout
     - sign-off
     - -128.2
     - -128.2
     - +10.7
     - 0
     - 0
     - 15,885 (cells)
     - First whole sign-off run
   * - flow after the return wake
     - 65d6510
     - GDS
     - +41.3 (flow)
     - 0
     - -0.2 at FF
     - 0
     - 0
     - 41,225
     - none (flow report)
   * - port buffers and denser M7 to M9
     - e5d58a6
     - GDS
     - +27.5 (flow)
     - 0
     - +7.5 at FF
     - 0
     - 0
     - 41,334
     - none (flow report)
   * - trial: 38.44 um slices and 2:1 die
     - e5d58a6 + trial
     - GDS
     - -107.0 (flow)
     - -1,091
     - +8.1
     - 0
     - 0
     - not recorded
     - Final layout
   * - final layout: 2:1 die, 38.4 um slices
     - 2e11e14
     - GDS
     - +30.4 (flow)
     - 0
     - +5.6
     - 0
     - 0
     - 15,903 (cells)
     - Final layout
   * - final sign-off run
     - 2e11e14
     - sign-off (audit checks left out)
     - +27.3
     - 0
     - +10.0
     - 0
     - 0
     - 15,784 (cells)
     - Final sign-off run
   * - clock tree report
     - 2e11e14
     - routed layout, clock figures
     - not reported
     - not reported
     - not reported
     - not reported
     - not reported
     - not recorded
     - Clock trees of the final layout
   * - global route for the congestion picture
     - 2e11e14
     - global route (openroad, on the final placement)
     - not timed
     - not timed
     - not timed
     - 0
     - not routed
     - not recorded
     - Final layout
   * - layout after the freeze changes
     - 87035d2
     - GDS, sign-off slack and electrical
     - +9.0
     - 0
     - +11.4
     - not recorded
     - 0
     - 83,544 cells at synthesis
     - Layout after the freeze changes
   * - timing audit on that layout
     - 87035d2
     - sign-off sdc, constrained, exceptions, clocks (6,690 s)
     - +9.0
     - 0
     - +11.4
     - not judged
     - not judged
     - not recorded
     - Timing audit
   * - macro clock stubs
     - 8a7b256
     - GDS, sign-off slack and electrical
     - +45.9
     - 0
     - +7.8
     - 315 (global route)
     - 0
     - not recorded
     - Layout after the freeze changes
   * - CI from a fresh clone
     - 2c702cf
     - ``.ci/run``, 15 min 31 s wall with other runs on the machine
     - flow: met
     - 0
     - met
     - not judged
     - 0
     - not recorded
     - Timing audit (its early run failed on the reset budgets)
   * - power: idle run, busy window, workload's idle window
     - 0af4d34 (layout 2e11e14)
     - sign-off power check
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not recorded
     - Idle power from the idle run
   * - mutants, seed 1
     - 05d4139
     - sign-off mutants check, 29 of 30 and 19 of 20
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not recorded
     - Mutants at seeds 1 to 3
   * - mutants, seed 2
     - 05d4139
     - sign-off mutants check, 25 of 30 and 18 of 20
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not recorded
     - Mutants at seeds 1 to 3
   * - mutants, seed 3
     - 05d4139
     - sign-off mutants check, 26 of 30 and 17 of 20
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not recorded
     - Mutants at seeds 1 to 3
   * - release 1.0 run, ``make signoff --release``
     - f6b54e2
     - whole sign-off (6,710 s at ``-j 4``), 28 checks pass, record fails
     - +14.8
     - 0
     - +7.5
     - not recorded
     - 0
     - 68,808 (die)
     - Release 1.0
   * - mutants, seeds 1 to 3, after the retaken-slot cases
     - d268b42
     - sign-off mutants check: 29 of 30, 27 of 30, 25 of 30 (seed 3 misses by one)
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not recorded
     - Mutants at seeds 1 to 3 (Cases for retaken slots and heads returned last)
   * - whole sign-off with ``--record``
     - ffffeaf
     - whole sign-off (6,930 s at ``-j 8``), 28 checks pass, record fails on the stale pending row
     - +14.8
     - 0
     - +7.5
     - not recorded
     - 0
     - 68,808 (die)
     - Release 1.1
   * - CI from a fresh clone
     - 16dacbc
     - ``.ci/run``, 17 min 52 s wall with other runs on the machine
     - flow: met
     - 0
     - met
     - not judged
     - 0
     - not recorded
     - Release 1.1
   * - release 1.1 run, ``make signoff --release``
     - 16dacbc
     - whole sign-off (7,307 s at ``-j 8``), SIGNOFF PASS with 30 checks; own checks pass
     - +14.8
     - 0
     - +7.5
     - not recorded
     - 0
     - 68,808 (die)
     - Release 1.1
   * - mutants, default draw, after the position queue case
     - a1fc264
     - sign-off mutants check, 27 of 30 and 19 of 20 (26 of 30 at 16dacbc)
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not recorded
     - Mutants at seeds 1 to 3 (Default draw and the position queue room)
   * - flow in a kept build folder, after a netlist change
     - ff832df + stage rule changes
     - GDS; final layout differed from a clean build's until the hold repair was copied back
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - 68,808 (die)
     - Reused build folder
   * - aclk offset check, ``make aclk-offset``, ``aclk`` 10 ps late and early
     - a716a13 (layout of ff832df)
     - own check on the routed layout, mode ``func`` at SS and FF (229 s on 4 threads), pass
     - +9.4 (+327.9 between the clocks)
     - 0
     - +9.9 at FF (+23.5 between the clocks)
     - not judged
     - not judged
     - not recorded
     - aclk offset at the pins
   * - release 1.2 run, ``make signoff --release``
     - f60ca55
     - whole sign-off (7,096 s at ``-j 8``), SIGNOFF PASS with 30 checks; own checks pass
     - +14.8
     - 0
     - +7.5
     - not recorded
     - 0
     - 68,808 (die)
     - Release 1.2
   * - aclk offset check on the release 1.2 build
     - 78b0f73 (layout of f60ca55)
     - own check, pass (243 s)
     - +9.4 (+327.9 between the clocks)
     - 0
     - +9.9 at FF (+23.5 between the clocks)
     - not judged
     - not judged
     - not recorded
     - Release 1.2
   * - CI from a fresh clone
     - 78b0f73
     - ``.ci/run`` with an empty ``HOME``, 15 min 58 s wall, 6 of 6 steps pass
     - flow: met
     - 0
     - met
     - not judged
     - 0
     - not recorded
     - Release 1.2
   * - global route overflow, release 1.2 build
     - f60ca55 (copied build)
     - grt stage (``5_1_grt.log``)
     - -54.7 (grt)
     - -54.7 (grt)
     - +12.0 (grt)
     - 221 first, 203 at the end
     - 0
     - 41,773 (cells and macros)
     - Global route overflow
   * - pin gap over the sensor, M4 and M6 reserves at 8%
     - aecff36
     - ``make final`` from the floorplan, then sign-off slack and electrical, pass (689 s)
     - +14.3 (sign-off), +11.9 (final), -4.8 (grt)
     - 0 (final), -9.4 (grt)
     - +5.9 at FF (sign-off), +9.6 at FF (final)
     - 17 first, 13 at the end
     - 0
     - 41,720 (cells and macros)
     - Global route overflow
   * - clock-path slew limit and macro clock trees
     - a3dc173
     - routed, sign-off slack and electrical (clocks check not ended)
     - +15.2
     - 0
     - +11.9 at FF
     - not recorded
     - 0
     - 41,755 (cells, flow report)
     - Clock-path slew and the macro clocks
   * - fine clock gates in synthesis, scoreboard and retire left out
     - 0ee4553 with those modules excluded (trial)
     - ``make final``, then sign-off power
     - -13.9 (final)
     - -759 (final)
     - +5.1 at FF (final)
     - 312 at the end
     - 0
     - 36,655 (synthesis)
     - Release 1.3 recovery pass (56.79 mW)
   * - fine clock gates in synthesis, scoreboard left out
     - 0ee4553 (kept release 1.2 build)
     - ``make final``, then sign-off power
     - +15.6 (final)
     - 0
     - +10.1 at FF (final)
     - 336 at the end
     - 0
     - 36,370 (synthesis)
     - Release 1.3 recovery pass (54.06 mW)
   * - fine clock gates and the area recovery RTL
     - 47a7345 (kept build)
     - ``make final``, then sign-off power
     - +15.8 (final)
     - 0
     - +9.1 at FF (final)
     - 270 at the end
     - 0
     - 35,735 (synthesis)
     - Release 1.3 recovery pass (54.07 mW)
   * - the same without the timing-driven placement's buffers
     - 47a7345 with ``GPL_KEEP_OVERFLOW = 0`` (trial)
     - ``make final``, then sign-off power
     - -2.5 (final)
     - -3.7 (final)
     - +10.3 at FF (final)
     - 160 at the end
     - 0
     - 35,735 (synthesis)
     - Release 1.3 recovery pass (56.63 mW, not taken)
   * - area recovery, fine gates, pin gap and reserves, threshold recovery
     - f0f6b93 before the clock merge (kept build, old constraints copy)
     - ``make final``, sign-off slack and power
     - -4.3 (sign-off, ``core4_ret_valid``), +19.4 (final)
     - -36 (sign-off)
     - +11.6 at FF (final)
     - 15 at the end
     - 0
     - 35,735 (synthesis)
     - Release 1.3 recovery pass (52.77 mW)
   * - clock slew trials on the integrated design
     - 4a4105f to 52a2c43 (kept builds, old constraints copy)
     - ``make final`` and the clock tree report, six runs
     - -60.9 to +16.8 (final)
     - 
     - +8.3 to +13.1 at FF (final)
     - 6 to 13 at the end
     - 0
     - 35,735 (synthesis)
     - Release 1.3 recovery pass (1 to 43 clock pins over 67 ps)
   * - clean clone of the integrated design
     - 52a2c43
     - ``make final``, clock tree report PASS (63.9 ps)
     - +22.3 (final)
     - 0
     - +12.8 at FF (final)
     - 10 first, 71 at the end
     - 0
     - 35,735 (synthesis)
     - Release 1.3 recovery pass
   * - macro branch steps within 90% of the slew limit
     - 8872a2f (the clean build of 52a2c43 from the tree on)
     - ``make final``, clock tree report PASS (63.5 ps)
     - +17.7 (final)
     - 0
     - +12.5 at FF (final)
     - 8 at the end
     - 0
     - 35,735 (synthesis)
     - Release 1.3 recovery pass
   * - whole sign-off run with ``--record`` on the release 1.3 layout
     - 8872a2f
     - whole sign-off (106 min 37 s at ``-j 8``), SIGNOFF PASS with 29 checks; own checks pass
     - +23.3
     - 0
     - +12.2 at FF
     - 8 at the end of the grt stage
     - 0
     - 68,808 (die); 15,011 (cells)
     - Release 1.3 recovery pass
   * - DRC draws on the release 1.3 layout
     - 8872a2f
     - ``signoff run --only drc --seed N`` for seeds 2 to 7 and 9 to 30, each pass
     - not judged
     - not judged
     - not judged
     - not judged
     - 0 (539 of 722 windows with the default draw)
     - not recorded
     - Release 1.3 recovery pass
   * - grid trials against the grt overflow (M5 straps apart, followpin stacks on every other or every third strap)
     - 1245c8d with a changed grid script, 8872a2f netlist
     - grt stage, three runs; the every-other-strap run to the final report
     - -43.1 (grt) and -1.6 (final) for every other strap
     - 
     - +12.1 after the ECO for every other strap
     - 5, 3 and 43 at the end
     - 0 (every other strap)
     - 35,735 (synthesis)
     - Global route overflow (followpin via stacks)
   * - scan chains ordered by clock net
     - 1245c8d with a changed stitching script, 8872a2f netlist
     - grt stage
     - -17.0 (grt)
     - 
     - not judged
     - 11 first, 8 at the end
     - not routed
     - 35,735 (synthesis)
     - Global route overflow (scan links by clock net)
   * - CI from a fresh clone
     - f470947
     - ``.ci/run`` with an empty ``HOME``, 16 min 2 s wall with DRC draws on the machine, 6 of 6 steps pass
     - flow: met
     - 0
     - met
     - not judged
     - 0
     - not recorded
     - Release 1.3 recovery pass
   * - release 1.3 release run from a clean clone
     - 1245c8d
     - ``make signoff SIGNOFF_FLAGS=--release`` (195 min 6 s), SIGNOFF PASS with 30 checks; own checks pass
     - +23.3
     - 0
     - +12.2 at FF
     - 8 at the end of the grt stage
     - 0
     - 68,808 (die); 15,011 (cells)
     - Release 1.3 recovery pass
   * - CI from a fresh clone after the release records
     - a24f63b
     - ``.ci/run`` with an empty ``HOME``, 13 min 31 s wall, 6 of 6 steps pass
     - flow: met
     - 0
     - met
     - not judged
     - 0
     - not recorded
     - Release 1.3 recovery pass
   * - spare cells on the release 1.3 grid, 70 clusters
     - 1e5d49f without the strap clearance, the east clusters and the grid change
     - GDS
     - +6.3 (flow)
     - 0
     - +12.8 (flow)
     - 11 at the end of the grt stage
     - 0
     - 
     - Global route overflow
   * - spare cells kept off the strap columns, 69 clusters
     - 1e5d49f without the east clusters and the grid change
     - grt
     - not finished
     - 
     - 
     - 7
     - not routed
     - 
     - Global route overflow
   * - 73 clusters on the release 1.3 grid
     - 1e5d49f without the grid change
     - GDS
     - +5.1 (flow)
     - 0
     - +11.9 (flow)
     - 11
     - 0
     - 
     - Global route overflow
   * - followpin stacks on every other M5 strap, first grid
     - 1e5d49f
     - GDS; a release run stopped after its grid and LVS checks failed
     - +7.5 (flow)
     - 0
     - +11.8 (flow)
     - 7
     - 0
     - 15,383 (cells)
     - Global route overflow
   * - the same with an incremental placement after the spares
     - 1e5d49f with one more placement step
     - GDS
     - -37.6 (flow)
     - 
     - +8.5 (flow)
     - 4
     - 0
     - 
     - Global route overflow
   * - followpin pieces keep their only stack
     - c94f67c
     - GDS; grid check failed on the landing patches (``--only grid,lvs``)
     - +3.2 (flow)
     - 0
     - +11.6 (flow)
     - 9
     - 0
     - 15,337 (cells)
     - Global route overflow
   * - release 1.4 layout (``layout``)
     - b3fa47d
     - GDS, hand-off views, grid, LVS and slack checks, clock tree report, spare check and room
     - +8.0 (flow), +12.5 (sign-off)
     - 0
     - +6.8 (flow), +5.7 (sign-off)
     - 4
     - 0
     - 15,102 (cells)
     - Release 1.4 spare cells
   * - CI from a fresh clone
     - 24507e9
     - ``.ci/run`` with an empty ``HOME``, 17 min 35 s wall with the release run and DRC draws beside it, 6 of 6 steps pass
     - flow: met
     - 0
     - met
     - not judged
     - 0
     - not recorded
     - Release 1.4 spare cells
   * - release 1.4 release run from a clean clone
     - bb27f02
     - ``make signoff SIGNOFF_FLAGS=--release`` (158 min 14 s), SIGNOFF PASS with 30 checks; own checks pass, the spare check included
     - +12.5
     - 0
     - +5.7 at FF
     - 4 at the end of the grt stage
     - 0
     - 68,808 (die); 15,102 (cells)
     - Release 1.4 spare cells
   * - DRC draws on the release 1.4 layout
     - b3fa47d (the release run's final DEF)
     - ``signoff run --only drc --seed N`` for seeds 1 to 14 and 21 to 25, each pass
     - not judged
     - not judged
     - not judged
     - not judged
     - 0 (501 of 722 windows with the default draw)
     - not recorded
     - Release 1.4 spare cells
   * - DRC draws on the release 1.4 GDS for the spare windows
     - bb27f02 (the release run's GDS)
     - ``signoff run --only drc --seed N`` for seeds 17, 45, 53, 69 and 111, each pass; seeds 15 to 20, 26 to 123, 126 and 127 started and stopped once their clips were written, to read which windows they draw
     - not judged
     - not judged
     - not judged
     - not judged
     - 0 (532 of 722 windows, all 86 with spare cells)
     - not recorded
     - Release 1.4 spare cells
   * - rehearsal of a metal-only change on cluster c20
     - 68b347e and 5c709b4 on the release 1.4 layout
     - GDS of a flow variant; sign-off frozen, placement, grid, LVS, routing and DRC at seed 1 pass; spare check fails on the 9 rewired pins
     - -55.0 (flow, at the spare flop's D)
     - -55.0 (flow)
     - -4.7 (flow, at FF)
     - not judged
     - 0
     - 15,102 (cells, unchanged)
     - Rehearsal of a metal-only change
   * - rehearsal of a metal-only change on cluster c52
     - 5c709b4 on the release 1.4 layout
     - GDS of a flow variant; sign-off frozen, placement, grid, LVS, routing and DRC at the default draw pass
     - -4.1 (flow, at the spare flop's D)
     - -4.1 (flow)
     - +6.6 (flow, at FF)
     - not judged
     - 0
     - 15,102 (cells, unchanged)
     - Rehearsal of a metal-only change
   * - rehearsal of a metal-only change on cluster w0
     - 5c709b4 on the release 1.4 layout
     - GDS of a flow variant; sign-off frozen, placement, grid, LVS, routing and DRC at seed 11 pass
     - met (flow)
     - 0
     - met (flow)
     - not judged
     - 0
     - 15,102 (cells, unchanged)
     - Rehearsal of a metal-only change
   * - CI from a fresh clone
     - cd2f531
     - ``.ci/run`` with an empty ``HOME``, 13 min 11 s wall with rehearsal runs beside it, 6 of 6 steps pass
     - flow: met
     - 0
     - met
     - not judged
     - 0
     - not recorded
     - Rehearsal of a metal-only change
   * - DRC draws on the release 1.4 GDS for windows not yet drawn
     - bb27f02 (the release run's GDS)
     - ``signoff run --only drc --seed N`` for seeds 130, 142, 183, 190, 193, 201, 203 and 212, each pass; seeds 128 to 218 started and stopped once their clips were written, to read which windows they draw
     - not judged
     - not judged
     - not judged
     - not judged
     - 0 (589 of 722 windows)
     - not recorded
     - Release 1.4 spare cells
   * - release 1.5 layout, mended RTL
     - 3603a42
     - GDS and views in a build folder of its own (``make final``); ``signoff run --only slack,electrical`` passes
     - +13.8 (flow); +23.6 (sign-off)
     - 0
     - +12.0 (sign-off, FF)
     - 11 at the end of the grt stage (14 after its first route)
     - 0
     - 68,808 (die); 15,053 (cells)
     - Release 1.5 mends
   * - hand-off constraints of the release 1.4 layout, rebuilt from bb27f02
     - 6f48b54 (check and views script) on the bb27f02 layout
     - constraints check on the release 1.4 files misses (426 and 18,085 register clock pins unclocked in func and shift), on files of the new script passes at SS, TT and FF
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - not recorded
     - Release 1.5 mends
   * - workload runs with shared return links, 4 and 8 banks
     - 7e931d4 (bench) on the 3603a42 RTL
     - bench runs in Verilator with ``+return_links``, ``+random_links`` and ``+credits``
     - not timed
     - not timed
     - not timed
     - not judged
     - not judged
     - not recorded
     - Return links and throughput
   * - CI from a fresh clone
     - 7017217
     - ``.ci/run`` with an empty ``HOME``, 19 min 20 s wall with the release run beside it, 6 of 6 steps pass
     - flow: met
     - 0
     - met
     - not judged
     - 0
     - not recorded
     - Release 1.5 mends
   * - release 1.5 release run from a clean clone
     - 66a1eee
     - ``make signoff SIGNOFF_FLAGS=--release``: layout (final DEF ad9a409e..., as at 3603a42), sign-off SIGNOFF FAIL with 29 checks passing and the record check failing on the wire length (release 1.3's in the record)
     - +23.6
     - 0
     - +12.0 at FF
     - 11 at the end of the grt stage
     - 0
     - 68,808 (die); 15,053 (cells)
     - Release 1.5 mends
   * - own checks of the release 1.5 build
     - 66a1eee (the release run's build)
     - ``make signoff-own``, 63 min 38 s with the sign-off rerun beside it; every check passes
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - 15,053 (cells)
     - Release 1.5 mends
   * - DRC draws on the release 1.5 layout
     - 3603a42 (the release run's final DEF)
     - ``signoff run --only drc --seed N`` for seeds 7, 32, 39, 61, 65 and 69, each pass; seeds 1 to 10, 31 to 39 and 61 to 69 started and stopped once their clips were written, to read which windows they draw
     - not judged
     - not judged
     - not judged
     - not judged
     - 0 (391 of 722 windows)
     - not recorded
     - Release 1.5 mends
   * - release 1.5 sign-off on the release run's build
     - c3dd617 (the record renewed; the build of 66a1eee)
     - ``signoff run --release -j 8`` (111 min), SIGNOFF PASS with 30 checks, the record check included
     - +23.6
     - 0
     - +12.0 at FF
     - 11 at the end of the grt stage
     - 0
     - 68,808 (die); 15,053 (cells)
     - Release 1.5 mends
