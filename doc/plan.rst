Iwan-WPD specification
======================

Iwan-WPD is the warp-packing pixel distributor and per-tile reorder buffer of a mobile GPU. The GPU
has four of them, and each one feeds eight shader cores. It takes two quad descriptors a cycle from
the rasterizer, packs them into 32-thread warps of eight quads, issues each warp to a core that has
a credit, takes the shaded quads back in any order, and sends them to blend two a cycle, in
allocation order within each tile. It is one flat block in ASAP7, clocked at 1.05 GHz (952 ps at SS,
0.63 V, 100 C), with 40 SRAM macros and the thermal sensor placed inside the bank array.

The ports, formats, registers and the outcome of every meeting of requests are given in Iwan-WPD
interface. This page gives the design behind them and its physical plan. Figures that rest on the
typical-only SRAM views, and figures that later runs will replace, are marked as estimates.

Data flow
---------

.. list-table::
   :header-rows: 1
   :widths: 5 22 55 18

   * - step
     - unit (instance)
     - function
     - rate
   * - 1
     - ``ras_in`` (``u_ras_in``)
     - Takes up to two descriptors a cycle from the rasterizer into a register with a skid
       register behind it.
     - 2 quads/cycle
   * - 2
     - ``rob_alloc`` (``u_rob/u_rob_alloc``)
     - Gives each quad the next ring entry and its tag, opens and closes tile slots, and queues
       the position word for its position macro.
     - 2 entries/cycle
   * - 3
     - ``packer`` (``u_packer``)
     - Fills three warp buffers with quads and tags in allocation order.
     - 1 warp / 4 cycles
   * - 4
     - ``dispatch`` (``u_dispatch``) and ``disp_link`` (``g_dsp[k].u_disp_link``)
     - Picks a core with credit, round robin, and sends the warp as up to four beats over one
       broadcast bus to that core's link, which holds one beat.
     - 1 beat/cycle
   * - 5
     - ``ret_link`` (``u_rob/g_ret[k].u_ret_link``) and ``ret_xbar`` (``u_rob/u_ret_xbar``)
     - Registers each return beat in a one-beat register and checks its tag parity and wrap there.
       Links k and k+4, which face each other across the die, share one of four return buses, and
       every bus reaches every bank's write queue. The bus register checks the wrap again in every
       cycle in which the beat waits.
     - up to 4 quads/cycle
   * - 6
     - ``rob_bank`` (``u_rob/g_bank[b].u_bank``)
     - Queues returns in a two-entry write queue, drops a write whose entry has been seen ready,
       writes the color into its color macros and sets the ready bit.
     - 1 access/set/cycle
   * - 7
     - ``scoreboard`` (``u_rob/u_scoreboard``)
     - Holds the 2,048 ready bits and the eight tile slots, picks the quads to retire and advances
       each head by 0 to 2 entries a cycle.
     - 2 quads/cycle
   * - 8
     - ``retire`` (``u_rob/u_retire``)
     - Reads color and position, joins them and drives two 288-bit quads to blend from an output
       register with a three-beat queue behind it.
     - 2 quads/cycle
   * - 9
     - ``csr`` (``u_csr``) and ``thermal`` (``u_thermal``)
     - Hold the registers on ``aclk``, capture the sensor code and decide the throttle.
     -

The forward path (steps 1 to 4) carries the whole descriptor. Only the 32-bit position word stays in
the block, so the return path (steps 5 to 8) carries color and tags only. The formats are given in
Iwan-WPD interface, Formats.

Reorder buffer
--------------

Ring, banks and macros
~~~~~~~~~~~~~~~~~~~~~~

The reorder buffer is one ring of 2,048 entries in allocation order. Entry e lives in bank e mod
``NUM_BANKS`` at row e / ``NUM_BANKS``. Consecutive entries lie in different banks, so the two
allocations of a cycle and the two retirements of one tile in a cycle never meet in one bank.

.. list-table::
   :header-rows: 1
   :widths: 16 22 14 48

   * - use
     - macro (wrapper)
     - count
     - arrangement
   * - color
     - ``fakeram_256x64`` (``sram_color``)
     - 32
     - Four 64-bit slices for each set, one address. Slice s holds color bits
       [64(s mod 4)+63 : 64(s mod 4)] of set s / 4. Instance
       ``u_rob/g_bank[b].u_bank/g_slice[s].u_color/u_mem``.
   * - position
     - ``fakeram7_256x32`` (``sram_pos``)
     - 8
     - Entry e in macro p = e mod 8 at address e / 8, at both bank counts. Instance
       ``u_rob/g_pos[p].u_pos/u_mem``.

.. list-table:: Bank organisation
   :header-rows: 1
   :widths: 30 35 35

   * - item
     - ``NUM_BANKS`` = 4 (default)
     - ``NUM_BANKS`` = 8
   * - rows of a bank
     - 512, row = e / 4 (9 bits)
     - 256, row = e / 8 (8 bits)
   * - color sets of a bank
     - 2, set = row bit 0 (entry bit 2)
     - 1
   * - color slices of a bank
     - s = 0 to 7, set s / 4
     - s = 0 to 3
   * - macro address
     - row[8:1]
     - row[7:0]
   * - position macro of bank b and set t
     - p = b + 4t
     - p = b

At 4 banks consecutive rows of a bank alternate between the two sets, so the entries e and e + 4
lie in different sets. Both bank counts have 40 macros and 2,048 entries.

