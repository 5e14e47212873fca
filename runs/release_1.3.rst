Release 1.3 recovery pass
=========================

Release 1.3 takes standard-cell area back to the specification's starting utilization, cuts the
standard-cell power of the busy window, and closes four findings from reading release 1.2: clock
slew without a limit, global-route overflow that only the detailed router cleared, DRC on part of
the die, and the cells that placement and repair added without an account.

Release 1.3 is commit 1245c8d. Its ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone
beside the locked limits and bench ended in SIGNOFF PASS, and every own check passed on the same
build (run ``release``, Release run below). The clean clone laid out the layout of commit 8872a2f
again: both final DEFs have the SHA-256 sum ee7dfd5e... (run ``layout`` below), and the two GDS
files differ only in the date stamps of their structures. The 8872a2f layout was built from a
clean clone of 52a2c43, whose inputs up to the clock tree are those of 8872a2f, and from the clock
tree stage on with 8872a2f's tree script. Later commits change documents, records and a flow rule
that only a kept build folder reads. Release 1.2 (f60ca55) can still be rebuilt from its commit, as
the README says.

Targets
-------

Each release 1.2 figure is from its release run. Each release 1.3 figure names its run: ``release``
is the release run at 1245c8d with its own checks, ``layout`` the flow at 8872a2f, whose layout the
release run built again, and ``record`` the earlier whole sign-off run with ``--record`` on the
8872a2f build, whose figures the release run repeated to the last digit.

.. list-table::
   :header-rows: 1
   :widths: 28 18 30 24

   * - item
     - release 1.2
     - release 1.3
     - target
   * - starting utilization in the 370.95 x 185.49 um outline
     - 56.7%
     - 54.5% (``release``, floorplan check)
     - at most 56.0%
   * - standard-cell power, busy window, TT
     - 60.3 mW
     - 52.8 mW (``release``)
     - at most 54.3 mW
   * - idle ratio
     - 5.9%
     - 6.2%: 3.26 mW in the idle run against 52.8 mW (``release``)
     - at most 15%
   * - worst clock slew at any tree pin, SS, both modes
     - 145.0 ps (no limit)
     - 63.5 ps at a position macro's clock pin, no pin over 67 ps (``release``, clock tree report)
     - at most 67 ps, the plan's figure
   * - global-route overflow at the end of the grt stage
     - 203 tracks on 203 edges
     - 8 tracks on 8 edges (``layout``)
     - 0
   * - DRC windows checked
     - about 301 of 722 over five draws
     - 539 of 722 over 29 draws, no marker beyond the stock rules (``release``, ``record`` and seeds 2 to 7 and 9 to 30); the 183 never drawn listed by position in ``runs/drc_windows/coverage.txt``
     - all 722
   * - setup at SS, hold at SS/TT/FF, both modes
     - +14.8 ps, +7.5 ps
     - +23.3 ps setup (func SS), +12.2 ps hold (FF) (``release``)
     - at least 0

Area
----

The floorplan check divides the synthesized netlist's cell area, macros and sensor included, by the
frozen core of 66,478 um2. Release 1.2 gave 37,695 um2 (56.7%), so 468 um2 had to go. Two changes
took 1,447 um2 together.

The twelve 512-to-1 ready-bit selects of the return recheck (review row DR22) were the largest growth
since the first pass. Each bank looked up a ready bit for all four buses, and twelve of the results
fed no grant. The crossbar now registers, for each bank, the row of the bus that the bank will take
in the next cycle, and the bank makes one lookup from that register. Lane 0's two refill selects
are split over the even and odd ready bits. This took synthesis to 79,206 cells and 55.8% (run
record Area recovery). The recheck path into ``entry_stale`` has +76.1 ps at SS with the flow's
parasitics, against +20.1 ps in release 1.2.

Synthesis now also turns register enables into clock gates wherever 16 or more bits share an enable
(Power, below). The 6,976 gated bits lose their enable multiplexers, which takes synthesis to 71,660
cells and 35,735 um2 with the macros, a starting utilization of 54.5%.

