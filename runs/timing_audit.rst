Timing audit
============

The sign-off command's checks sdc, constrained, exceptions and clocks share one timing audit, which
makes two timing queries for each of the block's 4,945 ports, once with the path exceptions held
back and once with them, in one openroad session for each mode. In the first whole sign-off run it
stopped at the default time-out of 60 minutes. With ``patience = 12`` it ran to the end on the layout
after the freeze changes (commit 87035d2), in 6,690 s with both modes side by side
(``signoff run --only slack,electrical,sdc,constrained,exceptions,clocks -j 4``).

Result
------

.. code-block:: text

    FAIL  exceptions   3 of 4 items passed, 6683 s
            fail pending/*: nothing fails under the pending row iwan_wpd:exceptions: remove the row
    FAIL  clocks       13 of 14 items passed, 6684 s
            fail pending/*: nothing fails under the pending row iwan_wpd:clocks: remove the row
    FAIL  constrained  19 of 20 items passed, 6684 s
            fail pending/*: nothing fails under the pending row iwan_wpd:constrained: remove the row
    OPEN  sdc          21 of 22 items passed, 6690 s
            fail input_delay/shift: aresetn: [0, 0] ns against the mean clock arrival at SS (max above 0);
                 rst_n: [-0.3997, -0.3997] ns against the mean clock arrival at SS (min at most 0, max at least 0)

Constrained, exceptions and clocks passed on every item of their own; they failed only because
their rows were still on the pending list. The clocks check read these figures:

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - limit
   * - port-register skew, ``clk``, func SS / TT / FF
     - 19.1 / 14.3 / 14.0 ps from the mean, 0 of 6,725 port registers over
     - 47.6 ps
   * - port-register skew, ``aclk``, func SS / TT / FF
     - 1.9 / 2.4 / 2.6 ps, 0 of 130 over
     - 95.2 ps
   * - port-register skew, ``clk``, shift SS
     - 19.3 ps, 0 of 6,713 over
     - 250 ps
   * - clock-pin slew at TT, both modes
     - 31.4 ps at ``u_rob.g_bank[1].u_bank.entry_color[0][158]``, 0 of 17,904 register pins over
     - 60 ps
   * - mean clock arrival, ``clk`` and ``aclk`` at SS
     - 399.6 and 399.8 ps
     -

The clocks check judges the registers' clock pins only. The macros' clock pins, which read 71 to
83 ps at TT on this layout, are covered by the project's clock tree report, and the next layout
drives them through wide stubs (Layout after the freeze changes).

Cause and fix of the sdc miss
-----------------------------

The reset pins had their input delays at the clock pin (``set_input_delay 0 -clock clk``), with
only the one-period maximum delay to bound them. Restated against the mean clock arrival at the
registers, ``rst_n`` read -0.4 ns, and a zero budget counts as none. In mode func the check passed,
which suggests that it judged the reset paths by their maximum delays alone there; why it judged the
pins as ports in mode shift was not traced. The same miss stopped CI's early run on the placed design (``ci-early``, commit 2c702cf).

The fix gives each reset pin the budget of its neighbours on the west edge from the mean clock
arrival, 380 ps for ``rst_n`` on ``clk`` and 760 ps for ``aresetn`` on ``aclk``, under the unchanged
one-period bounds, with matching ``[[timing.port]]`` entries. The four pending rows were removed.
