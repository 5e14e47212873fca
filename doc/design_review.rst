Iwan-WPD design review
======================

Before design work the plan was checked against the requirements by working concrete cases through
it: area and pin counts against the floorplan, timing budgets across boundaries and corners, the
clock and power plans, and the design's own hazards. Rows DR1 to DR9 come from that check, and rows
DR10 to DR13 from a second check of the revised plan. Every row was fixed in the Iwan-WPD
specification or is left to the run named in it. The table gives each failing case, its severity,
the fix, and the test or run that covers it.

The same check found these consistent: the widths of the formats, 40 macros at 8 and at 4 banks, the
7-cycle latency table, the pin counts of each edge, the 351 um width of the macro rows, the sensor
capture margin (code settled at 4.0 ns, captured at 4.76 ns), the idle ratio estimate, the SLVT
share, and freedom from deadlock at a full ring, at a repeated tile id and under held back-pressure.

Rows DR14 to DR20 come from a check of the plan as revised again, with four banks and per-set
access, write queues that drain in any order, one-beat return links, a three-beat retire queue
behind an output register, a shared dispatch skid register, port handshakes gated by the reset, and
always-on gates enabled by ``~scan_en``.

Rows DR23 and DR24 come from a check of the release 1.3 changes: fine clock gates that synthesis infers
from register enables below the coarse gates, the registered row of the granted bus, and lane 0's
refill selects split over even and odd entries. The same check found these consistent: the registered
row against the bus registers' next state in every case of reuse, drop, reload, stall and reset, the
even and odd selects over every head position and the wrap from 2,047 to 0, scan shift through the
inferred gates with ``scan_en`` on their test enables, the four-state reset check on the synthesized
netlist with the gates, and the register count.