Power
-----

The account of release 1.2 (run record Standard-cell and power account) gave the register clock
pins 21.9 mW of the 60.3 mW, setup repair buffers 13.6 mW, the clock network 11.5 mW and hold buffers
only 1.2 mW. The macros' clock arrival, the hold buffers' first suspect, was therefore not the first
cause. The registers sit below the twelve coarse gates, which are open in 91 to 100% of the busy
window, while the main register groups change their output on 0 to 13% of the clock edges.

Synthesis now gates the clocks of registers that share an enable, 16 bits or more to a gate, with
``scan_en`` on each inferred gate's test enable (the plan's Clock gating section). The scoreboard keeps
its multiplexers, because its enables lie on the head-advance loop. Enables that arrive late in the
cycle keep theirs too: the dispatch links' beat registers, whose enable includes the core's
``dsp_ready``, and the packer's warp buffers are the largest such groups. The routed ECO now ends with
a threshold recovery step, which moves SLVT and LVT cells up in threshold where the extracted slack at
both corners allows, keeping the worst setup slack at 10 ps or its routed value.

Trials, each measured by the sign-off's power check (``--only power``) on a routed layout of its own.
The builds of rows 1 to 4 were kept from release 1.2, so their constraints' copy was that of release
1.2 (Flow finding, below), which changes placement but not the measure.

.. list-table::
   :header-rows: 1
   :widths: 50 16 34

   * - layout
     - standard cells
     - note
   * - release 1.2
     - 60.30 mW
     - release run
   * - fine gates, scoreboard and retire stage left out (5,650 bits)
     - 56.79 mW
     - registers 20.40 mW against 23.69
   * - fine gates, scoreboard left out (8,064 bits)
     - 54.06 mW
     - registers 18.40 mW
   * - the same with the area recovery RTL (6,976 bits)
     - 54.07 mW
     - 
   * - the same with timing-driven placement's buffers not kept
     - 56.63 mW
     - more buffers from later repair; not taken
   * - area recovery, fine gates, pin gap and reserves, threshold recovery
     - 52.77 mW
     - 12,906 cells stepped up in threshold
   * - release 1.3 layout (``record``)
     - 52.78 mW
     - 

The gates on the retire stage save about 2.7 mW (rows 2 and 3), which is why review row DR23 keeps
them despite the port to gate paths from ``blend_ready``.

Clock slew
----------

