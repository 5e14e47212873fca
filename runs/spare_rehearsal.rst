Rehearsal of a metal-only change
================================

These runs take the spare cells of three clusters, one at a time, through the steps of a metal-only
revision on the release 1.4 layout, to see before a revision needs them whether they can be wired in metal alone, what
the router and the sign-off's frozen check make of it, and what the change costs in timing. The change
has no function of its own and is not part of any release.

Runs
----

All on the release 1.4 layout (the build of b3fa47d whose final DEF has the same SHA-256 sum,
ca899d2e..., as the release run's), one cluster at a time, in the same flow variant:

- ``make spare-rehearsal REHEARSAL_CLUSTER=N`` (``flow/spare_rehearsal.tcl``): 38 to 43 s wall at 7
  threads each, from the copy of the final layout to the rehearsal's GDS. Cluster ``c20`` ran at
  68b347e, twice, the second time with more timing reports; both gave the same final DEF (SHA-256
  10b4af9a...). Clusters ``c52`` and ``w0`` ran at 5c709b4, whose script takes only registers on the
  spare flop's own clock; ``c20`` ran again there and gave the same DEF.
- ``make spare-rehearsal-check`` after each: ``signoff run`` with a configuration of its own that
  includes the block's and adds a ``[frozen]`` table (start: the release layout's final DEF; keep:
  ports, clock tree, placement, base layers, pins, outline), checks frozen, placement, grid, LVS and
  routing; 8 min 19 s to 8 min 36 s.
- ``signoff run signoff/iwan_wpd.toml --only drc`` with ``results`` set to the rehearsal's folder and
  an output folder of its own, at a seed whose draw on the release layout took the windows of the
  change: seed 1 for ``c20``, the default draw for ``c52``, seed 11 for ``w0``; 13 to 20 min each.
- ``make spare-check ROUTED_DEF=`` the final DEF of the ``c20`` rehearsal.

The change
----------

In each cluster, against the four registers of the design nearest to it on the spare flop's clock
whose D nets are driven by logic cells:

- inversion: the cluster's first inverter between the D net of the nearest register and that
  register;
- control fix: the cluster's first spare flop captures its reset gate (a NOR2 of the D nets of the
  third and fourth registers), and its first NAND2 gates the D input of the second register with the
  flop's ``QN``.