Each set (at 8 banks, the bank's one set) takes one access a cycle, a read or a write. At 4 banks a
bank can therefore read one set and write the other in the same cycle. A retire read always wins in
its own set. Each bank has a write queue of two entries. In each cycle at most one entry leaves it,
the oldest that can go: an entry that is stale is dropped, and a live entry is written if its set is
not being read and no head of the bank retires by timeout in that cycle. An entry that cannot go does
not hold back the younger one, so the queue can drain out of order.
When the queue has been full for two consecutive cycles with both entries for one set, the retire
reads of that set are held back, so one entry drains in the next cycle unless a head of the bank
retires by timeout, and reads of the other set go on. The hold waits for the second full cycle
because, with returns out of order within a warp, a queue is often full for a single cycle, and
holding the reads then cost output slots (Iwan-WPD design review, DR15). An entry's ready bit is set
only when its color is in the macro, so a retire read never meets a queued write to its own entry.

A queued write is stale once its entry's ready bit has been seen set since the write entered the
queue. The bank samples the ready bit as the write enters and then watches every ready bit that the
bank itself sets, by a write or by a head timeout, which are the only sets for its entries. A stale
write is dropped, its color included, and counted as DROPPED. This covers a second return with the
same tag and a return that meets its head timeout while it waits in the queue (Iwan-WPD protocol
model, Counterexamples as bench tests).

Position words are written at allocation through a two-entry queue in front of each position macro,
drained in order in cycles without a retire read, because a read always wins. A read of a word that
is still queued is answered from the queue. The allocator admits a position word only if the
registered queue count plus the pushes in flight leave room for it, which is one cycle conservative,
because the queues stand at the east end and the allocator at the west end.

Tile slots and reclaim
~~~~~~~~~~~~~~~~~~~~~~

The rasterizer sends each tile's quads contiguously, so every tile in flight owns one contiguous
segment of the ring. A tile slot (eight of them) keeps the segment's head, its length and its 20-bit
tile id, and an age order against the other slots. A quad with the open slot's tile id joins that
slot. A quad with another tile id opens a free slot, which becomes the open slot. A slot is freed
once its length reaches zero, the open slot included, and a quad that joins a freed open slot makes
it busy again at the same head. When no slot is free, or the ring has no room, ``ras_ready`` falls.

Ring space is reclaimed from the head of the oldest busy slot. A younger tile that finishes first
frees its slot at once, but its entries only when the older tiles ahead of it are done. A new slot
whose tile id equals that of an older busy slot waits until that slot is empty, because the two
would write the same pixels.

Ready bits and the head advance
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A ready bit is cleared when its entry is allocated and set when its bank writes the entry or when
the entry retires by head timeout. A bit that reads 1 therefore means written, retired or never
allocated, and the stale check of the write queue drops a second return to the same entry.

Each cycle the scoreboard picks the oldest slot whose head entry is ready (or timed out) for lane 0
and advances that head by 1, or by 2 when head+1 is ready too. When that slot offers only one ready
quad, lane 1 takes the head of the oldest other slot whose head is ready (not timed out) and lies in
another bank. An odd tile ending therefore costs an output slot only when no other ready head lies
in another bank. A lane is not given an entry whose set is held back by its bank's write queue or
whose position queue is full, and no slot is picked while the retire stage has no room for another
beat.

The head advance has to stay in one cycle so that two quads retire per cycle. It covers the ready
selects at the head and its successor, the choice among eight slots, the advance by 0 to 2 and the
wrap from 2,047 to 0. The scoreboard therefore keeps, for each slot, a window of four ready flags
for the entries head to head+3, and the choice reads only the flags at head and head+1. A bank write
to an entry inside a window is snooped and sets its flag in the same cycle, so the window stays
exact without a select. When a head advances, its window shifts by the advance, and the flags that
enter at the top are refilled in the next cycle from ready selects whose addresses were
registered in the cycle of the advance, ORed with a bank write to that entry in the same cycle
(Iwan-WPD design review, DR1).

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - advancing slot
     - shift
     - refill in the next cycle
   * - lane 0, by 2
     - 2
     - positions 2 and 3 from the selects at the old head+4 and head+5
   * - lane 0, by 1
     - 1
     - positions 2 and 3 from the selects at the old head+3 and head+4
   * - lane 1, by 1
     - 1
     - position 3 from the select at the old head+4

Lane 0's two refill addresses are neighbours, one even and one odd, so its two selects are 1,024:1
over the even and the odd ready bits, and a swap puts each result in its position. Lane 1's select is
2,048:1. Only these three selects exist, and none lies behind the slot choice. When lane 1 takes
entry b from slot B, B's window shifts by one, so the flag of b+1, now B's head, is already known
from position 1, and position 3 is refilled in the next cycle (Iwan-WPD design review, DR12). The
flags at head and head+1, the only ones that the choice reads, are therefore always exact, even when
a slot advances in consecutive cycles. A scoreboard assertion checks in every cycle that the flags at
head and head+1 of every busy slot equal the ready bits.

Return path and the return check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reorder tag is {parity, wrap, entry} (Iwan-WPD interface, Reorder tag). The wrap is bits [14:11]
of the entry's 15-bit allocation number, so a late return whose entry has been allocated again is
recognized by its old wrap. The expected wrap follows from the ring pointers with no storage for
each entry, because the allocated window is at most 2,048 entries. A return must arrive less than 16
ring wraps after its own allocation. Even parity over the 16 bits detects every single-bit error.

Each return link holds one beat in a register. Its ready comes from a flop and rises only while the
register is empty, so a link takes at most one beat every two cycles, against about 0.25 a cycle that
each link carries at 2 quads per cycle. Parity and wrap are checked on every link register in R1, side
by side, so the pick of link k or k+4 for the shared bus only selects their results. A beat that fails
either check still takes its bus for one cycle and is dropped there, so at most four returns a cycle
are dropped for parity (one on each bus) and every one of them is counted.

The allocation check judges each beat in its first cycle in the link register, which is the cycle
after the port took it. The beat is early when the distance of its 15-bit allocation number from the
reclaim pointer is not below that of the allocation pointer (``alloc_next``), so a quad allocated in
the cycle in which its return is taken counts as allocated. The first cycle is enough, because an
allocation lasts until the reclaim pointer passes it, and from then on the wrap check fails. A flop
for each link keeps the mark while the beat waits there, and the bus register carries it
(``bus_early``). A marked beat takes its bus and its bank like any other, and the bank drops it as
stale when it takes it, so the mark stays off the grant and the row lookahead. The ready bit alone
cannot judge such a beat. An entry that is not allocated has its ready bit set, but an allocation
made while the beat waits clears the bit and carries the wrap that the tag names. The stale check at
the bank also drops a second return to one entry, whichever bus it came on. Each drop is counted
once (Iwan-WPD interface, Returns and the return check).

The bus register keeps the beat's wrap and checks it against the reclaim pointer again in every
cycle in which the beat waits for its bank, and a beat that fails is dropped on its bus and counted
as DROPPED. The bank samples the ready bit only when it takes the beat, and the entry can be
reclaimed and allocated again in between (Iwan-WPD design review, DR14). An allocation that clears
the ready bit is admitted two cycles before the bank can see the clear, with the reclaim pointer
already past the old allocation, so the check of the cycle before fails first. The result is kept in
a flop of its own, so that the bus check starts from registers and does not share a compare with the
link check behind the load select. Assertions state that a return that a bank takes for a
not-ready entry carries the wrap of that entry's current allocation, and, unless it is marked early,
lies between the reclaim and allocation pointers.

The return links sleep while they are idle. A flop in the always-on group (``ret_awake``) is set a
cycle after any ``core{k}_ret_valid`` is high, and stays set while a link or a bus holds a beat. It
opens the return clock gate, and while it is low every ``core{k}_ret_ready`` is low and the valid
inputs are ignored. The valid inputs arrive 475 ps into the cycle, too late for a gate at the clock
root (Iwan-WPD design review, DR18). A beat offered to sleeping links is therefore taken one cycle
later, and the latency from the cycle in which it is taken is unchanged.

The tag replaces an earlier 5-bit extended Hamming code (Iwan-WPD design review, DR10). The cost is
that a single-bit error is now detected and dropped, and recovered by the head timeout, instead of
corrected. A double error is caught only by the allocation, ready and wrap checks.

Retire stage
~~~~~~~~~~~~

The retire stage reads the color of one or two entries (one access in each of two banks) and their
position words, and joins each color with its position word. Blend is driven from an output
register, with a three-beat queue behind it, four beats in all. The output register reloads from the
queue first, and straight from the join while the queue is empty, so a quad without contention
reaches blend in the cycle after the join. The scoreboard issues a retirement only while the beats
queued, held, being read and requested number fewer than four, so a blend stall stops the head
advance without losing a read. A head that timed out is not read from its bank. It is retired with
color 0 and its position word's coverage forced to 0, and the bank sets its ready bit, which blocks
any later write to the entry and marks a queued one stale.

Head timeout
~~~~~~~~~~~~

A return that was dropped, or never came, would leave its entry not ready for good, stop reclamation
at that head, fill the ring in about 1,000 cycles and stop the block until ``rst_n`` (Iwan-WPD
design review, DR3). Each slot therefore counts the cycles for which its head is allocated and not
ready. When the count reaches HEAD_TIMEOUT, the head retires as a quad with coverage 0, its ready
bit is set, and the event is flagged and counted. HEAD_TIMEOUT = 0 disables the timeout, and that is
its reset value, so you must set it before you rely on it.

The decision stands until the head retires, which can be many cycles later while blend stalls. A
timed-out head always retires on lane 0 with coverage 0, and lane 1 never takes it. A return can
still be written to it in the cycle of the decision or later, because the banks' write path does not
see the decision. That write stores its color and sets the ready bit, but the color is never read,
and the write is counted once as a dropped return (DROP_COUNT, STATUS.DROPPED) when the head is
issued, found from the head's ready flag or a write in that cycle. Counting at the write instead
would put a compare for every slot on the ready-window flags (Iwan-WPD design review, DR16). A
return that reaches the bank after the timeout's ready set is dropped there as stale.

Packer and dispatch
-------------------

The packer fills warps of eight quads of any tile and primitive, in allocation order, into three
warp buffers, so a short link stall does not stop the input (Iwan-WPD design review, DR9). A partial
warp is closed when no quad has arrived for FLUSH_TIMEOUT cycles. Closed warps are issued oldest
first.

Dispatch sends each warp over one broadcast bus, one beat a cycle. A core is eligible while its
CREDITS field and its 4-bit credit counter are both non-zero. Credit pulses are registered at the
port on the always-on clock, so a pulse is never lost while dispatch is gated.

Dispatch holds at most two beats that no link has taken: the next beat in the main register, and one
skid register shared by all links. Each cycle the bus offers the skid beat if there is one,
otherwise the main beat. When the skid beat's link register is full and the main beat's link
register is empty, the main beat is offered instead, and its link takes it for certain. Both flags
come from flops, so no core's ready reaches the main register's reload. A beat that its link did not
take waits in the skid register, and the main register reloads in every cycle in which it is empty,
the skid register is free, or its beat passes. Each ``disp_link`` holds one beat, in its port
register, and drives its port from flops. ``core{k}_dsp_ready`` therefore reaches only the enable of
its own link's port register and the skid flag, never the packer. While the throttle acts, the bus
leaves the cycle after each beat empty, which halves the issue rate.

Each warp goes to the first eligible core after the previous one, passing over a core for which a
beat waits in the skid register, and over a core whose link register held a beat that the core did
not take in the previous cycle. One flop for each link (``link_stalled``) records that, so the
core's ready stays off the choice and off the main register's reload. If every eligible core is
passed over, the warp waits. A stalled core therefore gets no second warp that would hold the bus,
and the other cores keep receiving warps while it stalls (Iwan-WPD design review, DR17 and DR25).
The beats of a warp go to one link in order without interleaving, so a beat cannot pass a skid beat
for its own link. A core that stalls in the middle of a warp of three or four beats, with two beats
for it left in dispatch, therefore holds the bus for as long as it stalls. The same happens when a
core's next warp is chosen in the first cycle in which its link register holds a beat that the core
does not take, or in the cycle before, because the flop has not yet seen the stall. This is a
limitation of the design, stated in Iwan-WPD interface, Packing and dispatch.

Thermal sensor
--------------

The sensor is a black box ``tsense`` (12 x 10 um) inside ``u_thermal``. ``VALID`` is one sensor
clock wide, ``CODE`` changes only at the edge that raises ``VALID`` and holds until the next
conversion at least 32 sensor clocks later, and both have 3 ns maximum clock-to-output. ``thermal``
synchronizes ``VALID`` in three stages on ``clk`` (``sync_cell``) and captures ``CODE`` five cycles
after the first stage samples ``VALID`` high.

The paths from the sensor pins to their first flops are bounded to 1.0 ns. ``CODE`` has therefore
settled 4.0 ns after the sensor clock edge, and the capture comes at least 5 x 952 ps = 4.76 ns
after that edge, which leaves 0.76 ns. The trims come from SENSOR_TRIM, which ignores writes while
throttling is enabled, so the trims change only while no captured code is used. They are a static
crossing.

The sensor draws 0.2 mW from its own supply ``VDDTS`` at core voltage, fed by a bump of its own and
kept apart from the core grid. Its views are ``views/tsense.lef``, ``views/tsense_ss.lib``,
``views/tsense_tt.lib``, ``views/tsense_ff.lib`` and the simulation model ``views/tsense_model.sv``.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 40 12 36

   * - clock
     - source
     - period
     - domain
   * - ``clk``
     - input port, west edge
     - 952 ps
     - everything but the CSR registers and the sensor
   * - ``aclk``
     - input port, the core clock divided by two outside the block, rising with every other rising
       edge of ``clk`` at the pins
     - 1,904 ps
     - AXI4-Lite port and RW registers
   * - ``sens_clk``
     - input port
     - 20 ns
     - the sensor's ``CLK`` pin only, asynchronous to the others

``aclk`` is declared as a clock generated from ``clk`` at its port, divided by two. Paths between
the two are ordinary timed paths with no synchronizer. They are kept inside ``csr``, one register to
the next. The core keeps a ``clk`` copy of every RW register, and the CSR read multiplexer reads
``clk`` copies of the core state. A clear of STATUS or a counter is an ``aclk`` register that the
core samples for two ``clk`` cycles, which is harmless because a clear repeated in the next cycle
changes nothing. ``sens_clk`` reaches the sensor through a chain of four buffers (Clock tree). The
only crossings from it are
``VALID`` and ``CODE``.

Resets
------

``rst_n`` (core reset, on ``clk``) and ``aresetn`` (AXI reset, on ``aclk``) each pass a synchronizer
wrapper ``rst_sync`` (``u_rst_sync_core``, ``u_rst_sync_axi``) of two flops without asynchronous
clear. Both assertion and release are therefore synchronized (Iwan-WPD design review, DR11). An
asynchronous clear would let CSR bits that running core logic uses change at different instants and
go metastable. The logic behind each synchronizer uses synchronous reset from its output, because
ASAP7's scan flops have no asynchronous reset. Only the second stage of a synchronizer feeds logic.
Each port handshake (``ras_ready``, ``core{k}_dsp_valid``, ``core{k}_ret_ready``, ``blend_valid``
and ``blend_quad1_valid``, and the AXI ready and valid outputs) is its flop ANDed with the
synchronized reset of its domain (``axi_awready`` and ``axi_wready`` also with the two valid
inputs), so the ports close from the same edge at which the reset acts on the logic. The
synchronizers run on the always-on clocks, and every functional clock gate is held open while the
core reset is asserted. In test mode each synchronizer's output is taken from its first stage, so
the reset acts one edge after the pin is sampled. A bypass straight from the pin would make a
combinational path from the reset pin to every handshake output.

A core reset alone empties ``ras_in``, the ring, the tile slots, the packer, dispatch and its links,
the return links, the write queues and the retire stage. It clears the core copies of TEMP, STATUS,
the counters and OCCUPANCY, and loads every credit counter from CREDITS. The RW registers survive
and the CSR port keeps working. The shader cores are reset with ``rst_n``, which is the GPU's
pipeline reset. An AXI reset alone returns the RW registers to their reset values while traffic goes
on. Both together have both effects, in either order. The outcome at the ports is given in Iwan-WPD
interface, Resets.

Minimum lengths
~~~~~~~~~~~~~~~

The minimum lengths are 16 ``clk`` cycles for ``rst_n`` and 8 ``aclk`` cycles for ``aresetn``. The
table counts the rising edges that each reset needs from the first edge at which its pin is sampled
low.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16

   * - step
     - ``rst_n`` (``clk`` edges)
     - ``aresetn`` (``aclk`` edges)
   * - The synchronizer's first flop samples the pin low. An asynchronous pin can miss one edge.
     - 2
     - 2
   * - The second flop asserts the domain reset, and the outputs are gated low.
     - 1
     - 1
   * - Every register of the domain takes its reset value. The clock gates, whose enables the reset
       holds high, have latched the enable in the low phase before this edge.
     - 1
     - 1
   * - total
     - 4
     - 4

Every pipeline register with state (valid bits, pointers, counters, slots, ready bits, credit
counters, the edge detector and capture timer of ``thermal``) has a synchronous reset from the
domain reset, so one edge clears every pipeline and every handshake at once. Data registers without
reset sit behind a cleared valid bit, and the SRAM contents are never read before their entries are
written again, because every ready bit is 1 after the reset and is cleared only at allocation. No
handshake crosses between ``clk`` and ``aclk``, so neither reset waits for the other domain.
``sens_clk`` needs no cycles: the sensor has no reset and keeps converting. A core reset that ends
while ``VALID`` is high captures a code that has settled long before, because ``CODE`` holds between
conversions.

The minimum lengths therefore give four times the 4 ``clk`` edges and twice the 4 ``aclk`` edges
that the logic needs. The margin also covers a reset tree that the layout may have to pipeline. The
two lengths are equal in time (15.2 ns), so one pulse of that length serves both resets.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 10 22 24 44

   * - mode
     - constraints
     - settings
     - clocks
   * - ``func``
     - ``constraints/func.sdc``
     - ``test_mode`` 0, ``scan_en`` 0
     - ``clk`` 952 ps, ``aclk`` 1,904 ps divided from ``clk``, ``sens_clk`` 20 ns
   * - ``shift``
     - ``constraints/shift.sdc``
     - ``test_mode`` 1, ``scan_en`` 1
     - ``clk`` and ``aclk`` at 5 ns (200 MHz), ``sens_clk`` 20 ns

The sign-off modes hold ``test_mode`` and ``scan_en`` by case analysis. The flow's constraints leave
both free, so shift paths are timed and repaired for hold in the flow as well (Iwan-WPD design
review, DR4). In mode ``shift`` the case analysis holds every clock gate's test enable at 1. The
sign-off command times the registers behind a clock gate whose enables are held at 1, as its own
help on closing states, so the shift paths are not left untimed (Iwan-WPD design review, DR13). The
early sign-off run on the placed design passed its constrained check in both modes with no
unclocked register. In the release 1.3 release run (1245c8d) the shift mode met setup by
+3,260.8 ps at SS and hold by +12.2 ps at FF.

Scan
----

The flops are full scan. The flow maps them to ``DFFHQNx1`` and swaps them for ``SDFHx1`` after the
floorplan, then stitches 16 chains by location after global placement. Chains 0 to 14 hold the
``clk`` flops and chain 15 the ``aclk`` flops, so no chain mixes clocks and no lockup latch is
needed. With about 22,000 ``clk`` flops (an estimate) a ``clk`` chain holds about 1,470 flops, which
takes 7.4 us to load at 200 MHz. ``SDFHx1`` has only an inverting output, so a chain inverts the
data once for each flop, and the scan shift simulation allows for that. No chain ends on the first
stage of a synchronizer. The scan ports are declared in the RTL, with ``scan_out`` tied low until
the chains are stitched.

Every clock gate takes ``scan_en`` on its test enable, so all gated clocks run during shift. This
holds for the fine gates that synthesis infers too: synthesis ties their test enables low, and the
scan swap moves each to ``scan_en``. The always-on gates take ``~scan_en`` as their enable, the complement of their own test enable, so their
clocks pass in every mode, scan capture included. It is a live net from a port rather than a tie,
so synthesis keeps the gate and the flow's timer sees a clock through it.

Clock gating
------------

Every register sits below exactly one coarse clock gate (``cg_cell``, an ICG cell with its test
enable on ``scan_en``) at the first level of the tree. The gates are instantiated in the top.

.. list-table::
   :header-rows: 1
   :widths: 24 8 36 32

   * - gate
     - clock
     - registers
     - enable
   * - ``u_cg_front``
     - ``clk``
     - ``ras_in`` and ``rob_alloc``
     - ``ras_valid[0]``, a quad held, ``ras_ready`` low, an allocation or position write in flight, core
       reset
   * - ``u_cg_ret``
     - ``clk``
     - return links and the return crossbar
     - ``ret_awake``, a full link register, a beat on a bus, core reset
   * - ``g_cg_bank[b].u_cg_bank``
     - ``clk``
     - bank b's write queue, write path and color macros
     - a bus request, a queued write, a read or head timeout, core reset
   * - ``u_cg_sb``
     - ``clk``
     - scoreboard
     - an allocation, a retirement or refill, a slot with entries, a queued bank write, a status
       event or clear, core reset
   * - ``u_cg_retire``
     - ``clk``
     - retire stage, position queues and position macros
     - a request, a read, a beat held, a queued or announced position write, core reset
   * - ``u_cg_packer``
     - ``clk``
     - packer
     - an arrival, a running flush timer, a pop, core reset
   * - ``u_cg_dsp``
     - ``clk``
     - dispatch and the dispatch links
     - a credit pulse, a warp to issue, beats in flight, a throttle gap, core reset
   * - ``u_cg_always``
     - ``clk``
     - ``csr`` core side, ``thermal``, reset synchronizer, credit pulse registers, ``ret_awake``
     - ``~scan_en``
   * - ``u_cg_axi``
     - ``aclk``
     - ``csr`` AXI side and its reset synchronizer
     - ``~scan_en``

Fine gates
~~~~~~~~~~

Below the coarse gates, synthesis turns register enables into clock gates of their own: wherever 16
or more register bits share an enable, an ICG cell on that enable clocks them, and their enable
multiplexers go. A gate clocks 11 to 16 bits in the release 1.3 netlist. In the busy window most registers load in few cycles, while their clock pins drew a
third of the standard-cell power. An enable that arrives late in the cycle keeps its multiplexer, and
so do the scoreboard's registers, whose enables lie on the head-advance loop. A fine gate is open in
exactly the cycles in which its registers load, so its registers behave as with the multiplexer, and
the coarse gates' rules below are unchanged. Each fine gate hangs on its coarse gate's tree and
drives a small tree of its own.

Coarse gates
~~~~~~~~~~~~

A gate's enable must be high in every cycle in which any register behind it must change, including
the cycle that follows an input event. Every gate but the two always-on gates has the core reset
ORed into its enable, so the synchronous resets reach their registers.

A gate's enable must also fall once its group has nothing left to do, because the idle power rests
on it. A group is idle when its registers hold no quad, beat, return, queued write, position word,
running timer or pending event, and none of the inputs in the table above asks for it. Its enable
must then be low within 4 cycles. The return gate needs the most of them, 2, because
``ret_awake`` and the crossbar's busy flag are flops. When the block holds no quad, no port offers
a transfer or a credit pulse and no register write is in progress, every functional gate is
therefore closed within 4 cycles, and only the two always-on groups, the tree above the gates and
``sens_clk`` toggle.

The idle power of the standard cells is estimated at 6 to 8% of full load, against a limit of 15%.
Bench run ``test=idle`` measures it, in a window that starts 200 cycles after its last register
write, far beyond the 4 cycles. The enables are not ports, so the bench does not see them. The
project's gate check (``scripts/gate_idle.py``) binds a monitor to the block, runs the idle run and
the workload, both of which drain before their ports fall quiet, and fails when a functional
enable stays high for more than 4 cycles after the last port activity other than a register read.

Floorplan
---------

Outline
~~~~~~~

The outline follows from the area at 56% utilization, macros included, and a 2:1 die with a 2 um
margin for the pins. The figures below are planned estimates, derived from the plan's cell and flop
counts and the macro views. The outline is set again from the first synthesized area at RTL freeze.

.. list-table::
   :header-rows: 1
   :widths: 44 20 36

   * - item
     - planned
     - derived from
   * - flops
     - about 22,000
     - link and return stages, write queues, warp buffers, 2,048 ready bits
   * - synthesized cells
     - about 72,000
     - four banks, the default of the sizing parameter; about 100,000 placed with scan, the tree and the
       repair buffers
   * - standard-cell area at synthesis, with scan
     - about 14,000 um2
     - 22,000 ``SDFHx1`` at 0.3645 um2 (8,000 um2) and about 63,000 other cells at about 0.095 um2
   * - macro area
     - 25,401 um2
     - 32 x 702.24 + 8 x 351.12 + 120 (sensor)
   * - core area at 56%
     - 70,358 um2
     - (14,000 + 25,401) / 0.56
   * - die
     - 381.1 x 190.6 um
     - 2:1, (W - 4)(W/2 - 4) = 70,358
   * - core
     - 377.1 x 186.6 um
     - die less 2 um on each side

The first estimate gave about 85,000 synthesized cells, before the bank count was set. Four banks, the
default, give about 72,000: 71,619 at release 1.3, of which 465 are the fine clock gates that replaced
the enable multiplexers of 6,976 register bits (Changes after the freeze). The area rows above keep the
first estimate, from which the outline was derived before it was frozen.

Macro rows and slices
~~~~~~~~~~~~~~~~~~~~~

The macros sit in two rows flush with the north and south core edges, each 42 um tall, so the centre
band between them (102.6 um at the planned outline) holds all the logic. The rows are divided into
eight vertical slices 38.4 um wide, numbered 0 to 7 from west to east, and each slice holds the
four color macros of one set: two in the north row (s mod 4 = 0 and 1) and two in the south row
(s mod 4 = 2 and 3), with the bank's logic in the centre band between them. In each row the pair
faces a 4.96 um routing channel, the west macro mirrored (MY) and the east one in R0, so that the pins
on each macro's west edge face the channel. The south row is mirrored about the x axis (MX and
R180). At ``NUM_BANKS`` = 8 bank b takes slice b.

