Release 1.5 mends
=================

Release 1.5 mends two faults at the block's ports and one in its hand-off constraints, all in one
layout. The outline, macros, ports, pins, grid, flow and spare-cell scheme are those of release 1.4.
The RTL changes in ``dispatch`` and in the return path (``rob_alloc``, ``ret_xbar``, ``rob_bank``,
``reorder_buffer``), so the block was laid out again from synthesis.

Release 1.5 is commit c3dd617. Its sign-off with ``--release`` on the release run's build ended in
SIGNOFF PASS (30 checks, the record check included), and every own check passed on the same build
(Release run below). Commits after c3dd617 change documents and records only.

Faults and mends
----------------

A core that stalled on the final beat of a warp stopped dispatch to every core (Iwan-WPD design
review, DR25). The core search passed over a core only while its beat waited in the skid register,
not while its link's port held a beat that the core had not taken. When the round robin reached
the stalled core, its new warp's first beat fell into the skid register and the second into the main
register, both for the same link, and the bus stayed held. A flop for each link (``link_stalled``)
now records a beat left at the port, and the search passes over that core. Bench run
``test=last_beat_stall`` stalls each core in turn for 300 cycles with its final beat at the port:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - RTL
     - other cores' beats a cycle, from 40 cycles into the stall
     - next warp after the stall ends
   * - release 1.4 (bb27f02), 4 and 8 banks
     - 0.000 in every trial
     - 2 cycles
   * - release 1.5, 4 and 8 banks
     - 1.000 in every trial
     - 9 cycles

A return taken before its quad was allocated was stored as that quad's color when the quad was
allocated while the return waited in its link or bus register (DR26). The bank judged "not
allocated" by the ready bit that it samples when it takes the beat, and the allocation in between had
cleared that bit and carried the wrap that the tag named. Each link register now judges its beat
against the allocation pointer in its first cycle, the mark rides in the bus register
(``bus_early``), and the bank drops a marked beat and counts it in DROP_COUNT. Bench run
``test=early_return`` runs 30 cases, each a return taken 1 to 10 cycles before its quad's transfer
behind a burst to its bank:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - RTL
     - early color stored, of 30 cases
     - DROP_COUNT per case
   * - release 1.4, 4 banks (Verilator / four-state simulator)
     - 5 / 6, at leads of 1 to 3 cycles
     - +1, the quad's own return dropped instead
   * - release 1.4, 8 banks (Verilator / four-state simulator)
     - 3 / 6
     - +1
   * - release 1.5, 4 and 8 banks, both simulators
     - 0
     - +1, the early return

The hand-off constraints held ``scan_en`` by case analysis at its port (DR27). The always-on clock
gates take ``~scan_en`` as their enable and every gate takes ``scan_en`` as its test enable, and the
open timer passes no clock edge through a gate whose enable is held at 1. The views script now
writes the case on the scan flops' SE pins, and the constraints check fails on a register clock pin
without both edges and on any unconstrained endpoint. On the release 1.4 layout, rebuilt from
bb27f02 (final DEF ca899d2e...):

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - files, each corner
     - func: unclocked clock pins
     - shift: unclocked clock pins
     - unconstrained endpoints, func / shift
   * - release 1.4 views
     - 426 of 18,086
     - 18,085 of 18,086
     - 567 / 36,324
   * - the new script on the same layout
     - 0
     - 0
     - 0 / 0

The 426 are the 189 ``clk`` and 131 ``aclk`` register bits behind the always-on gates and the 106
spare flops. Both tests run again inside ``test=credits_throttle`` and ``test=tag_errors``, because
the sign-off bench holds at most 12 runs.

Layout
------

The flow at 3603a42 laid the block out again in a build folder of its own (run ``layout``), and the
release run's clean clone laid out the same layout: both final DEFs have the SHA-256 sum
ad9a409e... Synthesis gives 72,723 cells and 35,868.0 um2 with the macros (release 1.4: 71,660 and
35,734.6). Setup at SS in the flow's final report is +13.8 ps, and the sign-off's slack and
electrical checks on that layout read +23.6 ps setup and +12.0 ps hold (run ``layout``, ``signoff
run --only slack,electrical``). The new paths have room: in openroad with the sign-off's SS
parasitics and constraints the worst input of ``link_stalled`` has +88.3 ps, of ``bus_early`` +59.2
ps, of ``link_early_seen`` +69.1 ps and of ``entry_stale`` +82.1 ps.

