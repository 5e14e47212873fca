Standard-cell and power account
===============================

Synthesis gives 83,503 standard cells and the release 1.2 layout places 116,351. This record
splits that growth by kind and splits the busy-window power at TT by kind and by unit. It then ranks
the avoidable shares by the milliwatts that a fix at their cause would save. The release 1.3 target
is at most 54.3 mW of standard-cell power, down from 60.3 mW, with the idle ratio still at most 15%.

Two scripts make the tables, and each reads any build. ``scripts/cell_account.py`` compares the
synthesized netlist with a layout's DEF and names each added cell's kind by the name that the
flow gives it. It also reports the first stage database that holds the cell and the flow logs'
own counts. ``scripts/power_account.py`` reads a sign-off power folder (``instances.tsv`` and
``clocks.log``), the sign-off's activity script and the layout's netlist. It gives the power by
kind and by top-level unit. A cell that carries no hierarchy in its name takes the unit of the
cells on the nets it serves. Both scripts stop with an error on a missing input, an unparsed line,
a DEF whose component count disagrees, or a netlist that lacks instances of the power table.
Their tests in ``tests/test_account.py`` show each of these failures on a small case.

A register's clock pin is split from the rest of its power with the sign-off's own numbers. For
each register cell, the energy per clock transition is the median of internal power over clock
rate among registers whose data pins and output did not move in the window. There were 3,205
such SDFHx1 RVT registers, and their energy spread was 0.604 to 0.605 fJ.

Cell account, release 1.2
-------------------------

From ``make cell-account`` on the release 1.2 layout (``build/flow``, stage ``6_final``):

.. list-table::
   :header-rows: 1
   :widths: 34 12 14 14 26

   * - kind
     - cells
     - area (um2)
     - share of growth
     - first held by
   * - synthesized netlist
     - 83,503
     - 12,294.2
     -
     -
   * - synthesized, removed by repair
     - -825
     - -94.2
     -
     -
   * - synthesized, kept (resized, swapped)
     - 82,678
     - 13,554.5
     -
     -
   * - port buffers
     - 4,944
     - 377.6
     - 15.1%
     - placement
   * - clock tree
     - 701
     - 168.3
     - 2.1%
     - clock tree
   * - hold buffers
     - 10,177
     - 849.3
     - 31.0%
     - 4,911 clock tree, 2,448 global route, 2,818 routed ECO
   * - setup repair
     - 17,663
     - 1,287.3
     - 53.8%
     - 86 floorplan, 13,845 placement, 2,127 clock tree, 1,605 global route
   * - slew and load repair
     - 188
     - 16.9
     - 0.6%
     - 145 placement, 43 later
   * - other
     - 0
     - 0
     -
     -
   * - placed cells
     - 116,351
     - 16,254.0
     -
     -
   * - tap and end cells (not counted as placed)
     - 4,054
     - 118.2
     -
     - floorplan

The placed area matches the sign-off's ``cell_area_um2`` of 16,253.97. Of the kept synthesized
cells, 39,730 are as synthesized, 21,279 changed function (17,904 of them are the scan swap), 18,458
were swapped in threshold and 3,211 resized. The logs agree with each class. The tap cell log
gives 1,602 endcaps and 2,452 taps. The clock tree builder made 649 buffers, and ``cts_post.tcl``
added 40 macro clock buffers, 11 aclk delay buffers and one sensor clock buffer, 701 in all. The
three hold repairs inserted 10,199 buffers and 10,177 remain. The setup repairs logged 4,924
inserted buffers, at the floorplan, clock tree and global route. The 13,845 others first appear
in ``3_place``, from the timing-driven global placement, whose log gives no count, only its area:

.. code-block:: text

   [INFO GPL-0107] Timing-driven: repair_design delta area: 1365.782 um^2 (+9.77%)
   [INFO GPL-0100] Timing-driven iteration at 167, virtual: false.
   [INFO GPL-1013] Total timing-driven delta area: 1051.12 (+7.52%)

Power account, release 1.2
--------------------------

