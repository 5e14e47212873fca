Clock-path slew and the macro clocks
====================================

Release 1.2 set no limit on the slew of its clock paths. Its tree reached 145.0 ps at SS at the
inputs of the macro clock buffers, which hung on the root net of each bank gate, and 98.9 ps at the
sensor's ``CLK``. The macros' clock pins also arrived after their registers' by 12 to 32 ps on
average, so the write paths into the fakeram inputs took hold buffers. This record covers the limit,
the tree that meets it and the macro clocking, on the build folder of the ``clocks`` branch.

The limit
---------

Both modes' constraints now set ``set_max_transition -clock_path 67`` on every clock. The value is
the 60 ps that the sign-off allows at a register clock pin at TT, times the lowest ratio of SS to TT
slew at any register or macro clock pin of the release 1.2 layout (1.13, at a macro clock pin at the
end of its wide stub). The derivation and the table of ratios are in the plan's clock tree section.

The clock tree report (``make clock-report``) now reads the slew at every pin of every tree, at SS,
TT and FF in both modes, and fails when one is over the limit of the mode's constraints. Run on the
release 1.2 layout with the new constraints (reports of the ``clocks_release`` work folder), it
failed as it should::

    clock-path slew, mode func corner SS: worst 145.0 ps at macro_clock37512/A, 150 of 18658 pins over 67 ps
    clock-path slew, mode func corner TT: worst 123.7 ps at macro_clock37491/A, 41 of 18658 pins over 67 ps
    clock-path slew, mode func corner FF: worst 118.3 ps at macro_clock37491/A, 36 of 18658 pins over 67 ps
    RESULT MISS

Cause and fix
-------------

The flow hung each macro's buffer on the register tree at the tap whose slow-corner latency plus an
assumed 20 ps came closest to a lead ahead of the registers. The buffer stage with its 41.7 um stub
took about 100 ps rather than 20 ps, so the taps that won were the root nets of the bank gates. Eight
``BUFx12f`` inputs spread over the width of the band loaded each root net, which gave the 145 ps
slew, and the routed macros still came after their registers. The 923 hold buffers that the release
layout has on macro input paths sit almost all on ``wd_in`` of the bank macros.

The macro buffers of each gate now form a tree of their own below the gate: two branch buffers, each
driving the four macro buffers nearest to it. For each gate the flow times the branches on the
gate's output net and behind one strong buffer, with delay buffers after it, and keeps the one with
the fewest estimated hold buffers at the macro inputs, the branch slew within the limit and the
worst setup of the write and read paths no more than 5 ps below the best. Four gates took the
branches on the gate's net and ``g_cg_bank[0]`` took the strong buffer, and no delay buffer was kept:
every one only added hold buffers.

``sens_clk`` now goes through four ``BUFx12f`` buffers on the line from its port to the sensor. The
insertion had put them all next to the sensor, which left the port's driver with 80 um of wire and
143 ps at the first buffer (run 2 below), so they are placed on the line and held there.

After the macros are hung, every clock driver whose loads the placement estimate puts over 95% of
the limit at SS is sized up. Eight ``BUFx24`` drivers that stayed over the limit had their loads
split under two ``BUFx12f`` buffers. Routing those nets at twice the width instead (run 3) left the
dispersed leaf nets of ``u_cg_dsp`` at 93 ps, because the wire and the upsized leaf buffers' inputs,
not the driver, set their slew.

Runs
----

Each run is ``make final`` in the branch's build folder from the kept placement, followed by
``make clock-report`` and a count of the hold buffers in the stage databases (instances named by the
hold repair, and those on the input nets of the fakeram macros, found by walking back from each
input through hold buffers).

.. list-table::
   :header-rows: 1

   * - run
     - tree
     - worst slew SS / TT / FF (ps)
     - pins over 67 ps at SS
     - hold buffers, all / on macro inputs
     - flow's extracted setup / hold (ps)
   * - release 1.2
     - macros on bank root nets
     - 145.0 / 123.7 / 118.3
     - 150
     - 10,177 / 923
     - as recorded for release 1.2
   * - 1
     - macro trees with two-way branches, drivers sized to 90%
     - not measured
     - not measured
     - 10,267 / 1,615
     - +26.6 / +1.0
   * - 2
     - four-way branches, splits at 90%
     - 143.1 / 97.2 / 75.3 (``sens_clk``)
     - 4
     - 12,192 / 554
     - -10.0 / +8.6
   * - 3
     - as 2, wide routing in place of splits, ``sens_clk`` chain held in place
     - 93.1 / 85.1 / 84.4
     - 53
     - 11,038 / 793
     - +8.8 / +12.2
   * - 4
     - as 3, splits over the limit, sizing at 95%
     - 73.4 / 60.8 / 58.5
     - 17
     - 9,266 / 101
     - +12.7 / +12.0

