Iwan-WPD integration notes
==========================

Iwan-WPD is a hard block of the GPU, which holds four of them. Each one sits between the rasterizer,
eight shader cores and blend, with its registers on the AXI4-Lite bus at half the core clock, and it
carries a thermal sensor with a supply of its own. This guide gives what you need to place, connect,
feed and time the block in the chip. The ports and registers are specified in Iwan-WPD interface,
and the design in Iwan-WPD specification. Every figure here comes from the release run of release
1.5, which built the layout of 3603a42 again from the frozen RTL with the changes after the freeze
(Iwan-WPD specification, Changes after the freeze), or names the run and layout that made it. The
release run is the sign-off at c3dd617 on the build that the clean clone at 66a1eee laid out, with
the project's own checks on that build.

Views
-----

``make views`` builds every view of the routed block into ``build/flow/views``. ``make final`` runs it
after the layout, and from a clean checkout you can point it at a routed layout folder with
``VIEWS_RESULTS``, which it only reads. ``make views-check`` checks the views against that layout, and
``make signoff`` runs those checks with the project's other own checks.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - view
     - files
     - content
   * - GDS
     - ``iwan_wpd.gds``
     - The routed block with the SRAM macros merged, the same file that passed DRC and LVS in the
       release run. The sensor ``tsense`` is a cell reference whose layout comes with the
       sensor's own views.
   * - LEF
     - ``iwan_wpd.lef``
     - Abstract of the block: outline, signal pins on their planned edges and layers, the supply pins
       ``VDD``, ``VSS`` and ``VDDTS``, and obstructions on M1 to M9 over the whole block.
   * - Liberty
     - ``iwan_wpd_ss.lib``, ``iwan_wpd_tt.lib``, ``iwan_wpd_ff.lib``
     - Timing view of the block at SS, TT and FF (see Timing views).
   * - netlist
     - ``iwan_wpd.v``
     - Verilog netlist of the routed block without tap, fill and decap cells, scan chains stitched.
   * - SPEF
     - ``iwan_wpd_ss.spef``, ``iwan_wpd_tt.spef``, ``iwan_wpd_ff.spef``
     - Parasitics of the routed block for each corner. ASAP7 has one set of extraction rules, so the
       three files hold the same parasitics.
   * - SDC
     - ``iwan_wpd_func_ss.sdc`` to ``iwan_wpd_shift_ff.sdc``
     - Constraints of the routed block for each mode and corner, with nothing sourced and every
       register clocked in the open timer (see Timing views).
   * - spare-cell map
     - ``iwan_wpd_spares.csv``
     - Every spare cell with its master, placement origin, orientation, cluster, the clock and scan
       chain of a spare flop and what each pin is tied to, written by ``flow/spare_map.tcl`` when the
       flow inserts the spares (see Metal-only changes).
   * - hashes
     - ``SHA256SUMS``
     - SHA-256 of every file above.
   * - sensor views
     - ``views/tsense.lef``, ``views/tsense_ss.lib``, ``views/tsense_tt.lib``, ``views/tsense_ff.lib``,
       ``views/tsense_model.sv``
     - Abstract, Liberty at three corners and simulation model of ``tsense``, in the repository.
       ``make sensor-views-check`` holds them to Iwan-WPD interface, Thermal sensor.

Metal-only changes
------------------

The layout carries 71 clusters of spare cells for a functional change in metal and vias alone. Their
count, mix and reach are derived in Iwan-WPD specification, Metal-only changes. A change uses them as
follows:

1. Synthesize the changed RTL and find the registers whose fan-in cones differ from the frozen netlist.
   Register names match between the two.
2. Pick the cells from the clusters nearest to those registers in ``iwan_wpd_spares.csv``. A new
   register takes a spare flop of its own clock (column ``clock``), together with the NOR2 of its
   cluster as the reset gate, ``D = NOR2(rst, next_n)``. The map names the cluster of each reset gate
   (role ``reset``). A two-input multiplexer is an AO22 with one of the cluster's inverters on the
   select.
3. Take each used input off its tie cell (``tie:INSTANCE`` in the map) and put it on its new net, and
   put each used output on its load. The spare gates carry a don't-touch mark, which the layout tool
   holds against any change of their pins: lift it for each pin that moves and set it again. Leave the spare flop's ``CLK``, ``SE``, ``SI`` and ``QN`` as
   they are: the flop is already on its clock tree and on scan chain ``chain``, so it needs no new
   clock wiring and keeps the chain whole. Its ``D`` is the only flop pin to rewire.
