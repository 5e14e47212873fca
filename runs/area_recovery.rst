Area recovery
=============

The frozen outline (die 370.948 x 185.492 um) was sized for 56% starting utilization, and the
changes after the freeze had raised that figure to 56.7%. This run brings it back to 55.8% by
restructuring the ready-bit selects at their cause, with no function, port, macro or ``NUM_BANKS``
change.

Target
------

The floorplan check computes the starting utilization as the synthesized netlist's cell area over
the core. It takes each cell's LEF area, macros and the sensor included, and counts every register
at the area of its synthesized flop (DFFHQNx1, 0.292 um2), because the scan swap comes after the
floorplan. The core spans the rows and the macro rows, 66,478 um2. At most 56.0% allows
37,227.7 um2, and release 1.2 gave 37,695 um2, so at least 468 um2 had to go. The aim was about
100 um2 below that, so that small synthesis changes keep the figure under 56.0%.

Where the area was
------------------

The per-bus ready lookup (review row DR22) gives each bank one 512-to-1 select for each of the four
return buses, 16 in all, where the frozen RTL had one for each bank. A bus's entry goes to one bank
only, so twelve of those selects compute results that no grant uses. With the buffers that the
ready flops and the bus entry bits need to drive them, they cost about 36 um2 each. The
scoreboard's lane 0 refill read head+2 and head+3 through two full 2,048-to-1 selects, although the
two entries are always neighbours.

Synthesis reports one flat netlist, so the split by unit below comes from a separate synthesis of
each RTL version with the hierarchy kept and optimised across its borders (for this analysis only;
it totals within 0.2% of the flat netlists). The split by kind is from the flat netlists.

.. list-table:: Standard-cell area by unit (um2)
   :header-rows: 1

   * - unit
     - release 1.2
     - this run
     - change
   * - ``u_rob.u_scoreboard``
     - 2,758.4
     - 2,593.7
     - -164.7
   * - banks (``u_rob.g_bank[0..3]``)
     - 2,039.2
     - 1,606.5
     - -432.7
   * - ``u_rob.u_retire``
     - 1,512.5
     - 1,519.9
     - +7.4
   * - ``u_packer``
     - 1,483.4
     - 1,458.5
     - -24.9
   * - return links (``u_rob.g_ret[0..7]``)
     - 914.5
     - 896.5
     - -18.0
   * - dispatch links (``g_dsp[0..7]``)
     - 744.6
     - 746.6
     - +2.0
   * - ``u_rob.u_ret_xbar``
     - 653.4
     - 683.6
     - +30.2
   * - position queues (``u_rob.g_pos[0..7]``)
     - 545.3
     - 539.0
     - -6.3
   * - ``u_dispatch``, ``u_rob.u_rob_alloc``, ``u_ras_in``, ``u_csr``
     - 1,091.0
     - 1,096.4
     - +5.4
   * - ``u_rob`` and top-level logic, ``u_thermal``, wrappers and synchronizers
     - 574.7
     - 553.2
     - -21.5
   * - all
     - 12,317.0
     - 11,693.9
     - -623.1

.. list-table:: Standard-cell area by kind, flat netlist (um2)
   :header-rows: 1

   * - kind
     - release 1.2
     - this run
   * - flip-flops
     - 5,221.2 (17,904)
     - 5,231.5 (17,939)
   * - AND-OR and OR-AND gates (the selects and muxes)
     - 5,316.3
     - 4,829.1
   * - other simple gates
     - 882.3
     - 744.8
   * - inverters and buffers
     - 740.8
     - 780.0
   * - XOR, XNOR and adder cells
     - 129.7
     - 128.4
   * - clock gates and ties
     - 3.8
     - 3.8
   * - all
     - 12,294.2 (83,503 cells)
     - 11,717.6 (79,165 cells)

Fix
---

The return crossbar now registers, for each bank, the row of the bus that the bank will take in the
next cycle. The row is computed from the next state of the bus registers (valid, wrap check, recheck,
entry and rotation) with the same choice as the grant, so it equals the granted bus's row at every
grant. The bank looks up one ready bit by that register, and the grant still stays off the lookup's
address, which was the cause of the DR22 miss. The registered row also replaces the grant's
row select for the write queue. This adds 36 flops.

Lane 0's refill now reads its even entry from a 1,024-to-1 select over the even half of the ready
array and its odd entry from one over the odd half. The even one of head+2 and head+3 is pair
(head+3)/2 and the odd one pair (head+2)/2, so the two results swap when head+2 is odd. Lane 1's
single refill select is unchanged.

Two assertions were added: the registered row equals the row of every granted bus, and lane 0 takes
exactly one slot (the refill entries are neighbours only then). Each was seen to fail on a copy with
a fault put in (the row computed from the present state instead of the next, and lane 0's age choice
broken for slot 0), and a copy with the swap reversed failed the existing scoreboard assertion that
the flags equal the ready bits, each in bench runs ``test=tiles`` and ``test=workload``.

