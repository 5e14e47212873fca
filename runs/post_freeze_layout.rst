Layout after the freeze changes
===============================

Three RTL changes after the freeze (Iwan-WPD plan, Changes after the freeze) and a frozen outline
gave a new layout, and the project's clock tree report showed the macro clock pins over the 60 ps
that the sign-off allows a clock pin at TT. A stronger macro clock buffer and a wide stub fixed
that. The sign-off's clocks check later turned out to judge the registers' clock pins only
(Timing audit), where the worst was 31.4 ps. Both layouts were
made with the flow at seven threads.

Synthesis and outline
---------------------

Synthesis gave 83,544 cells (17,904 registers), 3,798 more than at the freeze, almost all of them in
the twelve added 512-to-1 ready-bit selects of the per-bus lookup. The flow used to size the core
from the netlist at 56% utilization, which would have grown the die by about 1% and past the outline
goal of 69,000 um2, so the outline is now given as the frozen die and core
(370.948 x 185.492 um). The starting utilization is 56.7%.

Runs
----

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - setup SS (ps)
     - hold FF (ps)
     - worst macro clock slew TT (ps)
     - sign-off subset
   * - after the RTL changes (commit 87035d2)
     - per-bus ready lookup, total ring selects, test-mode reset from the first stage
     - +9.0
     - +11.4
     - 83.1
     - slack and electrical pass
   * - with the macro clock stubs (commit 8a7b256)
     - BUFx12f for each macro clock pin, stub at twice the width and spacing
     - +45.9
     - +7.8
     - 55.4 (flow parasitics)
     - slack and electrical pass

The worst setup path of the first layout ran from ``core3_ret_valid`` into the 272 enables of a
return link's beat register; in the second it is the same kind of path from ``core0_ret_valid``.
The worst hold path at FF is a bank's write queue into a color macro's data input.

The return check's recheck path (review row DR14) into the banks' ``entry_stale`` registers, which
missed by 54 ps at SS in a trial of the first pass, has +90.7 ps at SS from ``bus_entry`` through the
lookup and +227.0 ps from ``bus_reused`` in the second layout (openroad on the sign-off run's
database and SS parasitics).

Macro clock slew
----------------

A fakeram clock pin loads 25 fF and lies at the far end of the macro's channel edge, 41.7 um from the
centre band where its buffer stands. With a BUFx4f and a plain wire, the clock pins of all 40 macros
read 71 to 83 ps at TT (openroad with the sign-off run's TT parasitics), over the 60 ps that the
sign-off allows a clock pin on ASAP7, while no register clock pin read over 34 ps. Each macro now has a BUFx12f, and its
stub is routed under a rule of twice the width and spacing. The worst macro clock pin then reads
55.4 ps at TT with the flow's parasitics, which gave 82.2 ps against the sign-off's 83.1 ps on the
first layout.

Not judged here
---------------

Global routing of the second layout ended with 315 tracks of overflow on 310 gcell edges (the first
pass's final layout had 102); the detailed router cleared them with no DRC marker. The timing audit
(sdc, constrained, exceptions, clocks) was not part of these subsets.
