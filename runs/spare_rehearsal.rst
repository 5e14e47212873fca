Rehearsal of a metal-only change
================================

This run takes the spare cells of one cluster through the steps of a metal-only revision on the
release 1.4 layout, to see before a revision needs them whether they can be wired in metal alone, what
the router and the sign-off's frozen check make of it, and what the change costs in timing. The change
has no function of its own and is not part of any release.

Runs
----

All on the release 1.4 layout (the build of b3fa47d whose final DEF has the same SHA-256 sum,
ca899d2e..., as the release run's):

- ``make spare-rehearsal`` at 68b347e (``flow/spare_rehearsal.tcl``): 43 s wall at 7 threads, from
  the copy of the final layout to the rehearsal's GDS, in a flow variant of its own. Run twice, the
  second time with more timing reports; both gave the same final DEF (SHA-256 10b4af9a...).
- ``make spare-rehearsal-check`` at 68b347e: ``signoff run`` with a configuration of its own that
  includes the block's and adds a ``[frozen]`` table (start: the release layout's final DEF; keep:
  ports, clock tree, placement, base layers, pins, outline), checks frozen, placement, grid, LVS and
  routing; 8 min 28 s.
- ``signoff run signoff/iwan_wpd.toml --only drc --seed 1`` with ``results`` set to the rehearsal's
  folder and an output folder of its own: 13 min at ``-j 6``.
- ``make spare-check ROUTED_DEF=`` the rehearsal's final DEF.

The change
----------

In cluster ``c20`` (19 cells, centre at 197.2, 93.0 um, on ``clk``), against the four registers of
the design nearest to it whose D nets are driven by logic cells, all in the scoreboard:

- inversion: ``spare_c20_inv0`` between the D net of ``u_rob.u_scoreboard.head[2][2]`` and that
  register;
- control fix: ``spare_c20_flop0`` captures its reset gate ``spare_c20_reset0`` (a NOR2 of the D
  nets of ``flag[3][1]`` and ``flag[3][3]``), and ``spare_c20_nand0`` gates the D input of
  ``head[2][9]`` with the flop's ``QN``.

Nine spare pins left their tie cells or were opened onto three new nets, and two register D pins moved
to them. The flop's ``CLK``, ``SE``, ``SI`` and ``QN`` stayed as they were. Eleven nets lost their
wires and were routed again: the four D nets, the three new nets, the flop's scan link and the
cluster's three tie nets.

What it showed
--------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - item
     - result
   * - rewiring the spares
     - The layout tool refuses to change a pin of a cell that carries a don't-touch mark, and the spare
       gates carry one. The script lifts the mark for each pin that it moves and sets it again, on
       the cell and on its nets alike. The spare flops carry none (plan, Spare flops).
   * - routing
     - Incremental global route 0.7 s, detailed route 1.2 s, no violation, no antenna violation
       (the router's own check).
   * - frozen (sign-off)
     - pass, 6 of 6 items: no cell added, removed, resized or moved, clock tree and base layers
       unchanged; 11 nets rerouted, exactly the eleven above.
   * - placement, grid, LVS, routing (sign-off)
     - pass, each item.
   * - DRC (sign-off, seed 1)
     - pass, no marker beyond the stock rules; the draw took window 362, (195.236, 87.865)
       (204.998, 97.627), which holds the whole change. Stock markers 190,161, the same count as
       seed 1 on the release layout.
   * - spare check
     - fails with 9 failures, one for each rewired spare pin and nothing else: every spare is
       still in place and unresized, and every spare flop still clocked and on its chain.
   * - timing (the flow's extraction, not sign-off)
     - see below; other paths were not compared with the release layout's.

Timing of the changed paths, from the flow's extraction in the rehearsal's session (slow corner for
setup, fast for hold):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - endpoint
     - through
     - setup at SS (ps)
     - hold at FF (ps)
   * - ``head[2][2]/D``
     - ``spare_c20_inv0``
     - +42.9
     - +63.0
   * - ``head[2][9]/D``
     - ``spare_c20_nand0``
     - +7.7
     - -4.7
   * - ``spare_c20_flop0/D``
     - ``spare_c20_reset0``
     - -55.0
     - +60.7

Both misses come from the rehearsal's taps and from where the spare flop sits in the clock tree, not
from the wiring (the new nets add 0.1 ps each):

- Setup at the spare flop: the taps are the D nets of two scoreboard registers, the ends of cones whose
  data arrive 851.6 ps after their launching register's clock in a 952 ps period, and the NOR2 adds
  21.7 ps.
  The spare flop is also clocked 17.2 ps before the scoreboard registers at SS (insertion 390.6 ps on
  the always-on tree against 407.8 ps behind ``u_cg_sb``). A real change takes its inputs from
  register outputs or early in a cone, as the plan's Reach assumes.
- Hold at ``head[2][9]``: the spare flop launches at 211.1 ps at FF and that register captures at
  264.8 ps; less 14.7 ps of common path, one NAND2 (8.8 ps) does not cover the difference. A change
  that feeds a register behind a fine gate from a spare flop needs a delay in the path: the
  cluster's buffer or its two inverters (7 to 9 ps each at FF).

Weaknesses listed from this run
-------------------------------

- A spare flop on the always-on tree runs early against registers behind fine gates (17.2 ps at SS and
  53.7 ps at FF before common-path removal against ``head[2][9]``), which costs hold on paths from
  it and setup on paths into it.
- The spare check holds the layout to the map of the base, so it fails on every spare that a
  revision uses. A revision needs a map that marks its used spares, and the check then reads that
  map.
- Only one cluster on ``clk`` was rehearsed; no cluster on ``aclk`` and none at the band's edges,
  where the room is smallest (Release 1.4 spare cells, Room for a change).

Not run
-------

The equivalence, RTL and gate-level checks (the change alters the function on purpose), the rest of
the sign-off on the rehearsal's layout (its timing above is the flow's, not sign-off's), DRC at seeds
other than 1, and a change on a cluster other than ``c20``.