Results
-------

Synthesis printed ``79206 cells, 17939 of them registers, area 36604.6`` against ``83544 cells,
17904 of them registers, area 37181.1`` for release 1.2. The floorplan check on the new placed
design and netlist printed::

    synthesized area 37118 um2
    PASS         starting utilization: 55.8% of the core from the synthesized netlist (placed 59.8%)

The sign-off command's slack check passed all 36 items on the final layout::

    pass setup/func/SS | 0.020533 ns (at least 0), core0_ret_valid to u_rob.g_ret[0].u_ret_link.beat[68]$_DFFE_PP_/D
    pass hold/func/FF | 0.00782 ns (at least 0), u_rob.g_bank[0].u_bank.entry_color[0][255]$_DFFE_PP_/QN to u_rob.g_bank[0].u_bank.g_slice[7].u_color.u_mem/wd_in[63]

The recheck path now starts at the registered row. In the flow's final layout, read with the flow's
extracted parasitics::

    u_rob.u_ret_xbar.grant_row[3]$_DFF_P_ -> u_rob.g_bank[0].u_bank.entry_stale[0]$_DFF_P_   76.1   slack (MET)

The same paths were read with OpenROAD on the sign-off run's database, SS parasitics and effective
constraints::

    into entry_stale: setup slack 95.6 ps  u_rob.u_ret_xbar.grant_row[2]$_DFF_P_/QN -> u_rob.g_bank[0].u_bank.entry_stale[0]$_DFF_P_/D
    from bus_reused into entry_stale: setup slack 215.1 ps  u_rob.u_ret_xbar.bus_reused[3]$_DFF_P_/QN -> u_rob.g_bank[3].u_bank.entry_stale[1]$_DFF_P_/D
    into grant_row: setup slack 92.6 ps  u_rob.g_ret[2].u_ret_link.beat[270]$_DFFE_PP_/QN -> u_rob.u_ret_xbar.grant_row[7]$_DFF_P_/D
    from refill_a: setup slack 87.4 ps  u_rob.u_scoreboard.refill_a_odd[9]$_DFFE_PP_/QN -> u_rob.u_scoreboard.flag[6][1]$_DFF_P_/D

The new path into the registered row runs from a return link's beat through the wrap check and the
next-state choice. Synthesis had estimated it at -1.6 ps, and the layout's repair closed it.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - this run
   * - synthesized cells (registers)
     - 83,544 (17,904)
     - 79,206 (17,939)
   * - synthesized area with macros, synthesis report
     - 37,181.1 um2
     - 36,604.6 um2
   * - synthesized area, floorplan check
     - 37,695 um2
     - 37,118 um2
   * - starting utilization, floorplan check
     - 56.7%
     - 55.8%
   * - placed standard cells and area, final layout
     - 120,405, 16,372 um2
     - 113,493, 15,729 um2
   * - block's worst setup and hold, flow's final report over both corners
     - +9.1 ps, +9.9 ps
     - +15.9 ps, +11.4 ps
   * - sign-off setup, func SS / TT / FF
     - +14.8 / +138.6 / +201.4 ps
     - +20.5 / +150.2 / +215.9 ps
   * - sign-off hold, func SS / TT / FF
     - +28.7 / +18.4 / +7.5 ps
     - +30.6 / +18.0 / +7.8 ps
   * - recheck path into ``entry_stale`` at SS, flow's parasitics
     - +20.1 ps (through the per-bus lookup)
     - +76.1 ps (from the registered row)
   * - recheck path into ``entry_stale`` at SS, sign-off parasitics
     - not read
     - +95.6 ps
   * - recheck path from ``bus_reused`` at SS, flow's parasitics
     - +170.0 ps
     - +204.8 ps
   * - global-route overflow, router DRC
     - 221 tracks, 0
     - 228 tracks, 0

The release 1.2 column comes from the release 1.2 record and its build folder. The bench passed 17
of 17 items with the throughput figures at 2.000 in and out and a retire latency of 7 cycles.
Coverage passed with 99.71% of lines and 99.51% of branches (release 1.2: 99.70% and 99.49%). The
routed netlist (``6_final.odb``) was proved equal to the changed RTL. All runs were on the branch's
build folder, with the flow at its fixed seven threads.

Not checked
-----------

Only the sign-off checks named here were run: design, bench, coverage and slack. The recheck path's
figures are read from the two timing runs above, not from a check of the sign-off command. Of the
project's own checks, the floorplan check, the four-state reset check on the RTL and on the
synthesized netlist (32 control outputs known after reset) and the scan shift through the 16 chains
of the routed netlist passed. DRC, LVS, power, the IR drop, the idle ratio, the mutants, the
gate-level simulation and the remaining own checks were not run on this layout.

The starting utilization does not contain the scan swap, which adds 0.073 um2 to every flop (about
1,300 um2 in all). The plan's description of the three 2,048-to-1 refill selects and review row
DR22 still describe the selects before this change, and the README's targets table still gives
56.7%.
