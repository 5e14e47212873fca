Release 1.1
===========

Release 1.1 is commit 16dacbc. It holds the layout of release 1.0 unchanged: the flow rebuilt it from
a clean clone in 6 min 44 s with the same ``6_final.def`` hash as the release 1.0 build at f6b54e2.
Since release 1.0 the bench gained cases (lane 1's choice over retaken slots, heads returned last in
tiles of every size, parity errors on every return link, timeout decisions that stand, scrambled
descriptor fields), the whole sign-off run runs on 8 cores, and the record holds the figures of a
whole run.

How it was run
--------------

#. ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone at ffffeaf wrote every figure of the
   whole run to ``runs/signoff.csv``. All 28 design checks passed, and the record check failed only
   because the pending row for the unrecorded audit figures was still listed. The row was taken off
   at 16dacbc.
#. ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone at 16dacbc, beside the locked limits,
   so that the lock check compared them. It ran sign-off 1.6d at ``-j 8`` and then the project's own
   checks.

Verdict
-------

The sign-off run took 7,307 s, and every one of its 30 checks that had something to judge passed
under the release bars, with nothing on the pending list. Frozen, antenna, levels and faults had
nothing to judge (the configuration freezes nothing, the kit has no antenna rules, the block has no
hardened macro, and no fault is listed). The lines of the checks named in this record:

.. code-block:: text

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        17 of 17 items passed, 393 s
    PASS  mutants      2 of 2 items passed, 2373 s
    PASS  exceptions   3 of 3 items passed, 7300 s
    PASS  clocks       13 of 13 items passed, 7302 s
    PASS  constrained  19 of 19 items passed, 7302 s
    PASS  sdc          22 of 22 items passed, 7307 s
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS iwan_wpd: 30 passed; not applicable: frozen, antenna, levels, faults

Worst paths
-----------

The layout is the one of release 1.0, and so are its paths.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - worst setup
     - worst hold
   * - func SS
     - +14.8 ps, ``rst_n`` to ``u_rst_sync_core.stage[0]``
     - +28.7 ps, ``axi_wdata[9]`` to ``u_csr.credits[9]``
   * - func TT
     - +138.6 ps, ``core3_ret_valid`` to a return link's beat register
     - +18.4 ps, bank 1 write queue
   * - func FF
     - +201.4 ps, same path
     - +7.5 ps, bank 2 write queue into a color macro
   * - shift SS / TT / FF
     - +3,304 / +3,347 / +3,371 ps, ``axi_wvalid`` to ``axi_awready``
     - +30.4 / +18.4 / +7.5 ps

Figures of the run
------------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - static drop ``VDD`` / ``VSS`` / ``VDDTS``
     - 1.61% / 1.76% / 0.090%
   * - power over the workload's busy window, TT
     - 283.5 mW (60.3 mW standard cells, 223.2 mW macros, an estimate)
   * - port-register skew, ``clk`` / ``aclk``
     - 19.7 ps (limit 47.6) / 3.0 ps (limit 95.2)
   * - register clock-pin slew, TT
     - 35.6 ps (limit 60)
   * - timed endpoints, exceptions, excepted endpoints
     - 81,242, 10, 26
   * - mutants, default draw
     - 26 of 30 (bar 85%) and 19 of 20 (bar 70%); survivors: a bank's drain order, the dispatch payload while ``dsp_valid`` is low (two), the set hold and position queue 3's room decision
   * - DRC
     - no marker beyond the 13 rules that stock blocks break, on the default draw of 145 of 722
       windows
   * - cells, die
     - 83,503 synthesized, 116,351 placed; 68,808 um2

The drop follows the workload's power. The scrambled descriptor fields toggle more of the
datapath, so power rose from 280.1 to 283.5 mW and the drop on ``VSS`` from 1.72% to 1.76% against
release 1.0 on the same layout.

Own checks
----------

``make signoff`` ran the project's own checks after the verdict, on the same build. Each passed:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - idle ratio (``scripts/idle_ratio.py``)
     - 5.9%: 3.57 mW in the idle run against 60.3 mW in the workload's busy window (limit 15%);
       5.9% in the workload's own idle window
   * - clock gates closing (``scripts/gate_idle.py``)
     - 20 of 20 gate traces, every enable low within 1 cycle of the ports falling quiet (limit 4)
   * - SLVT share
     - 11.57% of 116,351 cells (limit 25%)
   * - floorplan and keep-out
     - 10 of 10 items, outline 370.948 x 185.492 um at 56.7% starting utilization
   * - ``VDDTS`` drop
     - 0.605 mV, 0.086% (limit 2%)
   * - four-state reset
     - 32 control outputs known after reset, on the RTL and on the routed netlist
   * - scan shift
     - 64 bits through each of the 16 traced chains
   * - sensor views
     - 21 of 21 items
   * - clock tree report
     - written for SS and FF, both modes
   * - hand-off views
     - 6 of 6 view checks pass (abstract, timing at SS, TT and FF, netlist, constraints,
       parasitics, GDS)

The whole ``make signoff`` took 3 h 12 min 43 s: 6 min 44 s of flow, 2 h 2 min of sign-off and
1 h 3 min of own checks, and ended with exit 0. The same own checks had passed with the same figures
on the record run's build at ffffeaf.

Not run
-------

Further DRC draws on this GDS: the layout is the same as release 1.0, whose GDS passed seeds 2 to 5.
The mutants check at seeds 2 and 3 on this bench ran outside the release run (run record Mutants at
seeds 1 to 3) on the same bench at d268b42: seed 2 passes, seed 3 misses the general bar by one,
on an equivalent mutant whose proof ran out of time.

After the release, a1fc264 added a case that holds the rasterizer port to no wait while lane 1
pushes into a position queue that holds one word. It catches the position queue room survivor, and
the default draw then catches 27 of 30 (run record Mutants at seeds 1 to 3).
