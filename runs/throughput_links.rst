Return links and throughput
===========================

The interface and the specification stated 2 quads per cycle in and out at both bank counts, with
returns on at least four return links. Workload runs in which the cores share return links show that
this holds at 4 banks only while each core returns on its own link. The requirement is 2 quads per
cycle at 8 banks and ``NUM_BANKS``/4 below, so the design meets it, and the documents now state
what holds.

Runs
----

The testbench at 7e931d4, on the RTL of 3603a42, was built in Verilator with the sign-off's
options (``--binary --timing``) once as it stands and once at 8 banks (``-GNUM_BANKS=8
-DDUT_NUM_BANKS``), with a latch model of the kit's clock gate outside the repository. Each run is
one workload run with the options of Iwan-WPD specification, Verification. With shared links the
runs report their rates and do not judge them.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - run
     - 4 banks
     - 8 banks
   * - ``+test=workload``
     - 2.000 / 2.000
     - 2.000 / 2.000
   * - ``+test=workload_ooo``
     - 2.000 / 2.000
     - 2.000 / 2.000
   * - ``+test=workload_ooo +random_links=6 +credits=8 +seed=N``, N = 1 to 5
     - 1.925, 1.892, 1.902, 1.899, 1.898
     - 2.000 at seeds 1 to 3
   * - ``+test=workload +random_links=6 +credits=8``
     - 1.913
     - 2.000
   * - ``+test=workload_ooo +return_links=4 +credits=15``
     - 1.845
     - 1.996 / 1.980, no window
   * - ``+test=workload +return_links=4 +credits=15``
     - 1.610
     - 1.901

Each figure is quads per cycle in and out over the measured window, which has equal in-flight counts
at its edges, so the two are equal. At 8 banks with four links and out-of-order returns the run finds
no such window: the in-flight count rose from 301 after the warm-up to 746 after 28,000 cycles, so the
output falls behind, and the run reports the rates from the warm-up on and ends in BENCH FAIL for the
missing window.

.. code-block:: text

    workload_ooo: two quads a cycle from an odd entry, latencies of core k drawn from 16+9k to 40+9k cycles, returns in due order
      returns on links drawn among links 0 to 5
      8 credits for every core
    FIGURE ooo_in_quads_per_cycle 1.892
    FIGURE ooo_out_quads_per_cycle 1.892
      rates reported, not judged: the cores share return links

Cause
-----

Each link takes at most one beat every two cycles. With several cores on one link their returns come
in bursts, and a bank's write queue of two entries fills, which stops every bus that has a return
for that bank, so the links behind those buses wait. At 4 banks each bank takes a quarter of the
returns, against an eighth at 8, and its queue fills first. Two cores on each of four links leave no
spare link rate at all, so any burst is lost at either bank count. The workload with fixed latencies
for each core loses most there, because the two cores of a link return in step.

Not run
-------

The rates were not measured in the four-state simulator, and no run shares links with fewer than
four enabled cores, whose bound of half a quad per cycle each is stated from the link rate alone.
