Iwan-WPD interface
==================

Iwan-WPD takes quad descriptors from the rasterizer, packs them into warps for eight shader cores,
takes the shaded quads back, and sends them to blend in the order in which each tile's quads arrived.
This page gives what you see at the ports of the top module ``iwan_wpd``: every port, every format,
every register, and the outcome wherever two requests can meet on one address or resource. You can
verify the block from this page alone. The design behind the ports is described in the Iwan-WPD
specification.

A cycle is a rising edge of ``clk`` unless an ``aclk`` cycle is named. A valid/ready port transfers
at every rising edge at which valid and ready are both high. While valid is high and ready is low,
the sender must hold valid and the data stable, and the block does so on all of its outputs. The
block's ready outputs do not depend on the valid inputs of the same cycle, with the exception of
``axi_awready`` and ``axi_wready``. No valid or ready output of the block is ever unknown once its
domain's reset has taken effect.

Parameter
---------

.. list-table::
   :header-rows: 1
   :widths: 15 10 75

   * - name
     - default
     - meaning
   * - ``NUM_BANKS``
     - 4
     - Number of reorder buffer banks. 4 and 8 are the only accepted values, and any other value
       stops elaboration. The ports, formats, registers, capacities, throughput (2 quads per cycle
       in and out while each core returns on its own link) and latency below are the same for
       both.

Ports
-----

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 8 7 12 55

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 952 ps (1.05 GHz).
   * - ``aclk``
     - in
     - 1
     -
     - CSR clock, ``clk`` divided by two outside the block. Each rising edge of ``aclk`` coincides
       with a rising edge of ``clk`` at the pins.
   * - ``sens_clk``
     - in
     - 1
     -
     - Sensor clock, 20 ns (50 MHz), asynchronous to ``clk`` and ``aclk``. It drives only the
       sensor.
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - Core reset, active low, asynchronous at the pin and synchronized inside.
   * - ``aresetn``
     - in
     - 1
     - ``aclk``
     - AXI reset, active low, asynchronous at the pin and synchronized inside.
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan test. It shortens both reset synchronizers to their first stage. 0 in functional operation.
   * - ``scan_en``
     - in
     - 1
     - ``clk``, ``aclk``
     - 1 shifts the scan chains and enables every clock gate. 0 in functional operation.
   * - ``scan_in``
     - in
     - 16
     - ``clk``, ``aclk``
     - Scan chain inputs. Chains 0 to 14 are on ``clk`` and chain 15 is on ``aclk``.
   * - ``scan_out``
     - out
     - 16
     - ``clk``, ``aclk``
     - Scan chain outputs. They are tied low in the RTL and connected when the chains are stitched.

Rasterizer
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 8 7 12 55

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``ras_valid``
     - in
     - 2
     - ``clk``
     - Bit 0 qualifies ``ras_quad0`` and bit 1 qualifies ``ras_quad1``. Bit 1 may be high only
       while bit 0 is high.
   * - ``ras_ready``
     - out
     - 1
     - ``clk``
     - When high, every valid lane is taken at the edge. Both lanes move together.
   * - ``ras_quad0``
     - in
     - 96
     - ``clk``
     - Quad descriptor. ``ras_quad0`` is older than ``ras_quad1``.
   * - ``ras_quad1``
     - in
     - 96
     - ``clk``
     - Quad descriptor of the second lane.

Shader core k (k = 0 to 7)
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each core has a dispatch link, a credit input and a return link, all on ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 24 8 7 61

   * - port
     - dir
     - width
     - meaning
   * - ``core{k}_dsp_valid``
     - out
     - 1
     - A dispatch beat is offered.
   * - ``core{k}_dsp_ready``
     - in
     - 1
     - The core takes the beat.
   * - ``core{k}_dsp_quad``
     - out
     - 192
     - Two quad descriptors, quad0 in [95:0] and quad1 in [191:96].
   * - ``core{k}_dsp_tag``
     - out
     - 32
     - Two reorder tags, tag0 in [15:0] and tag1 in [31:16].
   * - ``core{k}_dsp_last``
     - out
     - 1
     - The beat is the final beat of its warp.
   * - ``core{k}_dsp_quad1_valid``
     - out
     - 1
     - The beat carries two quads. Only a warp's final beat may have it low.
   * - ``core{k}_credit``
     - in
     - 1
     - Each cycle in which it is high returns one warp credit to core k.
   * - ``core{k}_ret_valid``
     - in
     - 1
     - A return beat is offered.
   * - ``core{k}_ret_ready``
     - out
     - 1
     - The block takes the return beat. It is low in the cycle after each beat taken, and it can
       be low in the first cycle of a valid after the return links were idle.
   * - ``core{k}_ret_data``
     - in
     - 272
     - Return beat, with the color in [255:0] and the reorder tag in [271:256].