Both modes' constraints set ``set_max_transition -clock_path 67``: the 60 ps that the sign-off allows
at a register or macro clock pin at TT, times the lowest ratio of SS to TT slew at a clock pin of the
release 1.2 layout, 1.13 (the plan's Clock-path transition). The macro clock buffers of each bank
hang on a small tree of their own below their gate, and ``sens_clk`` goes through four buffers on the
line from its pin (run record Clock-path slew and the macro clocks). The clock tree report now reads
every tree pin at SS, TT and FF in both modes and fails where one is over. It failed on the release
1.2 layout with 150 pins over at SS, worst 145.0 ps.

On the integrated design the tree first missed at up to 43 pins. Three changes brought it within the
limit: the tree builder aims at three quarters of the limit (load ratio 0.45), the post-tree sizing
works to 80% of the limit in the placement estimate and splits a driver's loads over 90%, and a macro
branch step counts only within 90%. Long tree nets came out up to a quarter slower routed than the
estimate. Those trials ran on kept build folders with an old copy of the constraints (Flow finding),
and the clean build met the limit where they had missed at 1 to 8 pins. A leaf buffer repeater and a
shorter distance between tree buffers were tried and left out: each added insertion delay, which the
port budgets and the reset bound paid for (-60 ps and -28 ps of setup in the flow). On the layout the
report reads 63.5 ps at SS at worst, at a position macro's clock pin, 55.1 ps at TT and 51.2 ps
at FF, with no pin over the limit (``release``). The worst register clock pin is 56.2 ps at SS and 43.4
ps at TT, against the sign-off's 60 ps there (its own reading: 42.4 ps).

The macros of banks 0 and 3 still come 30 to 60 ps after the write queue registers behind their fine
gates: the macro branch steps that would lead them broke the slew limit in the estimate. The hold
buffers on macro input paths therefore rose from 1,113 to 1,617 (Cell account), against the 101 that
a layout without the slew margin reached (run record Clock-path slew and the macro clocks), and that
trade is the next work on the tree. The plan's Measured trees gives every gate group.


Global route
------------

Two changes cut the release layout's overflow (run record Global route overflow): the core link pins
above the sensor leave out the keep-out's span, and M4 and M6 keep one track of a routing cell for
the detailed router instead of 15%. On the release 1.2 netlist that took the grt stage from 203
tracks to 13. The integrated design adds 465 clock gates and their trees and more hold buffers
(7,521 at the tree, 3,870 at global route, 1,998 in the routed ECO, against 4,933, 2,448 and 2,818).
Its grt stage ends at 8 tracks on 8 edges, each over by one track, at the band's edges next to the
channel mouths and the sensor (``layout``)::

    [INFO GRT-9010] 8 gcell edges exceed the adjusted capacity by 8 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (116.3, 144.8) (118.6, 147.1) um: 120% of what detailed routing can fill; 4.3% of the die is above 100%.
    [INFO GRT-0752] Incremental routing of 0 nets left an overflow of 153. Rerouting them with the nets around the congestion, in up to 3 passes.
    [INFO GRT-9010] 41 gcell edges exceed the adjusted capacity by 41 tracks; all have free tracks.
    [INFO GRT-0752] Incremental routing of 0 nets left an overflow of 3660. Rerouting them with the nets around the congestion, in up to 50 passes.
    [INFO GRT-9010] 8 gcell edges exceed the adjusted capacity by 8 tracks; all have free tracks.

.. figure:: global_route_8872a2f.png

   The grt layout of 8872a2f (``make grt-picture``): heat map of a fresh route and the 8 overflow
   edges of the stage's last congestion report. The release 1.2 picture is in Global route overflow.

The figure moves by tens of tracks with small changes of the tree: the clean build of 52a2c43, whose
macro branch steps had to stay within 80% of the limit, put about 3,600 more hold buffers at two
banks' channel mouths and ended at 71 tracks. The target of 0 is missed and stands in the pending
list. Attempts so far: the pin gap over the sensor and the M4 and M6 reserves (kept); density screens
around the keep-out and in front of the channel mouths, a lower placement density, other reserves on
M3, M5 and M7, and more rounds of the first route (not kept; run record Global route overflow); and
the macro clocking that cut the hold buffers on macro inputs (kept). Every remaining edge is over by
one track, and the first route before the stage's repair ends at 8 as well.

Two more attempts followed on the 8872a2f netlist (run record Global route overflow, sections on
followpin via stacks and scan links). Six of the eight edges lay in or beside routing cells of M5
strap columns, where the grid's via stacks from the followpins close M3 and M4 tracks. With the VSS
straps half a pitch from the VDD straps and the stacks on every other strap of each net, M3 and M4
gained 1.0% of tracks and the stage ended at 3 tracks. The same grid with the stacks on every third
strap ended at 43, and the layout with 3 tracks missed setup by 1.6 ps in the flow's final report.
Scan chains ordered by clock net left the overflow at 8. Neither change was taken.

Cell account
------------

``make cell-account`` and ``make power-account`` on the release 1.2 layout (run record
Standard-cell and power account) and on the release 1.3 layout (``layout`` build, with the power
folder of ``record``):

.. list-table:: Cells added to the synthesized netlist
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - kind
     - release 1.2 cells
     - um2
     - release 1.3 cells
     - um2
   * - synthesized netlist
     - 83,503
     - 12,294.2
     - 71,619
     - 10,847.7
   * - port buffers
     - 4,944
     - 377.6
     - 4,947
     - 370.7
   * - clock tree
     - 701
     - 168.3
     - 1,248
     - 266.0
   * - hold buffers
     - 10,177
     - 849.3
     - 13,364
     - 1,104.1
   * - setup repair
     - 17,663
     - 1,287.3
     - 15,163
     - 1,110.6
   * - slew and load repair
     - 188
     - 16.9
     - 195
     - 18.3
   * - other, and synthesized cells removed
     - -825
     - 
     - -858
     - 
   * - placed cells (tap cells apart)
     - 116,351
     - 16,254
     - 105,678
     - 15,011

The release 1.3 hold buffers came at the tree (7,496), at global route (3,870) and in the routed
ECO (1,998). By the endpoint they serve, 6,010 sit on scan paths (4,328 in release 1.2), where
registers behind different fine gates meet, and 1,617 on macro inputs (1,113).

.. list-table:: Standard-cell power in the busy window at TT (mW)
   :header-rows: 1
   :widths: 46 18 18

   * - kind
     - release 1.2
     - release 1.3
   * - clock tree and clock gates
     - 11.460
     - 11.752
   * - register clock pins
     - 21.941
     - 16.372
   * - registers, data
     - 1.745
     - 2.525
   * - hold buffers
     - 1.216
     - 1.708
   * - setup repair buffers
     - 13.546
     - 11.464
   * - port buffers
     - 2.073
     - 1.772
   * - slew and load repair
     - 0.183
     - 0.187
   * - datapath
     - 7.951
     - 6.926
   * - leakage at TT
     - 0.181
     - 0.075
   * - standard cells
     - 60.296
     - 52.781

.. code-block:: text

   unit         tree  reg clk  reg data   hold   setup  ports  datapath  leakage   total   (release 1.3, mW)
   u_rob       7.917    9.447     2.228  1.460   9.041  1.469     6.259    0.063  38.030
   u_packer    1.381    3.315     0.050  0.101   0.654  0.000     0.250    0.002   5.753
   g_dsp       1.199    2.209     0.031  0.024   1.611  0.241     0.127    0.005   5.487
   u_dispatch  0.644    0.642     0.137  0.040   0.139  0.002     0.235    0.001   1.842
   u_ras_in    0.231    0.488     0.078  0.081   0.001  0.058     0.033    0.002   0.971
   u_csr       0.164    0.243     0.000  0.001   0.000  0.000     0.003    0.000   0.411

The register clock pins fell by 5.6 mW, almost all in ``u_rob``, whose banks, return links, crossbar
buses and retire queue now sit behind fine gates. The largest groups still clocked in every cycle are
the packer's warp buffers (2.8 mW), the return links' beat registers (2.7 mW), the scoreboard's ready
bits (2.5 mW) and the dispatch links' beat registers (2.2 mW); the first, second and fourth change on
1 to 4% of the edges but have enables that synthesis found too late for a gate, and the ready bits
have no enable in the RTL. These are the next causes to take on.

Flow finding
------------

The flow reads the constraints through a copy that it makes with the synthesized netlist, and the
make rules keep that copy so that a rerun with the same netlist keeps the layout. A kept build folder
therefore went on with the constraints of its first synthesis. Trial layouts on builds kept from
release 1.2 were placed without the clock-path limit, and the first clean build of the integrated
design differed from them (overflow 71 against 6 to 13, and no clock pin over the limit against 1 to
8). The floorplan rule now renews the copy when ``constraints/flow.sdc`` changes (22e0c9d). Every
figure of this record's targets table is from the clean build.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` ran from a clean clone of 1245c8d beside the locked limits
and bench, with an empty build folder. It took 195 min 6 s: 7 min 31 s of synthesis, layout and
views, 126 min 21 s of sign-off at ``-j 8`` (slower than the record run below, because DRC draws ran
beside it), and 61 min 15 s of own checks. The sign-off's lines, with their notes, are in
``runs/excerpts/release_1.3_signoff.txt``, and it ended as follows:

.. code-block:: text

    PASS  gatesim      24 of 24 items passed, 1674 s
    PASS  routing      6 of 6 items passed, 1962 s
    PASS  ir           3 of 3 items passed, 2050 s
    PASS  drc          3 of 3 items passed, 2428 s
    PASS  mutants      2 of 2 items passed, 2491 s
    PASS  exceptions   3 of 3 items passed, 7571 s
    PASS  clocks       13 of 13 items passed, 7572 s
    PASS  constrained  19 of 19 items passed, 7573 s
    PASS  sdc          22 of 22 items passed, 7579 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS iwan_wpd: 30 passed; not applicable: frozen, antenna, levels, faults

The record check compared the run's figures with ``runs/signoff.csv`` from the record run and found
them equal. Every own check of ``make signoff`` passed on the same build, with the figures given
below for the record run's build: idle ratio 6.2% (3.26 mW against 52.78 mW), SLVT 4.31%, starting
utilization 54.5%, ``VDDTS`` drop 0.086%, worst clock-path slew 63.5 ps at SS with no pin over 67 ps,
the ``aclk`` offset check and 6 of 6 view checks.

Sign-off
--------

The whole sign-off run with ``--record`` on the 8872a2f build (``signoff run ... -j 8 --record``)
took 106 min 37 s and ended in SIGNOFF PASS; the record check had nothing to judge while recording,
and its figures now stand in ``runs/signoff.csv``:

.. code-block:: text

    PASS  bench        17 of 17 items passed, 303 s
    PASS  slack        36 of 36 items passed, 524 s
    PASS  power        5 of 5 items passed, 993 s
    PASS  ir           3 of 3 items passed, 1302 s
    PASS  drc          3 of 3 items passed, 1708 s
    PASS  mutants      2 of 2 items passed, 1752 s
    PASS  clocks       13 of 13 items passed, 6376 s
    PASS  sdc          22 of 22 items passed, 6382 s
    SIGNOFF PASS iwan_wpd: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3 layout
   * - setup, func SS / TT / FF
     - +14.8 / +138.6 / +201.4 ps
     - +23.3 / +143.2 / +198.4 ps
   * - hold, func SS / TT / FF
     - +28.7 / +18.4 / +7.5 ps
     - +29.0 / +20.0 / +12.2 ps
   * - setup and hold, shift
     - +3,304 ps at SS, +7.5 ps at FF
     - +3,261 ps at SS, +12.2 ps at FF
   * - static drop ``VDD`` / ``VSS`` / ``VDDTS``
     - 1.61% / 1.76% / 0.090%
     - 1.60% / 1.61% / 0.090%
   * - power over the busy window, TT (macros an estimate)
     - 283.5 mW, 60.3 mW standard cells
     - 276.1 mW, 52.8 mW standard cells
   * - port-register skew at SS, ``clk`` / ``aclk``
     - 19.7 / 2.9 ps (limits 47.6 / 95.2)
     - 32.8 / 3.9 ps
   * - register clock-pin slew, TT
     - 35.6 ps (limit 60)
     - 42.4 ps
   * - mutants, default draw
     - 27 of 30 and 19 of 20
     - 27 of 30 and 19 of 20
   * - coverage, lines and branches
     - 99.70% and 99.49%
     - 99.71% and 99.51%
   * - cells, synthesized and placed
     - 83,503 and 116,351
     - 71,619 and 105,678

The worst setup path at SS runs from ``core4_ret_valid`` into the enable of a return link's beat
register (+23.3 ps); the reset's bound from ``rst_n`` has +27.1 ps. The worst hold at SS and FF lies
inside the scoreboard, ``open_slot[2]`` into the scan input of ``older[3][4]`` (+12.2 ps at FF). The
port-register skew rose because the retire stage's output registers, now behind fine gates, arrive
33 ps after the mean clock arrival (limit 47.6 ps).

The project's own checks ran on the same build: idle ratio 6.2% (idle run and the workload's idle
window), 20 of 20 gate traces closing within 1 cycle (limit 4), SLVT 4.31% of 105,678 cells,
floorplan 10 of 10 items with 54.5% starting utilization, ``VDDTS`` drop 0.086%, four-state reset on
RTL and netlist (32 control outputs known), scan shift through all 16 chains, sensor views, the clock
tree report (no pin over 67 ps), the ``aclk`` offset check (worst +12.5 ps hold at FF, +18.6 ps setup
at SS with ``aclk`` 10 ps off) with equivalence of the routed netlist, and 6 of 6 view checks.

