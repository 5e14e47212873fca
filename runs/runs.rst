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
