Mutants at seeds 1 to 3
=======================

The final sign-off run's mutants check caught 24 of 30 mutants in the general draw at seed 1,
against a bar of 26, and 19 of 20 in the control draw (bar 14). Its survivors were a bank's write
queue drain order, the position queue's forward of a queued word and the allocator's room count,
which no run reached, a bank's clock request held on, the two-cycle set hold, and two changes to
the dispatch payload while ``dsp_valid`` is low.

The bench has since gained these cases, each written from the specification:

* head timeouts of one cycle that read a position word still in its queue, on every position macro,
  with two complementary words (``test=tag_errors``)
* the second sustained workload run from odd entries, with the rasterizer port held to no wait from
  the end of the warm-up on (``test=workload_ooo``)
* captured temperature codes with every bit high and low (``test=csr``)
* lane 1 past held slots for every pair of slot numbers, and the older of two ready heads for every
  three slots (``test=tiles``)
* a partial warp that times out while a full warp ahead waits for a credit (``test=partial``)
* descriptors whose attribute pointer and primitive number have every bit high and low, a parity
  error on every return link, ready heads held past HEAD_TIMEOUT by a stalled blend, and a timeout
  decision that stands when HEAD_TIMEOUT is raised (``test=tag_errors``)

The late-return run now runs inside ``test=tag_errors`` and ``test=idle`` took its place, so the
bench keeps twelve runs. All twelve take about 6 s together in Verilator.

Runs
----

Each run was ``signoff run signoff/iwan_wpd.toml --only mutants --seed N -j 4`` with its own output
folder, on commit 05d4139. That commit holds the RTL revision of 8292006 (the packer and retire rings
read through total selects, each bus's ready bit looked up ahead of the bank grant, the test-mode
reset from the first synchronizer stage). The revision that gates outputs by the synchronized reset
in several modules had not reached main when these runs were made, so they do not include it. The
revision also moved the draw: the seed 1 draw on this RTL is not the one of the final sign-off run.

.. list-table::
   :header-rows: 1

   * - seed
     - general draw (bar 26)
     - control draw (bar 14)
     - verdict
     - time
   * - 1
     - 29 of 30, 1 proved equivalent
     - 19 of 20, 1 proved equivalent
     - pass
     - 292 s
   * - 2
     - 25 of 30, 1 proved equivalent, 1 set aside
     - 18 of 20
     - general draw missed
     - 385 s
   * - 3
     - 26 of 30, 3 proved equivalent
     - 17 of 20
     - pass
     - 382 s

Survivors and why they stay
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - seed, number
     - change
     - reason
   * - 1, 15; 1, 106 (control); 3, 14
     - bank 1's queued-write flag held at 1 in the scoreboard's clock request (15); ``|link_valid``
       held at 1 in the return clock request (106, 14)
     - A clock request held on changes only the power. No port shows a clock enable, and the
       bench cannot reach inside the block, because the mutants check runs it against a flattened
       netlist of the mutated design. The project's gate check fails on each of these on a copy of
       the RTL with the same change.
   * - 3, 1
     - ``ret_awake``'s request held at 1
     - As above, the return gate then never closes. The gate check catches it.
   * - 2, 16
     - ``|pos_active`` held at 0 in the retire clock request
     - The retire clock can stop while a position word waits in its queue. The word is written, or
       forwarded to a read, as soon as the clock next runs, and every read or push runs it, so no
       port sees the change. It closes a gate earlier, which the gate check does not judge.
   * - 2, 5
     - the set hold taken when only one queued write is for the set
     - The extra hold needs a bank queue full for two cycles with writes for both sets, which only a
       head timeout in that bank causes, and it delays one retirement by a cycle. The interface
       leaves that latency free.
   * - 2, 94 (control); 3, 98 (control)
     - a bank's write queue drain order fixed
     - The order of two queued writes is free at the interface, and so is which of two returns with
       one tag is stored. Only latency changes. A check of the order would have to read the queue
       inside the block.
   * - 2, 6
     - bit 1 of a position queue's count plus push held at 0 in the room decision
     - The wrong room can only admit a push into a queue that holds two words. A full queue holds
       back the reads of its macro, so it drains one word before the admitted push arrives, and no
       word is lost. The proof did not finish.
   * - 2, 22
     - one slot's age row read from another slot in the lane 1 choice
     - The new three-slot cases catch this change for most slot numbers on a copy of the RTL, but
       not for the slot that this draw mutates. Slot orders that need slots freed and taken again
       are not covered.
   * - 2, 23
     - bit 5 of a slot's length inverted in its window range
     - Not found. Copies of the RTL with this change in every slot, or in slot 0 or 3, gave
       different results (a hang in the workload for one slot, nothing for all), so the drawn
       change was not reproduced, and no case was written for it.
   * - 3, 21
     - the position index of another slot's head used for the lane 0 pair's hold
     - The pair then ignores or obeys a write-queue or position-queue hold that belongs to another
       entry. Both holds are for throughput, and the queues' own limits keep every word, so only
       latency changes.
   * - 3, 22
     - one bit of an 8-bit inversion held at 1 in the timeout logic
     - Not found. Two readings of it were tried on copies of the RTL (a ready head counted as
       waiting, a timed-out head counted as waiting), and the new cases catch both, but not the
       drawn change.
   * - 3, 104 (control)
     - a head's reset condition inverted
     - A slot's head is loaded when the slot opens, before it is read, so its reset value is never
       used. The proof did not finish.
   * - 3, 107 (control)
     - the return bus's alternation between links k and k+4 never toggled
     - Link k then always goes first, and link k+4 waits at most the cycle in which link k cannot
       take a beat. The interface leaves the order of the two links free.

Earlier survivors on the revised RTL
------------------------------------

The survivors of the final sign-off run are not in the new draws, so they were made by hand in
copies of the RTL and run against the bench at 05d4139 (not the sign-off check):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - change
     - result
   * - a bank's ``oldest`` held at 1
     - survives, for the reason given for the drain order above
   * - the position queue's forward of a queued word, bit 31 held at 0
     - caught by ``test=tag_errors``
   * - the allocator's room count for lane 1 given to the neighbouring macro
     - caught by ``test=workload_ooo``, by one wait of the rasterizer port
   * - a bank's clock request held at 1
     - survives the bench, caught by the gate check
   * - the set hold taken on entry 0's set alone
     - survives, for the reason given for the set hold above
   * - ``last`` and ``quad1_valid`` not reset, or a tag bit set in reset, on a dispatch link
     - not rerun. The interface now says that a core may use none of the dispatch outputs while
       ``dsp_valid`` is low, so these change nothing that a core may read. ``quad1_valid`` must
       still never be unknown, which the four-state reset check judges, not the two-state bench.

Not done: a case for slot orders that need slots freed and taken again in the three-slot lane 1
choice, and the mutant runs on the RTL with the output gating, which had not landed.