The report could not run on run 1: the flow had given the new clock nets the names of their
buffers, and 75 tree nets came out of the parasitics unannotated, which the report refused
(``clock clk has 75 tree nets without parasitics``). The nets now have names of their own.

A fifth run sized the drivers to 90% of the limit, split at 95% (15 splits) and kept the branches
of ``g_cg_bank[3]`` behind a strong buffer, to clear the last pins over the limit. The flow's
extracted report gave -28.9 ps of setup at SS (TNS -6,569 ps), so that layout was dropped without a
clock tree report, and the branch keeps the settings of run 4.

In run 4 the hold repair inserted 4,040 hold buffers at the clock tree stage, 3,650 at global route
and 1,576 in the routed layout's repair (release 1.2: 4,933, 2,448 and 2,818). The macro-path
count is 11 after the clock tree stage and 58 after global route.

Run 4 at SS (``clock_trees.rst`` of the build's ``checks/clocks``)::

    clock-path slew, mode func corner SS: worst 73.4 ps at macro_tree_3_1/A, 17 of 18814 pins over 67 ps
    clock-path slew, mode func corner TT: worst 60.8 ps at clkbuf_leaf_6_clk/A, 0 of 18814 pins over 67 ps
    clock-path slew, mode func corner FF: worst 58.5 ps at clkbuf_leaf_6_clk/A, 0 of 18814 pins over 67 ps

The worst register clock pin is 30.6 ps at TT (release 1.2 in this report: 36.7 ps) and the worst
macro clock pin 56.7 ps, both within 60 ps. ``aclk`` reaches its registers 3.4 ps after ``clk`` at SS
and 15.6 ps before it at FF. At SS the bank macros lead their registers by 14 to 35 ps and the
``g_pos`` macros lead the retire registers by 63 ps.

What is open
------------

Run 4 still misses the limit at SS on 17 pins: the branch buffer inputs of ``g_cg_bank[3]`` (73.4
and 71.3 ps), which hang on the gate's own net, and leaf buffer inputs of ``u_cg_sb``, ``u_cg_ret``,
``u_cg_dsp`` and ``u_cg_retire`` and one trunk buffer between 67.1 and 69.7 ps. The placement
estimate put all of them under the limit. The register tree itself is built by the flow's clock
tree step with the settings of the flow configuration, which leave its leaf nets wide and its
upper nets long; a slew target for that step would meet the limit where sizing after it cannot.
Skew inside ``u_cg_front`` rose from 22.3 ps to 73.2 ps and inside ``u_cg_dsp`` from 19.9 to 46.4 ps
at SS, where the split added a level to some of their branches.

Sign-off timing of run 4
------------------------

``signoff run signoff/iwan_wpd.toml --only slack,electrical,clocks -j 4`` on the layout of run 4
(commit a3dc173) gave:

.. list-table::
   :header-rows: 1

   * - figure
     - run 4
     - release 1.2
   * - setup, func SS / TT / FF
     - +15.2 / +141.3 / +205.1 ps
     - +14.8 / +138.6 / +201.4 ps
   * - hold, func SS / TT / FF
     - +28.0 / +18.1 / +11.9 ps
     - +28.7 / +18.4 / +7.5 ps
   * - setup and hold, shift
     - +3,300 ps at SS, +11.9 ps at FF
     - +3,304 ps at SS, +7.5 ps at FF
   * - slack and electrical checks
     - PASS (36 and 13 items)
     - PASS
   * - clocks check
     - not ended, see below
     - PASS

The worst setup path at SS ends at ``u_rob.g_ret[7].u_ret_link.beat[262]`` and the worst hold at FF
at a scan input of the scoreboard. The sign-off's slew report at SS lists a data pin as its worst
(+85.6 ps of slack against 320 ps) and no clock pin, although its effective constraints hold the
67 ps clock-path limit, so the clock tree report remains the check of that limit.

The clocks check of that run had not ended 45 minutes after the start, its timing audit sessions
still running, so its verdict (register clock-pin slew at TT, port-register skew) is not part of
this record. The clock tree report's own figure for the register clock pins is 30.6 ps at TT.

The whole ``make signoff`` was not run. Its own checks would stop at the clock tree report on this
layout, and the checks after it (aclk offset, views) were not run on it.