The eight position macros stand at the east end of the rows next to ``retire``, macros 0 to 3 in the
north row and 4 to 7 in the south row, west to east, as two facing pairs in each row with a 4.96 um
channel. The rows are therefore 8 x 38.4 + 2 x (2 x 8.36 + 4.96) = 350.56 um wide. They end at the
east core edge, and the 26.2 um left at the west end of the rows joins the centre band for
``ras_in``, ``packer`` and ``csr``. Channels carry no cells. If the pins need wider channels than
the outline allows, the position macros move into the centre band at the east end. At ``NUM_BANKS``
= 4, the default, bank b takes the slices 2b and 2b+1, with set 0 (``g_slice[0]`` to ``[3]``) in the
west one and set 1 (``g_slice[4]`` to ``[7]``) in the east one, so the rows keep their width.

The channel width follows from what a channel carries. A 256x64 macro has 141 signal pins on M4 along
its channel edge, so one channel serves 282 pins. The macros obstruct M1 to M4 only, and the router
takes many nets over them on M5 to M7, but the width is set as if every pin net ran to the centre
band inside the channel. The vertical layers there give 27.8 tracks per um on M3, 20.8 on M5 and
15.6 on M7 (pitches 0.036, 0.048 and 0.064 um), 64.2 in all. The grid's M5 and M7 straps and the
spacing to the macro edges take up to 30 of those tracks in a channel of this width, counted on the
final grid. The channel must therefore be (282 + 30) / 64.2 = 4.86 um wide at least, and 38.4 um
slices leave 38.4 - 2 x 16.72 = 4.96 um. The floorplan check holds every channel to 4.86 um. The
position macros have 77 signal pins each and use the same width. In the final layout the busiest
channel mouth is crossed by 239 nets, 120 of them on M3, against 288 free tracks
(``scripts/channel_tracks.py``, run record Floorplan channels).