DRC windows
-----------

The deck checks 145 of the die's 722 windows in each run, and the draw favours windows with more
signal wiring, so later draws add fewer new ones. ``scripts/drc_windows.py`` records the windows of
each run from its clips (``runs/drc_windows``, one file a draw) and counts their union. The draws
ran with ``signoff run signoff/iwan_wpd.toml --only drc --seed N``, each with its own ``--out``, on
the 8872a2f GDS, which has the release run's geometry. The release run drew the default windows
again and found the same 198,103 stock markers:

.. code-block:: text

    seed  status  markers  stock markers  windows  new  covered
       2  pass          0         201303      145  145      145
       3  pass          0         202502      145   85      230
       4  pass          0         197335      145   54      284
       5  pass          0         202593      145   36      320
       6  pass          0         197494      145   30      350
       7  pass          0         199538      145   17      367
       9  pass          0         199270      145   18      385
      10  pass          0         205455      145    8      393
      11  pass          0         198223      145   13      406
      12  pass          0         200252      145    9      415
      13  pass          0         197087      145   10      425
      14  pass          0         198792      145    7      432
      15  pass          0         198887      145   10      442
      16  pass          0         202172      145    4      446
      17  pass          0         196540      145   11      457
      18  pass          0         198140      145    8      465
      19  pass          0         195677      145    7      472
      20  pass          0         201637      145    4      476
      21  pass          0         200198      145    5      481
      22  pass          0         198599      145    9      490
      23  pass          0         201325      145    5      495
      24  pass          0         200573      145    9      504
      25  pass          0         201659      145   10      514
      26  pass          0         197420      145    4      518
      27  pass          0         199488      145    7      525
      28  pass          0         202001      145    2      527
      29  pass          0         197249      145    4      531
      30  pass          0         200199      145    3      534
    default  pass          0         198103      145    5      539
    539 of 722 windows checked at least once (38 x 19 windows of 9.762 x 9.763 um)

Every draw passed with no marker beyond the 13 rules that stock blocks break. Seed 8 was stopped
unfinished in an earlier session and is not counted. After 29 draws, 539 of the 722 windows
have been checked at least once, and 183 have never been drawn. Of these, 148 lie in the four
window rows at each of the die's south and north edges (y below 39 um or above 146 um), over the
macro rows, which carry little signal wiring besides the retire bus on M6, and 35 lie in the centre
band. Each draw takes only about one window of each macro window row, and the last ten draws added
2 to 10 new windows each. ``runs/drc_windows/coverage.txt``, which the count command generated,
lists every window never drawn by number and position, with the seeds tried.

CI
--

``.ci/run`` from a fresh clone at a24f63b, after the release records, with an empty ``HOME``, passed
its six steps in 13 min 31 s (149 tests, function, flow, early, floorplan and equivalence).

Not met and not run
-------------------

Two targets stay open in ``signoff/pending``. The global route ends with 8 tracks of overflow (best
trial 3, with a setup miss), and 183 of the 722 DRC windows have not been drawn in 29 draws. Not
run: DRC draws at seeds other than those counted here, the drop, DRC and full sign-off of the grid
and scan-order trials, and the mutants check at seeds other than the default.
