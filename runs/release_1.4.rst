Release 1.4 spare cells
=======================

Release 1.4 puts spare cells into the base layout, so that a functional change after tape-out can be
made in metal and vias alone. The RTL, function, ports, macros, outline, ``NUM_BANKS`` and bench are
those of release 1.3. The spares are inserted by the flow after global placement, and the plan's
section Metal-only changes derives their count, mix and reach.

Release 1.4 is commit bb27f02. Its ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone beside
the locked limits and bench ended in SIGNOFF PASS (30 checks, the record check included), and every
own check passed on the same build, the spare check included (run ``release``, Release run below).
The clean clone laid out the layout of the flow at b3fa47d again: both final DEFs have the SHA-256
sum ca899d2e... and both spare-cell maps a6b9e2ed... (run ``layout``). Commits after bb27f02 change
documents and records only.

Targets
-------

Each release 1.3 figure is from its release run at 1245c8d. Each release 1.4 figure names its run:
``release`` is the release run at bb27f02 with its own checks, ``layout`` the flow at b3fa47d in a
build folder of its own, whose layout the release run built again.

.. list-table::
   :header-rows: 1
   :widths: 28 18 34 20

   * - item
     - release 1.3
     - release 1.4
     - target
   * - setup at SS, hold at SS/TT/FF, both modes
     - +23.3 ps, +12.2 ps
     - +12.5 ps setup (func SS), +5.7 ps hold (FF) (``release``); worst paths below
     - at least 0
   * - standard-cell power, busy window, TT
     - 52.8 mW
     - 53.4 mW, of which the spare cells 0.54 mW (``release``, power account)
     - at most 54.3 mW
   * - idle ratio
     - 6.2%
     - 7.2%: 3.85 mW in the idle run against 53.4 mW (``release``)
     - at most 15%
   * - worst clock-path slew at any tree pin, SS, both modes
     - 63.5 ps
     - 65.3 ps at a color macro's clock pin, no pin over 67 ps (``release``, clock tree report);
       50.3 ps at most at a spare flop's clock pin (``layout``)
     - at most 67 ps, spare flops' clock pins included
   * - starting utilization (synthesized netlist)
     - 54.5%
     - 54.5% (``release``, floorplan check); placed 61.1% with the spares (15,102 um2 of cells,
       ``release``)
     - at most 56.0%
   * - static drop VDD / VSS
     - 1.60% / 1.61%
     - 1.99% / 2.17% (``release``)
     - at most 3%, a limit of the specification
   * - global-route overflow at the end of the grt stage
     - 8 tracks
     - 4 tracks on 4 edges (``layout`` and ``release``)
     - at most 8; the row stays open unless 0
   * - DRC windows drawn on the release GDS
     - 539 of 722
     - 589 of 722 over 33 draws (``release`` and seeds 1 to 14, 17, 21 to 25, 45, 53, 69, 111, 130,
       142, 183, 190, 193, 201, 203 and 212), every draw passing with no marker beyond the stock
       rules; all 86 windows with spare cells drawn, the 133 windows never drawn listed by position in
       ``runs/drc_windows_1.4/coverage.txt``
     - every window with a spare cluster drawn at least once
   * - spare cells
     - none
     - 73 clusters, 1,522 cells, 175.3 um2, 106 flops, all in the final DEF and GDS as mapped
       (``release``, spare check)
     - the plan's count and mix

Spare cells
-----------

The flow places 73 clusters: 4 CSR clusters around the CSR registers, 64 core clusters (40 on a
staggered grid over the centre band, 4 in the row strips east of the macro rows, 11 at the centres of
control units and 9 more where a register was out of reach) and 5 AXI clusters at ``aclk`` registers
out of reach of the CSR clusters. The plan's Metal-only changes gives each kind's contents.

.. list-table:: Spare cells by master
   :header-rows: 1
   :widths: 40 15 15 30

   * - master
     - cells
     - area (um2)
     - use
   * - ``SDFHx1_ASAP7_75t_R``
     - 106
     - 38.6
     - 85 on ``clk``, 21 on ``aclk``
   * - ``NOR2x1_ASAP7_75t_R``
     - 252
     - 22.0
     - 106 reset gates and 146 others
   * - ``NAND2x1_ASAP7_75t_R``
     - 146
     - 12.8
     -
   * - ``AOI21x1``, ``OAI21x1``
     - 77 each
     - 18.0
     -
   * - ``AOI22x1``, ``OAI22x1``
     - 73 each
     - 21.3
     -
   * - ``AO22x1_ASAP7_75t_R``
     - 101
     - 13.3
     - multiplexers with an inverter on the select
   * - ``XOR2x1``, ``XNOR2x1``
     - 73 and 81
     - 26.9
     -
   * - ``INVx1_ASAP7_75t_R``
     - 146
     - 6.4
     -
   * - ``BUFx2_ASAP7_75t_R``
     - 73
     - 5.3
     -
   * - ``TIELOx1_ASAP7_75t_R``
     - 244
     - 10.7
     - up to 12 inputs each
   * - all
     - 1,522
     - 175.3
     - 1.7% of the 10,334 um2 of standard cells at synthesis