4. Reroute only the changed nets and check with the frozen base layers that no cell has moved and no
   mask below the metal has changed. The unused spares stay tied.
5. Write a spare-cell map that marks the used spares: the spare check holds a layout to its map and
   fails on every spare pin that a change rewired.

``make spare-rehearsal`` runs these steps on a copy of the final layout for one cluster, with a change
of no function of its own, and ``make spare-rehearsal-check`` holds the result to the layout it started
from with the sign-off's frozen check. On the release 1.4 layout (run record Rehearsal of a metal-only
change), for clusters ``c20``, ``c52`` (the least routing room) and ``w0`` (``aclk``), the router laid
the changed nets in about a second without a violation, and frozen, placement, grid, LVS, routing and
a DRC draw over each change passed. The same runs show two costs to plan for: a spare flop is clocked
from the always-on tree, in one case 17 ps before registers behind a fine gate at SS and 54 ps at FF,
so a path from it into such a register may need a spare buffer or inverter pair for hold; and a path
into it has that much less setup.

A change is easiest where the room for it is largest. ``make spare-room`` gives, for each cluster,
the free routing tracks around it at the end of global route, and run record Release 1.5 mends lists
the 15 clusters of this layout with less than the plan asks for. The reach was derived for half of the control registers: a fix on a register with less
than about 50 ps of setup slack at SS needs a cluster nearer than the 25 um reach or a cycle more.

Timing views
------------

This section gives how closely the block's Liberty views follow its sign-off timing at the ports.

Timing views
~~~~~~~~~~~~

Each timing view is written by the layout tool in a session that loads its own corner alone, from the
functional constraints of that corner without the port drivers. With several corners loaded, every
view would get the slow corner's clock-to-output, and a driving cell on the clock port would be
counted into every arc. The arcs of a view (clock-to-output and input-to-output) carry no derate,
while its setup and hold checks already hold the block's derates. At the top, derate the view's arcs
by 5% like every other cell, and leave its checks as they are.

The block's own constraints count each port budget from the mean clock arrival at the registers, which
a helper of the sign-off command finds on the routed block. The hand-off constraints carry the numbers
instead: each budget stands against the clock at its port, as the budget plus the mean arrival for an
input and the budget less the mean arrival for an output. The mean arrival differs by corner, so each
mode has one file for each corner.

The hand-off constraints hold ``scan_en`` by case analysis on the SE pins of the scan flops, at 0 in
functional mode and at 1 in shift mode, and leave the port itself free. The two always-on clock
gates take the inverse of ``scan_en`` as their enable and every clock gate takes ``scan_en`` as its
test enable, so a case on the port would hold the enable of the always-on gates at 1 in functional
mode and that of every gate at 1 in shift mode. The open timer passes no clock edge through a gate
whose enable is held at 1, which would leave the registers behind those gates unclocked. The files
find the pins with a query on the scan flops (``SDF*`` cells), which matches the 18,061 SE pins of
the netlist, and every one of them lies on the ``scan_en`` tree without inversion. ``scan_en`` then
reaches only the clock gates, whose enable checks are timed from the port. ``test_mode`` keeps its
case on the port, because it reaches only the reset synchronizers' stage select and no clock gate.

.. list-table:: Mean clock arrival at the registers in the release run, ``make views``
   :header-rows: 1
   :widths: 20 40 40

   * - corner
     - ``clk``
     - ``aclk``
   * - SS
     - 434.02 ps
     - 436.63 ps
   * - TT
     - 307.71 ps
     - 303.08 ps
   * - FF
     - 236.72 ps
     - 225.54 ps

The clock tree report on the same layout reads these arrivals within 0.2 ps. The sign-off's helper
found from 1.3 ps more to 2.1 ps less in the release run, 433.89 ps for
``clk`` and 434.58 ps for ``aclk`` at SS, so a port path reads up to 2.1 ps more or less slack under
the hand-off constraints than in sign-off. The worst port path of the release run stays positive
either way: setup from ``core1_ret_valid`` to its return link's beat register with +23.6 ps at SS.
The worst hold check, +12.0 ps at FF, lies on a scan path inside the block.

