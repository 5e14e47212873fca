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

Cases for retaken slots and heads returned last
-----------------------------------------------

The mutants check was run again at seeds 2 and 3 on commit ffffeaf, whose RTL (that of 8292006) and
bench are those of 05d4139, and it drew the same mutants with the same figures as above. Its report
gives each change exactly, which settled the two survivors that had not been reproduced:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - seed, number
     - change as the report gives it
   * - 2, 22
     - In the lane 1 choice for lane 0 at slot 1, slot 4 excludes slot 3 by reading slot 6's age row
       (``older[6][3]`` in place of ``older[4][3]``).
   * - 2, 23
     - Bit 5 of slot 7's length is inverted in position 0 of its window range alone, so a bank write
       to slot 7's head is not seen while the slot holds exactly 32 entries.
   * - 3, 21
     - The pair hold of lane 0 at slot 7 is read from the macros after slot 5's head.
   * - 3, 22
     - The clear of slot 0's timeout flag when the slot opens is lost (bit 0 of the inverted one-hot
       slot number held at 1).

Two cases were added to ``test=tiles``, each written from the lane and retirement rules of
Iwan-WPD interface and Iwan-WPD specification:

* Lane 1 takes the older of two ready heads when slot numbers run against slot age. For lane 0 at
  slot a (1 to 7) and two later slots y and o above it, slot y and every slot above it but o are
  freed and taken again in order, so that slot o is older than slot y. A leading tile in slot 0 fills
  the retire stage on a stalled blend, the three heads become ready, and lane 1 must carry slot o's
  head beside slot a's. There are 35 such cases.
* Eight tiles of one size take every slot, and each tile's first return is held until the rest of
  the tile has returned, so each head becomes ready while its slot still holds the whole tile. The
  sizes are the powers of two from 1 to 256.

Copies of the RTL with each of seed 2's changes 22 and 23 made by hand, with the assertions taken
out as the mutants check does, were built in the build folder and not committed. ``test=tiles``
fails on both. Change 22 fails at lane 0 slot 1 with slot 4 over the retaken slot 3, where lane 1
takes both heads, and the ring then stops. Change 23 fails at tiles of 32 quads, which do not drain.
Both cases pass on the RTL as it stands.

All twelve bench runs pass in Verilator, 5.7 s together in the bench check. ``test=tiles`` is now the
longest run (124,217 cycles, was 59,879). ``signoff run signoff/iwan_wpd.toml --only bench -j 4`` at
d268b42 passes 17 of 17 items with the figures of the release: 2.000 quads per cycle in and out in
both sustained runs, a retire latency of 7 cycles, a throttled issue ratio of 0.508, and the same busy
and idle windows. The runs that give those figures, and their draws, were not changed.

Runs
~~~~

Each run was ``signoff run signoff/iwan_wpd.toml --only mutants --seed N -j 4`` with its own output
folder. The figures before are those of ffffeaf (seed 1 from the runs above, on the same RTL and
bench), and the figures after are those of d268b42.

.. list-table::
   :header-rows: 1

   * - seed
     - general draw before
     - general draw after (bar 26)
     - control draw before
     - control draw after (bar 14)
     - verdict after
     - time after
   * - 1
     - 29 of 30
     - 29 of 30, 1 proved equivalent
     - 19 of 20
     - 19 of 20, 1 proved equivalent
     - pass
     - 348 s
   * - 2
     - 25 of 30
     - 27 of 30, 1 proved equivalent, 1 set aside
     - 18 of 20
     - 18 of 20
     - pass
     - 372 s
   * - 3
     - 26 of 30
     - 25 of 30, 2 proved equivalent
     - 17 of 20
     - 17 of 20
     - general draw missed
     - 442 s, 469 s, 449 s