Blend
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 8 7 63

   * - port
     - dir
     - width
     - meaning
   * - ``blend_valid``
     - out
     - 1
     - Lane 0 (``blend_quad0``) carries a quad.
   * - ``blend_ready``
     - in
     - 1
     - Blend takes the beat, both lanes together.
   * - ``blend_quad1_valid``
     - out
     - 1
     - Lane 1 (``blend_quad1``) carries a quad as well. It is high only while ``blend_valid`` is
       high.
   * - ``blend_quad0``
     - out
     - 288
     - Blend quad of lane 0.
   * - ``blend_quad1``
     - out
     - 288
     - Blend quad of lane 1. Its value is not specified while ``blend_quad1_valid`` is low.

CSR port
~~~~~~~~

AXI4-Lite on ``aclk``, with a 12-bit byte address, 32-bit data and no PROT signals. A response is
OKAY (2'b00) or SLVERR (2'b10).

.. list-table::
   :header-rows: 1
   :widths: 18 8 7 67

   * - port
     - dir
     - width
     - meaning
   * - ``axi_awvalid``
     - in
     - 1
     - Write address valid.
   * - ``axi_awready``
     - out
     - 1
     - Write address taken. Equal to ``axi_wready``.
   * - ``axi_awaddr``
     - in
     - 12
     - Write byte address.
   * - ``axi_wvalid``
     - in
     - 1
     - Write data valid.
   * - ``axi_wready``
     - out
     - 1
     - Write data taken. Equal to ``axi_awready``.
   * - ``axi_wdata``
     - in
     - 32
     - Write data.
   * - ``axi_wstrb``
     - in
     - 4
     - Byte strobes. Bit i enables ``axi_wdata[8i+7:8i]``.
   * - ``axi_bvalid``
     - out
     - 1
     - Write response valid.
   * - ``axi_bready``
     - in
     - 1
     - Write response taken.
   * - ``axi_bresp``
     - out
     - 2
     - Write response.
   * - ``axi_arvalid``
     - in
     - 1
     - Read address valid.
   * - ``axi_arready``
     - out
     - 1
     - Read address taken.
   * - ``axi_araddr``
     - in
     - 12
     - Read byte address.
   * - ``axi_rvalid``
     - out
     - 1
     - Read data valid.
   * - ``axi_rready``
     - in
     - 1
     - Read data taken.
   * - ``axi_rdata``
     - out
     - 32
     - Read data.
   * - ``axi_rresp``
     - out
     - 2
     - Read response.

Formats
-------

Quad descriptor
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - [95:64]
     - attribute pointer
   * - [63:32]
     - primitive number
   * - [31:12]
     - tile id
   * - [11:8]
     - quad y within the tile
   * - [7:4]
     - quad x within the tile
   * - [3:0]
     - coverage, one bit for each pixel of the quad

The low 32 bits, [31:0], form the position word. The block interprets only the tile id. It passes
every other field unchanged, except that a quad retired by head timeout has its coverage forced to
0 at blend.

Reorder tag
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - [15]
     - parity, chosen so that the 16 bits of the tag hold an even number of ones
   * - [14:11]
     - wrap, bits [14:11] of the quad's allocation number
   * - [10:0]
     - entry, bits [10:0] of the quad's allocation number

``iwan_pkg::make_tag(wrap, entry)`` builds a tag. The allocation number is a free-running 15-bit
count of the quads taken at the rasterizer port. The first quad taken after the core reset ends
gets number 0, and within one transfer ``ras_quad0`` is numbered before ``ras_quad1``. Tag n of the
stream is therefore ``make_tag(n[14:11], n[10:0])``, and you can predict every tag that the block
sends.

Dispatch beat
~~~~~~~~~~~~~

A warp holds 1 to 8 quads that were taken consecutively at the rasterizer port, in that order. Beat
b of a warp carries the warp's quads 2b (quad0, tag0) and 2b+1 (quad1, tag1), so a warp takes 1 to
4 beats. Every beat but the final one carries two quads. The final beat has ``last`` high and has
``quad1_valid`` low when the warp holds an odd number of quads. Fields of an absent quad1 are zero
(bits [191:96] of ``quad`` and [31:16] of ``tag``). The beats of one warp appear on one link in
order, and a link never interleaves two warps. As a consequence, a core that holds ``dsp_ready``
low in the middle of a warp of three or four beats can stop the dispatch to every other core for as
long as it stalls (Packing and dispatch).