Nine spare pins leave their tie cells or are opened onto three new nets, and two register D pins move
to them. The flop's ``CLK``, ``SE``, ``SI`` and ``QN`` stay as they are. Eleven nets lose their wires
and are routed again: the four D nets, the three new nets, the flop's scan link and the cluster's tie
nets that lost a pin.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - cluster
     - place
     - registers (distance from the cluster's centre)
   * - ``c20``
     - 197.2, 93.0 um, ``clk``, centre of the band
     - ``u_rob.u_scoreboard``: ``head[2][2]``, ``head[2][9]``, ``flag[3][1]``, ``flag[3][3]`` (1.6 to
       2.4 um)
   * - ``c52``
     - 171.9, 49.7 um, ``clk``, south edge of the band; the least horizontal room of all clusters (4
       free tracks on M2 and M4 against an ask of 36)
     - ``g_dsp[6].u_disp_link``: ``out_beat[110]``, ``[106]``, ``[116]``, ``[107]`` (1.5 to 1.9 um)
   * - ``w0``
     - 79.7, 61.1 um, ``aclk``, CSR cluster
     - ``u_csr``: ``rdata_q[14]``, ``clr_count_a[0]``, ``clr_count_a[2]``, ``credits[8]`` (4.7 to
       13.2 um)

What it showed
--------------

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - item
     - ``c20``
     - ``c52``
     - ``w0``
   * - rerouted by the router (incremental global and detailed route)
     - 11 nets in 1 s, no violation
     - 11 nets in 1 s; 3 violations in the first pass, none after
     - 11 nets in 2 s, no violation
   * - router's antenna check
     - none
     - none
     - none
   * - frozen (sign-off)
     - pass, 6 of 6; 11 nets rerouted
     - pass, 6 of 6; 13 nets rerouted
     - pass, 6 of 6; 11 nets rerouted
   * - placement, grid, LVS, routing (sign-off)
     - pass
     - pass
     - pass
   * - DRC (sign-off) on the windows of the change
     - seed 1: pass, window 362; 190,161 stock markers (release layout: 190,161)
     - default draw: pass, windows 169 and 207; 186,240 stock markers (186,242)
     - seed 11: pass, windows 235 to 237; 186,754 stock markers (186,754)

In every case the frozen check found no cell added, removed, resized or moved, and the clock tree,
ports, pins, outline and base layers unchanged. The rerouted nets are the eleven of the change; in
``c52``, the cluster with the least room, the router also moved two neighbouring nets to clear its
first-pass violations.

The layout tool refuses to change a pin of a cell that carries a don't-touch mark, and the spare
gates carry one. The script lifts the mark for each pin that it moves and sets it again, on the cell
and on its nets alike. The spare flops carry none (plan, Spare flops).

The spare check on the ``c20`` rehearsal's DEF fails with 9 failures, one for each rewired spare pin
and nothing else: every spare is still in place and unresized, and every spare flop still clocked and
on its chain.

Timing of the changed paths, from the flow's extraction in the rehearsal's session (slow corner for
setup, fast for hold; other paths were not compared with the release layout's):

.. list-table::
   :header-rows: 1
   :widths: 12 40 24 24

   * - cluster
     - endpoint, through
     - setup at SS (ps)
     - hold at FF (ps)
   * - ``c20``
     - ``head[2][2]/D``, inverter
     - +42.9
     - +63.0
   * - 
     - ``head[2][9]/D``, NAND2 from the spare flop
     - +7.7
     - -4.7
   * - 
     - spare flop ``D``, reset gate
     - -55.0
     - +60.7
   * - ``c52``
     - ``out_beat[110]/D``, inverter
     - +35.9
     - +55.9
   * - 
     - ``out_beat[106]/D``, NAND2 from the spare flop
     - +38.1
     - +6.6
   * - 
     - spare flop ``D``, reset gate
     - -4.1
     - +49.3
   * - ``w0``
     - ``rdata_q[14]/D``, inverter
     - +366.5
     - +75.0
   * - 
     - ``clr_count_a[0]/D``, NAND2 from the spare flop
     - +501.6
     - +40.3
   * - 
     - spare flop ``D``, reset gate
     - +479.6
     - +46.7

The misses come from the rehearsal's taps and from where the spare flop sits in the clock tree, not
from the wiring (the new nets add 0.1 ps each):

- Setup at the spare flop of ``c20``: the taps are the D nets of two scoreboard registers, the ends
  of cones whose data arrive 851.6 ps after their launching register's clock in a 952 ps period, and
  the NOR2 adds 21.7 ps. The spare flop is also clocked 17.2 ps before the scoreboard registers at SS
  (insertion 390.6 ps on the always-on tree against 407.8 ps behind ``u_cg_sb``). In ``c52`` the same
  kind of tap misses by 4.1 ps. A real change takes its inputs from register outputs or early in a
  cone, as the plan's Reach assumes.
- Hold at ``head[2][9]``: the spare flop launches at 211.1 ps at FF and that register captures at
  264.8 ps; less 14.7 ps of common path, one NAND2 (8.8 ps) does not cover the difference. A change
  that feeds a register behind a fine gate from a spare flop needs a delay in the path: the
  cluster's buffer or its two inverters (7 to 9 ps each at FF). In ``c52`` the same path holds with
  6.6 ps.
- On ``aclk`` (``w0``) the CSR paths keep hundreds of picoseconds of setup, as the plan expects of
  that clock.

Weaknesses listed from this run
-------------------------------

- A spare flop on the always-on tree runs early against registers behind fine gates (17.2 ps at SS and
  53.7 ps at FF before common-path removal against ``head[2][9]``), which costs hold on paths from
  it and setup on paths into it.
- The spare check holds the layout to the map of the base, so it fails on every spare that a
  revision uses. A revision needs a map that marks its used spares, and the check then reads that
  map.
- Three of the 73 clusters were rehearsed, one change each.

Not run
-------

The equivalence, RTL and gate-level checks (the change alters the function on purpose), the rest of
the sign-off on the rehearsal's layout (its timing above is the flow's, not sign-off's), DRC draws
other than the one named for each cluster, the spare check on the ``c52`` and ``w0`` rehearsals, and
the other 70 clusters.
