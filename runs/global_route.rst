Global route overflow
=====================

The release 1.2 layout left its global route with overflow. In the grt stage the first route ended
at 221 tracks over the adjusted capacity on 219 gcell edges, and after the stage's timing repair
(1,605 buffers, 13,094 cells resized, 2,448 hold buffers) the last incremental route still ended
at 203 tracks on 203 edges. Every edge had free tracks under the raw capacity, so the detailed
router cleared them with no violation, but a layout that needs that leaves no room for an ECO.
This record gives the cause, the fix and the runs that judged it. All runs were made in one build
folder that started as a copy of the release 1.2 build, at seven threads, and the lines that the
router printed are in Log excerpts, Global route overflow.

Release layout
--------------

By layer the first route put 100 of its 221 tracks on M4, 60 on M2, 23 on M3, 20 on M7, 16 on M6
and 2 on M5, and 176 of them on horizontal edges. The router named the tightest area at
(120.8, 141.4) to (123.1, 143.6) um, 112% of what detailed routing can fill, with 2.3% of the die
above 100%. That area lies over the slice 3 macro just above the sensor's north-east corner. The
other edges lie in the east of the centre band (x = 250 to 290 um, where the scoreboard sits) and
along the band's edges next to the channel mouths, as the picture shows.

.. figure:: global_route_release_1.2.png

   Release 1.2 grt layout (``5_1_grt.def`` of the release build): the heat map of a fresh route in
   openroad with the release reserves, and the 190 overflow edges of the flow's last congestion
   report of the grt stage marked in magenta.

Causes and fixes
----------------

The pins of core link 1 were spread evenly over slices 2 and 3, so about 130 of them stood above
the sensor. Their nets come down over the macros on M5 and M7, meet the sensor, where
M1 to M5 are closed, and the macro above it, where M1 to M4 are closed, and have to turn at the
keep-out's corners to reach their registers beside it. ``flow/pins.tcl`` now leaves out the
keep-out's span (107.25 to 127.25 um) and puts 252 of the 503 ports west of it and the rest east
of it, still in bus order. Core link 5 gets the same gap, so that it stays opposite core link 1.
With this change the tightest area left the sensor corner in every run.

The global route kept 15% of every layer from M4 to M7 for the detailed router, so a routing cell
0.57 um wide offered 10 of its 12 M4 tracks and 7 of its 9 M6 tracks. The detailed route of the
release layout shows that the router needs less there. A count of the signal wires that cross each
gcell boundary in the centre band (``5_route.def``, y = 45 to 140 um, by a one-off script that is
not kept in the project) found 11 or 12 M4 wires in 3,606 places (3.4% of them), 8 or 9 M6
wires in 9,095 places and 12 to 16 M3 wires in 1,779 places, all routed without a violation. M2
reached 13 or more of its 15 tracks in only 41 places. M4 and M6 now keep 8% (11 and 8 tracks of a
routing cell). M2 and M3 keep 35% and 25% because they carry the cells' pin access, and M5 and M7,
which never overflowed by more than a few tracks, keep 15%.

With both changes the first route ends at 17 tracks on 17 edges and the stage ends at 13 tracks on
13 edges. The remaining edges are single tracks. The eight horizontal ones all sit on or next to a
column of M5 straps (x = 67.15, 142.75, 148.15, 207.55 and 250.75 um; the straps repeat every
5.4 um). The likely cause is the via stacks that join the M2 followpins to those straps in every
row and take M3 and M4 tracks there, but this was not checked against the router's capacity of
each layer. The five vertical ones lie in the mouths of the slice 3 and slice 5 channels, where the
macro pin nets enter the band.

.. figure:: global_route_aecff36.png

   Grt layout of aecff36 (``5_1_grt.def`` of the final run below): the heat map of a fresh route in
   openroad with the new reserves, and the 13 overflow edges of the flow's last congestion report
   marked. The reserves differ from those of the release picture, so the two scales are not alike.

Tried and left out
------------------

Each row is a grt run on the same netlist. The figures are overflow tracks after the first route
and at the end of the stage.