A core may use ``last``, ``quad1_valid``, ``quad`` and ``tag`` only in a cycle in which
``core{k}_dsp_valid`` is high. While it is low, their values are not specified: they can hold the
last beat taken, a beat from before a core reset, or any other value, and they can change in any
cycle. ``quad1_valid`` is never unknown once the core reset has taken effect, like every valid
output of the block, but its value carries no meaning while ``dsp_valid`` is low.

Return beat
~~~~~~~~~~~

``core{k}_ret_data[255:0]`` is the color of the quad, four RGBA FP16 pixels, which the block stores
and passes on unchanged. ``core{k}_ret_data[271:256]`` is the reorder tag that the quad was
dispatched with.

Blend quad
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - [287:32]
     - color, as returned
   * - [31:0]
     - position word, bits [31:0] of the quad's descriptor (coverage 0 after a head timeout)

Operation
---------

Allocation and tile slots
~~~~~~~~~~~~~~~~~~~~~~~~~

Every quad taken at the rasterizer port is given the next entry of the reorder ring, a ring of
2,048 entries in allocation order. A quad belongs to the tile named by its tile id, and the quads of
a tile in flight share one of eight tile slots. The open slot is the slot of the newest quad. A quad
with the open slot's tile id joins it. A quad with another tile id opens a free slot, which becomes
the open slot. A slot is busy while it holds a quad that has not retired, the open slot included, so
at most eight tiles are in flight and OCCUPANCY.SLOTS reads 0 when every quad has retired. A quad
that joins an open slot whose quads have all retired makes it busy again. An entry is allocated
from the cycle in which allocation takes its quad, which can be several cycles after its transfer at
the rasterizer port, until the cycle in which it retires. A return taken in the quad's transfer
cycle, or while the quad waits at allocation, is therefore dropped. The ring reclaims
entries from the head of the oldest busy slot, so an entry of a younger tile that has retired is
reused only after every older tile has retired up to it.

A quad waits at allocation while the ring has no room for it, while it needs a new slot and no slot
is free, and while it would open a slot for a tile id that a busy slot already holds. In the last
case it waits until the older slot with that tile id is empty, so the quads of one tile id always
reach blend in the order in which they were taken. Allocation also waits for room in the packer
and in the position write queues. While quads wait, ``ras_ready`` falls as soon as the input
registers are full, which can take up to two more transfers.

Packing and dispatch
~~~~~~~~~~~~~~~~~~~~

The packer fills warps with quads in allocation order, eight to a warp, whatever their tile and
primitive. A warp with fewer than eight quads is closed once no quad has reached the packer for at
least ``FLUSH_TIMEOUT`` cycles (the live value, so a value written below the idle time already
reached closes the warp at once, and 0 closes it in the first cycle without a new quad). The packer has
three warp buffers. Warps are issued in the order in which they were filled, each to one core, over
one dispatch bus that sends at most one beat per cycle.

Dispatch holds at most two beats that no link has taken. Each link holds one beat at its port. A
beat whose link is full waits in dispatch, and beats for another core go past it while that core's
link is empty. Beats for one core cannot go past each other, so a core that holds ``dsp_ready`` low
while dispatch holds two beats for it holds the bus, and no beat reaches any other core until the
stalled core takes the beat at its port. This happens when the core stalls with two or more beats
of a warp of three or four beats still to come, or when its next warp was chosen in the first cycle
in which the core left a beat at its port, or in the cycle before. A core that stalls with one beat
left for it in dispatch holds only itself. While that beat waits, a beat for another core goes past
it only when that core's link is empty, so the beats of one warp follow at most every second cycle,
about 0.57 beats a cycle for warps of four beats against 1.0 (85 beats in 150 cycles in bench run
``test=credits_throttle``).

For verification, with the rasterizer idle, the warp's quads taken by the allocation without
waiting, an eligible core whose link is empty and whose ``dsp_ready`` is high, throttling off and at
most one beat of earlier warps that has not yet reached its core, the first beat of a warp appears
at most 16 cycles after the later of two cycles: the transfer of the warp's last quad at the
rasterizer port, plus ``FLUSH_TIMEOUT`` cycles for a partial warp, and the first cycle in which all
of these conditions hold. The flush timeout runs while earlier warps wait in the packer, so a
partial warp whose timeout passed while a full warp ahead of it waited for a credit follows that
warp within 16 cycles of its final beat. A partial warp never appears less than ``FLUSH_TIMEOUT``
cycles after the transfer of its last quad.