Every register has a cluster with a flop of its own clock within 21.5 um (mean 12.2 um), against the
plan's reach of 25 um (``release``, spare check). The spare check of ``make signoff`` found every
spare of the map in the final DEF, unmoved, unresized and tied as listed, and every spare flop on
its clock gate's tree and on its chain.

The spare flops' clock costs are in the plan's Spare flops (``layout``, ``make clock-report`` and
``make spare-clocks``). Their arrival lies 6.3 ps before that of their 20 nearest registers at SS on
average (-35.6 to +20.5 ps) and 2.8 ps before at FF (-22.3 to +5.7 ps). The ``u_cg_always`` tree
now spans the band, and its skew rose from 12.5 to 42.4 ps at SS. The worst slew at a spare flop's
clock pin is 50.3 ps at SS, and the worst tree pin of the layout 65.3 ps, at a color macro's clock
pin. The tree has 1,253 cells (277.8 um2), 5 more than in release 1.3. In the busy window at TT the power account of the release run puts 0.54 mW on the
spare cells: 0.40 mW in the tree buffers that drive them, 0.12 mW at their clock pins and the rest
in their leakage and scan links. The clock tree and gates draw 12.37 mW (11.75 mW in release 1.3)
and the register clock pins 16.49 mW (16.37 mW).

Room for a change
-----------------

``make spare-room`` reads the free tracks of the global route in the gcell of each cluster's centre
and its eight neighbours, at the end of the grt stage. The plan asks for 36 free track-gcells in each
direction. The table for all 73 clusters is ``runs/spare_room.rst`` (``layout``). Over the clusters
the horizontal room (M2 and M4) runs from 4 to 145, median 81, and the vertical room (M3 and M5) from
36 to 184, median 126. Fifteen clusters have less horizontal room than the plan asks for, and none
less vertical room:

.. list-table::
   :header-rows: 1
   :widths: 16 24 20 20

   * - cluster
     - centre (um)
     - horizontal
     - vertical
   * - c02
     - 105.5, 53.9
     - 12
     - 89
   * - c03
     - 151.3, 54.0
     - 12
     - 68
   * - c04
     - 197.3, 53.9
     - 16
     - 119
   * - c05
     - 243.2, 53.9
     - 15
     - 126
   * - c33
     - 59.7, 131.8
     - 23
     - 62
   * - c35
     - 151.2, 131.7
     - 12
     - 73
   * - c36
     - 197.2, 131.9
     - 14
     - 88
   * - c37
     - 243.1, 131.9
     - 25
     - 122
   * - c46
     - 90.2, 134.9
     - 20
     - 134
   * - c47
     - 171.5, 134.6
     - 7
     - 90
   * - c52
     - 171.9, 49.7
     - 4
     - 75
   * - c55
     - 222.1, 46.3
     - 8
     - 99
   * - c56
     - 221.9, 139.2
     - 21
     - 119
   * - c60
     - 129.8, 139.0
     - 30
     - 108
   * - c62
     - 130.4, 46.9
     - 29
     - 90

Every one lies within 15 um of the centre band's edges, on the grid's first and last rows and at
registers there, where the macro pin nets enter the band and horizontal tracks are the scarcest of
the die. A change there reaches its spares better through the vertical layers or from the next
cluster inward, one grid row (19.4 um) away.

Global route
------------

The spares alone took the grt stage from 8 to 11 tracks. Keeping them off the M5 strap columns, an
incremental placement and clusters kept away from the band's edges moved the figure between 7 and 12
without a trend. The grid change that had taken 8872a2f to 3 tracks, followpin stacks on every other
M5 strap with the VSS straps half a pitch from VDD, ended at 7 with the spares. Its first release run
failed the grid and LVS checks, because 52 short followpin pieces had lost their only stack, and
then the grid check alone, because the stacks' M3 and M4 landing patches were left behind. With both
mended the grt stage ends at 4 tracks (run record Global route overflow, Release 1.4: spare cells).
The stage's last lines (``layout``)::

    [INFO GRT-9010] 4 gcell edges exceed the adjusted capacity by 4 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (119.7, 142.5) (122.0, 144.8) um: 122% of what detailed routing can fill; 5.7% of the die is above 100%.
    [INFO GRT-0752] Incremental routing of 0 nets left an overflow of 104. Rerouting them with the nets around the congestion, in up to 3 passes.
    [INFO GRT-9010] 19 gcell edges exceed the adjusted capacity by 19 tracks; all have free tracks.
    [INFO GRT-0752] Incremental routing of 0 nets left an overflow of 4202. Rerouting them with the nets around the congestion, in up to 50 passes.
    [INFO GRT-9010] 4 gcell edges exceed the adjusted capacity by 4 tracks; all have free tracks.