Seed 3 was run three times after the change and missed the general bar by one each time, with the
same result. Neither new case changes a seed 3 mutant. The difference is mutant 26, a write to the
slot age rows with bit 0 of its constant row address inverted, which the run before proved
equivalent and these runs left as a survivor, because its proof reached its 31 s processor limit.
The mutated netlist was the same in every run. A further run of seed 3 on ffffeaf, made after them,
proved mutant 26 again in 26.7 s and passed with 26 of 30 in 434 s. The proof of mutant 26 therefore
depends on the bench, and the new cases put it past its time limit. Why was not found, because that
would need the check's own workings.

Survivors after the new cases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Seed 2's changes 22 and 23 are caught by the new cases. Of the survivors of the section above, these
remain, for the reasons given there: seed 1's 15 and 106, seed 2's 5, 6, 16 and 94, and seed 3's 1,
14, 98, 104 and 107. The others are below.

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - seed, number
     - change
     - reason
   * - 2, 100 (control)
     - the allocator's clock request held at 1 (all terms but the position write)
     - A clock request held on changes only the power. The gate check fails on a copy of the RTL
       with this change: the ``front`` gate stays open for 2,241 cycles after the ports fall quiet in
       the workload run, against a limit of 4.
   * - 3, 21
     - the pair hold of lane 0 at slot 7 read from the macros after slot 5's head
     - The pair then goes ahead while its second entry's set is held back or its position queue is
       full, or waits while neither is. Iwan-WPD interface, Requests that meet, says that only
       latency is visible in both meetings: a read goes first, allocation waits for room in the
       position queue, and an entry is ready only once its color is in the macro. The order rules
       at blend hold either way, because the second quad of a pair that waits leaves in a later beat,
       still behind the first. The latency bound is not touched either, because it counts the head,
       which retires in the same cycle whether the pair goes or not.
   * - 3, 26
     - a row of the slot age order written at the neighbouring row's address when a slot opens
     - Proved equivalent on the bench before (in 27.8 s and again in 26.7 s), so no case can catch
       it. The proof ran out of its processor limit in each run on the new bench.
   * - 3, 22
     - slot 0's timeout flag not cleared when the slot opens
     - A slot's timeout flag is cleared by every advance of its head and set only while the slot is
       busy with entries left, so it is always 0 in a free slot: the retirement that empties a slot
       advances its head. No reachable state shows the change, and the proof did not finish.

Not done: a case for seed 3's change 21, for which no port-visible outcome was found, and a bench on
which seed 3 passes again. With the new cases seed 3 misses its bar by one, through the proof of
mutant 26 alone.

Default draw and the position queue room
----------------------------------------