The spare cells are inserted by the same rules as in release 1.4, and their count follows the
placement: 71 clusters with 1,478 cells and 170.1 um2, of which 102 flops (83 on ``clk``, 19 on
``aclk``), against 73 clusters, 1,522 cells and 106 flops in release 1.4. Two fewer AXI clusters were
needed for ``aclk`` registers out of reach. The worst register lies 22.3 um from a cluster with a
flop of its clock, 12.0 um on average, by the spare check on the final layout (21.8 um and 11.9 um
in the flow's own estimate at insertion; reach 25 um). ``make spare-room`` finds 15 of the 71 clusters
below the ask of 36 free tracks in the horizontal direction, all at the centre band's edges: c02,
c03, c04, c05, c35, c36, c37, c46, c48 (3 tracks), c50, c54, c56, c60, c61 and w1. Against its 20
nearest registers of the same clock a spare flop's clock arrives -6.0 ps earlier on average at SS
(-31.4 to +7.1 ps) and -3.7 ps at FF (-17.4 to +5.6 ps), and the worst slew at a spare flop's clock
pin is 49.7 ps at SS (``make spare-clocks``).

Global route
------------

The mended RTL adds 20 flops and the allocation compares of the eight return links, and moved the
overflow at the end of the grt stage from 4 tracks to 11 with the flow unchanged. The stage's last
lines (``layout``)::

    [INFO GRT-9010] 14 gcell edges exceed the adjusted capacity by 14 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (207.5, 37.6) (209.8, 39.9) um: 121% of what detailed routing can fill; 4.6% of the die is above 100%.
    [INFO GRT-0752] Incremental routing of 0 nets left an overflow of 206. Rerouting them with the nets around the congestion, in up to 3 passes.
    [INFO GRT-9010] 41 gcell edges exceed the adjusted capacity by 41 tracks; all have free tracks.
    [INFO GRT-0752] Incremental routing of 0 nets left an overflow of 6372. Rerouting them with the nets around the congestion, in up to 50 passes.
    [INFO GRT-9010] 11 gcell edges exceed the adjusted capacity by 11 tracks; all have free tracks.

Each edge is over by one track, with free tracks left. Ten lie within 0.6 um of an M5 strap column,
five of them in the column beside the strap at x = 140.05 um between y = 44.5 and 56.4 um, at the
centre band's south edge (``runs/global_route_release_1.5.png``, ``make grt-picture``). The same kind
of edge moved by several tracks with small changes of the layout in every earlier attempt (run
records Global route overflow and Release 1.4 spare cells), and no attempt was made on this layout,
because any change of it would need the release run again. The detailed router ends with no
violation. The target of 0, and the release 1.4 job's bound of 8, are not met, and the row stays in
the pending list with this figure.

Worst paths
-----------

The sign-off's slack check of the release run read these worst paths, each the first of its report:

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - check
     - slack
     - path
   * - setup, func, SS
     - +23.6 ps
     - ``core1_ret_valid`` to ``u_rob.g_ret[1].u_ret_link.beat[149]`` (release 1.4: +12.5 ps,
       ``rst_n`` to ``u_rst_sync_core.stage[0]``)
   * - setup, func, TT and FF
     - +146.8 and +209.8 ps
     - ``core1_ret_valid`` to ``u_rob.g_ret[1].u_ret_link.beat[254]``
   * - hold, func, FF
     - +12.0 ps
     - ``u_rob.u_rob_alloc.pair_quad0[26]`` to the scan input of ``u_rob.u_rob_alloc.open_tile[18]``
       (release 1.4: +5.7 ps, ``ras_quad1[41]`` to ``u_ras_in.skid_quad1[41]``)
   * - hold, func, SS and TT
     - +26.1 and +18.1 ps
     - ``axi_wdata[14]`` to ``u_csr.credits[14]``, ``axi_wdata[13]`` to ``u_csr.flush_timeout[13]``
   * - setup, shift, SS
     - +3,273 ps
     - ``axi_awvalid`` to ``axi_awready``

The port paths count from the mean clock arrival at the registers (Iwan-WPD integration notes, Port
budgets). The return link's valid input reaches the enable of its 272-bit beat register, the path
that set release 1.3's figure too.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` ran from a clean clone of 66a1eee beside the locked limits
and bench, with an empty build folder. Synthesis, layout and views took about 9 min, and the sign-off
at ``-j 8`` 112 min with DRC draws, screening runs and CI beside it. It ended in SIGNOFF FAIL on the
record check alone, 29 checks passing:

.. code-block:: text

    FAIL  record       25 of 26 items passed, 0 s
            fail wire_length_um: 1.5091e+06, recorded as 1.5499e+06 (within 3.1e+04)
    SIGNOFF FAIL iwan_wpd (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, levels, faults

``runs/signoff.csv`` still held release 1.3's routed wire length, which the release 1.4 layout had
kept within 2%, and the placement figures were the only ones renewed before the run. The wire length
of the new layout was written to the record (``signoff run --record --only routing`` on the layout
of 3603a42, whose final DEF is the release run's, commit c3dd617), and because ``make`` stops at the
failed sign-off, the rest was run on the same build: the own checks (``make signoff-own``, which
reads the failed run's report for the workload power and the GDS verdict) and the sign-off again at
c3dd617 with ``--release`` (``signoff run signoff/iwan_wpd.toml -j 8 --release``). That run took
111 min with the own checks and two DRC draws beside it and ended as follows:

.. code-block:: text

    PASS  clocks       13 of 13 items passed, 6638 s
    PASS  exceptions   3 of 3 items passed, 6639 s
    PASS  constrained  19 of 19 items passed, 6640 s
    PASS  sdc          22 of 22 items passed, 6647 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS iwan_wpd: 30 passed; not applicable: frozen, antenna, levels, faults

The two own checks that read the sign-off's report, the idle ratio and the GDS verdict, were run
again against this run's report and pass.

Every own check passed on that build in 63 min 38 s: idle ratio 7.5% (3.99 mW against 53.35 mW, and
7.5% in the workload's idle window), the closing of the clock gates, SLVT 7.64% of 104,176 cells,
the floorplan and scan targets (starting utilization 54.7%, 16 chains of 18,061 flops), ``VDDTS``
drop 0.086%, the four-state reset checks on RTL and netlist, the scan shift of 64 bits through each
of the 16 chains, the sensor views, the clock tree report (worst pin 65.0 ps at SS, none over 67 ps),
the ``aclk`` offset check, the spare check and 6 of 6 view checks. The sign-off's lines of the first
run and of the passing one are in ``runs/excerpts/release_1.5_signoff.txt``.

Targets
-------

Each release 1.5 figure is from the release run unless another run is named: ``layout`` is the flow
at 3603a42 in a build folder of its own, whose layout the release run built again.

.. list-table::
   :header-rows: 1
   :widths: 28 18 34 20

   * - item
     - release 1.4
     - release 1.5
     - target
   * - setup at SS, hold at SS/TT/FF, both modes
     - +12.5 ps, +5.7 ps
     - +23.6 ps setup (func SS), +12.0 ps hold (FF); worst paths below
     - at least 0
   * - standard-cell power, busy window, TT
     - 53.4 mW
     - 53.4 mW (53.35)
     - at most 54.3 mW
   * - idle ratio
     - 7.2%
     - 7.5% (3.99 mW in the idle run, 7.5% in the workload's idle window)
     - at most 15%
   * - static drop VDD / VSS / VDDTS
     - 1.99% / 2.17% / 0.090%
     - 1.94% / 1.76% / 0.090% (0.086% by the project's script)
     - 3% / 3% / 2%
   * - SLVT share
     - 5.4%
     - 7.64% of 104,176 cells
     - at most 25%
   * - synthesized cells
     - 71,660
     - 72,682 (synthesis: 72,723 with the ties and fillers it counts)
     - about 72,000
   * - starting and placed utilization
     - 54.5%, 61.1%
     - 54.7%, 61.0%
     - starting at most 56%
   * - worst clock-path slew at any tree pin, SS
     - 65.3 ps
     - 65.0 ps (56.4 ps at TT), no pin over
     - at most 67 ps
   * - spare cells
     - 73 clusters, 1,522 cells, 106 flops
     - 71 clusters, 1,478 cells, 170.1 um2, 102 flops; all present, unmoved, unresized and tied as mapped
     - the plan's count and mix, as mapped
   * - reach, worst and mean
     - 21.5 um, 12.2 um
     - 22.3 um, 12.0 um (the flow: 21.8 um, 11.9 um)
     - at most 25 um
   * - overflow at the end of the grt stage
     - 4 tracks
     - 11 tracks (``layout``)
     - 0
   * - DRC windows drawn
     - 589 of 722 over 33 draws, all 86 spare windows
     - 391 of 722 over 7 draws, 79 of 87 spare windows (DRC windows)
     - every spare window
   * - hand-off constraints read in the open timer
     - 426 register clock pins unclocked in func, 18,085 in shift
     - all 18,102 register clock pins clocked, no endpoint unconstrained
     - none unclocked

Cells added by repair
---------------------

In the release 1.5 layout (``layout``, ``make cell-account``) repair adds 13,534 setup repair cells
(1,030.9 um2; release 1.4: 15,349) and 11,039 hold buffers (928.3 um2; 12,606), against 71,695
synthesized cells kept. The hold buffers came at the tree (5,888), at global route (3,889) and in the
routed ECO (1,262), which added none in release 1.4.

DRC windows
-----------

The spare cells moved with the new placement, so the windows drawn on the release 1.4 layout say
nothing of this one. Seeds 1 to 10, 31 to 39 and 61 to 69 were started on the release GDS and stopped
once their window clips were written, only to read which windows each draws; those stopped runs
checked nothing and are not counted. The six that added the most windows with spare cells to the
release run's default draw were run in full at ``-j 3`` (31 to 33 min each), and all passed with no
marker beyond the stock block's:

.. code-block:: text

    seed  status  markers  stock markers  windows  new  covered
    default  pass          0         187205      145  145      145
       7  pass          0         186943      145   88      233
      32  pass          0         186014      145   50      283
      39  pass          0         186357      145   38      321
      61  pass          0         186969      145   23      344
      65  pass          0         182861      145   27      371
      69  pass          0         184749      145   20      391
    391 of 722 windows checked at least once (38 x 19 windows of 9.762 x 9.763 um)
    79 of the 87 windows that hold spare cells of 71 clusters checked at least once

The 8 spare windows not drawn hold clusters c08, c11, c16, c31, c40, c42, c43 and a1, five of them at
the die's east and west edges. ``runs/drc_windows_1.5/coverage.txt`` lists them and the other never-drawn
windows by position. The next screened seeds added at most three spare windows each.

Not met and not run
-------------------

Two rows stay open in ``signoff/pending``. The global route ends with 11 tracks of overflow against
the target of 0 and the release 1.4 job's bound of 8 (Global route). Of the 87 windows that hold
spare cells, 79 have been drawn, and the DRC row stays open with the rest listed (DRC windows).

Weaknesses found in this work, none of them a failed check:

- A warp chosen for a core in the first cycle of its stall, or the cycle before, still holds the bus
  until the core resumes, because the stall flop has not seen the stall yet. The interface states
  it. No bench run aims at that cycle.
- The early-return mark rides on the beat and is judged at the bank, so an early return still takes
  a slot of its bank's write queue for a cycle before it is dropped.
- At 4 banks, returns of several cores on one link lower the rate to 1.61 to 1.925 quads a cycle in
  the workload runs (run record Return links and throughput).
- The overflow rose from 4 to 11 tracks with the RTL change alone, and the reach, the routing room of
  15 clusters and the repair cell counts are as listed in the run record Release 1.4 spare cells
  for that layout, with this layout's figures above.

Not run: the sign-off's frozen comparison of the metal-only rehearsal on this layout (the rehearsal's
flow step was run on it), DRC draws at seeds other than the ones counted, and ``make bench-banks``
within the release run (it was run at 292d7b8, 3 of 3 passing in 5 s).