.. list-table::
   :header-rows: 1
   :widths: 52 12 12 24

   * - change against the release settings
     - first
     - end
     - tightest area
   * - none (release 1.2 build)
     - 221
     - 203
     - sensor corner, 112%
   * - 40% density screen in a 6 um ring around the keep-out for global placement, and the
       router's reserves given to the placer
     - 252
     - 176
     - sensor corner, 112%
   * - pin gap over the keep-out, with the screen and ``PLACE_DENSITY`` 0.55
     - 238
     - 215
     - slice 5 south mouth, 114%
   * - pin gap, M4 and M6 at 8% (kept)
     - 17
     - 13
     - slice 2 south mouth, 121%
   * - pin gap, M4 to M7 at 8%
     - 23
     - 23
     - slice 4 south mouth, 121%
   * - pin gap, M4 and M6 at 8%, 50 rounds for the first route
     - 17
     - 13
     - slice 2 south mouth, 121%
   * - pin gap, M3 at 20%, M4 and M6 at 8%
     - 19
     - 15
     - slice 2 south mouth, 120%
   * - pin gap, M4 and M6 at 8%, 40% density screens 3 um deep in front of every channel mouth
     - 10
     - 61
     - slice 4 south mouth, 121%

The screens were removed after global placement, because the placement check refuses the taps and
end caps under a blockage. Neither screen helped. With the mouth screens the first route improved,
but the stage's repair added 4,318 hold buffers instead of 2,603 and ended at 61 tracks. The lower
density spread the cells without thinning the hot spots. The first route stops by itself after
about 26 rounds, so a limit of 50 rounds changed nothing.

Final run
---------

``make final`` on aecff36 in the same build folder (about 8 minutes from the floorplan).

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - release 1.2 build
     - aecff36
   * - first route overflow
     - 221 tracks, 219 edges
     - 17 tracks, 17 edges
   * - overflow at the end of the grt stage
     - 203 tracks, 203 edges
     - 13 tracks, 13 edges
   * - tightest area
     - (120.8, 141.4) (123.1, 143.6), 112%
     - (100.3, 41.0) (102.6, 43.3), 121%
   * - die above 100% of what detailed routing fills
     - 2.3%
     - 4.8%
   * - grt stage repair
     - 1,605 buffers, 13,094 resized, 2,448 hold buffers
     - 1,872 buffers, 12,130 resized, 2,603 hold buffers
   * - grt setup WNS and TNS, hold WNS (ps)
     - -54.7 (``rst_n``), -54.7, +12.0
     - -4.8 (``ras_valid[0]``), -9.4, +12.1
   * - router violations
     - 0
     - 0
   * - wire length after detailed routing
     - 1,678,792 um
     - 1,670,045 um
   * - hold ECO before and after its repair: setup, hold (ps)
     - +6.9, -2.0 (9 pins at limits); +6.7, +9.6
     - +13.5, +3.2 (none at limits); +12.8, +9.6
   * - final report, worst setup at SS and hold at FF (ps)
     - +9.1, +9.9
     - +11.9, +9.6
   * - design area
     - 41,773 um2
     - 41,720 um2

The grt stage's worst path is no longer the one from ``rst_n`` into the core reset synchronizer
(-54.7 ps on the release build), which sign-off passes. It is now the one from ``ras_valid[0]`` to
the enable of ``u_cg_front``, at -4.8 ps. Every path met setup in the final report. Final hold at
FF is 0.3 ps below that of the release build and stays above the 8 ps that the ECO aims for.

Release 1.3 layout: followpin via stacks
----------------------------------------

The grt stage of the release 1.3 layout (8872a2f) ended at 8 tracks on 8 edges. Six of them ran
along a row. Five of those six routing cells held an M5 strap (x = 61.75, 77.95, 148.15 um, and
142.75 um twice), and the sixth lay 0.3 um west of one (212.95 um), much as the eight such edges of
aecff36 lay on or next to a strap column. The grid joins the M2 followpins to every M5 strap by a
stack of three vias in every row, and the stack's landings on M3 and M4, about 0.1 um wide, close
signal tracks. The VDD and VSS straps of a pair stand 0.19 um apart, so a routing cell of a strap
column holds the stacks of both nets, about two a cell. After the first route the router's layer
table put three of the eight edges on M2, one on M3 and four on M4.