The hand-off constraints declare ``aclk`` at its port as a 1,904 ps clock that rises with ``clk``,
because the divider lies outside the block and a generated clock at the port has no path from its
master, which the open timer reports. On the final layout before release 1.0 (2e11e14) at SS both
declarations gave the same slack on all 523 setup and hold checks of ``aclk`` register inputs and on
all 202 checks of registers that a path between the two clocks reaches. This comparison was
repeated neither on the layout of releases 1.0 to 1.2 (f6b54e2) nor on the layouts of releases 1.3
to 1.5.

``make views-check`` times each view alone in the open timer and the flat routed layout (its DEF and
the corner's SPEF, with the constraints the view was written from) under the same conditions: an
ideal clock edge at the clock port, no input slew, 10 fF on every output, no clock uncertainty and
every port at delay 0 against its clock. It compares the setup and hold slack at inputs and the late
and early arrival at outputs for every scalar port and the lowest, middle and highest bit of every
bus of each interface (181 ports), and the slack of every input-to-output path, 370 checks in all at
each corner. The flat run holds ``scan_en`` at 0 on the flops' scan enables, as the hand-off
constraints do.

The view is the layout tool's timing of the block, while sign-off times the flat block in the open
timer. The two timers differ by a few picoseconds. On the largest difference found on the final
layout before release 1.0 (2e11e14), hold at ``core1_dsp_ready`` at SS, the view equals the layout
tool's own flat timing, and the gap lies in two AND-OR gates whose delay depends on the state of
their other inputs. In the release run the largest difference is a hold check at a
dispatch link's ready input (``core7_dsp_ready`` at SS), which was not traced. The flow already
allows for such a gap: its setup repair aims 20 ps above zero and the hold repair on the routed
layout 8 ps, the latter because sign-off has read hold a few picoseconds worse than the layout tool.
A view may therefore read better than flat timing by at most those margins, 20 ps on setup checks
and late arrivals and 8 ps on hold checks and early arrivals, or the top's own repair would no
longer cover it. A view that reads worse costs the chip margin but causes no failure. It may read
worse by up to the setup uncertainty of 30 ps, because a larger gap points to a fault, such as a
view of the wrong corner, which read 17 to 83 ps off on the check's test case.

.. list-table:: Timing views against flat timing in the release run, ``make views-check``
   :header-rows: 1
   :widths: 10 30 30 30

   * - corner
     - better on setup and late arrival (limit 20 ps)
     - better on hold and early arrival (limit 8 ps)
     - worse (limit 30 ps)
   * - SS
     - 7.38 ps, ``axi_awvalid`` to ``axi_awready``
     - 5.91 ps, ``axi_wvalid`` to ``axi_awready``
     - 14.70 ps, hold at ``core7_dsp_ready``
   * - TT
     - 4.77 ps, ``axi_awvalid`` to ``axi_awready``
     - 3.93 ps, ``axi_wvalid`` to ``axi_awready``
     - 10.62 ps, hold at ``core7_dsp_ready``
   * - FF
     - 3.20 ps, ``axi_awvalid`` to ``axi_awready``
     - 3.03 ps, ``axi_wvalid`` to ``axi_awready``
     - 7.67 ps, hold at ``core6_dsp_ready``

Every view holds the same input-to-output arcs as the flat block, from ``axi_awvalid`` and
``axi_wvalid`` to ``axi_awready`` and ``axi_wready`` (see Pins). Test mode opens no other, because
the reset synchronizers keep their first stage there. The views describe functional mode. Time test
mode from the netlist and the shift-mode constraints.

Checks of the views
~~~~~~~~~~~~~~~~~~~

.. list-table:: Results of ``make views-check`` in the release run
   :header-rows: 1
   :widths: 16 48 36

   * - target
     - what it checks
     - result
   * - ``views-abstract``
     - Outline against the routed die, every signal pin on its planned edge and layers with each
       interface's pin count, the core links in order, the supply pins, and obstructions on M1 to M7
       over the outline and over the sensor.
     - 20 of 20 items pass
   * - ``views-timing``
     - Each timing view against flat timing of its corner, as above.
     - pass at SS, TT and FF
   * - ``views-netlist``
     - No physical-only cell, and the testbench runs ``test=latency`` and ``test=workload`` on the
       netlist in the four-state simulator with the kit's cell models.
     - both runs pass: 7 cycles of latency, 2.000 quads per cycle in and out
   * - ``views-constraints``
     - Each mode and corner: nothing sourced, no helper, every port delay a number, and no warning
       or unmatched object while the routed netlist is read with the corner's SPEF and timed in
       openroad. Every register clock pin has an arrival of both clock edges, and the timer lists
       no unclocked pin and no unconstrained endpoint.
     - all six files pass, with every one of the 18,102 register clock pins clocked in both modes.
       The release 1.4 files, which held ``scan_en`` at the port, miss on the same check, with 426
       of 18,086 register clock pins unclocked in functional mode and 18,085 in shift mode.
   * - ``views-parasitics``
     - Each corner's SPEF reads without a warning and annotates every net of the netlist that has a
       load.
     - 106,835 of 108,030 nets; the other 1,195 have a driver and no load, so no wire
   * - ``views-gds``
     - The GDS has the same SHA-256 as the layout's, and the sign-off run that read that file after
       it was written passed DRC and LVS.
     - pass, SHA-256 8d956100aa8b7c52...

Pins
----

The pins lie in the 2 um margin between the core and the die edge. Every port meets a register
inside the block through little or no logic, so you can spend the budgets given under Port budgets
on the chip side.

.. list-table::
   :header-rows: 1
   :widths: 36 10 10 44

   * - pins
     - side
     - layers
     - placement
   * - ``core0`` to ``core3`` links and credits
     - north
     - M5, M7
     - Core k above slices 2k and 2k+1 of the macro rows, about 503 pins each. Core 1's pins leave
       out the span of the sensor's keep-out (107.25 to 127.25 um from the west die edge), 252 of
       them west of it and the rest east.
   * - ``core4`` to ``core7`` links and credits
     - south
     - M5, M7
     - Core k+4 opposite core k, core 5 with the same gap as core 1.
   * - ``scan_*``, ``test_mode``, ``axi_*``, ``clk``, ``aclk``, ``sens_clk``, ``rst_n``,
       ``aresetn``, ``ras_*``
     - west
     - M4, M6
     - In this order from south to north, 340 pins.
   * - ``blend_*``
     - east
     - M4, M6
     - 579 pins.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - clock
     - period
     - what the block needs
   * - ``clk``
     - 952 ps
     - The core clock, 1.05 GHz. In mode ``shift`` it runs at 5 ns.
   * - ``aclk``
     - 1,904 ps
     - ``clk`` divided by two outside the block, in the relation of the table below. In mode
       ``shift`` it runs at 5 ns, in phase with ``clk``.
   * - ``sens_clk``
     - 20 ns
     - 50 MHz at any phase, asynchronous to the others. It drives only the sensor, through four
       buffers in a line in the layout of the release run.

The CSR paths between ``clk`` and ``aclk`` are ordinary timed paths with no synchronizer. The
constraints declare ``aclk`` as a clock generated from ``clk`` at its port, so the block was timed
with the two clocks exactly in phase at its pins, and you must deliver them that way.

.. list-table:: ``aclk`` against ``clk`` at the pins
   :header-rows: 1
   :widths: 22 78

   * - item
     - requirement
   * - frequency
     - Exactly half that of ``clk``, divided from it.
   * - phase
     - Every rising edge of ``aclk`` coincides with a rising edge of ``clk``.
   * - offset
     - At most 10 ps either way. An offset adds to the skew of every path between the two
       domains. With ``aclk`` 10 ps late and 10 ps early at its pin in mode ``func``, the worst
       slack between the two clocks was +335.1 ps for setup at SS (from ``clk`` to ``aclk``, with
       ``aclk`` early) and +20.6 ps for hold at FF (from ``aclk`` to ``clk``, with ``aclk``
       early), and the worst of all paths stayed at +21.7 ps for setup at SS and +12.1 ps for hold
       at FF. These figures come from the project's aclk offset check (``make aclk-offset``) in
       the release run. A larger offset has not been timed.
   * - insertion delay
     - Nothing to do. The block builds its ``aclk`` tree to the insertion delay of its ``clk``
       tree (Measured figures).

Resets
------

``rst_n`` and ``aresetn`` are active low and may be asserted and released asynchronously, because
each passes a two-flop synchronizer inside the block. The lengths and the order come from Iwan-WPD
interface, Resets.

.. list-table::
   :header-rows: 1
   :widths: 14 12 22 52

   * - reset
     - clock
     - minimum length
     - reset with it
   * - ``rst_n``
     - ``clk``
     - 16 ``clk`` cycles, with ``clk`` running
     - The shader cores, the rasterizer and blend, because a core reset empties the block's links
       and withdraws any beat in flight.
   * - ``aresetn``
     - ``aclk``
     - 8 ``aclk`` cycles, with ``aclk`` running
     - The AXI master, because a pending response is lost.

Both lengths are 15.2 ns, so one pulse can serve both resets.

.. list-table:: Order
   :header-rows: 1
   :widths: 26 74

   * - case
     - what you must do
   * - both resets, at power-up
     - Assert and release them in any order. If the credit counters must load the CREDITS reset
       value, release ``rst_n`` after the sixth ``clk`` edge that follows the first ``aclk`` edge
       after ``aresetn`` falls.
   * - core reset alone
     - Reset the shader cores with it. A return from before the core reset must not reach the block
       after it, because the stale color could be stored as that of a new quad.
   * - AXI reset alone
     - You can use it while the GPU runs. It returns the RW registers to their reset values and
       leaves the traffic going.
   * - test mode
     - With ``test_mode`` high each synchronizer is shortened to its first stage, so the block's
       reset acts one ``clk`` or ``aclk`` edge after the pin is sampled. No input reaches an output
       without a register in either mode.

Port budgets
------------

Each budget is the part of the cycle that the chip side may use outside the block, as the input or
output delay of ``constraints/flow.sdc``. It counts from the mean clock arrival at the block's
registers, not from the clock pin. The sign-off drives every input with ``BUFx2_ASAP7_75t_R`` and
loads every output with 10 fF, and the minimum delays are 0. The ``[[timing.port]]`` entries of the
sign-off configuration (``signoff/iwan_wpd.toml`` and its limits) check in both modes that the
constraints are no easier than these budgets.

.. list-table::
   :header-rows: 1
   :widths: 30 10 14 14 32

   * - ports
     - clock
     - ``func`` (ps)
     - ``shift`` (ps)
     - note
   * - ``ras_*``
     - ``clk``
     - 380
     - 380
     - ``ras_valid[0]`` also reaches a clock gate's enable through one OR.
   * - ``core{k}_*``
     - ``clk``
     - 475
     - 475
     -
   * - ``blend_*``
     - ``clk``
     - 430
     - 430
     -
   * - ``axi_*``
     - ``aclk``
     - 760
     - 760
     - ``axi_awready`` and ``axi_wready`` follow ``axi_awvalid`` and ``axi_wvalid`` in the same
       cycle, through 1,904 - 2 x 760 = 384 ps of the block.
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``clk``
     - 380
     - 380
     - Chains 0 to 14.
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``aclk``
     - 760
     - 760
     - Chain 15.
   * - ``scan_en``
     - ``clk``
     - 0
     - 0
     - Held around every shift and capture, so it arrives with the clock.
   * - ``test_mode``
     - ``aclk``
     - 0
     - 0
     - Static.
   * - ``rst_n``
     - ``clk``
     - 380
     - 380
     - Asynchronous. The path from the pin is also bounded to 952 ps as a maximum delay, with no
       hold check.
   * - ``aresetn``
     - ``aclk``
     - 760
     - 760
     - Asynchronous. The path from the pin is also bounded to 1,904 ps as a maximum delay, with no
       hold check.
   * - ``clk``, ``aclk``, ``sens_clk``
     -
     -
     -
     - No data budget, only the driver.

In mode ``shift`` the clocks run at 5 ns, so the same budgets leave the chip side far more time.

Sensor
------

The sensor ``tsense`` is placed in the centre band against the north macro row, next to the bank
logic where the power density is highest. Its pins, outline and figures are given in Iwan-WPD
interface, Thermal sensor.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - item
     - what the chip needs
   * - position
     - Lower left corner at (111.252, 130.800) um, centre at (117.252, 135.800) um, orientation N,
       in the layout of the release run.
   * - supply
     - ``VDDTS`` at core voltage, fed by one bump of its own (Bump map) and a stack of straps from
       M9 down to M6 that drops vias onto the sensor's M5 stripes. The core straps on M5 to M9 are
       cut around that stack. Give ``VDDTS`` a package net of its own, kept apart from ``VDD`` and
       from fast-switching nets.
   * - ground
     - ``VSS`` is shared with the core and joined in metal inside the block.
   * - drop
     - At most 2% on ``VDDTS``, counted from its bump. The release run measured 0.090%
       (0.627 mV) in sign-off, and 0.086% (0.605 mV) with the project's own drop script.
   * - trims
     - ``TRIM[7:0]`` is driven from the register SENSOR_TRIM (reset value 0x80). A write while
       CTRL.THROTTLE_EN is 1 is ignored, so the trims are static while a captured code is used.
       Write the trim before you enable throttling.
   * - keep-out
     - A 4 um placement halo and a routing blockage for signals on M1 to M5 over the footprint,
       which leaves the M4 pin strip on its west edge open. In the release run the
       project's own checks found no standard cell within 4 um of the sensor, and no signal wiring
       on M1 to M5 over it beyond the sensor's pins and that pin strip. On the layout of releases
       1.0 to 1.2 (f6b54e2) the only such wiring in the strip was a 24 by 32 nm M4 patch of the
       sensor's own ``TRIM[2]`` net. The wiring inside the strip was not listed again on the
       layouts of releases 1.3 to 1.5. The chip routes nothing over the block, so nothing more is
       needed from you.

Bump map
--------

The block is fed through bumps directly above it, each a 16 um pad on the block's M9 straps of its
own rail. The map follows these rules, which hold for any outline:

* Over each macro row (the 42 um next to the north and the south core edge) run one row of ``VDD``
  bumps 10.5 um from the row's south edge and one row of ``VSS`` bumps 31.5 um from it, each at
  25 um pitch.
* Over the centre band run two bump rows, 25 um below and above its middle. In each row ``VDD``
  and ``VSS`` bumps alternate at 25 um, so each rail has a 50 um lattice.
* One ``VDDTS`` bump is centred over the sensor.
* A core bump whose pad would come within 4 um of the ``VDDTS`` pad is left out.

The 25 um pitch over the macro rows is the block's request, because two 3.0 mW macros share every
38 x 42 um there. If the package cannot give it, the macro rows need another feed and the drop must
be analysed again, since a 50 um lattice there was estimated at 3.0 to 3.2% of drop (Iwan-WPD
design review, DR5).

The tables below give the bumps of the layout of the release run in the block's
coordinates, with the die's lower left corner at the origin and a die of 370.95 x 185.49 um. The
power grid step (``flow/bumps.tcl``) lays the bumps out by the rules above and writes the M9 feed
points under each pad into ``signoff/iwan_wpd.sources.toml``, which the sign-off drop analysis uses
as its sources. The tables are written from that file by ``scripts/bump_table.py``, and
``python3 scripts/bump_table.py --write doc/integration.rst`` writes them again after a new layout.
Each x is the centre of the feed points under one pad, so a 16 um pad placed there lands on the
same straps as in the drop analysis.

.. Bump tables written by scripts/bump_table.py from signoff/iwan_wpd.sources.toml

.. list-table:: Core bumps
   :header-rows: 1
   :widths: 20 10 12 46 12

   * - place
     - net
     - y (um)
     - x (um)
     - bumps
   * - south macro row
     - ``VDD``
     - 12.660
     - 13.427 + 25i, i = 0 to 13
     - 14
   * - south macro row
     - ``VSS``
     - 33.660
     - 12.902 + 25i, i = 0 to 13
     - 14
   * - centre band
     - ``VDD``
     - 67.745
     - 25.927 + 50i, i = 0 to 6
     - 7
   * - centre band
     - ``VSS``
     - 67.745
     - 50.402 + 50i, i = 0 to 6
     - 7
   * - centre band
     - ``VDD``
     - 117.745
     - 50.927 + 50i, i = 0 to 6, without i = 1
     - 6
   * - centre band
     - ``VSS``
     - 117.745
     - 25.402 + 50i, i = 0 to 6, without i = 2
     - 6
   * - north macro row
     - ``VDD``
     - 151.830
     - 13.427 + 25i, i = 0 to 13, without i = 4
     - 13
   * - north macro row
     - ``VSS``
     - 172.830
     - 12.902 + 25i, i = 0 to 13
     - 14

That makes 40 ``VDD`` and 41 ``VSS`` bumps.

.. list-table:: Sensor bump
   :header-rows: 1
   :widths: 16 16 16 52

   * - net
     - x (um)
     - y (um)
     - M9 feed points, x (um)
   * - ``VDDTS``
     - 115.252
     - 135.790
     - 112.252, 118.252

.. End of the bump tables

The flow centres the ``VDDTS`` pad over the sensor, 2 um east of its feed points' centre. A pad at
either place covers both feed points.

Measured figures
----------------

.. list-table::
   :header-rows: 1
   :widths: 32 38 30

   * - figure
     - value
     - run
   * - die
     - 370.95 x 185.49 um
     - release run
   * - worst setup slack
     - +23.6 ps (``func``, SS), +3,273.1 ps (``shift``, SS)
     - release run
   * - worst hold slack
     - +12.0 ps (``func``, FF), +12.0 ps (``shift``, FF)
     - release run
   * - port-register skew from the mean clock arrival
     - 14.8 ps for ``clk`` (limit 47.6 ps) and 3.9 ps for ``aclk`` (limit 95.2 ps), the worst in
       mode ``func`` at SS, TT and FF
     - release run
   * - worst register clock-pin slew
     - 39.1 ps at TT (limit 60 ps)
     - release run
   * - worst clock-path slew at any tree pin, macro clock pins included
     - 65.0 ps at SS, 56.4 ps at TT and 52.3 ps at FF, in both modes (limit 67 ps)
     - clock tree report, release run
   * - power over the workload's busy window
     - 276.4 mW, of which 53.4 mW in standard cells and 223.0 mW in the macros (an estimate)
     - release run, bench ``test=workload``
   * - standard-cell power when idle
     - 3.99 mW, 7.5% of full load (7.5% also in the workload's own idle window)
     - idle power runs of the release run
   * - static drop on ``VDD`` and ``VSS``
     - 1.94% and 1.76%, with the power of the workload's busy window above
     - release run
   * - static drop on ``VDDTS``
     - 0.090% (sign-off), 0.086% (project's own script)
     - release run

.. list-table:: Clock insertion delays
   :header-rows: 1
   :widths: 32 38 30

   * - clock and corner
     - mean insertion delay at the registers (earliest to latest)
     - run
   * - ``clk`` at SS
     - 434.2 ps (413.1 to 458.7 ps)
     - clock tree report, release run
   * - ``clk`` at TT
     - 307.7 ps (290.7 to 322.4 ps)
     - clock tree report, release run
   * - ``clk`` at FF
     - 236.7 ps (222.3 to 248.4 ps)
     - clock tree report, release run
   * - ``aclk`` at SS
     - 436.7 ps (433.4 to 439.3 ps), 2.5 ps behind ``clk``
     - clock tree report, release run
   * - ``aclk`` at TT
     - 303.1 ps (299.3 to 305.2 ps), 4.6 ps ahead of ``clk``
     - clock tree report, release run
   * - ``aclk`` at FF
     - 225.6 ps (221.8 to 227.8 ps), 11.1 ps ahead of ``clk``
     - clock tree report, release run

Estimates
---------

These figures rest on views that are not characterized, so they are estimates.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - figure
     - rests on
   * - timing through the SRAM macros, and the margin of the retire latency
     - The macros' typical-only Liberty views, derated by 10% at sign-off.
   * - macro power, 223.0 mW over the busy window
     - The same typical-only views.
   * - drop on every rail
     - The standard cells' power from the workload, with the macros at the power given for the
       drop analysis (3.0 mW for each ``fakeram_256x64``, 1.8 mW for each ``fakeram7_256x32`` and
       0.2 mW for the sensor at full activity) rather than a measurement.
   * - layout checks inside the macros
     - The SRAM macros are abstract (LEF and Liberty only), so DRC, LVS and the GDS see their
       abstracts and no layout.
   * - the sensor's timing, power and behaviour
     - Its abstract, its Liberty views and its model, written from the stated figures rather
       than from a characterized circuit.

The four sign-off checks that share the timing audit (sdc, constrained, exceptions and clocks) ran
to the end and passed in the release run, with the port-register skew and clock-pin slew
given under Measured figures. The clocks check judges the registers' clock pins only. The clock tree
report reads every pin of every tree, the macros' and the sensor's clock pins included, and fails
where one is over the clock-path transition limit of 67 ps.