Rows DR25 to DR27 are faults found at the ports and in the hand-off constraints of release 1.4,
each with the input that shows it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 27 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - The head-ready flag was set only by a write to the current head. With entries 0, 1 and 2
       returned in consecutive cycles, entry 0 retires and the head moves to 1 in the cycle in which
       entry 1 is written. The write is compared with the old head, the flag never rises, the tile
       never retires, and after about 2,048 quads ``ras_ready`` stays low. An advance by 2 over
       entries already written fails the same way.
     - serious
     - Each slot keeps ready flags for head to head+3, set by a bank write in the same cycle. On
       every advance the flags that enter the window are loaded from the ready bits, ORed with a
       bank write to that entry in the same cycle.
     - Bench run ``test=tiles`` (returns in order one a cycle at the head, and head+1 and head+2
       ready before the head, both must drain). Scoreboard assertion that the oldest slot with a
       ready head is never passed over.
   * - DR2
     - Retire capacity equalled the input rate and both lanes came from one tile, so every tile with
       an odd quad count lost a lane. 255-quad tiles gave 1.992 quads per cycle out and 15-quad
       tiles 1.875, and the ring then throttled the input to the same figure.
     - serious
     - When the retiring tile offers one ready quad, lane 1 takes the head of the oldest other
       ready slot in another bank.
     - Bench run ``test=workload`` with odd and even tile sizes. ``FIGURE in_quads_per_cycle`` and
       ``FIGURE out_quads_per_cycle`` must each be at least 2.0.
   * - DR3
     - A return dropped for a tag error, or never sent, left its entry not ready for good.
       Reclamation stopped at that head, the ring filled in about 1,000 cycles and the block stopped
       until ``rst_n``.
     - serious
     - HEAD_TIMEOUT retires a head that stays not ready as a quad with coverage 0, counted and
       flagged.
     - Bench run ``test=tag_errors`` (single and double errors and a withheld return). Traffic
       continues, blend sees the coverage-0 quad in order and the counters match.
   * - DR4
     - Always-on clock gates with a tied enable, and ``scan_en`` held at 1 in the flow's
       constraints, pass no clock edge in the timer. The flow then left those registers, and in
       shift every ``clk`` register, untimed. That gave unconstrained endpoints at every landing
       and none of the several thousand hold buffers that the shift paths need.
     - serious
     - Always-on gate enables come from a live net (``~scan_en``, the complement of the gates' test
       enable, so their clocks pass in every mode). The flow's constraints leave ``scan_en`` and
       ``test_mode`` free, and only the sign-off modes set them by case analysis.
     - Flow check for unclocked registers at each stage. Sign-off hold in mode ``shift`` at the
       first full pass. Result: the CI's routed-design check finds no unconstrained endpoint, and
       the first whole sign-off run timed mode ``shift`` at SS, TT and FF with no miss (worst hold
       +41 ps at FF).
   * - DR5
     - The macro rows dissipate about 3.7 W/mm2 (two 3.0 mW macros in 38 x 42 um). Scaled from a
       measured case, a 50 um bump lattice gives 3.0 to 3.2% of drop there, and the edge rows are
       fed from one side only.
     - serious
     - Bump rows of both rails inside each macro row at 25 um pitch, and a 50 um lattice over the
       centre band.
     - Sign-off static drop at the first full pass with the bump sources, at most 3% on ``VDD``
       and ``VSS``. The project's ``VDDTS`` drop script, at most 2%. Worst points recorded in
       ``runs/``. Result: the first whole run gave 3.34% on ``VSS`` at ``u_rob.g_pos[5]``; with the
       M7 straps and the M8 and M9 mesh at half pitch the final run gave 1.61% on ``VDD``, 1.62% on
       ``VSS`` and 0.090% on ``VDDTS`` (0.086% by the project's script).
   * - DR6
     - ``aclk`` had its own small tree (about 80 ps) against about 300 ps on ``clk``, so the roughly
       100 CSR bits between the two saw about 200 ps of skew. That gave hold misses of 100 to 200 ps
       and as much less setup on status reads.
     - moderate
     - The ``aclk`` tree is built to the insertion delay of the ``clk`` tree, within about 20 ps at
       both corners.
     - Clock tree stage report of both insertion delays at SS and FF. Result at the final layout:
       mean register latency of ``clk`` 395.4 ps at SS and 215.3 ps at FF, of ``aclk`` 380.4 ps and
       198.0 ps, so ``aclk`` is 15.0 ps and 17.3 ps early. The hold buffers on paths between the two
       clocks were not counted.
   * - DR7
     - The area and cell estimates were low. 12,000 um2 left 0.063 um2 for each logic cell, below
       the smallest allowed gate. About 14,000 um2 and 105,000 placed cells is nearer, of which the
       hold repair at the fakeram inputs alone could take about 13,500 buffers.
     - moderate
     - Estimates restated. The SRAM clock pins are hung on the register tree after the tree is
       built. The outline is derived from the synthesized area.
     - First synthesis and first placement counts and areas in ``runs/``. The outline derivation
       in Iwan-WPD specification, Floorplan.
   * - DR8
     - At the sensor column the four return buses, the retire bus, dispatch and the position writes
       need about 1,960 east-west wires against about 2,550 usable M4 and M6 tracks (77%), before
       straps and local nets.
     - moderate
     - The retire bus runs on M6 over the macro rows.
     - Global route congestion map and overflow at the first placement. Result: 163 tracks over
       on 155 gcell edges at the first placement (8 banks), worst 113% beside the sensor; at the
       final layout M4 and M6 are 44% used over the die, global routing leaves no edge short of
       real tracks, and detailed routing ends with no violation. The congestion map of the final
       layout and the M6 wiring over its macro rows are drawn in the pictures of the final layout.
   * - DR9
     - Two warp buffers against four beats per warp left no slack, so any stall of a dispatch link
       stopped the input.
     - moderate
     - Three warp buffers.
     - Bench runs ``test=stalls`` (random back-pressure) and ``test=workload`` (throughput
       figures).
   * - DR10
     - A late return after a head timeout was stored as the color of a newer quad. The entry had
       been reused after a ring wrap, and the 16-bit tag held only the entry index and a Hamming
       code, so nothing told the two allocations apart.
     - serious
     - The tag carries a 4-bit wrap number and even parity, and a mismatch is dropped at the return
       check. A return must arrive less than 16 wraps after its allocation. The cost is that a
       single-bit error is now detected and dropped (and recovered by the head timeout) instead of
       corrected, and a double error is caught only by the allocation, ready and wrap checks.
     - Bench run ``test=tag_errors`` (a late return after a wrap, single and double errors).
       Iwan-WPD protocol model.
   * - DR11
     - An asynchronous reset assertion could corrupt CSR values that running core logic uses,
       because the bits of one register clear at different instants as the core clock sees them,
       and a flop that samples a clearing bit can go metastable.
     - serious
     - Both assertion and release of each reset are synchronized by a two-flop synchronizer without
       asynchronous clear, and the logic behind it uses synchronous reset. Only the second stage
       feeds logic, and each port handshake is its flop ANDed with that reset.
     - Bench run ``test=resets`` (each reset alone and together in mid-traffic, at the minimum
       lengths, from a random start, and an access in the first cycle after each reset ends). The
       project's four-state reset simulation.
   * - DR12
     - A lane 1 retirement from another tile needs a ready-bit select to reload that tile's
       head-ready flag, inside the one-cycle head-advance loop.
     - serious
     - Each slot keeps four ready flags, head to head+3, kept exact by snooping the bank writes of
       the same cycle. When lane 1 takes entry b from slot B, B's window shifts, so the flag of
       b+1 is already known, and position 3 is refilled in the next cycle. The refills come from
       three 2,048:1 ready selects addressed by registers of the previous cycle, one of them for
       the lane 1 slot, and none lies behind the slot choice.
     - Bench run ``test=tiles`` (one ready quad in one slot, two ready entries in another).
       Scoreboard assertion that the flags at head and head+1 always equal the ready bits.
       Iwan-WPD protocol model, variant ``RELOAD_LANE1``.
   * - DR13
     - Shift-mode sign-off sets every clock gate's enable to a constant 1, which could leave the
       scan chains untimed.
     - moderate
     - No design change. The sign-off command times registers behind a clock gate whose enables are
       held at 1, as its own help on closing states. The early sign-off run on the placed design
       passed its constrained check in both modes with no unclocked register.
     - Shift-mode slack in the whole sign-off run.
   * - DR14
     - A late return could be stored as a newer quad's color. The wrap was checked on the link
       register, and the ready bit was sampled later, when the bank took the beat. HEAD_TIMEOUT
       retires entry 100 of wrap 0, which an older busy tile keeps from being reclaimed. With the
       ring full, the late return passes the wrap check in the cycle in which the reclaim pointer
       passes entry 100, allocation 2,148 (entry 100, wrap 1) is admitted at the next edge, and the
       bank, taking the beat after it waited on its bus, samples ready = 0 and writes.
     - serious
     - The bus register keeps the beat's wrap and checks it against the reclaim pointer again in
       every cycle in which the beat waits. A beat that fails is dropped on its bus and counted in
       DROP_COUNT. An allocation that clears the ready bit is admitted two cycles before the bank
       can see it, with the reclaim pointer already past the old allocation, so this check fails
       first.
     - Assertion in the reorder buffer that a return that a bank takes for a not-ready entry
       carries the wrap of that entry's current allocation. Bench run ``test=tag_errors``, in its
       late-return part (also selectable alone as ``test=late_return``): an old
       return offered from 10 cycles before to 10 cycles after its entry is allocated again, while
       held returns keep its bank's write queue full, is dropped and counted, and the new quad keeps
       its own color. That run also passes on the RTL before the fix, so it does not reach the
       window of this case, and no committed run shows the fault.
   * - DR15
     - With returns out of order within a warp, the rule that a full write queue with both entries
       for one set holds back the reads of that set fired often at 4 banks. A cycle model gave 1.89
       to 1.97 quads per cycle out.
     - serious
     - Reads of a set are held back only when the bank's queue has been full for two consecutive
       cycles with both entries for that set, and a lane is not given an entry of such a set. One
       entry then drains in the next cycle unless a head of the bank retires by timeout. In a
       scratch simulation with an out-of-order stimulus (core k returns each quad 16 + 9k to
       16 + 9k + 24 cycles after dispatch, 8,000 cycles at 4 banks), the cycles with a hold fell
       from 1,588 to 1 and the cycles with a ready head held back from 128 to 0. That stimulus is
       not a committed bench run.
     - Bench run ``test=workload_ooo`` (core k returns each quad 16 + 9k to 40 + 9k cycles after
       dispatch, in due order): ``FIGURE ooo_in_quads_per_cycle`` and ``ooo_out_quads_per_cycle``
       2.000 at 4 banks.
   * - DR16
     - A head timeout and a queued write could give neither allowed outcome. With blend stalled and
       the retire stage full, the count reaches the limit as the head's return enters its write
       queue. The write lands and sets the ready bit, and nothing is dropped. The head later
       retires with coverage 0 and TIMEOUT_COUNT + 1, but DROP_COUNT does not change.
     - moderate
     - A timed-out head always retires with coverage 0, and lane 1 never takes it. A bank write to
       it still stores the color and sets the ready bit, but it is counted once as a drop
       (DROP_COUNT, STATUS.DROPPED) when the head is issued, and its color is never read. The
       timeout's ready set at the bank blocks later writes to the entry and marks queued ones
       stale.
     - Bank assertion that a write never leaves for a ready entry, and scoreboard assertion that no
       bank write reaches an entry that retires by timeout in the same cycle. Bench run
       ``test=tag_errors`` sweeps a return across its entry's head timeout with blend ready. No
       committed run stalls blend while the head times out, so the case as written is not
       simulated.
   * - DR17
     - One stalled core stopped dispatch to every other core. Core 0 holds ``dsp_ready`` low and its
       warp's last beat goes into the shared skid register. The bus then offers that skid beat
       first in every cycle, and a warp for core 1 waits for as long as core 0 stalls.
     - moderate
     - The main beat is offered in place of the skid beat when the skid beat's link register is
       full and its own is empty (both flags from flops). The core choice passes over a core for
       which a beat waits in the skid register. A core that stalls with two or more beats of a
       three- or four-beat warp still in dispatch holds the bus for as long as it stalls, because
       the beats of a warp reach one link in order. That limitation is stated in the interface.
     - Dispatch assertion that a beat passes only when it is taken and targets another link. Bench
       run ``test=stalls`` (random back-pressure). Bench run ``test=credits_throttle``: core 0
       stalls for 5,000 cycles while cores 1 to 7 receive 1,666 warps within the first-beat bound,
       and a stall after the first of four beats holds every other link as the interface states.
   * - DR18
     - The return links' valid inputs fed the return clock gate's enable at the clock root.
       Sign-off timing missed that path by 128 ps (``core3_ret_valid`` to ``u_cg_ret``, first
       whole sign-off run).
     - minor
     - A flop in the always-on group (``ret_awake``) wakes the return links a cycle after any core
       offers a beat, and stays set while any link holds one. While it is low, every
       ``core{k}_ret_ready`` is low and the valid inputs are ignored. A beat offered to sleeping
       links is therefore taken one cycle later, and the latency from acceptance to blend stays 7
       cycles. The path from ``ras_valid[0]`` through one OR to the front gate's enable met timing
       in the same run, and is listed in Iwan-WPD specification, Timing budgets.
     - Setup slack of both port-to-gate paths in the next sign-off run. Bench run
       ``test=latency``: every return offered to idle links is taken in its second cycle, and the
       latency from acceptance stays 7 cycles.
   * - DR19
     - "While the AXI reset is still active" was not given in edges. The CREDITS reset value reaches
       the core copy 5 ``clk`` edges after the first edge at which ``aresetn`` is sampled low (7 if
       the pin is seen one ``aclk`` edge late), so a core reset that ends before then loads the old
       CREDITS values.
     - minor
     - No design change. Iwan-WPD interface, Resets, gives the count in ``clk`` edges.
     - No bench run yet. The case needs ``rst_n`` first sampled high 4 and 5 ``clk`` edges after
       ``aresetn`` is first sampled low, with CREDITS written to other values before.
   * - DR20
     - With fewer than four enabled cores the block cannot return 2 quads a cycle, because each
       return link takes at most one beat every two cycles. The throughput claim did not say so.
     - minor
     - No design change. The throughput is stated for returns spread over at least four return
       links.
     - Bench run ``test=workload`` (eight cores). No run with fewer enabled cores measures the
       rate.
   * - DR21
     - In test mode the reset synchronizers passed ``rst_n`` straight to the reset nets, and every
       handshake output is gated by the reset, so ``rst_n`` reached ``core7_ret_ready`` across the
       die through logic alone. A trial layout missed that path's bound by 107 ps.
     - minor
     - Test mode takes each reset from its synchronizer's first stage, so the outputs close one
       edge after the pin is sampled and no input reaches an output without a register. Iwan-WPD
       interface, Resets, gives the edges.
     - Bench run ``test=resets`` checks every handshake output in test-mode resets at the stated
       edge. The hand-off views' check finds no input-to-output arc that only test mode opens.
   * - DR22
     - The return check's recheck into a bank's ``entry_stale`` looked up the ready bit by the row
       that the grant selected, so the 512-to-1 select waited for the request and the grant. A trial
       layout in which every slice moved by 0.04 um missed that path by 54 ps at SS.
     - minor
     - Each bank looked up the ready bit of every bus from the bus register, and the grant selected
       among the four results, which cost twelve more 512-to-1 selects (about 3,800 cells). Since
       release 1.3 the crossbar registers, for each bank, the row of the bus that the bank will take in
       the next cycle, from the next state of the bus registers, and the bank looks up one ready bit
       from that register. The grant stays off the lookup's address.
     - Setup slack of the path at SS: +90.7 ps in the first layout after the change, +20.1 ps in
       the release layout with the flow's parasitics, so the per-bus lookup now sets it. The bench runs
       ``test=tag_errors`` and ``test=late_return`` pass, and the routed netlist is proved equal to
       the RTL. With the registered row, +76.1 ps into ``entry_stale`` with the flow's parasitics
       (run record Area recovery).
   * - DR23
     - ``blend_ready`` reaches the enables of about 144 fine gates on the retire stage's output and
       queue registers. A gate's enable must settle before the gate's own clock, which arrives about
       176 ps before the mean register arrival from which the port's 430 ps budget counts. With the
       flow's parasitics and no derate the worst such path had +27.4 ps at SS, and about +2 ps by
       hand with the sign-off's 5% derates. It is a port to clock gate path of the kind of DR18.
     - moderate
     - None in the design: the path is timed by the sign-off at every corner and mode like any
       other, and the gates on the retire stage save about 2.7 mW of the busy power.
     - Sign-off setup at SS, TT and FF in both modes passes on the release 1.3 layout, every path
       into a fine gate's enable included (run record Release 1.3 recovery pass). The slack of that
       path was not read out on its own.
   * - DR24
     - The specification still described 2,048:1 selects for lane 0's refill, the per-bus lookup of
       DR22, and gave no account of the fine gates.
     - minor
     - The specification's ready-bit, clock gating and RTL freeze sections and row DR22 were
       brought up to date.
     - This table and the specification.
   * - DR25
     - A core that stalled on the final beat of a warp stopped dispatch to every core. With that beat
       at its port and ``dsp_ready`` low, the round robin reached the core, which still had credit,
       and chose it although seven other cores were eligible. The first beat of the new warp fell
       into the skid register and the second into the main register, both for the stalled core, so
       the other cores took 0.000 beats a cycle until it resumed.
     - serious
     - One flop for each link (``link_stalled``) records a beat left at the port in the previous
       cycle, and the core choice passes over that core. The core's ready stays off the choice and
       the main register's reload. A warp chosen in the first cycle of the stall, or the cycle
       before, can still hold the bus, as Iwan-WPD interface, Packing and dispatch, states.
     - Bench run ``test=last_beat_stall`` and the end of ``test=credits_throttle``: each core in turn
       stalls for 300 cycles with only its final beat left, and the other cores must take at least
       0.9 beats a cycle (1.000 measured, 0.000 on the release 1.4 RTL), at 4 and 8 banks.
   * - DR26
     - A return taken before its quad was allocated was stored as that quad's color when the quad
       was allocated while the return waited in its link or bus register. The bank judged the entry
       only by the ready bit that it samples when it takes the beat, and the allocation had cleared
       that bit and carried the wrap that the tag named. In 30 cases with the return taken 1 to 10
       cycles ahead of the quad, behind a burst to its bank, 5 stored the early color at 4 banks.
     - moderate
     - The link register judges each beat in its first cycle against the allocation pointer, the
       mark travels with the beat through the bus register (``bus_early``), and the bank drops a
       marked beat when it takes it and counts it in DROP_COUNT. The grant and the row lookahead do
       not see the mark. Only a damaged tag, or a core that returns a quad that it was not given, can
       send such a return.
     - Bench run ``test=early_return`` and the end of ``test=tag_errors``: 30 cases, each raising
       DROP_COUNT by exactly one with the quad reaching blend in its own color, at 4 and 8 banks.
       Assertion that a return a bank stores lies between the reclaim and allocation pointers.
   * - DR27
     - The hand-off constraints held ``scan_en`` by case analysis at its port. The always-on clock
       gates take ``~scan_en`` as their enable and every gate takes ``scan_en`` as its test enable,
       and the open timer passes no clock edge through a gate whose enable is held at 1. Read in
       OpenROAD on the routed netlist, the release 1.4 files left 426 of 18,086 register clock pins
       unclocked in mode ``func`` and 18,085 in mode ``shift``, while their check passed.
     - moderate
     - The views script holds ``scan_en`` on the scan flops' SE pins, and the check of the hand-off
       constraints fails on a register clock pin without both clock edges and on any unconstrained
       endpoint.
     - ``make views-check`` (constraints check) in the release run. The check misses on the
       release 1.4 files and on a two-flop case in the tests.
