Iwan-WPD integration notes
==========================

Iwan-WPD is a hard block. The GPU holds four of them, and each one sits between the rasterizer,
eight shader cores and blend, with a CSR port on the AXI4-Lite bus. This page gives what you need to
place and connect it in the chip: the views, the pins and their sides, the clocks, the resets, the
bump map that the block asks for, the sensor supply and the keep-outs. The ports and registers are
specified in Iwan-WPD interface, and the design in Iwan-WPD specification. Figures marked as planned
follow the estimated outline and are replaced by the figures of the routed block.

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
       sign-off run. The sensor ``tsense`` is a cell reference whose layout comes with the sensor's
       own views.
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
     - Constraints of the routed block for each mode and corner, with nothing sourced (see Timing
       views).
   * - hashes
     - ``SHA256SUMS``
     - SHA-256 of every file above.
   * - sensor views
     - ``views/tsense.lef``, ``views/tsense_ss.lib``, ``views/tsense_tt.lib``, ``views/tsense_ff.lib``,
       ``views/tsense_model.sv``
     - Abstract, Liberty at three corners and simulation model of ``tsense``.

The SRAM views are typical only, so every timing figure of the block that passes through a macro is
an estimate, derated by 10% at sign-off.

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

.. list-table:: Mean clock arrival at the registers of the final layout (2e11e14)
   :header-rows: 1
   :widths: 20 40 40

   * - corner
     - ``clk``
     - ``aclk``
   * - SS
     - 395.43 ps
     - 380.38 ps
   * - TT
     - 279.98 ps
     - 265.20 ps
   * - FF
     - 215.27 ps
     - 197.97 ps

The hand-off constraints declare ``aclk`` at its port as a 1,904 ps clock that rises with ``clk``,
because the divider lies outside the block and a generated clock at the port has no path from its
master, which the open timer reports. On the final layout at SS both declarations gave the same
slack on all 523 setup and hold checks of ``aclk`` register inputs and on all 202 checks of registers
that a path between the two clocks reaches.

