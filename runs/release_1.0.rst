Release 1.0
===========

``make signoff SIGNOFF_FLAGS=--release`` ran from a clean clone at commit f6b54e2. The flow
rebuilt the layout in about 7 minutes, identical to the one built at 919470a (same ``6_final.def``
hash), and the sign-off run took 6,710 s at ``-j 4``.

Verdict
-------

.. code-block:: text

    PASS  exceptions   3 of 3 items passed, 6705 s
    PASS  clocks       13 of 13 items passed, 6706 s
    PASS  constrained  19 of 19 items passed, 6707 s
    PASS  sdc          22 of 22 items passed, 6710 s
    FAIL  record       21 of 22 items passed, 0 s
            fail listed: 4 figures are not in runs/signoff.csv (--record writes them): excepted_endpoints,
                 exceptions, max_delays_ns, timed_endpoints
    SIGNOFF FAIL iwan_wpd (not signed off): 28 passed; failed: record; not applicable: lock, frozen, antenna, levels, faults

Every design check passed. The record check failed because the record subset run at 919470a
(``--only bench,size,placement,slack,power,routing --record``) did not include the audit checks,
so their four figures were never written. The row stands in ``signoff/pending``; with it the
verdict is OPEN. Lock was not applicable because the clone has no locked folder beside it.

Worst paths
-----------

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

Other figures: static drop 1.61% (VDD), 1.72% (VSS), 0.090% (VDDTS); 280.1 mW on the workload at TT;
port-register skew and clock-pin slew within their bounds; 83,503 synthesized cells; die 68,808 um2.

DRC windows
-----------

The deck checks 145 of the die's 722 windows in each run. Seeds 2 and 3 ran on the GDS built at
919470a, seeds 4 and 5 on the release build's GDS, and the release run used the default draw; all
passed with no marker beyond the 13 rules that stock blocks break. The draw favours windows with more
signal wires, so the seeds overlap: counted from the windows' clip positions, seeds 2 to 5 together
covered about 301 windows.

Own checks on the release layout
--------------------------------

``make signoff`` stopped after the sign-off verdict, so the own checks were run one by one on the
same build: idle ratio 6.3% (idle run, 3.57 mW against 57.0 mW) and 6.3% (workload's idle window),
clock gate closing (20 of 20 items), SLVT 11.6%, VDDTS drop 0.086%, four-state reset on RTL and
netlist, scan shift through all 16 chains, sensor views, clock tree report, and all six view checks
pass. The floorplan check at f6b54e2 missed one 24 by 32 nm M4 patch of the sensor's own TRIM[2] net
inside its pin access strip; the check was aligned with the interface at 20bc3fc and then passed.
``.ci/run`` took 16 min 50 s from a fresh clone at dc98266, with other runs on the machine.

Not run: a ``--record`` run of the audit checks, and mutants at seeds 2 and 3 on the release bench
(seed 2 missed the general bar on an earlier bench, 25 of 30).
