Idle power from the idle run
============================

The idle ratio is now measured on an idle run of its own, as the requirements ask, and the idle
window at the end of the workload stays as a second figure. Bench run ``test=idle`` resets the
block, writes the registers as the workload runs them (their reset values), leaves 200 cycles for
the clock gates to close after the last write, and then keeps every port quiet for a window of
4,000 cycles, which it prints as ``FIGURE idle_start_ns`` and ``FIGURE idle_end_ns``.

Three power checks of the sign-off command ran on the final layout, the one of the final sign-off
run (2e11e14), with the bench at commit 0af4d34, each at ``-j 4`` with its own output folder. The
power check's run is chosen by the variable ``power_run``, ``test=workload`` by default.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - run
     - options
     - window
   * - idle run
     - ``-D power_run=test=idle -D power_from=idle_start_ns -D power_to=idle_end_ns``
     - 239.4 to 4,047.4 ns (4,000 cycles), 515 s
   * - busy window
     - defaults
     - 5,754.4 to 13,370.4 ns
   * - workload's idle window
     - ``-D power_from=idle_start_ns -D power_to=idle_end_ns``
     - 14,079.6 to 15,983.6 ns (2,000 cycles)

All three passed the check, with activity on 100% of 457,421 pins at TT. ``scripts/idle_ratio.py``
then compared the standard-cell power (clock, sequential and combinational groups, macros left
out):

.. code-block:: text

   build/so_power_idle/report.json: run test=idle, 239.4 to 4047.4 ns: cells 3.5495 mW (clock 0.3229, sequential 0.3332, combinational 2.8934), macros 115.9560 mW
   PASS         idle ratio: idle run 3.5495 mW is 6.1% of the workload's 57.8091 mW, limit 15%
   PASS         idle window ratio: workload's idle window 3.5528 mW is 6.1% of its busy window, limit 15%

.. list-table::
   :header-rows: 1

   * - figure
     - standard cells
     - macros
     - ratio to the busy window
   * - busy window of ``test=workload``
     - 57.81 mW
     - 223.61 mW
     -
   * - idle run ``test=idle``
     - 3.550 mW
     - 115.96 mW
     - 6.1%
   * - idle window of ``test=workload``
     - 3.553 mW
     - 115.96 mW
     - 6.1%

The two idle figures agree within 0.1%, so the idle window after a drained workload leaves no gate
open that a fresh reset closes. The busy window repeats the final sign-off run's 281.4 mW in all.
The macro figures rest on the typical-only SRAM views and are estimates.

The project's gate check (``scripts/gate_idle.py``) passed on the idle run and the workload at
commit 05d4139: every functional enable fell within 1 cycle of the last port activity other than a
register read, against the specification's 4. On copies of the RTL with bank 3's clock request, the
scoreboard's or the return links' held at 1 it failed, with that gate open for 4,241 cycles of the
idle run's quiet stretch and about 2,240 of the workload's.

The bench gained scrambled high bits in each descriptor's attribute pointer and primitive number
at ca3ba24, after these power runs, so the busy window's activity of a new run will differ a little
from the one measured here.

Not run: the power checks on the newer layout in ``build/flow``, and gate-level simulation of the
idle run beyond the power check's own.