From ``make power-account`` on the release 1.2 sign-off run folder
(``/var/cache/iwan-wpd/rel12_build/signoff/iwan_wpd``, busy window of ``test=workload`` at TT). The
account sums to 60.30 mW, which is the sign-off's ``power_mw`` less ``macro_power_mw``. Its clock
row equals the sign-off's 11.46 mW clock figure, and the two register rows with their leakage
equal the sign-off's 23.69 mW sequential figure. Note that the 5.54 mW leakage figure of the
sign-off includes the macros. Standard cells leak only 0.18 mW at TT.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15

   * - kind
     - mW
     - share
   * - clock tree and clock gates
     - 11.460
     - 19.0%
   * - register clock pins
     - 21.941
     - 36.4%
   * - registers, data
     - 1.745
     - 2.9%
   * - hold buffers
     - 1.216
     - 2.0%
   * - setup repair buffers
     - 13.546
     - 22.5%
   * - port buffers
     - 2.073
     - 3.4%
   * - slew and load repair
     - 0.183
     - 0.3%
   * - datapath (synthesized logic)
     - 7.951
     - 13.2%
   * - leakage at TT
     - 0.181
     - 0.3%
   * - standard cells
     - 60.296
     - 100%

By unit, in mW (tree: clock tree and gates, reg clk: register clock pins, reg data: registers
less their clock pins):

.. code-block:: text

   unit         tree  reg clk  reg data   hold   setup  ports  datapath  leakage   total
   u_rob       8.031   14.974     1.393  1.050  11.302  1.779     7.153    0.150  45.993
   u_packer    1.381    3.316     0.051  0.051   0.570  0.000     0.316    0.006   5.691
   g_dsp       1.131    2.210     0.031  0.011   1.527  0.245     0.170    0.017   5.363
   u_dispatch  0.310    0.641     0.196  0.015   0.144  0.002     0.248    0.002   1.559
   u_ras_in    0.243    0.488     0.073  0.088   0.000  0.044     0.038    0.004   0.978
   u_csr       0.163    0.285     0.001  0.001   0.001  0.000     0.003    0.001   0.456
   clock gates and others                                                         0.256

The slew and load repair column (0.183 mW) is left out of this excerpt.

Causes, ranked by the power a fix would save
--------------------------------------------

**Registers clocked every cycle without need, about 15 mW.** Every one of the 17,904 registers sits
below one of the twelve clock gates of the RTL, but these gates stay open through the busy window.
Seven of them are enabled 100% of the time and the four bank gates 91%. The registers' clock pins
take 21.9 mW, while their outputs change on only a small share of the clock edges. In all, 4,832
registers never change in the window and burn 6.05 mW at their clock pins alone.

.. code-block:: text

   group                                    regs  clock  data     mW
   u_packer.buffer_quad[]                   2304  1.000  0.013  2.808
   u_rob.g_ret[].u_ret_link.beat[]          2176  1.000  0.036  2.694
   u_rob.u_scoreboard.ready[]               2048  1.000  0.001  2.551
   u_rob.g_bank[].u_bank.entry_color[][]    2048  0.913  0.050  2.352
   g_dsp[].u_disp_link.out_beat[]           1808  1.000  0.013  2.199
   u_rob.u_ret_xbar.bus_color[]             1024  1.000  0.084  1.289
   u_rob.u_retire.queue_quad1[][]            864  1.000  0.000  1.097
   u_rob.u_retire.queue_quad0[][]            864  1.000  0.000  1.097

Here "clock" and "data" are the clock-pin and output toggle rates as shares of the clock's rate.
Most of these registers already have an enable in the RTL (for example, the slot writes of
``packer.sv`` and the queue writes of ``retire.sv``). Synthesis builds each enable as a multiplexer
because its script bars ``ICG*`` and does not turn clock gating on. The fix lies in the synthesis
script in ``tools/``. You turn on clock gating of register enables with ``ICGx1_ASAP7_75t_R`` as the
gate and a minimum of 8 bits for each gate. You also lift the bar on that one cell, because a
barred cell is an error as a clock gate. Each inferred gate needs ``scan_en`` on its SE pin, so
that the scan chains still shift. That connection belongs to the scan scripts of the flow. The
scoreboard's ready bits are written every cycle without an enable
(``ready <= (ready | set_entry) & ~clear_entry`` in ``scoreboard.sv``). Give them a write enable per
group of entries so that they can be gated too.