Credits and core choice
~~~~~~~~~~~~~~~~~~~~~~~

Each core has a 4-bit credit counter. It is loaded from the core's CREDITS field when the core reset
ends. It decreases by one for each warp issued to the core, whatever the warp's size, and increases
by one for each cycle in which ``core{k}_credit`` is high. A credit pulse while the counter is 15 is
ignored, a credit pulse in the cycle of an issue to that core leaves the counter unchanged, and
credit pulses during the core reset are ignored. That holds up to the second rising edge at which
``rst_n`` is sampled high (the first in test mode), and a pulse at the next edge counts.

A core is eligible while its CREDITS field (the live register value) is non-zero and its counter is
non-zero. Each warp goes to the first eligible core after the core that received the previous
warp, in the order 0 to 7 and around. The first search after the core reset starts at core 0. The
search passes over a core for which dispatch holds a beat that its link could not take, and over a
core that left a beat at its port in the previous cycle (``core{k}_dsp_valid`` high and
``core{k}_dsp_ready`` low). If it passes over every eligible core, the warp waits. A beat held in
dispatch exists only after the core has held ``dsp_ready`` low with ``dsp_valid`` high, and only
until that beat appears at its port. As a
consequence, the number of warps whose first beat has appeared at core k never exceeds the loaded
credits plus the credit pulses counted for core k.

Throttle
~~~~~~~~

The block throttles while CTRL.THROTTLE_EN is 1 and the last captured temperature code
(TEMP.CODE) is greater than TEMP_THRESHOLD. TEMP.THROTTLING reads 1 while it does. The dispatch bus
then sends at most one beat in any two consecutive cycles, which halves the issue rate. At the
ports, in any window of W cycles that lies inside a throttled period, the dispatch links together
transfer at most W/2 + 32 beats (the links may still hold beats that were sent before).

Returns and the return check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A core may return its quads in any order and on any return link. The block does not check which core
returns a quad. Each return link takes at most one beat every two cycles, because
``core{k}_ret_ready`` is low in the cycle after each beat taken. The return links sleep while they
are idle and wake one cycle after any core offers a beat, so ``core{k}_ret_ready`` can also be low
in the first cycle of a valid that follows a cycle in which no core offered a return. That beat is
then taken one cycle later, and its latency to blend counts from the cycle in which it is taken.
Otherwise ``core{k}_ret_ready`` is low only for back-pressure or during the core reset.

The block carries 2 quads per cycle in and out while each core returns on its own link. Returns on
fewer links can lower the rate, because each link takes at most half a beat a cycle and a full
write queue holds its links back. At 4 banks the rate falls to about 1.9 quads per cycle with each
return on one of six links, and to 1.85 or less with two cores on each of four links. At 8 banks it
stays at 2.000 with six links and falls to between 1.90 and 1.98 with four (Iwan-WPD specification,
Throughput, gives the runs). With fewer than four enabled cores (non-zero CREDITS fields) that
return on their own links, the rate is at most half a quad per cycle for each of them.

A return that is dropped is still taken. Each return taken is checked in this order:

1. If the tag has odd parity, the return is dropped, STATUS.TAG_ERROR is set and TAG_ERROR_COUNT
   increases by one.
2. Otherwise, if the tag's entry is not allocated, or its wrap differs from the wrap of that
   entry's current allocation, or the entry is already ready, the return is dropped,
   STATUS.DROPPED is set and DROP_COUNT increases by one.
3. Otherwise the color is stored in the entry and the entry becomes ready.

The checks of step 2 apply until the color is written, so a return whose entry is allocated again
after the return is taken, and before it is written, is dropped and counts in DROP_COUNT. Whether
the entry is allocated is judged in the cycle in which the return is taken, so a return taken before
allocation takes its quad is dropped, also when the quad is allocated while the return waits in
the block. Each
dropped return counts once, in exactly one counter, even when several are dropped in one
cycle. The wrap of an entry's current allocation follows from the ring pointers, because at most
2,048 entries are allocated at once. A return must arrive less than 16 ring wraps (32,768
allocations) after its own allocation. An older one is not detected and may be stored as the color
of a newer quad.