``make views-check`` times each view alone in the open timer and the flat routed layout (its DEF and
the corner's SPEF, with the constraints the view was written from) under the same conditions: an
ideal clock edge at the clock port, no input slew, 10 fF on every output, no clock uncertainty and
every port at delay 0 against its clock. It compares the setup and hold slack at inputs and the late
and early arrival at outputs for every scalar port and the lowest, middle and highest bit of every
bus of each interface (181 ports), and the slack of every input-to-output path, 370 checks in all at
each corner. The flat run holds ``scan_en`` at 0 on the flops' scan enables rather than at the port,
because the open timer passes no rising edge through a clock gate whose enable is held at 1, which
would leave the always-on groups unclocked.

The view is the layout tool's timing of the block, while sign-off times the flat block in the open
timer. The two timers differ by a few picoseconds. On the largest difference found (hold at
``core1_dsp_ready`` at SS) the view equals the layout tool's own flat timing, and the gap lies in two
AND-OR gates whose delay depends on the state of their other inputs. The flow already allows for such
a gap: its setup repair aims 20 ps above zero and the hold repair on the routed layout 8 ps, the
latter because sign-off has read hold a few picoseconds worse than the layout tool. A view may
therefore read better than flat timing by at most those margins, 20 ps on setup checks and late
arrivals and 8 ps on hold checks and early arrivals, or the top's own repair would no longer cover
it. A view that reads worse costs the chip margin but causes no failure. It may read worse by
up to the setup uncertainty of 30 ps, because a larger gap points to a fault, such as a view of the
wrong corner, which read 17 to 83 ps off on the check's test case.

.. list-table:: Timing views against flat timing of the final layout (2e11e14), ``make views-check``
   :header-rows: 1
   :widths: 10 30 30 30

   * - corner
     - better on setup and late arrival (limit 20 ps)
     - better on hold and early arrival (limit 8 ps)
     - worse (limit 30 ps)
   * - SS
     - 5.87 ps, ``axi_awvalid`` to ``axi_wready``
     - 5.34 ps, ``axi_wvalid`` to ``axi_wready``
     - 15.32 ps, hold at ``core1_dsp_ready``
   * - TT
     - 4.14 ps, ``axi_awvalid`` to ``axi_wready``
     - 3.96 ps, ``axi_wvalid`` to ``axi_wready``
     - 11.27 ps, hold at ``core1_dsp_ready``
   * - FF
     - 3.06 ps, ``axi_awvalid`` to ``axi_wready``
     - 3.36 ps, ``axi_wvalid`` to ``axi_wready``
     - 6.97 ps, hold at ``axi_arvalid``

Every view holds the same input-to-output arcs as the flat block, from ``axi_awvalid`` and
``axi_wvalid`` to ``axi_awready`` and ``axi_wready`` (see Pins). Test mode opens 24 more, through the
reset bypass from ``rst_n`` to the handshake outputs of the rasterizer, core and blend ports and from
``aresetn`` to those of the AXI port. The views describe functional mode, where ``test_mode`` holds
them off, so they leave them out. Time test mode from the netlist and the shift-mode constraints.

Checks of the views
~~~~~~~~~~~~~~~~~~~

.. list-table:: Results of ``make views-check`` on the final layout (2e11e14)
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
       or unmatched object while the routed netlist is read and timed in openroad.
     - all six files pass
   * - ``views-parasitics``
     - Each corner's SPEF reads without a warning and annotates every net of the netlist that has a
       load.
     - 116,656 of 116,722 nets; the other 66 are unused carry outputs of adder cells, with no load
       and no wire
   * - ``views-gds``
     - The GDS has the same SHA-256 as the layout's, and the sign-off run that read that file after
       it was written passed DRC and LVS.
     - pass, SHA-256 5eb781a1cbc24e38...

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 46

   * - pins
     - side
     - layers
     - note
   * - ``core0`` to ``core3`` links and credits
     - north
     - M5, M7
     - core k above slices 2k and 2k+1 of the macro rows, about 503 pins each
   * - ``core4`` to ``core7`` links and credits
     - south
     - M5, M7
     - core k+4 opposite core k
   * - ``ras_*``
     - west
     - M4, M6
     - 195 pins
   * - ``axi_*``
     - west
     - M4, M6
     - 106 pins
   * - ``clk``, ``aclk``, ``sens_clk``, ``rst_n``, ``aresetn``, ``scan_en``, ``test_mode``,
       ``scan_in``, ``scan_out``
     - west
     - M4, M6
     - 39 pins
   * - ``blend_*``
     - east
     - M4, M6
     - 579 pins

The pins lie in a 2 um margin between the core and the die edge. Each port meets a register inside
the block through little or no logic, so you can spend the port budgets of Iwan-WPD specification,
Timing budgets, on the chip side. The exception is ``axi_awready`` and ``axi_wready``, which follow
``axi_awvalid`` and ``axi_wvalid`` in the same cycle. ``ras_valid[0]`` also reaches the enable of
the front clock gate through one OR, so keep its input delay within the budget.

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
     - The core clock. In shift mode 5 ns.
   * - ``aclk``
     - 1,904 ps
     - ``clk`` divided by two outside the block. Every rising edge of ``aclk`` must coincide with a
       rising edge of ``clk`` at the block's pins, because the paths between the two are timed as
       one clock domain with no synchronizer. The block balances its two trees within about 20 ps,
       and any offset between the pins adds to that. In shift mode ``aclk`` is a 5 ns clock of its
       own, and no chain mixes the two clocks.
   * - ``sens_clk``
     - 20 ns
     - 50 MHz at any phase. It drives only the sensor.

Resets
------

``rst_n`` and ``aresetn`` are active low and may be asserted and released asynchronously, because
each passes a two-flop synchronizer inside the block. Hold ``rst_n`` low for at least 16 ``clk``
cycles and ``aresetn`` for at least 8 ``aclk`` cycles, with the clocks running. Both lengths are
15.2 ns, so one pulse can serve both.

Reset the shader cores, the rasterizer and blend together with ``rst_n``, because a core reset
empties the block's links and withdraws any beat in flight. When you assert both resets and want
the credit counters to load the CREDITS reset value, release ``rst_n`` after the sixth ``clk`` edge
that follows the first ``aclk`` edge after ``aresetn`` falls (Iwan-WPD interface, Resets). A return from before a core reset must
not reach the block after it. Reset the AXI master with ``aresetn``. An AXI reset alone returns the
registers to their reset values while traffic goes on, and you can use it while the GPU runs. In
test mode (``test_mode`` high) the synchronizers are bypassed and the block's reset follows the pins
directly.

Power
-----

The block has three supply nets. ``VDD`` and ``VSS`` are the core supply. ``VDDTS`` supplies the
thermal sensor at core voltage, draws 0.2 mW, and must come from a bump and a package net of its
own, kept apart from ``VDD``. ``VSS`` is shared by the core and the sensor and is joined in metal
inside the block.

The static drop inside the block is at most 3% on ``VDD`` and on ``VSS`` and at most 2% on
``VDDTS``, counted from the bumps. The drop in the package and the chip's supply above the bumps
comes on top, so the chip's own budget must leave room for it. For the drop analysis each
``fakeram_256x64`` draws 3.0 mW and each ``fakeram7_256x32`` 1.8 mW at full activity, 110.4 mW for
the 40 macros.

Bump map
~~~~~~~~

The block is fed through bumps directly above it, each a 16 um pad on the block's M9 straps of its
own rail. The map follows these rules, which hold for any outline:

* Over each macro row (the 42 um next to the north and the south core edge) run one row of ``VDD``
  bumps 11 um from the core edge and one row of ``VSS`` bumps 31 um from it, each at 25 um pitch,
  the ``VSS`` row offset by 12.5 um.
* Over the centre band between the rows run four bump rows at 25 um pitch, alternately ``VDD`` and
  ``VSS``, so that each rail has a 50 um lattice. The ``VSS`` bumps are offset from the ``VDD``
  bumps by 25 um in x.
* One ``VDDTS`` bump is centred over the sensor.
* Pads keep at least 4 um apart, and a core bump that would come closer to the ``VDDTS`` pad is
  left out.

The planned positions below are in the block's coordinates (die origin at the lower left) at the
planned die of 381.1 x 190.6 um, and move with the outline of the routed block.

.. list-table::
   :header-rows: 1
   :widths: 22 10 22 30 16

   * - place
     - rail
     - y (um)
     - x (um)
     - bumps
   * - south macro row
     - VDD
     - 13.0
     - 15.6 + 25i, i = 0 to 14
     - 15
   * - south macro row
     - VSS
     - 33.0
     - 28.1 + 25i, i = 0 to 13
     - 14
   * - centre band
     - VDD
     - 57.8 and 107.8
     - 15.6 + 50i, i = 0 to 7
     - 16
   * - centre band
     - VSS
     - 82.8 and 132.8
     - 40.6 + 50i, i = 0 to 6, without (140.6, 132.8)
     - 13
   * - north macro row
     - VSS
     - 157.6
     - 28.1 + 25i, i = 0 to 13, without 128.1 and 153.1
     - 12
   * - north macro row
     - VDD
     - 177.6
     - 15.6 + 25i, i = 0 to 14
     - 15
   * - sensor
     - VDDTS
     - 141.6
     - 143.5
     - 1

That makes 46 ``VDD``, 39 ``VSS`` and 1 ``VDDTS`` bumps. The 25 um pitch over the macro rows is the
block's request. If the package cannot give it, the macro rows need another feed and the drop must
be analysed again, because a 50 um lattice there was estimated at 3.0 to 3.2% of drop.

Keep-outs
---------

The block uses M1 to M7 for signals and M8 and M9 for its own power mesh, so the chip routes nothing
over it. Inside the block the sensor has a 4 um placement halo and a routing blockage for signals on
M1 to M5 over its footprint, and the core straps are cut around the ``VDDTS`` stack. The sensor sits
in the centre band against the north macro row, centred 141.5 um from the west core edge at the
planned outline. Keep the package routing of the ``VDDTS`` bump away from fast-switching nets.

Estimates
---------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - figure
     - rests on
   * - die 381.1 x 190.6 um and the bump positions
     - The plan's estimate of about 14,000 um2 of standard cells at 56% utilization. The
       synthesized area sets the final outline.
   * - timing through the SRAMs, and the retire latency margin
     - The typical-only SRAM views, derated by 10%.
   * - about 86,400 synthesized cells at the default of 4 banks
     - Synthesis of the revised RTL, to be confirmed by the next flow run.
   * - clock insertion of about 300 ps and the 20 ps match of ``aclk``
     - A planning figure for a tree of this size on ASAP7, until the clock tree is built.
   * - idle power of 6 to 8% of full load
     - An estimate of the gated groups, until the idle run and power analysis.
   * - macro power, 110.4 mW at full activity
     - The figures given for the drop analysis, not a measurement.