The sign-off drop allows fewer stacks. In the ``VDD`` voltage table of the ``record`` run (release
1.3 record), the standard cells between y = 60 and 130 um, fillers and taps left out, averaged
3.3 mV of drop next to a strap and 3.4 mV midway between two. The followpins thus carry about 0.1 mV
of a worst drop of 11.2 mV, which lies at a macro. Three changes of the grid were tried, each run
from the floorplan to the end of the grt stage with the 8872a2f netlist, at seven threads, in a
build folder of its own:

.. list-table::
   :header-rows: 1
   :widths: 46 10 10 12 22

   * - change of the grid against 8872a2f
     - first
     - end
     - hold buffers inserted at global route
     - tightest area
   * - none (8872a2f)
     - 8
     - 8
     - 3,870
     - (116.3, 144.8), 120%
   * - VSS straps half a pitch (2.69 um) from the VDD straps
     - 8
     - 5
     - 4,311
     - (183.5, 37.6), 121%
   * - the same, and each net's stacks on every other strap of the net
     - 3
     - 3
     - 3,469
     - (119.7, 141.4), 120%
   * - the same, stacks on every third strap
     - 4
     - 43
     - 3,558
     - (177.8, 143.6), 121%

With the straps apart, the remaining edges along a row moved with them into the new strap columns.
With the stacks on every other strap, M3 and M4 offered 1.0% more tracks to the router than in
8872a2f, and no M2 edge overflowed after the first route. The three edges left at the end of the
stage lay at two kept strap columns (x = 77.95 and 142.75 um) and at the south mouth of the slice 1
channel. A fresh global route of the stage's result, run once in the router with the stage's
reserves by a script that is not kept in the project, ended at 13 tracks for this grid and at 10
for the grid with stacks on every third strap. With grids this close in capacity the end figure
moved from 3 to 43, so single-track edges of this kind come and go with small changes of the
layout. A narrower M5 strap, whose vias would have smaller landings, was refused by the grid tool,
which takes only M5 widths of 0.024 um and 0.12 um upwards in steps of 0.096 um.

The run with stacks on every other strap was taken on to the final report. Detailed routing ended
without a violation, the routed ECO brought the hold buffers to 14,219 (13,364 in 8872a2f), and the
final report read -1.6 ps of setup at SS, from the port ``core7_dsp_ready`` into
``u_dispatch.skid_full`` (8872a2f: +18.1 ps in its final report). The layout was therefore not
taken for release 1.3. Its drop, DRC and the rest of the sign-off were not run.

Release 1.3 layout: scan links by clock net
-------------------------------------------

Of the release 1.3 layout's 13,364 hold buffers, 6,010 sit on scan paths, where a scan link joins
registers on different clock gates and so carries the skew between their trees. The scan stitching
orders each chain by place alone. A trial ordered each chain in windows 10 um wide and, within a
window, by the registers' clock net, each window starting on the net that the last one ended on.
From the floorplan to the end of the grt stage with the 8872a2f netlist:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - chain order
     - hold buffers inserted at the tree
     - at global route
     - first route
     - end
   * - by place (8872a2f)
     - 7,521
     - 3,870
     - 8
     - 8
   * - by clock net within 10 um windows
     - 6,320
     - 4,059
     - 11
     - 8

The trials of the grid above, with the chains ordered by place, inserted 6,731 and 8,335 hold
buffers at the tree, so the lower count lies within the spread that placement alone gives. The
overflow did not fall, and the change was not taken. The run stopped at the grt stage.

Release 1.4: spare cells
------------------------

The spare cells of release 1.4 stand where global placement had put other cells, and the legalizer
packs those around them. With the release 1.3 grid the grt stage then ended at 11 tracks, above the 8
of release 1.3. Each run below went from the placement (the grid rows from the floorplan) to the end
of the grt stage with the release 1.3 netlist, at seven threads, in a build folder of its own.

