Release 1.2
===========

Release 1.2 is commit f60ca55. It holds the layout of releases 1.0 and 1.1 unchanged: the flow rebuilt
it from a clean clone with the same ``6_final.def`` hash (61309cc6). Since release 1.1 the bench holds
the position queue room case, each bank asserts its write queue's drain order (no logic, the same
netlist), a kept build folder ends in the clean layout (run record Reused build folder), and the
equivalence targets are named after the step.

How it was run
--------------

``make signoff SIGNOFF_FLAGS=--release`` from a clean clone at f60ca55, beside the locked limits, so
that the lock check compared them. It ran sign-off 1.6d at ``-j 8`` and then the project's own checks.

Verdict
-------

The sign-off run took 7,096 s, and every one of its 30 checks that had something to judge passed
under the release bars, with nothing on the pending list. Frozen, antenna, levels and faults had
nothing to judge, for the reasons given in the release 1.1 record. The lines of the checks named in
this record:

.. code-block:: text

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        17 of 17 items passed, 390 s
    PASS  mutants      2 of 2 items passed, 2442 s
    PASS  exceptions   3 of 3 items passed, 7091 s
    PASS  clocks       13 of 13 items passed, 7091 s
    PASS  constrained  19 of 19 items passed, 7092 s
    PASS  sdc          22 of 22 items passed, 7096 s
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS iwan_wpd: 30 passed; not applicable: frozen, antenna, levels, faults

Figures of the run
------------------

Every timing, drop, power and size figure equals that of the release 1.1 run to the last digit the
report gives, because the layout and the bench runs that drive power are the same. The worst paths
are those of the release 1.1 record.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup, func SS / TT / FF
     - +14.8 / +138.6 / +201.4 ps
   * - hold, func SS / TT / FF
     - +28.7 / +18.4 / +7.5 ps
   * - setup and hold, shift
     - +3,304 ps at SS, +7.5 ps at FF
   * - static drop ``VDD`` / ``VSS``
     - 1.61% / 1.76%
   * - power over the workload's busy window, TT
     - 283.5 mW (223.2 mW macros, an estimate)
   * - port-register skew at SS, ``clk`` / ``aclk``
     - 19.7 ps (limit 47.6) / 2.9 ps (limit 95.2)
   * - register clock-pin slew, TT
     - 35.6 ps (limit 60)
   * - timed endpoints, exceptions, excepted endpoints
     - 81,242, 10, 26
   * - mutants, default draw
     - 90% (27 of 30, bar 85%) and 95% (19 of 20, bar 70%); survivors: a bank's drain order, which
       the new assertion catches on the bench but the check runs without assertions, the dispatch
       payload while ``dsp_valid`` is low (two) and the set hold
   * - DRC
     - no marker beyond the rules that stock blocks break, on the default draw of 145 of 722
       windows
   * - cells, die
     - 83,503 synthesized, 116,351 placed; 68,808 um2

Own checks
----------

``make signoff`` ran the project's own checks after the verdict, on the same build. Each passed with
the figures of the release 1.1 record:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - idle ratio
     - 5.9%: 3.57 mW in the idle run against 60.3 mW in the workload's busy window (limit 15%);
       5.9% in the workload's own idle window
   * - clock gates closing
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

The whole ``make signoff`` took 3 h 12 min 10 s: 6 min 17 s of flow and views, 1 h 58 min of
sign-off and 1 h 7 min of own checks, and ended with exit 0.

The aclk offset check was added after this commit (d01a0c2), so the release run did not run it. It
was run afterwards with ``make aclk-offset`` from 78b0f73 on this release's build, in 4 min 3 s, and
passed with the figures of run record aclk offset at the pins: with ``aclk`` 10 ps late or early
the worst slack between the two clocks is +327.9 ps for setup at SS and +23.5 ps for hold at FF.

``.ci/run`` from a fresh clone at 78b0f73, after the release records, with an empty ``HOME``, passed
its six steps in 15 min 58 s.

Not run
-------

Further DRC draws on this GDS: the layout is that of release 1.0, whose GDS passed seeds 2 to 5.
The mutants check at seeds 2 and 3 was not run again on this commit. Its mutants are drawn without
the assertions, so the drain order assertion does not change them (run record Mutants at seeds 1 to 3).