A single flipped tag bit is always caught by the parity check. Two flipped bits pass the parity
check and are caught only if the entry that the tag now names is not allocated, has another wrap or
is already ready. Otherwise the color is stored in that entry, the return that it names arrives
later and is dropped, and the entry whose tag was damaged stays not ready until a head timeout
retires it (or for good, if HEAD_TIMEOUT is 0).

Retirement and blend
~~~~~~~~~~~~~~~~~~~~

Every quad taken at the rasterizer port reaches blend exactly once, with the color of the return
that made its entry ready and with its own position word, or with coverage 0 after a head timeout.
Quads of one tile reach blend in allocation order. When both lanes carry quads of one tile, lane 0
holds the older quad and lane 1 the next one. Lane 1 may instead carry the next quad of another
tile. Quads of different tiles may interleave in any order.

With no contention, a quad is valid at blend at most 9 cycles after the cycle in which its return
beat is taken (the design takes 7). Counting starts with the cycle of the return transfer as cycle
0 and ends with the first cycle in which ``blend_valid`` is high with the quad. No contention means
that the quad's entry is the head of the oldest busy slot, no other return is in the block, and
``blend_ready`` is high.

Head timeout
~~~~~~~~~~~~

Each busy slot counts the cycles for which its head entry (its oldest allocated entry that has not
retired) has been allocated and not ready. The count restarts when the head moves, and holds while
HEAD_TIMEOUT is 0, which disables the timeout. When the count reaches or passes HEAD_TIMEOUT (the
live register value), the head entry retires as if it were ready, with coverage 0.
STATUS.HEAD_TIMEOUT is set and TIMEOUT_COUNT increases by one. The color of such a quad is not
specified, and you must not check it. A later return to that entry is dropped by the return check
(the entry is no longer allocated, or is allocated again with another wrap) and counts in
DROP_COUNT.

The timeout is decided in the first cycle in which the count reaches or passes the limit. From then
on the head retires with coverage 0 and counts in TIMEOUT_COUNT, even when HEAD_TIMEOUT is written
to 0, or its return arrives, before blend takes it, and it reaches blend in lane 0. A return to it
that is
written in the cycle of the decision or later is dropped, even if it was taken at the port before
the decision. It counts once in DROP_COUNT when the head retires, by the cycle in which the quad is
valid at blend, and not when the write lands. A return written before that cycle makes the head
ready, and no timeout is decided. Every return to a head that timed out therefore counts once, in
DROP_COUNT or, with a parity error, in TAG_ERROR_COUNT.

Registers
---------

The registers are reached through the CSR port at the byte offsets below. Bits not named read 0
and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 9 19 19 53

   * - offset
     - name
     - access
     - reset value
   * - 0x000
     - CTRL
     - RW
     - 0x0000_0000
   * - 0x004
     - CREDITS
     - RW
     - 0x4444_4444
   * - 0x008
     - FLUSH_TIMEOUT
     - RW
     - 0x0000_0040
   * - 0x00C
     - HEAD_TIMEOUT
     - RW
     - 0x0000_0000
   * - 0x010
     - TEMP_THRESHOLD
     - RW
     - 0x0000_03FF
   * - 0x014
     - SENSOR_TRIM
     - RW
     - 0x0000_0080
   * - 0x018
     - TEMP
     - RO
     - 0x0000_0000
   * - 0x01C
     - STATUS
     - W1C
     - 0x0000_0000
   * - 0x020
     - TAG_ERROR_COUNT
     - RO, a write clears
     - 0x0000_0000
   * - 0x024
     - DROP_COUNT
     - RO, a write clears
     - 0x0000_0000
   * - 0x028
     - TIMEOUT_COUNT
     - RO, a write clears
     - 0x0000_0000
   * - 0x02C
     - OCCUPANCY
     - RO
     - 0x0000_0000