The whole sign-off run recorded at 16dacbc drew its mutants without a seed. Its mutants check
caught 26 of 30 in the general draw (bar 85%) and 19 of 20 in the control draw (bar 70%). Four of
its survivors are changes that the sections above already explain. The fifth, survivor 28, is a
change to the allocator's room decision for position queue 3 alone: a lane 1 push into queue 2 is
counted in place of a lane 1 push into queue 3 (bit 0 of the constant inverted in
``pos1 == 3'(p)`` for p = 3). It is not the room change made by hand above, which
``test=workload_ooo`` catches.

A position queue takes at most one push in four cycles, because a cycle allocates at most two
consecutive entries and the entries of one macro lie eight apart. The push that the change fails to
count is therefore never followed by a push into queue 3 in the next cycle, and it cannot overfill
the queue. A phantom push into queue 3 is counted when a pair takes entries of macros 1 and 2, just
before allocation reaches macro 3, so allocation then waits one cycle whenever queue 3 still holds
one word. No position
word is lost, and the only effect is that wait, which shows at the rasterizer port. Iwan-WPD
interface, Allocation and tile slots, lists every reason for allocation to wait, and a queue with
one word has room for the next, so in traffic where nothing else can make allocation wait the
rasterizer port must never fall.

A case in ``test=tiles`` builds that traffic. Three tiles end at entries of macro 3, and their last
quads are returned last behind a retire stage filled on a stalled blend. A tile of 64 quads then
arrives in pairs, and blend is released 0 to 11 cycles after it, so that the three heads read
macro 3 in three consecutive cycles while the pairs push into its queue. With lead 0 the pairs start
at an even entry and lane 1 pushes into queue 3, and with lead 1 they start at an odd entry and
lane 0 pushes into queue 3 right after a pair that pushed into queue 2. Three reads in a row leave
the queue at most one word, so the case fails when the rasterizer port waits at all while the pairs
arrive. Every quad must also reach blend in order with its own position word, as in every run.

A copy of the RTL with exactly this change, and with the assertions taken out as the mutants check
does, was built in the build folder and not committed. ``test=tiles`` fails on it in 7 of the 24
sweeps, all with lead 1 (blend released after 3, 4, 5, 7, 8, 9 and 11 cycles), each by one cycle of
the rasterizer port waiting. The same run passes on the RTL as it stands. A monitor of queue 3,
added only to that scratch build, saw the queue hold at most one word and the macro read at most
three cycles in a row, on both copies.

``signoff run signoff/iwan_wpd.toml --only bench -j 4`` passes 17 of 17 items with the figures of the
record: 2.000 quads per cycle in and out in both sustained runs, a retire latency of 7 cycles and a
throttled issue ratio of 0.508. The twelve runs take 6.5 s of simulation together, and
``test=tiles`` is the longest at 139,605 cycles (was 124,217). No run that gives a recorded figure
was changed.

.. list-table::
   :header-rows: 1

   * - default draw
     - general draw (bar 85%)
     - control draw (bar 70%)
     - verdict
     - time
   * - before, whole sign-off run at 16dacbc
     - 26 of 30
     - 19 of 20
     - pass
     -
   * - after, ``--only mutants -j 4`` with the new case
     - 27 of 30, 1 set aside
     - 19 of 20, 1 proved equivalent
     - pass
     - 419 s

.. list-table::
   :header-rows: 1
   :widths: 12 30 12 46

   * - number
     - change
     - after
     - reason
   * - 28
     - queue 3's room decision counts a lane 1 push into queue 2
     - caught by ``test=tiles``
     - The rasterizer port waits for one cycle where nothing allows a wait.
   * - 1
     - bank 3's ``oldest`` held at 1
     - survives
     - The drain order of a bank's write queue is free at the interface, as for the drain order
       changes above.
   * - 24
     - bank 1's set hold taken on the set of entry 0 alone
     - survives
     - The change only adds holds, in a queue that has been full for two cycles with one entry for
       each set. The held reads wait one cycle while entry 0 drains, so only latency changes, and a
       full queue is contention, which the latency bound leaves out. A copy of the RTL with this
       change, built as above, passes all twelve runs with the new case.
   * - 13, 108 (control)
     - bit 219 of the dispatch beat set, or its reset term lost, while ``dsp_valid`` is low
     - survive
     - A core may use none of the dispatch outputs while ``dsp_valid`` is low.

Not done: a port-visible check of the set hold rule. Iwan-WPD interface, Requests that meet, says
that reads of a set wait only while the bank's write queue has been full for two cycles with both
entries for that set, but the queue's contents are not visible at the ports, so a check would need
a cycle-exact model of every bank's write queue.

The drain order asserted
------------------------

The order in which a bank's write queue drains shows at the ports only as latency, so no bench case
catches survivor 1 of the default draw (bank 3's ``oldest`` held at 1). Iwan-WPD specification,
Ring, banks and macros, states the rule: of the entries that can leave, the oldest goes. The bank now
asserts it: when both entries can leave, the one queued first must go. The assertion adds no logic,
and synthesis gave the same netlist as before, file for file (MD5 4c129209).

``signoff run signoff/iwan_wpd.toml --only bench -j 4`` passes 17 of 17 items with the figures of
the record. On a copy of the RTL with ``oldest`` held at 1 and the assertion kept, built in the build
folder and not committed, the same check fails 10 of its 12 runs on the assertion, in every bank. The
mutants check takes assertions out of the design that it mutates, so the change still survives
there: ``--only design,coverage,mutants -j 4`` after the change passed with the same draw, 27 of 30
in the general draw (1 set aside) and 19 of 20 in the control draw (1 proved equivalent), and the
same four survivors (1, 13, 24 and 108).
