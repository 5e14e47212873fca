Clock trees of the final layout
===============================

The clock tree report (``scripts/clock_trees.py``, run by ``make clock-report``) measured the trees of
the final layout, made from commit 2e11e14 with the flow at 7 threads. It read the layout's
``6_final.def`` with the platform's LEF views, the flow's ``6_final.spef`` at both corners (ASAP7 has
one set of extraction rules) and the committed constraints ``constraints/func.sdc`` and
``constraints/shift.sdc``, in one openroad session for each mode and corner with only that corner's
libraries loaded. The four sessions took under two minutes together.

Each figure is a latency midway between the early and the late arrival, so the 5% derates of the
constraints cancel. A group is the tree below one ``cg_cell`` gate. Its skew is the spread between
its earliest and its latest register, and its slew is the worst at any pin of its tree, the clock
pins included. The report lifts the case analysis on ``scan_en``, because the timer passes no clock
edge through a gate whose enable is held at 1, and ``scan_en`` selects no cell on a clock path. The
two modes therefore differ only in their periods, and they gave the same figures to 0.1 ps, so the
tables give ``func``.

Registers
---------

.. list-table:: Register clock pins, in ps
   :header-rows: 1

   * - clock and gate
     - registers
     - insertion at SS (min / mean / max)
     - skew at SS
     - insertion at FF (min / mean / max)
     - skew at FF
     - worst slew at SS / FF
   * - ``clk``, ``g_cg_bank[0].u_cg_bank``
     - 538
     - 407.0 / 423.4 / 436.3
     - 29.3
     - 212.1 / 227.9 / 238.3
     - 26.2
     - 143.2 / 107.8
   * - ``clk``, ``g_cg_bank[1].u_cg_bank``
     - 538
     - 406.5 / 427.4 / 434.2
     - 27.7
     - 213.9 / 230.8 / 236.0
     - 22.1
     - 112.6 / 67.1
   * - ``clk``, ``g_cg_bank[2].u_cg_bank``
     - 538
     - 413.0 / 427.1 / 432.9
     - 19.9
     - 216.6 / 231.6 / 236.6
     - 20.0
     - 121.4 / 91.1
   * - ``clk``, ``g_cg_bank[3].u_cg_bank``
     - 538
     - 417.3 / 429.6 / 437.6
     - 20.3
     - 219.3 / 231.6 / 239.7
     - 20.3
     - 112.5 / 66.8
   * - ``clk``, ``u_cg_always``
     - 189
     - 385.7 / 387.9 / 399.6
     - 13.9
     - 203.8 / 206.4 / 214.2
     - 10.4
     - 55.5 / 35.9
   * - ``clk``, ``u_cg_dsp``
     - 2,325
     - 381.2 / 389.3 / 405.6
     - 24.4
     - 200.0 / 207.8 / 215.3
     - 15.4
     - 73.6 / 49.4
   * - ``clk``, ``u_cg_front``
     - 1,131
     - 377.4 / 384.5 / 402.6
     - 25.2
     - 203.3 / 207.5 / 221.5
     - 18.2
     - 65.9 / 49.1
   * - ``clk``, ``u_cg_packer``
     - 2,724
     - 384.9 / 388.1 / 391.1
     - 6.1
     - 204.1 / 209.2 / 212.4
     - 8.3
     - 66.1 / 41.1
   * - ``clk``, ``u_cg_ret``
     - 3,305
     - 378.9 / 388.4 / 399.9
     - 20.9
     - 204.9 / 211.0 / 219.0
     - 14.1
     - 60.9 / 44.3
   * - ``clk``, ``u_cg_retire``
     - 3,279
     - 389.6 / 398.1 / 408.5
     - 18.9
     - 216.2 / 221.0 / 227.5
     - 11.4
     - 105.5 / 56.7
   * - ``clk``, ``u_cg_sb``
     - 2,668
     - 382.6 / 393.0 / 402.6
     - 20.0
     - 209.1 / 217.0 / 224.0
     - 14.9
     - 57.5 / 39.1
   * - ``clk``, trunk above the gates
     - 0
     -
     -
     -
     -
     - 68.5 / 51.8
   * - ``clk``, all registers
     - 17,773
     - 377.4 / 395.3 / 437.6
     - 60.2
     - 200.0 / 215.1 / 239.7
     - 39.7
     - 143.2 / 107.8
   * - ``aclk``, ``u_cg_axi``
     - 131
     - 379.3 / 380.4 / 381.8
     - 2.5
     - 195.5 / 197.9 / 199.6
     - 4.2
     - 55.5 / 37.7