.. list-table:: Fields
   :header-rows: 1
   :widths: 20 10 18 52

   * - register
     - bits
     - field
     - meaning
   * - CTRL
     - [0]
     - THROTTLE_EN
     - 1 enables the throttle.
   * - CREDITS
     - [4k+3:4k]
     - CORE0 to CORE7
     - Credits of core k, loaded into its counter when the core reset ends. 0 disables the core.
   * - FLUSH_TIMEOUT
     - [15:0]
     - CYCLES
     - Idle cycles at the packer before a partial warp is sent.
   * - HEAD_TIMEOUT
     - [15:0]
     - CYCLES
     - Cycles that a head entry may stay not ready before it retires with coverage 0. 0 disables.
   * - TEMP_THRESHOLD
     - [9:0]
     - THRESHOLD
     - The throttle acts while TEMP.CODE is greater than this value. 0x3FF never throttles.
   * - SENSOR_TRIM
     - [7:0]
     - TRIM
     - Static trim, driven to the sensor's TRIM pins. A write while CTRL.THROTTLE_EN is 1 is
       ignored and answered OKAY.
   * - TEMP
     - [9:0]
     - CODE
     - Last captured temperature code, 0 until the first capture.
   * - TEMP
     - [16]
     - CAPTURED
     - 1 once a code has been captured since the core reset.
   * - TEMP
     - [17]
     - THROTTLING
     - 1 while the throttle acts.
   * - STATUS
     - [0]
     - TAG_ERROR
     - Sticky. A return had a tag parity error.
   * - STATUS
     - [1]
     - DROPPED
     - Sticky. A return was dropped by the allocation, wrap or ready check.
   * - STATUS
     - [2]
     - HEAD_TIMEOUT
     - Sticky. A head entry retired by timeout.
   * - TAG_ERROR_COUNT
     - [15:0]
     - COUNT
     - Returns dropped for parity, saturating at 0xFFFF.
   * - DROP_COUNT
     - [15:0]
     - COUNT
     - Returns dropped by the allocation, wrap or ready check, saturating at 0xFFFF.
   * - TIMEOUT_COUNT
     - [15:0]
     - COUNT
     - Entries retired by head timeout, saturating at 0xFFFF.
   * - OCCUPANCY
     - [11:0]
     - ENTRIES
     - Entries from the head of the oldest busy slot up to the newest allocation, 0 to 2,048.
       Retired entries of younger tiles count until they are reclaimed. The count starts from a
       reclaim point that follows the head of the oldest busy slot one cycle later, so ENTRIES can
       read above 0 in the cycle in which SLOTS falls to 0.
   * - OCCUPANCY
     - [19:16]
     - SLOTS
     - Busy tile slots, 0 to 8.

The RW registers live on ``aclk``. The AXI reset returns them to their reset values, and the core
reset leaves them as they are. TEMP, STATUS, the three counters and OCCUPANCY are core state on
``clk``. The core reset clears them, and the AXI reset leaves them as they are. During the core
reset they read 0.

Access rules
~~~~~~~~~~~~

* AW and W are taken together. ``axi_awready`` and ``axi_wready`` are equal, and they are high only
  in a cycle in which ``axi_awvalid`` and ``axi_wvalid`` are both high and ``axi_bvalid`` is low.
  The register changes at the edge that takes the write, and ``axi_bvalid`` is high from the next
  cycle until the response is taken.
* ``axi_arready`` is high only while ``axi_rvalid`` is low. The read data are sampled at the edge
  that takes the address, and ``axi_rvalid`` is high from the next cycle until the data are taken.
* Read and write channels are independent of each other.
* WSTRB is honoured byte by byte, so a byte whose strobe is low keeps its value. For STATUS a 1 in
  an enabled byte clears the bit. A write to a counter with at least one strobe bit set clears the
  counter, whatever the data.
* An unaligned address (``addr[1:0]`` not 0), an unmapped address (0x030 and up) and a write to TEMP
  or OCCUPANCY answer SLVERR and change nothing. A read answered SLVERR returns 0.
* ``aclk`` runs at half the rate of ``clk`` and is timed with it. The core keeps a copy of each RW
  register, so a new setting acts one ``clk`` cycle after the edge that takes the write. A read of
  core state returns the value that the core state had one or two ``clk`` cycles before the edge
  that takes the address. A clearing write to STATUS or to a counter is seen by reads taken from the
  second ``aclk`` edge after the edge that takes the write, and a read taken at the next edge still
  returns the value before the clear.

Thermal sensor
--------------

The sensor ``tsense`` is a black box inside the block (``u_thermal/u_tsense``), and its pins are not
ports of the block. Its abstract (``views/tsense.lef``), its Liberty views at the SS, TT and FF
corners (``views/tsense_ss.lib``, ``views/tsense_tt.lib``, ``views/tsense_ff.lib``) and its
simulation model (``views/tsense_model.sv``) are reused by chip integration, and each of them must
hold the pins and figures of this section. You drive the sensor in simulation through its model.