The fakeram inputs need about 50 ps of hold at every corner. The channel sides of the centre band
therefore leave room for about five hold buffers for each macro input.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - pins
     - side
     - layers
     - note
   * - ``core0`` to ``core3`` links and credits
     - north
     - M5, M7
     - over the macro rows, above the slices that they feed, about 2,000 pins
   * - ``core4`` to ``core7`` links and credits
     - south
     - M5, M7
     - core k+4 opposite core k, about 2,000 pins; cores 1 and 5 leave out the span of the
       sensor's keep-out, so that no net has to turn at its corners
   * - ``ras_*``, ``axi_*``
     - west
     - M4, M6
     - 195 and 106 pins
   * - ``clk``, ``aclk``, ``sens_clk``, resets, ``scan_*``, ``test_mode``
     - west
     - M4, M6
     - 39 pins
   * - ``blend_*``
     - east
     - M4, M6
     - 579 pins

The first register of every link sits at the edge of the centre band below its pins.

Sensor
~~~~~~

The sensor stands in the centre band against the north row, centred under the boundary between
slices 2 and 3 (141.5 um from the west core edge at the planned outline, about 37% of the width),
next to the bank logic where the power density is highest. It has a 4 um placement halo for standard
cells, and a routing blockage for signal nets on M1 to M5 over its footprint that leaves open the M4
pin strip along its west edge (0.24 um wide) where its signal pins lie.

Routing layers
~~~~~~~~~~~~~~

Signals use M1 to M7, and M8 and M9 carry power only. The macros block M1 to M4 over their
footprint. The four return buses and the dispatch bus run east-west through the centre band on M4
and M6. The retire bus runs on M6 over the macro rows, which the macros leave free, and each row
carries the 128-bit halves of both lanes that its own macros hold (Iwan-WPD design review, DR8). The
centre band's M4 and M6 tracks then stay below about 60% at the sensor column.

Power grid
----------

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - layer
     - direction
     - use
   * - M1, M2
     - followpins
     - standard-cell rails
   * - M5
     - vertical
     - sparse straps, which also tie the macros' M4 supply pins
   * - M6
     - horizontal
     - sparse straps, which leave most of the tracks over the macro rows to the retire bus
   * - M7
     - vertical
     - sparse straps
   * - M8, M9
     - horizontal, vertical
     - mesh under the bumps

The block is fed by bumps. Each bump is a source on the M9 straps of its own rail under a 16 um pad,
so the M9 pitch puts at least two straps of each rail under every pad. Over the centre band, VDD and
VSS bumps lie on a 50 um lattice for each rail, offset by 25 um. Over each macro row, where two
3.0 mW macros share 38 x 42 um (about 3.7 W/mm2, twice the band), a VDD row and a VSS row of bumps
run inside the row at 25 um pitch, because a 50 um lattice would feed the rows from one side only
and the drop would pass 3% (Iwan-WPD design review, DR5). The bump map, with its rules and the
planned positions, is the block's request to chip integration and is given in Iwan-WPD integration
notes, Bump map.

The M5 straps of ``VDD`` and ``VSS`` stand half a pitch (2.7 um) apart, and each net joins its
followpins to every other one of its M5 straps by a stack of vias. A stack lands on M3 and M4 and
closes their tracks in the strap's column, and the global route overflowed in those columns near the
centre band's edges. The followpins carry about 0.1 mV of the drop (run record Global route overflow),
so half the stacks were expected to serve. A followpin piece that would keep no stack, such as a
short row between macro halos, keeps all of its own, and a removed stack takes its M3 and M4 landing
patches with it. In the release 1.4 release run the drop rose from 1.60% and 1.61% to 1.99% on
``VDD`` (at a hold buffer near the south edge of the band) and 2.17% on ``VSS``, within the 3% limit,
so the followpins and the moved ``VSS`` straps carry more of it than that estimate. On the release
1.5 layout it is 1.94% on ``VDD`` (at a clock buffer beside the sensor) and 1.76% on ``VSS``.