The four edges lie within 0.4 um of an M5 strap column, at x = 136.8, 177.3, 196.1 and 209.8 um,
within 10 um of the centre band's edges. The target of 0 is not met, and the row stays in the
pending list with this figure.

Worst paths
-----------

The sign-off's slack check of the release run (``release``) read these worst paths, each the first
of its report:

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - check
     - slack
     - path
   * - setup, func, SS
     - +12.5 ps
     - ``rst_n`` to ``u_rst_sync_core.stage[0]``, under the reset's one-period bound (release 1.3:
       +23.3 ps, ``core4_ret_valid`` to a return link's beat)
   * - setup, func, TT and FF
     - +135.3 and +191.7 ps
     - ``core7_dsp_ready`` to ``u_dispatch.skid_full``
   * - hold, func, FF
     - +5.7 ps
     - ``ras_quad1[41]`` to ``u_ras_in.skid_quad1[41]`` (release 1.3: +12.2 ps inside the
       scoreboard)
   * - hold, func, SS and TT
     - +22.8 and +15.7 ps
     - ``scan_in[8]`` to ``u_ras_in.skid_quad0[46]``
   * - setup, shift, SS
     - +3,287 ps
     - ``axi_awvalid`` to ``axi_wready``

The reset input's bound and the port hold checks count from the mean clock arrival at the registers
(Iwan-WPD integration notes, Port budgets). No path through a spare cell is among the worst: the
spare flops' only timed paths are the scan links, and the reported one at FF, a hold check between two spare
flops of cluster w1 with +12.7 ps at FF, and every other spare input is tied.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` ran from a clean clone of bb27f02 beside the locked limits
and bench, with an empty build folder. It took 158 min 14 s: 8 min 1 s of synthesis, layout and views,
101 min of sign-off at ``-j 8`` with DRC draws and CI beside it, and 49 min of own checks. The
sign-off's lines, with their notes, are in ``runs/excerpts/release_1.4_signoff.txt``, and it ended
as follows:

.. code-block:: text

    PASS  mutants      2 of 2 items passed, 2125 s
    PASS  exceptions   3 of 3 items passed, 6064 s
    PASS  clocks       13 of 13 items passed, 6068 s
    PASS  constrained  19 of 19 items passed, 6068 s
    PASS  sdc          22 of 22 items passed, 6072 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS iwan_wpd: 30 passed; not applicable: frozen, antenna, levels, faults

The record check compared the run's figures with ``runs/signoff.csv``, whose placement figures were
renewed on the layout before the run (``signoff run --record --only placement``, cell area 15,102
um2) and whose other figures are release 1.3's. Every figure lay within 2%, the slacks within 2% of
the period. Every own check of ``make signoff`` passed on the same build: idle ratio 7.2%
(3.85 mW against 53.36 mW), SLVT 5.37%, starting utilization 54.5%, ``VDDTS`` drop 0.086%, the
reset checks, the scan shift through all 16 chains, the sensor views, the clock tree report (worst
pin 65.3 ps at SS, none over 67 ps), the ``aclk`` offset check, the spare check and 6 of 6 view
checks.

A first release run at b3eea86 failed the grid and LVS checks, because the halved followpin stacks
had cut short rows off the grid (Global route), and was stopped. The grid was mended in c94f67c and
b3fa47d, and only the layout of b3fa47d went into this run.

Cells added by repair
---------------------

Repair adds many cells to the synthesized netlist, and this release does not take them on. In the
release 1.4 layout (``layout``, ``make cell-account``) there are 15,349 setup repair cells (1,124.3
um2, 15,163 in release 1.3) and 12,606 hold buffers (1,019.6 um2, 13,364 in release 1.3), against
70,493 synthesized cells kept. The hold buffers came at the tree (7,894) and at global route
(4,712); the routed ECO added none. In the busy window at TT the setup repair cells draw 11.59 mW and the hold buffers
1.52 mW (``release``, power account). By the endpoint they serve, 4,652 hold buffers sit on scan paths
between registers behind different fine gates (6,010 in release 1.3) and 1,272 on macro inputs
(1,617).

DRC windows
-----------

The release run drew the default windows. ``signoff run --only drc --seed N``, each with an output
folder of its own, drew seeds 1 to 14 and 21 to 25 on a build of the same layout (b3fa47d, the same
final DEF) beside the release run, and seeds 17, 45, 53, 69, 111, 130, 142, 183, 190, 193, 201, 203
and 212 later on the release run's own GDS. Every draw passed with no marker beyond the stock rules.
Together they checked 589 of the die's 722 windows and all 86 windows that hold spare cells
(``python3 scripts/drc_windows.py count ... --spares``, in ``runs/drc_windows_1.4/coverage.txt`` with
the 133 windows never drawn, 111 of them overlapping a macro).

The draw favours windows with more signal wires, and after the first 20 draws eight spare windows,
at the die's east and west edges and at the band's north edge, had not been drawn. A draw writes its
145 window clips within two minutes of its start, so seeds 15 to 20, 26 to 123, 126 and 127 were each
started on the release GDS and stopped once their clips were written, and the windows of those clips
were read. Those stopped runs checked nothing and count nowhere. Five of the seeds that drew the
missing windows were then run in full (about 24 min each at ``-j 3``):

.. list-table::
   :header-rows: 1
   :widths: 14 40 20 26

   * - window
     - lower left and upper right (um)
     - clusters
     - drawn by seed
   * - 74
     - (351.424, 9.763) (361.186, 19.525)
     - c42, in the row strip east of the south macro row
     - 69
   * - 75
     - (361.186, 9.763) (370.948, 19.525)
     - c42
     - 17
   * - 266
     - (0.000, 68.339) (9.762, 78.102)
     - a4, at the west edge of the band
     - 45
   * - 343
     - (9.762, 87.865) (19.524, 97.627)
     - c16, near the west edge of the band
     - 111
   * - 454
     - (351.424, 107.390) (361.186, 117.153)
     - c31, at the east end of the band
     - 17
   * - 563
     - (302.615, 136.678) (312.377, 146.441)
     - c57, at the north edge of the band
     - 111
   * - 606
     - (351.424, 146.441) (361.186, 156.204)
     - c40, in the row strip east of the north macro row
     - 69
   * - 607
     - (361.186, 146.441) (370.948, 156.204)
     - c40
     - 53

Each of the five full draws passed with no marker beyond the stock rules (184,030 to 189,117 stock
markers, the range of the earlier draws).

To widen the rest of the coverage, seeds 128 to 218 were screened the same way, recording every window
that each draws, and the eight that added the most windows not yet drawn, taken one after another
(seeds 130, 201, 193, 183, 190, 142, 203 and 212, adding 10, 9, 7, 7, 7, 6, 6 and 5), were run in
full at ``-j 2`` (40 to 42 min each, eight side by side). All passed with no marker beyond the stock
rules (182,527 to 189,754 stock markers). A first pass of that screening stopped when the disk
filled; its draws wrote no complete clips and were run again. The DRC row stays open in
``signoff/pending`` for the 133 windows that no draw has taken.

Not met and not run
-------------------

Two rows stay open in ``signoff/pending``. The global route ends with 4 tracks of overflow against
the target of 0, within the job's bound of 8. Every window that holds spare cells has been drawn,
but 133 of the die's 722 windows have not been drawn in 33 draws, and the DRC row stays open with
them listed (DRC windows).

Weaknesses found in this work, none of them a failed check:

- The reach of 25 um rests on the median setup slack of the control registers at SS. At their 10th
  percentile (35 to 37 ps in dispatch, the return links and retire at release 1.3) no new wire
  fits, so a fix on such a register needs a nearer cluster or a cycle more (the plan's Reach).
- Fifteen clusters at the centre band's edges have less horizontal room than the plan asks for
  (Room for a change).
- The spare flops are held by their placement status and by the spare check, not by a don't-touch
  mark, which the tree builder refuses and which would stop hold repair on their scan inputs. No
  repair step moved or resized one in this layout.
- The ``u_cg_always`` tree spans the band now, and its skew at SS rose from 12.5 to 42.4 ps. A spare
  flop's arrival lies up to 35.6 ps from that of its neighbours at SS.
- The reach is measured from a register to the mean position of a cluster's cells, not to the
  nearest spare of the kind that a change needs.
- Repair still adds 15,349 setup repair cells and 12,606 hold buffers (Cells added by repair).
- The grid change that cleared the overflow raised the static drop from 1.60% to 1.99% on ``VDD``
  and from 1.61% to 2.17% on ``VSS`` (``release``, limit 3%). The drop of the trial without it on
  the same netlist was not measured, so the shares of the halved stacks and of the moved ``VSS``
  straps are not known.

Not run: the drop, DRC and the rest of the sign-off on the grid and placement trials of Global route
(only grid, LVS and slack on the layout before its release run), DRC draws in full at seeds other
than those counted above (the screened seeds were stopped once their clips were written), and the
mutants check at seeds other than the default. A metal-only change on the spares was rehearsed
after the release on three clusters, with changes of no function of their own (run record Rehearsal
of a metal-only change): frozen, placement, grid, LVS, routing and a DRC draw over the change passed
on each layout, and the findings are listed there.