.. list-table::
   :header-rows: 1
   :widths: 14 8 8 70

   * - pin
     - dir
     - width
     - meaning
   * - ``CLK``
     - in
     - 1
     - ``sens_clk``.
   * - ``TRIM``
     - in
     - 8
     - Static trim, from SENSOR_TRIM.
   * - ``CODE``
     - out
     - 10
     - Temperature code. It changes only at the edge that raises ``VALID`` and holds until the next
       conversion.
   * - ``VALID``
     - out
     - 1
     - One ``sens_clk`` cycle high at each conversion.
   * - ``VDDTS``, ``VSS``
     - supply
     -
     - Sensor supply and ground. They are not in the RTL.

.. list-table:: Sensor requirements
   :header-rows: 1
   :widths: 24 76

   * - item
     - requirement
   * - outline
     - 12 x 10 um
   * - signal pins
     - On M4 at the west edge, reached through an access strip 0.24 um wide along that edge.
   * - supply pins
     - Stripes on M5.
   * - output timing
     - ``CODE`` and ``VALID`` are launched by the rising edge of ``CLK``, with a clock-to-output of
       at most 3 ns.
   * - conversions
     - At least 32 sensor clocks apart.
   * - trims
     - ``TRIM`` is static and has no timing check.
   * - supply
     - 0.2 mW from ``VDDTS`` at the core voltage of each corner, fed by a bump of its own and kept
       apart from ``VDD``. ``VSS`` is shared with the core.
   * - placement keep-out
     - Standard cells stay at least 4 um clear of the outline.
   * - routing keep-out
     - No signal routing on M1 to M5 over the outline, apart from the access strip.

The block synchronizes ``VALID`` in three stages on ``clk`` and captures ``CODE`` into TEMP.CODE
five cycles after the first stage samples ``VALID`` high. In simulation the model converts
``tsense_stim::code`` (``logic [9:0]``) every ``tsense_stim::interval`` sensor clocks (``int``),
and it never converts more often than the requirements allow. The testbench owns the package
``tsense_stim`` in ``tb/tsense_stim.sv`` and sets both.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - requests
     - outcome
   * - Two returns to entries of one bank in one cycle
     - Both are stored. Their order into the bank's write queue and into the macros is free. A
       return link may hold ``ret_ready`` low while the queue is full, and no return is lost.
   * - Returns on links k and k+4 in one cycle
     - The two links share a return bus. One goes first and the other waits a cycle. The order is
       free.
   * - Two returns with one tag
     - Exactly one is stored and the other is dropped as already ready (DROPPED). Which one is
       stored is free, even when they are taken in different cycles, because a return can wait
       for its return bus. A testbench that sends two different colors must accept either.
   * - A retire read and a queued write on one bank
     - At 4 banks both go ahead when they address different macro sets of the bank. Otherwise the
       read goes first and the write stays queued. Reads of a set wait only while the bank's write
       queue has been full for two consecutive cycles with both entries for that set, and one entry
       then drains in the next cycle. An entry becomes ready only when its color is in the macro, so a
       read never meets a write to its own entry. Only latency is visible.
   * - A position write (at allocation) and a retire read on one position macro
     - The read goes first and the write stays queued. Allocation waits while the position queue
       could overflow, and retirement from that macro waits while its queue is full. A quad always
       reaches blend with its own position word. Only latency is visible.
   * - A return and the head timeout of its entry in one cycle, or a return still inside the
       block when its entry times out
     - Exactly one outcome happens. Either the quad retires with its color and coverage and no
       timeout is counted, or it retires with coverage 0, the timeout is counted and the return is
       dropped (DROPPED, counted by the cycle in which the quad is valid at blend). Which one is
       free. The quad reaches blend once.
   * - A return to an entry that is not allocated, already ready, or allocated with another wrap,
       also when the entry is allocated again while the return waits inside the block
     - Dropped. STATUS.DROPPED is set and DROP_COUNT increases by one.
   * - A return with a tag parity error
     - Dropped. STATUS.TAG_ERROR is set and TAG_ERROR_COUNT increases by one. DROP_COUNT does not
       change.
   * - A tile id repeated while an older slot with that tile id is busy
     - The quad waits at allocation until that slot is empty, then proceeds. Consecutive quads with
       one tile id are one tile and do not wait.
   * - A credit pulse in the cycle of an issue to that core
     - The counter is unchanged.
   * - A credit pulse while the counter is 15, or during the core reset
     - Ignored.
   * - A CREDITS field set to 0 while a warp to that core is in progress
     - The warp completes. The core gets no new warp until the field is non-zero again.
   * - A core that holds ``dsp_ready`` low while other cores have credit
     - Warps go on to the other cores, and the stalled core gets no new warp while it leaves its
       beat at the port. Only when dispatch holds two beats for the stalled core (Packing and
       dispatch gives the cases) does no beat reach any core until the stalled core takes its beat.
   * - A CSR write and read to one address in one ``aclk`` cycle
     - The read returns the old value.
   * - A CSR write and read to different addresses
     - Independent.
   * - AW without W, or W without AW
     - Neither is taken. ``axi_awready`` and ``axi_wready`` stay low until both are valid, and
       nothing changes.
   * - A write or read while its response is pending
     - Not taken until the response has been taken.
   * - A STATUS clear and an event that sets the same bit
     - The bit stays set.
   * - A counter clear and an event that counts
     - Whether the event counts is free, so the counter reads 0 or the number of such events after
       the clear.
   * - A SENSOR_TRIM write while CTRL.THROTTLE_EN is 1
     - Ignored, answered OKAY.
   * - A change of FLUSH_TIMEOUT, HEAD_TIMEOUT, TEMP_THRESHOLD or CTRL while counting or throttling
     - The new value applies one ``clk`` cycle after the edge that takes the write.
   * - A full ring or eight busy slots
     - Allocation waits until an entry or a slot is freed, and ``ras_ready`` falls once the input
       registers are full. No deadlock results while the cores return their quads or HEAD_TIMEOUT
       is non-zero.