Every register of ``clk`` lies below one of the eleven gates, and every register of ``aclk`` below
``u_cg_axi``, as the specification asks. The mean insertion of ``aclk`` less that of ``clk`` is
-14.9 ps at SS and -17.2 ps at FF, within the 20 ps that the specification allows. The four bank
groups arrive about 35 ps later at SS than the other groups, which makes the spread of all ``clk``
registers 60.2 ps at SS and 39.7 ps at FF.

Macros and the sensor
---------------------

.. list-table:: Macro and sensor clock pins, in ps
   :header-rows: 1

   * - clock and gate
     - macros
     - insertion at SS (min / mean / max)
     - insertion at FF (min / mean / max)
     - mean less the group's registers at SS
   * - ``clk``, ``g_cg_bank[0].u_cg_bank``
     - 8
     - 435.2 / 442.7 / 485.8
     - 235.4 / 240.0 / 261.1
     - +19.3
   * - ``clk``, ``g_cg_bank[1].u_cg_bank``
     - 8
     - 423.2 / 459.8 / 525.0
     - 225.4 / 247.4 / 283.7
     - +32.4
   * - ``clk``, ``g_cg_bank[2].u_cg_bank``
     - 8
     - 440.0 / 444.2 / 451.0
     - 236.2 / 239.5 / 244.3
     - +17.1
   * - ``clk``, ``g_cg_bank[3].u_cg_bank``
     - 8
     - 428.1 / 442.0 / 480.2
     - 229.7 / 236.4 / 256.2
     - +12.4
   * - ``clk``, ``u_cg_retire``
     - 8
     - 410.0 / 411.4 / 412.8
     - 225.0 / 225.6 / 226.2
     - +13.3
   * - ``sens_clk``, sensor ``CLK``
     - 1
     - 99.3
     - 48.9
     -

The tree step hung the macros 60 ps ahead of their registers by its placement estimate (its log:
``Clock tree: macros hung 60 ps ahead of their registers``). Routed, every group's macros arrive
after its registers instead, by 12.4 to 32.4 ps on average and by up to 97.6 ps at one macro of bank
1. Hold at the macro inputs was met in the final sign-off run all the same (worst hold of the block
+10.0 ps). The ``sens_clk`` pin of the sensor sees 100.5 ps of slew at SS.

Clock-pin slew
--------------

The worst slews lie at the inputs of the macros' own clock buffers (``macro_clock*``). The tree
step hung five to eight of them on the root net of each bank gate, beside the tree's own branches
on one ``BUFx12f`` net, and the slew there reaches 143.2 ps at SS in bank 0. The sign-off's clocks check, whose ASAP7 bar is
60 ps at the typical corner, has not been run on this layout (it is listed in ``signoff/pending``).
A further session of the report at TT in mode ``func`` gives these worst slews above 60 ps:

.. list-table:: Worst clock-pin slew at TT, mode ``func``
   :header-rows: 1

   * - group
     - worst slew (ps)
   * - ``g_cg_bank[0].u_cg_bank``
     - 117.9
   * - ``g_cg_bank[2].u_cg_bank``
     - 99.5
   * - ``g_cg_bank[1].u_cg_bank``
     - 81.3
   * - ``g_cg_bank[3].u_cg_bank``
     - 77.5
   * - ``u_cg_retire``
     - 72.5
   * - ``sens_clk``
     - 66.6

The clocks check is therefore expected to fail on this layout. Hanging each macro buffer on a leaf
net of its group, or giving the macro buffers a net of their own below the gate, is the next work on
the tree.

The clock gates, which the tree step gathers at (185.5, 92.7) um, stand between x = 59.5 um
(``u_cg_axi``) and x = 284.6 um (``u_cg_retire``) in the final layout, so the gated trees start from
different points of the trunk. The picture ``runs/clock_tree.png`` shows the trunk and each group's
tree.

What was not run
----------------

The TT corner was run in mode ``func`` only, and the report does not judge any limit. Port-register
skew is the sign-off's to judge and is not reported here.

Release layout
--------------

The same report on the release layout (built at commit 919470a, and identically at f6b54e2, ``make clock-report
CLOCK_LAYOUT=<release layout folder>``) gave the figures that the specification's clock section now
holds: ``clk`` insertion 413.9 ps at SS (393.5 to 455.8) and 224.8 ps at FF over all registers, skew
62.4 ps at SS, ``aclk`` 10.6 ps ahead of ``clk`` at SS and 15.4 ps at FF. The macros' clock pins are
now driven over wide stubs by BUFx12f buffers (Layout after the freeze changes). The sign-off's
clocks check, which judges the registers' clock pins only, passed on the layout before that change
with a worst register clock-pin slew of 31.4 ps at TT (Timing audit), so the failure expected above
did not occur.