The saving depends on how often each enable is on. If an enable is on for 4 to 10 times as many
cycles as the output changes, the clock pins save 19.2 to 15.4 mW. The gates cost about 0.8 mW at
one gate for each 32 bits (about 560 gates) and about 3 mW at one for each 8 bits, if a gate's clock
pin takes about the energy of a register's. The leaf clock buffers under closed gates (8.6 mW in all) save a further share,
and the enable multiplexers leave the datapath. The idle ratio stays well inside its limit: the idle
run takes 3.57 mW, so the busy window may fall to 23.8 mW before the ratio reaches 15%.

**Setup repair buffers from the timing-driven global placement, about 8 mW.** The 13,931
``rebuffer`` cells that ``3_place`` already holds draw 10.80 mW in the busy window, and those of the
later repairs draw 2.79 mW. The global placement in ``flow/place_post.tcl`` runs ``-timing_driven``,
and its repair is kept (``virtual: false``). That repair buffers nets of a placement that is still
spread at an overflow of 0.15 to 0.19, under ideal clocks. The fix lies in that
``global_placement`` call. Add ``-keep_resize_below_overflow 0``, so that the timing-driven repair
only steers the placement and setup buffering is left to the repair after the clock tree. That
repair saw real clocks in release 1.2 and inserted 3,086 buffers. If it has to insert about as many
again, the saving is about 8 mW and about 1,000 um2 of cells.

**Datapath, 7.95 mW.** This is synthesized logic. Part of it is the enable multiplexers, which the
clock gating above removes. The rest was not split further.

**Port buffers, 2.07 mW.** There are 4,944 port buffers. The flow's placement step inserts them as
``BUFx3_ASAP7_75t_SL``, and 831 are still SLVT. The port budgets need them, and they are marked
don't-touch. An RVT buffer cell in the port buffering arguments would save at most about 0.1 mW
by the measured threshold ratios below.

**Hold buffers, 1.22 mW, although they are 31% of the growth.** Hold buffers are not a first cause
of the power. Traced to the endpoint that each chain serves, they are:

.. code-block:: text

   macro inputs                1113 cells    0.633 mW
   scan paths                  4328 cells    0.263 mW
   register data pins          3913 cells    0.234 mW
   logic                        473 cells    0.087 mW
   CSR and AXI registers        350 cells    0.000 mW

``cts_post.tcl`` hangs the macros 90 ps ahead of their registers, the lead with the fewest
estimated hold buffers (526 estimated, against 6,349 at no lead). The routed arrival of the macro
clock pins was not measured here. A better macro clock arrival can save at most the 0.63 mW of the
macro inputs. The scan path buffers cost 360 um2 but only 0.26 mW, because the scan inputs move only
with their source register. Both fixes lie in ``flow/`` (``cts_post.tcl`` and ``scan_stitch.tcl``).

**The repair at global route, about 0.5 mW.** The repair in ``5_1_grt.log`` made 5,524 threshold swaps
and 13,094 resizes, as its log says:

.. code-block:: text

   [INFO RSZ-0051] Resized 13094 instances: 5155 up, 0 up match, 2415 down, 5524 VT
   [INFO RSZ-9969] Before detailed routing all cells are sized together, for slack and area, whichever ends fail: most of these are on paths that met.

The cells that it changed draw 6.6 mW at the end. The threshold part is worth about 0.1 mW at the
measured ratios. The upsizing adds roughly another 0.4 mW. A repair that changes only the cells of
failing paths is the fix, in the global route step's repair setting.

**Threshold voltage and leakage, 0.2 to 0.3 mW.** SLVT cells (13,457) draw 7.55 mW, of which 0.156 mW
is leakage, and LVT cells (14,107) draw 5.61 mW. The clock pin energy is 0.605 fJ on SDFHx1 RVT,
0.630 on LVT and 0.728 on SLVT. Only internal power and leakage change with the threshold, while
the switching power of the wires stays the same. For the cells of the prototype below, internal
power is 1.4 mW and switching power 7.0 mW.