.. list-table::
   :header-rows: 1
   :widths: 52 12 16 20

   * - layout
     - end
     - hold buffers inserted at global route
     - outcome
   * - release 1.3 (8872a2f), no spares
     - 8
     - 3,870
     - release 1.3
   * - 70 spare clusters on the staggered grid, release 1.3 grid
     - 11
     - 4,205
     - not taken
   * - the same with the spare cells kept off the M5 strap columns (69 clusters)
     - 7
     - 4,445
     - not taken: three registers east of the macros out of reach
   * - the same with two clusters in each row strip east of the macros (73 clusters)
     - 11
     - 5,098
     - not taken
   * - the same with an incremental global placement after the insertion
     - 9
     -
     - not taken
   * - the same with the clusters kept 10 um inside the band's edges
     - 12
     -
     - not taken
   * - 73 clusters, followpin stacks on every other M5 strap of each net, VSS straps half a pitch
       from the VDD straps
     - 7
     - 4,420
     - not taken: 52 short followpin pieces lost their only stack (grid and LVS failed)
   * - the same, where each followpin piece keeps its stacks unless it keeps one elsewhere
     - 9
     -
     - not taken: the M3 and M4 landing patches of the removed stacks were left (grid failed)
   * - the same with the landing patches removed with their stacks
     - 4
     - 4,712
     - release 1.4
   * - the same with an incremental global placement after the insertion
     - 4
     - 4,041
     - not taken: -37.6 ps of setup in the final report

The eight to twelve edges of the runs on the release 1.3 grid lay, as before, in the M5 strap columns
(x = 61.6, 66.7, 77.5, 142.5, 147.6 and 228.6 um) within 10 um of the centre band's edges, most of
them 5 to 20 um from the nearest cluster. The figure moved by four tracks between layouts that
differ by two clusters, so the grid change of the Release 1.3 layout section, which had taken
8872a2f from 8 to 3 tracks, was taken up again. It ended at 7 tracks with the spares, and its final
report read +7.5 ps of setup and +11.8 ps of hold. The first release run on that layout failed the
sign-off's grid and LVS checks: 52 followpin pieces, short rows between macro halos and at the
channel mouths, met only a strap whose stack had gone, so 1,355 ``VDD`` and 1,597 ``VSS`` pins were
cut off from the grid. Each followpin piece now keeps its stacks unless it keeps one on another
strap, which leaves 156 of the 36,762 vias in place. The grid check then found the small M3 and M4
landing patches of the removed stacks left behind, about 1,000 of each net, and these now go with
their vias. The layout of that grid ended the grt stage at 4 tracks, and passed the grid, LVS and
slack checks (+12.5 ps of setup, +5.7 ps of hold, ``signoff run --only grid,lvs,slack``) before
its release run. The figure of 9 on the grid with the patches left lies within the spread seen
above. The incremental placement spread the cells without timing and lost 37 ps after the tree,
which repair did not recover.

Not met and not checked
-----------------------

- The target of no overflow at the end of the grt stage is not met: 13 single-track edges remain.
  The horizontal ones sit at the M5 straps, whose via stacks are set in the power grid script.
  Connecting the followpins to M5 at fewer rows, or staggering the stacks, could free those
  tracks. That needs a change to the grid and a new drop analysis, and neither was tried here. The
  vertical ones at the channel mouths were not cleared by a placement screen (see above).
- Lower reserves move the global route nearer to what the detailed router can fill, and the share of
  the die above 100% rose from 2.3% to 4.8%. The detailed router still routed without a violation,
  but an ECO has less spare room on M4 and M6 than the reserves suggest.
- Of the sign-off checks only slack and electrical were run on this layout (``signoff run ... --only
  slack,electrical -j 4``, 689 s). Both passed, with +14.3 ps of setup at SS and +5.9 ps of hold at
  FF, against +14.8 ps and +7.5 ps on release 1.2. The worst hold is into a color macro's write
  data, whose timing views are typical only. The drop, the clock figures, DRC, LVS and the floorplan
  channel counts were not checked. The floorplan check on its ``3_place.def`` passes with 9 of 9
  items.
- The pins of core links 1 and 5 moved, so the block's abstract changes for chip integration. The
  pins stay on their edges and layers, above slices 2 and 3.
- The heat maps are a fresh route in openroad, not the flow's own route. Only the marked edges come
  from the flow's congestion report. ``make pictures`` now uses the new reserves as well, so the
  congestion picture of the final layout would change if it were drawn again.