``VDDTS`` has one bump of its own above the sensor and a stack of straps from M9 down to M6, which
drops vias onto the sensor's M5 ``VDDTS`` stripes. The core straps on M5 to M9 are cut around that
stack. ``VSS`` is shared and joined in metal. The limits are 3% static drop on ``VDD`` and on
``VSS`` and 2% on ``VDDTS``. For the drop analysis each ``fakeram_256x64`` draws 3.0 mW, each
``fakeram7_256x32`` 1.8 mW and the sensor 0.2 mW at full activity.

Clock tree
----------

``clk`` enters on the west edge, and a trunk takes it to the middle of the centre band, where the
clock gates stand together at the first level. Each gate drives its own tree. The always-on groups
have gates too, so that gated and ungated branches have the same structure and balance for hold. The
tree is built with its wires estimated on M5 and with large buffers. An insertion delay of about
300 ps is expected (an estimate). The registers on port paths must lie within 30 ps of the mean
clock arrival at every corner.

The macros' clock pins are taken off the net before the tree is built, because the fakeram inputs
need about 50 ps of hold at every corner and 2,700 of them would otherwise take several hold buffers
each (Iwan-WPD design review, DR7). Each macro then gets a ``BUFx12f`` of its own at the edge of the
centre band below its clock pin, with its stub to the pin routed at twice the width and spacing,
because the pin loads 25 fF at 41.7 um from the band. The macro buffers below one gate form a small
tree of their own, apart from the registers' tree: two branch buffers, each driving the four macro
buffers nearest to it. The branches hang either on the gate's output net itself or behind one strong
buffer there. For each gate the flow times both on the placed tree and keeps the one that needs the
fewest hold buffers at the macro inputs, with the branch slew within the limit below and the worst
setup of the macros' write and read paths (read data goes to the retire registers) met, or no more
than 5 ps below the best of the two. Each further delay buffer in front of the branches only added
hold buffers.

``aclk`` has its own small tree at the west end, delayed to the insertion delay of the ``clk`` tree
within about 20 ps at both corners, because every CSR path between the two domains sees their
difference as skew (Iwan-WPD design review, DR6). ``sens_clk`` is driven through a chain of four
``BUFx12f`` buffers on the line from its port to the sensor's ``CLK``, about 42 um apart, so that
the port's driver sees only the first one. ``scan_en`` gets a buffer tree of its own.

Clock-path transition
~~~~~~~~~~~~~~~~~~~~~

Both modes' constraints limit the transition on every clock path to 67 ps
(``set_max_transition -clock_path``), and the tree is built to meet it at SS. The sign-off allows
60 ps at a register clock pin at TT, and the limit must keep every register and macro clock pin
within that. The tree's buffers and wires are the same at every corner, so a pin's slew at SS is its
slew at TT times a ratio that is lowest where the wire, rather than the driving cell, sets the slew.
The clock tree report on the release 1.2 layout (mode ``func``, the flow's extracted parasitics) gave
these ratios over every pin of the trees:

.. list-table:: Ratio of SS to TT slew at the tree pins of the release 1.2 layout
   :header-rows: 1

   * - pins
     - count
     - lowest
     - median
   * - register clock pins
     - 17,904
     - 1.28
     - 1.45
   * - macro and sensor clock pins
     - 41
     - 1.13
     - 1.22
   * - buffer inputs
     - 701
     - 1.15
     - 1.40
   * - clock gate inputs
     - 12
     - 1.37
     - 1.44

The lowest ratio, 1.13 at a macro clock pin at the end of its stub, gives 60 x 1.13 = 67.8 ps, which
is rounded down to 67 ps. A pin at the limit at SS then has at most 59.3 ps at TT.

The tree builder aims at three quarters of the limit (a load ratio of 0.45), because long tree nets
came out up to a quarter slower once routed than the placement estimate that it builds on. After the
macros are hung, the flow reads the slew at every load of every clock driver in the placement
estimate at SS. A driver whose loads are over 80% of the limit is sized up (buffers up to ``BUFx24``,
gates up to ``ICGx5``). Where a buffer has no larger size and the estimate is over 90% of the limit,
its loads are split by place under two ``BUFx12f`` buffers, which adds a level to that branch. A
macro branch step counts only where its branch slew is within 90% of the limit. The macro buffers are
left out of the sizing, because the estimate prices their wide stubs far above the routed slew.

The clock tree report (``make clock-report``) reads the slew at every pin of every tree (buffers,
gates, register, macro and sensor clock pins, and any other cell on a clock net) of the routed layout
at SS, TT and FF in both modes, against the limit that the mode's constraints set, and fails when a
pin is over it. It runs in the project's own checks after sign-off.

Measured trees
~~~~~~~~~~~~~~

The table gives the trees of the release 1.3 layout (commit 8872a2f) from the clock tree report
(``make clock-report``), which times the routed layout with its parasitics in one session for each
mode and corner. Insertion is the mean latency of a group's registers, midway between early and late
arrival, skew is the spread between its earliest and latest register, and slew is the worst at any
pin of its tree. A coarse gate's row counts the registers that it clocks directly, and the fine
gates' row those behind the fine gates below all of them. The two modes give the same figures. The
report's method and the first pass's figures are recorded in Clock trees of the final layout, and
the limit and the macro clocking in Clock-path slew and the macro clocks and Release 1.3 recovery
pass.

.. list-table:: Clock trees of the release 1.3 layout (ps)
   :header-rows: 1
   :widths: 30 10 8 12 8 12 8 12

   * - clock and gate
     - registers
     - macros
     - insertion at SS
     - skew at SS
     - insertion at FF
     - skew at FF
     - worst slew at SS
   * - ``clk``, ``u_cg_ret``
     - 2,249
     - 0
     - 429.7
     - 22.6
     - 234.7
     - 16.7
     - 53.1
   * - ``clk``, ``u_cg_dsp``
     - 1,865
     - 0
     - 442.1
     - 19.0
     - 239.6
     - 12.1
     - 63.1
   * - ``clk``, ``u_cg_retire``
     - 41
     - 8
     - 448.9
     - 6.7
     - 245.2
     - 4.6
     - 63.5
   * - ``clk``, ``g_cg_bank[0..3].u_cg_bank``
     - 32
     - 32
     - 422.6 to 460.7
     - 8.2
     - 229.4 to 247.4
     - 7.3
     - 62.6
   * - ``clk``, ``u_cg_front``
     - 1,131
     - 0
     - 428.8
     - 23.0
     - 233.4
     - 15.0
     - 55.1
   * - ``clk``, ``u_cg_packer``
     - 2,724
     - 0
     - 430.9
     - 6.6
     - 233.5
     - 7.1
     - 54.9
   * - ``clk``, ``u_cg_sb``
     - 2,667
     - 0
     - 441.4
     - 13.5
     - 241.0
     - 12.0
     - 53.0
   * - ``clk``, ``u_cg_always``
     - 189
     - 0
     - 433.4
     - 12.5
     - 231.7
     - 7.5
     - 46.1
   * - ``clk``, 460 fine gates
     - 6,910
     - 0
     - 451.9
     - 14.7
     - 244.7
     - 11.2
     - 55.7
   * - ``clk``, all registers
     - 17,808
     - 40
     - 441.6
     - 56.7
     - 239.7
     - 35.0
     - 63.5
   * - ``aclk``, ``u_cg_axi`` and 5 fine gates
     - 131
     - 0
     - 438.1
     - 6.2
     - 226.3
     - 6.4
     - 41.5
   * - ``sens_clk``, sensor ``CLK``
     - 0
     - 1
     - 126.8
     - 
     - 
     - 
     - 24.0

``aclk`` reaches its registers 3.5 ps before ``clk`` at SS and 13.4 ps before it at FF, within the
20 ps above. The macros of banks 1 and 2 and the position macros lead the registers of their gates
(by 50 to 100 ps at SS), while those of banks 0 and 3 come 30 to 60 ps after the write queue
registers behind their fine gates, because the macro branch steps that would lead them broke the
slew limit in the estimate. The worst clock pin is 63.5 ps at SS, 55.1 ps at TT and 51.2 ps at FF, at
the clock pin of a position macro, and no pin of any tree is over the 67 ps limit at any corner. The
worst register clock pin is 43.4 ps at TT.

Spare flops
~~~~~~~~~~~

The 102 spare flops of Metal-only changes hang on the always-on trees: 83 on ``u_cg_always`` (``clk``)
and 19 on ``u_cg_axi`` (``aclk``). The tree builder puts each in a leaf cluster with the registers
around it. The figures below come from the clock tree report of the release 1.5 release run, from
the cell account and from a timing session of the routed layout (``make spare-clocks``, mode
``func``) on the flow at 3603a42, whose layout the release run built again.

.. list-table:: Cost of the spare flops in the clock trees
   :header-rows: 1
   :widths: 52 24 24

   * - figure
     - release 1.3, no spares
     - release 1.5
   * - registers on ``u_cg_always`` and ``u_cg_axi``
     - 189 and 65
     - 272 and 84
   * - clock tree cells (buffers and inverters)
     - 1,248 (266.0 um2)
     - 1,344 (290.4 um2)
   * - ``u_cg_always`` tree at SS: insertion, skew, worst slew
     - 433.4, 12.5, 46.1 ps
     - 426.6, 26.1, 51.8 ps
   * - ``u_cg_axi`` tree at SS: insertion, skew, worst slew
     - 438.2, 5.8, 41.5 ps
     - 437.3, 4.0, 39.4 ps
   * - spare flop arrival against its 20 nearest registers of the same clock, SS
     - none
     - -6.0 ps mean, -31.4 to +7.1 ps
   * - the same at FF
     - none
     - -3.7 ps mean, -17.4 to +5.6 ps
   * - worst slew at a spare flop's clock pin, SS
     - none
     - 49.7 ps
   * - worst clock-path slew at any tree pin, SS
     - 63.5 ps, at a position macro's clock pin
     - 65.0 ps, at a color macro's clock pin

The spread of a spare flop's arrival against its neighbours is of the order of the skew of the
register groups around it, because the neighbours sit behind other gates with their own trees. The
``u_cg_always`` tree spans the whole band with the spares, so its own skew rose from 12.5 ps to 26.1
ps at SS (42.4 ps in release 1.4). A new register on a spare flop therefore needs its hold and setup
read against the registers it meets, as any metal-only change does. The clock power of the spare
flops is given in run record Release 1.4 spare cells.

Metal-only changes
------------------

The layout carries spare cells, so that a functional fix after tape-out changes only metal and vias.
The flow inserts them after global placement, before the scan chains are stitched and the clock tree
is built. They are not in the RTL, where they would be lines that no test can reach and mutants that
no test can kill. Their count and mix follow from the changes that a metal revision of this block is
likely to need.

.. list-table:: Likely changes and what they take
   :header-rows: 1
   :widths: 30 10 60

   * - change
     - clock
     - cells
   * - a CSR field of up to 16 bits, compared with the captured temperature code, with a read-back
       bit
     - ``aclk`` and ``clk``
     - 16 ``aclk`` flops, each with a hold multiplexer and a reset gate; the ``clk`` copy that the core
       keeps of every RW register, 16 flops with reset gates; a compare of the 10-bit code against the
       field's low bits (about 10 XOR or XNOR and 20 two-input or AOI/OAI gates, with a NOR of the six
       high bits); a result flop; 17 read-back terms into the CSR read multiplexer
   * - a control fix in dispatch, a return link, a write queue or the retire control
     - ``clk``
     - one flop with its reset gate and up to about ten gates
   * - an inversion or gating of one signal anywhere in the standard-cell band
     - either
     - one inverter, NAND2 or NOR2