Resets
------

Each reset passes a two-flop synchronizer without asynchronous clear, so both its assertion and its
release are synchronized. Take the first rising edge at which the pin is sampled low as edge 0.
Transfers at edges 0 and 1 still complete. After edge 1 every ready and valid output of the domain
is low, and from edge 2 on the domain's logic is held in reset. Because the pin is asynchronous, its
change can be seen one edge later than you expect. The release is delayed the
same way. The outputs may rise after the second rising edge at which the pin is sampled high, and
a transfer in the first cycle after that is handled normally. In test mode the reset passes the
first synchronizer stage alone, so every edge number above is one lower: the outputs are low after
edge 0 and the logic is held in reset from edge 1. No input reaches an output without a register in
either mode.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - reset
     - minimum length
     - effect
   * - ``rst_n``
     - 16 ``clk`` cycles
     - Empties the rasterizer input, the reorder ring, the tile slots, the packer, the dispatch and
       return links and the retire stage. Clears TEMP, STATUS, the counters and OCCUPANCY, the
       credit counters (loaded from CREDITS as the reset ends) and the allocation number. While it
       lasts, ``ras_ready``, every ``dsp_valid`` and ``ret_ready``, ``blend_valid`` and
       ``blend_quad1_valid`` are low and credit pulses are ignored. The RW registers keep their
       values and the CSR port keeps working.
   * - ``aresetn``
     - 8 ``aclk`` cycles
     - Returns the RW registers to their reset values while traffic goes on. The new values act at
       once, for example CREDITS fields of 4 for eligibility (the credit counters are not
       reloaded), HEAD_TIMEOUT 0 and THROTTLE_EN 0. While it lasts, ``axi_awready``,
       ``axi_wready``, ``axi_arready``, ``axi_bvalid`` and ``axi_rvalid`` are low, and a pending
       response is lost. Core state is untouched.
   * - both
     - each its own
     - Each reset has the effect above, and their order of assertion and release is free. The
       credit counters load the CREDITS values that the register held just before the first
       ``clk`` edge at which ``rst_n`` is sampled high. Counting the first ``aclk`` edge at which
       ``aresetn`` is sampled low as ``clk`` edge 0, CREDITS holds its reset value from edge 4 on,
       so the counters load the reset value if ``rst_n`` is first sampled high at edge 5 or
       later. Because ``aresetn`` can be seen one ``aclk`` edge late, release ``rst_n`` after
       ``clk`` edge 6, counted from the first ``aclk`` edge after ``aresetn`` falls, to be sure of
       the reset value.

A reset in the middle of a transfer ends it. A dispatch beat, a blend beat or an AXI response that
was offered and not taken is withdrawn, and the partner must be reset with the block. The shader
cores are reset with ``rst_n``. A return that still arrives after a core reset is dropped if its
entry is not allocated. If the entry has been allocated again with the same wrap, which can happen
because the allocation number restarts at 0, the stale color is stored as the new quad's, so
returns from before a core reset must not reach the block after it.
