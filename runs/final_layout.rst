Final layout
============

The final layout of this pass was made from commit 2e11e14, the frozen RTL (65d6510) with the flow's
port buffers, hold stage and denser upper grid, and an outline whose die rather than core is 2:1.

The plan asks for a 2:1 die and a 5 um channel between the two color macros of a slice, with slices
38.4 um wide. Those two figures disagree by 0.04 um (2 x 16.72 + 5 = 38.44). A trial with 38.44 um
slices and the 2:1 die missed setup at SS in the flow's extracted report:

.. code-block:: text

   -106.98  slack (VIOLATED)  rst_n -> core7_ret_ready (max delay 952 ps, test-mode reset bypass)
    -54.38  slack (VIOLATED)  u_rob.u_ret_xbar.bus_reused[2] -> u_rob.g_bank[2].u_bank.entry_stale[1]

The second path is the return check's wait-time recheck (review row DR14) into a bank's stale flag,
about 900 ps of logic and wire at SS, which the slightly wider slices pushed apart. The same trial
with 38.4 um slices and only the die aspect changed met setup (+30.4 ps at SS, hold +5.6 ps), and
became the final layout. The channels therefore stay at 4.96 um, which the floorplan check reports
and ``signoff/pending`` lists. Shortening the recheck path is the next work on the floorplan.

.. list-table::
   :header-rows: 1

   * - figure (flow's extracted report)
     - 38.44 um slices, 2:1 die
     - 38.4 um slices, 2:1 core
     - 38.4 um slices, 2:1 die (final)
   * - setup WNS at SS
     - -107.0 ps
     - +32.6 ps
     - +30.4 ps
   * - hold WNS
     - +8.1 ps
     - +3.3 ps
     - +5.6 ps
   * - die
     - 68,808 um2
     - 368.96 x 186.48 um
     - 370.95 x 185.49 um

The project's own checks on this layout: the SLVT share is 12.0% of 111,818 cells, the drop on VDDTS
is 0.086% (0.605 mV), no standard cell lies within 4 um of the sensor and no signal wiring runs on M1
to M5 over it, every pin is on its planned edge, the 16 scan chains hold 131 to 1,187 flops (15 on
clk, 1 on aclk), and the four-state reset simulation finds all 32 control outputs known after reset
on the RTL. The sign-off figures of this layout are in the run record of the final sign-off run.

Pictures
--------

The three pictures in ``runs/`` are of the release layout (commit 919470a). They were drawn from its ``6_final.def`` by ``make pictures
PICTURE_DEF=<layout folder>/6_final.def PICTURES=runs``, whose rule is in ``mk/pictures.mk``. An
openroad session (``flow/picture.tcl``) lists the clock nets by clock-gate group and routes the placed
cells afresh with the flow's global-route settings, and KLayout's Python module (``flow/picture.py``)
draws the pictures, each 1,000 pixels wide with its legend below the die.

.. list-table::
   :header-rows: 1

   * - picture
     - what it shows
   * - ``runs/layout.png``
     - The standard cells in the centre band, the macro rows with their outlines, the M6 signal
       wiring over the macro rows (the retire bus), and the sensor with its 4 um placement keep-out.
   * - ``runs/clock_tree.png``
     - The wiring of every clock net over a dimmed placement, each clock-gate group in its own
       colour, the ``clk`` trunk above the gates in white, ``aclk`` in magenta and ``sens_clk`` in
       grey.
   * - ``runs/congestion.png``
     - The share of the M2 to M7 tracks that the fresh global route fills, the larger of the
       horizontal and the vertical share in each routing cell, averaged over squares of two by two
       cells (1.14 um). Tracks blocked by a macro or the power grid count as filled, so the macro
       rows read 80 to 90% from their own obstructions.

The fresh global route in openroad on the release placement left no overflow. It used 43.0% of M2,
47.2% of M3, 47.0% of M4, 37.9% of M5, 35.6% of M6 and 19.2% of M7 (on the first pass's final
placement 41.8%, 45.4%, 46.2%, 37.5%, 35.4% and 17.9%). It is not the flow's own global
route, whose overflow the table of runs gives.