A register of the RTL is cleared by its synchronous reset through its next-state logic, so a spare flop
needs a gate for it: ``D = NOR2(rst, next_n)``, with ``rst_core`` on ``clk`` and ``rst_axi`` on
``aclk``. The library has no two-input multiplexer, so an AO22 with an inverter on the select serves
as one. A new register holds its value through such a multiplexer on its own output. A spare clock
gate is not needed: gating the new flops would move their clock pins behind a gate in metal, which
delays them by the gate (about 30 ps at SS) against the registers around them.

The spares come in three kinds of cluster. Every flop is an ``SDFHx1`` in RVT, the scan flop that the
scan swap puts in for the design's registers, and every gate is the x1 size, the buffer ``BUFx2``.
Each ``TIELOx1`` ties up to 12 inputs.

.. list-table:: Spare clusters
   :header-rows: 1
   :widths: 16 46 12 14 12

   * - cluster
     - cells
     - area
     - placed
     - count
   * - CSR
     - 4 ``aclk`` and 4 ``clk`` flops, 8 NOR2 reset gates, 8 AO22, 3 XNOR2, 1 XOR2, 2 AOI21, 2 OAI21,
       AOI22, OAI22, 2 NAND2, 2 NOR2, 2 INV, BUF, 8 TIELO
     - 7.0 um2
     - around the CSR registers
     - 4
   * - core
     - 1 ``clk`` flop, NOR2 reset gate, 2 NAND2, 2 NOR2, AOI21, OAI21, AOI22, OAI22, AO22, XOR2,
       XNOR2, 2 INV, BUF, 3 TIELO
     - 2.1 um2
     - over the centre band and east of the macro rows
     - 64
   * - AXI
     - a core cluster with one ``aclk`` flop and its NOR2 more, 4 TIELO
     - 2.5 um2
     - at ``aclk`` registers out of reach of the CSR clusters
     - 3

The four CSR clusters hold the CSR change (16 and 16 flops, 32 AO22 for the hold multiplexers and 16
of the read-back terms, 16 XOR or XNOR and 24 other gates for the compare), and the result flop and
the last read-back term come from a core cluster beside them. A core cluster holds a control fix of one
flop and up to 13 gates. In the layout of release 1.5 the 71 clusters hold 1,478 cells and 170.1 um2,
1.6% of the 10,467 um2 of standard cells at synthesis, and 102 flops (83 on ``clk``, 19 on ``aclk``).
The number of AXI clusters and of core clusters added at registers out of reach follows the
placement, so it moves from layout to layout (73 clusters in release 1.4).

Reach
~~~~~

Every register of the band has a cluster with a flop of its own clock within 25 um, measured along the
routing directions from the register to the mean of the cluster's cells. The distance follows from
the slack that a new wire can take at SS. A control fix puts its new flop in the place of a register of
its unit, so the paths that start there gain the wire from the cluster and the slower slew that it
gives the next gate. The spare flop drives 6.8 kohm at SS, and local M2 and M3 give 0.169 fF and
0.041 kohm per um, so a wire of length L takes about 1.21 L + 0.0035 L² ps into an x1 gate input.

At release 1.3 the median setup slack at SS of the registers of dispatch and its links was 59 ps, of
the return links 58 ps and of the retire control 94 ps. Less a margin of 5 ps for detours and coupling,
and with the 5% derate, a new wire may take (58 - 5) / 1.05 = 50 ps. At 25 um the wire takes 32.5 ps
and its slew of about 97 ps costs the next gate 17 ps, 49.5 ps together, so the reach is 25 um. It
serves half of the control registers. The rest, and every fix that adds a gate level to an existing
path, has less room: such a fix needs a cluster nearer than the reach or a cycle more. At the 10th
percentile of the control registers (35 to 37 ps) no wire fits. The ``aclk`` and ``clk`` registers of
the CSR and thermal logic have a 10th percentile of 385 and 357 ps, which would allow about 65 um.

The core clusters stand on a staggered grid over the centre band, 8 columns of 45.9 um and 5 rows of
19.4 um, every other row shifted by half a column. That leaves at most 45.9 / 4 + 19.4 / 2 = 21.2 um
from a point inside the band to a cluster, against 32.6 um for a square grid of the same count. Two
more stand in each row strip east of the macro rows, where the legalizer puts a few retire registers.
A cluster is added at the centre of the registers of each control unit (dispatch, each dispatch link
and return link, each bank and the retire control) unless one stands within 15 um, and then one at
each register that is still more than 22 um from a cluster of its clock, which covers the band's
edges. The 3 um to the reach allows for the legalizer, which moves registers after the clusters are
placed. Global placement leaves some registers over the macro rows, so each is taken at the band's
edge, where the legalizer puts it. The sensor keep-out has no rows, so no spare stands in it. The
spare check measures the reach again on the final layout: 22.3 um at worst and 12.0 um on average.

The spare cells keep 0.3 um clear of the M5 strap columns, where the grid's via stacks close M3 and
M4 tracks and the global route had overflowed (Power grid).

Connections
~~~~~~~~~~~

The cells of a cluster go to the free sites nearest its point, largest first, and are fixed there
(FIRM), so that no placement step moves them. Gate and flop inputs are tied to the cluster's own tie
cells, and gate outputs are left open. The gates, the tie cells and the tie nets are don't-touch, so no
repair sizes, buffers or removes them.

A spare flop must serve as a register without any change below the metal. Its clock pin is put on
the output of an always-on gate before the tree is built (``u_cg_always`` for ``clk``, ``u_cg_axi``
for ``aclk``). Those gates pass the clock in every mode, and the tree builder places each spare flop
in a leaf cluster of that gate's tree with the registers near it. ``D`` is tied low, ``SE`` is on
``scan_en``, and the chains are stitched by location with the spare flops among the registers. The
flops are not don't-touch, because the tree builder refuses such a flop and hold repair must be able
to buffer its scan input. Their placement status keeps them in place, and their only output drives
the next scan input, a short net that no repair sizes a driver for. The spare check confirms on the
final layout that every spare is where and what the map says.

The spare flops' clock costs are given in Spare flops above.

Room for a change
~~~~~~~~~~~~~~~~~

A metal-only change reaches its spares through the routing that is already there. A control fix
brings about 12 nets into or out of its cluster: about ten inputs from the design and two or three
outputs. Each needs a free track across the 3 x 3 gcells around the cluster, three gcells long, in
whichever direction it leaves. The plan therefore asks for 36 free track-gcells in each direction
(M2 and M4 horizontal, M3 and M5 vertical) over those nine gcells at the end of global route. The
global router's own capacity and usage are read from the routed database, so the figure already
excludes its layer reserve and the blockages. Run record Release 1.4 gives the figure for each
cluster and lists those below the ask.

Spare-cell map
~~~~~~~~~~~~~~

The flow writes the map when it inserts the spares (``iwan_wpd_spares.csv`` among the hand-off views,
generated by ``flow/spare_map.tcl``). It lists every spare with its master, placement origin,
orientation, cluster, kind, the clock and scan chain of a flop, and what each pin is tied to. The
spare check (``scripts/check_spares.py``, run by ``make signoff``) compares the final DEF with it.
Every spare must be present, unmoved and unresized, each input tied to the listed tie cell of its own
cluster and each output open. Every spare flop must be clocked from its gate's tree and reached on the
walk of its chain from ``scan_in`` to ``scan_out``. The check also measures the reach.

