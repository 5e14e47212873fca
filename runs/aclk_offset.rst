aclk offset at the pins
=======================

The integration notes ask the chip to deliver ``aclk`` within 10 ps of ``clk`` at the block's pins.
Until now that limit rested on the slack figures of the release run. The project's aclk offset check
(``make aclk-offset``) now measures it: it times the routed block in mode ``func`` with ``aclk``
shifted 10 ps late and 10 ps early at its port, and fails on any negative slack.

How the block is timed
----------------------

One openroad session for each corner reads the corner's RVT, LVT and SLVT cells, the two SRAM
views and the sensor's view, the routed netlist, the corner's hand-off parasitics and the
functional constraints (``constraints/func.sdc``), with clocks propagated. The constraints take
each port budget from the mean clock arrival at the registers, as in sign-off.

The offset is a source latency on ``aclk`` (``set_clock_latency -source``). It moves every edge of
``aclk`` at its port, early and late alike, and keeps the edge pairs that the timer matches between
the two clocks, where a changed waveform would let the timer pair other edges at -10 ps. It leaves
``clk`` and its own port budgets where the constraints put them. The AXI budgets count from the
``aclk`` registers and so move with them, as the chip's own ``aclk`` logic would. Each session
prints the mean clock arrival at the registers of both clocks at each offset, and the check fails
unless ``aclk`` moves by exactly the offset and ``clk`` stays put.

Functional mode holds ``scan_en`` at 0, and the always-on clock gates take its inverse as their
enable. The open timer passes no edge through a gate whose enable is held at 1, so the check holds
the flops' scan enables at 0 in place of the port, as the port timing of the views check does. It
must do so while the constraints are read, and not after: with the port held, the ``aclk``
registers, all of which sit below an always-on gate, had no clock when the AXI budgets were set,
the budgets fell back to the clock pin, and hold from ``axi_wdata[9]`` read -340.8 ps at SS. Paths
from ``scan_en`` are then dropped, since the mode holds it.

The self-contained hand-off constraints of mode ``func`` were not used. They state each budget as a
number against the clock at its port, so the maximum delay from ``rst_n`` counts from the pin, and
a trial session at SS read that path at +44.4 ps against +14.8 ps in sign-off.

Run
---

``make aclk-offset`` at a716a13, with ``VIEWS_DIR`` and ``OFFSET_LAYOUT`` pointed at a build of
ff832df whose final DEF has an MD5 sum starting 61309cc6, the layout of release 1.1. It took
229 s with the two corners side by side on two threads each, and ended in ``RESULT PASS``. Every
loaded net had parasitics (82 unloaded adder outputs had none).

.. code-block:: text

   ss: aclk mean clock arrival at 131 registers 403.261 ps with no offset, 413.261 ps at +10 ps, 393.261 ps at -10 ps
   ff: aclk mean clock arrival at 131 registers 209.376 ps with no offset, 219.376 ps at +10 ps, 199.376 ps at -10 ps
   ss hold clk to aclk: worst 83.52 ps at +10 ps, u_csr.slots_q[3]$_DFF_P_/QN to u_csr.rdata_q[19]$_DFFE_PP_/D
   ff hold aclk to clk: worst 23.46 ps at -10 ps, u_csr.credits[17]$_DFFE_PP_/QN to u_csr.cfg_credits[17]$_DFF_P_/D
   RESULT PASS: no negative slack with aclk up to 10 ps off clk

The paths between the two clocks end at 20 ``aclk`` endpoints and 81 ``clk`` endpoints. A positive
offset means that ``aclk`` arrives late.

.. list-table:: Worst slack in ps, mode ``func``
   :header-rows: 1

   * - corner
     - offset
     - setup ``clk`` to ``aclk``
     - setup ``aclk`` to ``clk``
     - setup, all paths
     - hold ``clk`` to ``aclk``
     - hold ``aclk`` to ``clk``
     - hold, all paths
   * - SS
     - 0
     - +337.9
     - +499.7
     - +9.4
     - +93.5
     - +97.2
     - +29.2
   * - SS
     - +10
     - +347.9
     - +489.7
     - +9.4
     - +83.5
     - +107.2
     - +29.2
   * - SS
     - -10
     - +327.9
     - +509.7
     - +9.4
     - +103.5
     - +87.2
     - +29.2
   * - FF
     - 0
     - +627.4
     - +731.3
     - +198.3
     - +49.1
     - +33.5
     - +9.9
   * - FF
     - +10
     - +637.4
     - +721.3
     - +198.3
     - +39.1
     - +43.5
     - +9.9
   * - FF
     - -10
     - +617.4
     - +741.3
     - +198.3
     - +59.1
     - +23.5
     - +9.9

Every path between the clocks moves by exactly the offset, and the worst of all paths does not
move, because it lies elsewhere: the ``rst_n`` maximum delay at SS setup, an AXI input at SS hold,
a return link input at FF setup and the write data of a color macro in bank 2 at FF hold. The
closest call is hold from ``aclk`` to ``clk`` at FF with ``aclk`` early, +23.5 ps, so ``aclk``
could arrive about 33 ps early before that path fails. The check changes nothing in the design, so
there is no figure before and after.

Baseline against sign-off
-------------------------

The rows at 0 ps time the same layout as the release 1.1 run (16dacbc), and read the same worst
path in the two figures that decide sign-off.

.. list-table:: Worst slack of all paths in mode ``func``, in ps
   :header-rows: 1

   * - figure
     - release 1.1 run
     - this check at 0 ps
     - difference
   * - setup at SS, ``rst_n`` to the core reset synchronizer
     - +14.8
     - +9.4
     - -5.4
   * - hold at SS
     - +28.7
     - +29.2
     - +0.5
   * - setup at FF
     - +201.4
     - +198.3
     - -3.1
   * - hold at FF, write data of a color macro in bank 2
     - +7.5
     - +9.9
     - +2.4

On the ``rst_n`` path, 3.6 ps of the gap lie in the port's driver and net and in its input buffer,
and 1.8 ps in the register whose clock arrival the budget counts from, which the session picks
1.8 ps later. On the FF hold path the launch clock, the clock-to-output and the buffer before the
macro add up to 3.5 ps more here, and the required time 1.2 ps more. The sign-off command extracts
the parasitics itself, while this check reads the flow's. The session therefore reads the block
within about 5 ps of sign-off, lower on setup and higher on hold, which is small against the
+23.5 ps left on the paths between the clocks. The mean clock arrivals match the clock tree report
of the release layout within 0.1 ps.

Not run
-------

The TT corner, mode ``shift`` (where both clocks run at 5 ns in phase, with more than 3 ns of setup
slack in sign-off) and offsets beyond 10 ps were not timed. An offset that differs between early
and late arrival, or between rising and falling edges, was not tried. The check reads the flow's
parasitics, not those that sign-off extracts.