Prototype: threshold recovery on the routed layout
--------------------------------------------------

``scripts/vt_recovery.tcl`` (``make vt-recovery``) reads ``6_final.odb`` and extracts the routed
parasitics as the hold ECO does. It then steps cells up in threshold in rounds, from 120 ps of slack
down to 35 ps. A candidate's slack is the worst over its own pins and over the drivers of the nets
that it loads, because a swapped input changes its driver's load. After each round the cells on
paths below the floor are swapped back. The floor is the routed worst slack or 5 ps, whichever is
lower. Clock cells are left alone, and the database refuses the don't-touch port buffers. The
result is written to ``build/recovery`` and leaves the build's own layout as it was.

.. code-block:: text

   Recovery: routed setup slack 6.7 ps, hold slack 9.6 ps, setup floor 5.0 ps
   Recovery: SL>R 3090 cells
   Recovery: L>R 9202 cells
   Recovery: SL>L 4056 cells
   worst slack max 6.6
   worst slack min 9.6

After the swaps, the layout has 6,311 SLVT cells (13,457 before), 8,961 LVT cells (14,107 before)
and 101,079 RVT cells. The cell count and area are unchanged, because the three thresholds share
their footprints.

At the measured threshold ratios, the swapped cells' release 1.2 power predicts a saving of about
0.23 mW: 0.10 mW from SLVT to RVT, 0.03 mW from LVT to RVT and 0.10 mW from SLVT to LVT. Most of
these cells' power is switching power, which no threshold changes.

The sign-off power check ran once on this layout (``--only power -D results=build/recovery``,
output in ``build/so_power``, about 16 minutes). It passed with the same bench run and window:

.. code-block:: text

   figures: power_mw=282.93

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure (mW)
     - release 1.2 layout
     - after recovery
     - change
   * - standard cells (``power_mw`` less ``macro_power_mw``)
     - 60.296
     - 59.755
     - -0.541
   * - combinational group
     - 25.142
     - 24.603
     - -0.539
   * - sequential group
     - 23.694
     - 23.692
     - -0.002
   * - clock group
     - 11.460
     - 11.460
     - 0
   * - leakage, with the macros
     - 5.537
     - 5.453
     - -0.084
   * - setup repair buffers (account)
     - 13.546
     - 13.223
     - -0.323
   * - datapath (account)
     - 7.951
     - 7.824
     - -0.127
   * - standard-cell leakage at TT (account)
     - 0.181
     - 0.097
     - -0.084

The sign-off's slack and electrical checks also passed on this layout (``build/so_slack``, 745 s).
The worst slacks equal those of release 1.2:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 743 s
   PASS  slack        36 of 36 items passed, 745 s
   figures: period_ns=0.952 setup_slack_ns=0.014802 hold_slack_ns=0.007546

The measured saving of 0.54 mW is about twice the prediction, because the RVT cells' smaller input
pins also lower the switching power of the nets that they load. That is 9% of the 6.0 mW that the
release must find. The macro power and the idle ratio's idle run were not measured again on this
layout.

To wire it into the flow, run it as a stage between the routed ECO and the final report, on
``5_route.odb`` with its SDC. It would then write the database that the final stage reads, with a
content stamp of its own like the other stages in ``mk/flow.mk``. After that stage the fill cells,
the GDS and the netlist are written again.

Commands for the tables
-----------------------

Run both accounts on a build and a sign-off run folder whose power check ran on that build's
layout:

.. code-block:: shell

   make cell-account BUILD=build
   make power-account BUILD=build POWER_SIGNOFF=build/signoff/iwan_wpd

Each command writes its table and a JSON copy to ``build/account``. For the release 1.3 run, point
``POWER_SIGNOFF`` at that run's folder.

Not done
--------

The fixes of the first five causes lie in the synthesis script, the RTL and ``flow/``. None of
them was run, so their savings above are estimates from the account. The enable duty of the
gated registers is inferred from their output toggles and was not simulated. The routed arrival of
the macro clock pins was not measured. The prototype's GDS was not written again
(``build/recovery/6_final.gds`` links to the release 1.2 GDS), and only the sign-off's power, slack
and electrical checks ran on its layout.