Timing budgets
--------------

The slow corner is SS, 0.63 V, 100 C. Hold is checked at SS and at FF. Uncertainty is 30 ps for
setup and 8 ps for hold. The sign-off derates are 5% on cells and nets, and 10% on the macros, whose
views are typical only, so every figure that rests on them is an estimate. RVT is the primary
threshold, with LVT where paths need it and SLVT on at most 25% of the cells. The head-advance loop
and the R1 return path are expected to need LVT.

.. list-table::
   :header-rows: 1
   :widths: 26 12 14 48

   * - ports
     - clock
     - delay
     - note
   * - ``ras_*``
     - ``clk``
     - 380 ps
     - input and output
   * - ``core*``
     - ``clk``
     - 475 ps
     - input and output
   * - ``blend_*``
     - ``clk``
     - 430 ps
     - input and output
   * - ``axi_*``
     - ``aclk``
     - 760 ps
     - input and output. ``axi_awready`` and ``axi_wready`` depend on ``axi_awvalid`` and
       ``axi_wvalid`` in the same cycle, which leaves 1,904 - 2 x 760 = 384 ps for that path.

Port delays count from the mean clock arrival at the registers, with a ``BUFx2`` driver and a 10 fF
load on every port. The minimum delays are 0. Every port meets a register through little or no
logic, so the outside logic can use the rest of the cycle.

One port meets a clock gate: ``ras_valid[0]`` reaches the enable of ``u_cg_front`` through one OR.
The gate stands at the root of its tree, so that path has the input delay and the gate's setup
against a clock that arrives earlier than the registers' by the tree below the gate. It met timing
in the first whole sign-off run. The return links' valid inputs took the same kind of path to
``u_cg_ret`` and missed by 128 ps in that run, so the return gate now opens from the flop
``ret_awake`` (Iwan-WPD design review, DR18).

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - exception
     - reason
   * - ``tsense`` ``CODE`` and ``VALID`` to their first flops: max delay 1.0 ns, no hold
     - An asynchronous crossing that the capture timing in Thermal sensor relies on.
   * - SENSOR_TRIM to the sensor's ``TRIM`` pins: no timing check
     - The sensor's views give ``TRIM`` no timing check, so no constraint is written. The pins are
       static while throttling is enabled, because writes are then ignored.
   * - ``rst_n`` and ``aresetn`` to their synchronizers: max delay, no hold
     - Asynchronous pins.
   * - case analysis on ``test_mode`` and ``scan_en``
     - One value for each sign-off mode. The flow leaves them free.

No multicycle path is planned.

Pipeline and latency
--------------------

The limit is at most 9 cycles from the cycle in which a return beat is taken to the cycle in which
that quad is valid at blend, with no contention. The design takes 7, at both bank counts.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - cycle
     - stage
   * - R0
     - Beat taken at ``core{k}_ret_`` and registered at the link.
   * - R1
     - Tag parity and wrap check on the link register, pair arbitration, bus register loaded.
   * - R2
     - Bank arbitration, the ready bit sampled as the write enters the bank's write queue. A beat
       that failed its check is dropped here. A beat that waits is checked again in every cycle.
   * - R3
     - The queue writes the color into its set's macros. The ready bit and the window flag are set
       at the edge.
   * - R4
     - The head sees its flag and advances, and the read request is registered.
   * - R5
     - SRAM read of color and position.
   * - R6
     - Read data on the retire bus to the east end, join with the position word, output register.
   * - R7
     - ``blend_valid``.

That leaves two cycles for stages that the layout turns out to need. R6 starts behind the SRAM's
derated clock-to-output of 240 ps (an estimate, from the typical-only view), and whether it closes
at SS is shown by the next placement. The head-advance loop must stay in one cycle, so it is the
first unit synthesized and timed. Bench run ``test=latency`` measured 7 cycles at 4 banks and at 8
on the revised RTL.

Throughput
----------

The block must carry 2 quads per cycle in and out at 8 banks, and ``NUM_BANKS``/4 quads per cycle
below that. The design carries 2 quads per cycle at both bank counts while each core returns on its
own link, which meets the requirement at both.

The forward path carries 2 quads per cycle at every stage: two lanes at ``ras_in``, two allocations
a cycle into consecutive entries (two different position macros), and one beat of two quads a cycle
on the dispatch bus. The three warp buffers let the packer fill one warp while one is on the bus and
one waits.

Each quad costs two accesses of its color set, a write and a retire read, and two of its position
macro, a write at allocation and a read at retirement. At 2 quads per cycle that is 4 accesses over
8 single-ported color sets, half of each set's cycles. This holds at both bank counts, because 4
banks of two independently accessed sets give the same 8 sets as 8 banks of one. The two retire reads of a cycle lie in different
banks by construction, while the returns arrive in random order, so the write queues absorb most
bursts to one set in the remaining half. On the return side each of the eight links takes up to one
beat every two cycles and each of the four buses one beat a cycle, against 2 returns a cycle in all.
The rate of 2 quads per cycle therefore needs returns on at least four links. With fewer than four
enabled cores, each returning on its own link, the block carries at most half a quad per cycle for
each of them (Iwan-WPD design review, DR20).

Returns of several cores on one link come in bursts. A bank's write queue holds two entries, and a
full queue stops the buses that have a return for it, so the links behind them wait. At 4 banks each
bank serves a quarter of the returns and its queue fills more often than at 8, so shared links cost
rate there first. The workload runs with shared links give these rates (run record Return links and
throughput, Verilator at 7e931d4):

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - returns
     - 4 banks
     - 8 banks
   * - each core on its own link, ``test=workload`` and ``test=workload_ooo``
     - 2.000 and 2.000
     - 2.000 and 2.000
   * - each return on one of links 0 to 5, 8 credits, ``test=workload_ooo`` at seeds 1 to 5
     - 1.892 to 1.925
     - 2.000
   * - the same, ``test=workload``
     - 1.913
     - 2.000
   * - two cores on each of links 0 to 3, 15 credits, ``test=workload_ooo``
     - 1.845
     - 1.996 in and 1.980 out, still falling behind after 28,000 cycles
   * - the same, ``test=workload``
     - 1.610
     - 1.901

The retire side keeps 2 quads a cycle across tile endings because lane 1 takes another tile's ready
head when the retiring tile offers one quad (Iwan-WPD design review, DR2). Without that, 255-quad
tiles would give 1.992 quads per cycle and 15-quad tiles 1.875, and the ring would throttle the
input to the same figure.

The credits bound the quads inside the cores. At the reset value of 4 credits a core, eight cores
hold at most 8 x 4 x 8 = 256 quads. At 2 quads per cycle each core receives a warp every 32 cycles,
so a core's turnaround from issue to credit pulse must stay under 4 x 32 = 128 cycles to sustain the
rate. The ring of 2,048 entries covers a mean stay of up to 1,024 cycles from allocation to
retirement at 2 quads per cycle, so it fills only when heads wait for late returns.

The sustained workload measures ``FIGURE in_quads_per_cycle`` and ``FIGURE out_quads_per_cycle``,
and the sign-off limits hold each to at least 2.0 whatever the bank count. Bench runs
``test=workload`` and ``test=workload_ooo`` give 2.000 in and out at 4 banks in the release run,
and 2.000 at 8 banks in ``make bench-banks`` and in the runs of the table above.

Sizing parameter
----------------

``NUM_BANKS`` is 4 by default, and 8 is the only other accepted value. Both keep 2,048 entries and
40 macros. The parameter sets the number of bank write paths, write queues and crossbar ports, the
width of the ready-bit selects, and the use of the bank slices of the floorplan. It moves the cell
count more than any other parameter.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - synthesis
     - ``NUM_BANKS`` = 8
     - ``NUM_BANKS`` = 4
     - run
   * - first synthesis
     - 111,561 cells
     - 96,241 cells
     - First synthesis and placement
   * - after the revision of the front end and the reorder buffer
     - about 100,400 cells
     - about 86,400 cells
     - to be confirmed by the next flow run

The first estimate was about 85,000 cells, and the sign-off machine fits about 110,000 synthesized
cells in one level. Four banks came nearest the estimate, so 4 is the default, and the planned size is
what four banks give, about 72,000 cells (71,619 at release 1.3). The revision kept the
throughput at 4 banks, because each bank reads one macro set and writes the other in the same cycle.

Verification
------------

A Python reference model (``model/``) states the allocation, the dispatch order, the retire order
and the throttle rate. The scoreboard's cycle-by-cycle protocol and the return rules are
model-checked as described in Iwan-WPD protocol model, and each counterexample found there is a
testbench case.

The self-checking testbench (``tb/iwan_wpd_tb.sv``) is written from Iwan-WPD interface. It has these
runs, under 40 s together:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - run
     - content
   * - ``test=workload``
     - Sustained workload with cores of fixed but different latencies and tiles of odd and even
       sizes. Prints ``FIGURE in_quads_per_cycle`` and ``FIGURE out_quads_per_cycle`` and gives the
       activity for power, then an idle window after the drain, a second figure for the idle ratio.
   * - ``test=workload_ooo``
     - Sustained workload whose cores return the quads of a warp out of order (Iwan-WPD design
       review, DR15), with every input pair starting at an odd entry. Prints
       ``FIGURE ooo_in_quads_per_cycle`` and ``FIGURE ooo_out_quads_per_cycle``. In both sustained
       runs the rasterizer port must take two quads in every cycle from the end of the warm-up on.
   * - ``test=latency``
     - Single returns with no contention. Prints ``FIGURE retire_latency_cycles``.
   * - ``test=stalls``
     - Random latencies and back-pressure on every link, at two seeds.
   * - ``test=tiles``
     - Tile boundaries, slot and ring exhaustion, a repeated tile id, returns in order one a cycle at
       the head, head+1 and head+2 ready before the head, and one ready quad in one slot with two
       ready entries in another, so that lane 1 serves the second slot. The lane 1 pick order on a
       stalled blend, over chosen and drawn tile sizes, for every pair of lane 0 and lane 1 slot
       numbers while lane 1 passes held slots, and for every three slots where lane 1 chooses the
       older of two ready heads, also after slots were freed and taken again so that their numbers
       run against their age. Eight tiles of each power of two up to 256 quads, each with its head
       returned last.
   * - ``test=credits_throttle``
     - Credit counts and pulses, the core choice and the throttle rate, one core stalled while the
       others take warps, and a stall in the middle of a four-beat warp (DR17). Then each core in
       turn stalled with only its final beat left, at its port, while the others must take at least
       0.9 beats a cycle (DR25), which also runs alone as ``test=last_beat_stall``.
   * - ``test=csr``
     - Register access, strobes, SLVERR cases, simultaneous accesses, and captured temperature
       codes with every bit high and low.
   * - ``test=resets``
     - Each reset alone and both together in mid-traffic, at their minimum lengths, from a random
       start, and an access in the first cycle after each reset ends.
   * - ``test=tag_errors``
     - Single and double tag errors, withheld returns, head timeouts, a late return after a wrap,
       a return swept across its head timeout, a parity error on every return link, ready heads
       held by a stalled blend for many times HEAD_TIMEOUT, a timeout decision that stands in each
       slot when HEAD_TIMEOUT is raised and the return comes after it, and head timeouts of one
       cycle that read a position word still in its queue, on each position macro, with two
       complementary words. Then a late return that waits in its bus register while its entry is
       allocated again (DR14), which also runs alone as ``test=late_return``, and 30 returns taken 1
       to 10 cycles before their quad is allocated, behind a burst to its bank (DR26), which also
       run alone as ``test=early_return``.
   * - ``test=partial``
     - Partial warps and the flush timeout, also while a full warp ahead waits for a credit.
   * - ``test=idle``
     - The registers written as for the workload, then no traffic. Prints ``FIGURE idle_start_ns``
       and ``FIGURE idle_end_ns`` around a window of 4,000 cycles that starts 200 cycles after the
       last register write, whose power gives the idle ratio.

The sign-off runs the bench at 4 banks. ``make bench-banks`` builds it at 8 banks and runs
``test=last_beat_stall``, ``test=early_return`` and ``test=workload`` there. The workload runs also
take ``+return_links=N`` (core k returns on link k modulo N), ``+random_links=N`` (each return on a
link drawn among links 0 to N-1) and ``+credits=C``, and with shared links they report their rates
without judging them (Throughput).

The project's own scripts cover what the sign-off command does not measure: the scan shift through
every chain, a four-state simulation in which no control output is unknown after reset, the
closing of the clock gates, the floorplan and scan targets, the idle ratio, the SLVT share, the drop
on ``VDDTS`` and the sensor's keep-out. The review findings and the tests that cover them are listed
in Iwan-WPD design review.

RTL freeze
----------

The RTL is frozen at commit 65d6510. Every later change to rtl/ needs a reason from a report, a
review or a failing test, and the continuous integration adds the coverage check from here on. The
figures below come from the runs named in them.

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - item
     - value at RTL freeze
   * - commit of the frozen RTL
     - 65d6510 (the return links woken from a flop, review row DR18)
   * - synthesized cells and standard-cell area
     - 79,746 cells (17,904 registers) and 11,380 um2 at synthesis; 15,903 um2 placed and routed with the clock tree, scan, port and repair buffers (flow run at 2e11e14)
   * - outline (die and core) from the synthesized area
     - die 370.95 x 185.49 um (2.000:1), core 66,467 um2, starting utilization 56.1% from the synthesized netlist, 62% routed (flow run at 2e11e14)
   * - head-advance loop slack at SS after synthesis
     - no slack figure at synthesis: its estimate has ideal clocks and no repair. After routing no scoreboard path is below the block's worst setup slack of +30.4 ps at SS in the flow's extracted report (flow run at 2e11e14)
   * - measured ``in_quads_per_cycle``, ``out_quads_per_cycle``, ``retire_latency_cycles``
     - 2.000, 2.000 and 7 cycles (bench runs ``test=workload`` and ``test=latency`` at 3f8e122); ``test=workload_ooo`` 2.000 in and out

Changes after the freeze
~~~~~~~~~~~~~~~~~~~~~~~~

Each change below keeps the behaviour at the ports in functional mode. The bench passes all its runs
with the changes, and the routed netlist is proved equal to the changed RTL. Together they bring
synthesis to 83,544 cells (17,904 registers) and 11,780 um2 of standard cells, from 79,746 cells and
11,380 um2, almost all of it in the twelve added ready-bit selects. The outline stays as frozen, so
the starting utilization rises from 56.1% to 56.7%. The area recovery in the last row brings
synthesis back to 79,206 cells (17,939 registers) and the starting utilization to 55.8%. The fine clock
gates that synthesis infers since release 1.3 (Clock gating) are no RTL change, but they replace the
enable multiplexers of 6,976 register bits with 465 gates, which brings synthesis to 71,660 cells and
the starting utilization to 54.5% (35,735 um2 with the macros, in the frozen core of 66,478 um2).

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - unit
     - change
     - reason
   * - ``packer``, ``retire``
     - The three-entry rings are read through a select that takes entry 0 for the unused index 3.
     - The reference for the equivalence check held x where a read passed the end of a ring, so the
       check had to let x of the reference take any value. Simulation gives x there and the netlist
       some value, which is an RTL defect even where the index cannot occur.
   * - ``rob_bank``
     - Each bus's ready bit is looked up from its bus register, and the grant selects among the four
       results.
     - The lookup's address came through the grant, so the wait-time recheck (DR14) ran from
       ``bus_reused`` through the request, the grant and a 512-to-1 select into ``entry_stale``. It
       missed by 54 ps at SS in a trial layout in which every slice moved by 0.04 um. In the layout
       after the change the worst path into ``entry_stale`` had +90.7 ps at SS, and the one from
       ``bus_reused`` +227.0 ps (run record Layout after the freeze changes). In the release layout
       the path from ``bus_entry`` through the lookup has +20.1 ps and the one from ``bus_reused``
       +170.0 ps, with the flow's parasitics, which read this path 15 ps slower than the sign-off's
       on the earlier layout. The lookup itself now sets the path, and it still moves by tens of
       picoseconds from layout to layout.
   * - ``rst_sync``
     - In test mode the reset is taken from the synchronizer's first stage instead of the pin.
     - The bypass made a combinational path from ``rst_n`` to every handshake output in test mode,
       which missed its bound by 107 ps across the die in the same trial layout.
   * - ``rob_bank``
     - An assertion checks that, of two write queue entries that can both leave, the one queued first
       goes. It adds no logic, and synthesis gives the same netlist, file for file.
     - The mutants check kept a change that holds the queue's choice of the older entry at 1, because
       the order of two queued writes shows only as latency at the ports. The bench fails on that
       change in 10 of its 12 runs with the assertion in place (run record Mutants at seeds 1 to 3).
   * - ``ret_xbar``, ``rob_bank``, ``scoreboard``
     - The return crossbar registers, for each bank, the row of the bus that the bank will take in
       the next cycle, computed from the next state of the bus registers. The bank looks up one ready
       bit by that row instead of one for each bus. Lane 0's refill of head+2 and head+3, one even
       and one odd entry, reads two selects over the even and odd halves of the ready array.
       Assertions check the registered row at every grant and that lane 0 takes one slot.
     - The area target of 56% starting utilization in the frozen outline, which the per-bus lookup
       had raised to 56.7%. Synthesis gives 36,604.6 um2 with the macros, from 37,181.1 um2, and the
       floorplan check reads 55.8%. The recheck path into ``entry_stale`` now starts at the
       registered row and has +76.1 ps at SS in the flow's final layout, +95.6 ps with the sign-off's
       parasitics (run record Area recovery).
   * - ``dispatch``
     - One flop for each link records a beat left at the port in the previous cycle, and the core
       choice passes over that core.
     - A core that stalled on the final beat of a warp could be chosen again and hold the bus
       (Iwan-WPD design review, DR25). The flop's input has +88.3 ps at SS in the release 1.5
       layout, timed in openroad with the sign-off's parasitics and constraints.
   * - ``rob_alloc``, ``ret_xbar``, ``rob_bank``, ``reorder_buffer``
     - Each link register judges its beat against the allocation pointer in its first cycle, the
       mark rides in the bus register, and the bank drops a marked beat. An assertion checks that a
       stored return lies between the reclaim and allocation pointers.
     - A return taken before its quad was allocated was stored when the quad was allocated while
       the return waited (DR26). The mark's flops have +59.2 ps (``bus_early``) and +69.1 ps
       (``link_early_seen``) at SS in the same timing, and ``entry_stale`` +82.1 ps.
