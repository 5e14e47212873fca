Reused build folder
===================

A build folder that is kept from an earlier run must give the layout that a clean build gives, because
stages are redone by the content of their inputs and later sessions often get the folder back. At the
end of the release 1.1 work a kept folder gave a different final layout from clean clones, which all
gave the same one. Two faults in the stage rules of the flow's make include were found.

Netlist not read again
----------------------

The flow copies the synthesized netlist to ``1_2_yosys.v`` when its content changes, and every later
call marks that file old, so that the flow does not synthesize again. A new netlist then never made
the flow rebuild ``1_synth.odb``, and the floorplan stamp held only the layout scripts. With the build
of ff832df kept and a comment line appended to the synthesized netlist, ``make floorplan`` printed
``Nothing to be done for 'floorplan'`` and kept the floorplan of the old netlist.

The netlist is now an input of the floorplan stamp, and a changed stamp removes ``1_synth.odb``, so
the flow reads the new netlist and redoes every stage after it. The same ``make floorplan`` then
rebuilt ``1_synth.odb`` and the floorplan.

Hold repair lost
----------------

The hold repair on the routed layout is redone only when the router's result or the repair's scripts
change, and it writes its result over the flow's ``5_route.odb``. When routing is redone with the
same result, as after the netlist change above, the router's layout is written to ``5_route.odb``
again, the repair is skipped as unchanged, and the final stage reads the layout without the hold
repair. In the run below, placement, clock tree, global and detailed routing gave files identical to
the clean build, and ``5_route.odb`` alone differed from it.

The repair's result is now copied back over ``5_route.odb`` whenever the two differ.

Runs
----

All runs were ``make final`` at the flow's fixed thread count (7), on ff832df with the changes above
as they were made. The DEF hashes are the first eight digits of the MD5 sum.

.. list-table::
   :header-rows: 1

   * - run
     - stages redone
     - ``3_place.def``
     - ``6_final.def``
   * - clean build folder, ff832df
     - all
     - c9d6aed5
     - 61309cc6 (as every clean build since release 1.0's layout)
   * - kept folder, netlist with an added comment, netlist stamp only
     - floorplan to detailed routing, hold repair skipped
     - c9d6aed5
     - 9afe13a4
   * - the same folder, with the repair copied back
     - final stage
     - c9d6aed5
     - 61309cc6
   * - the clean folder of the first row, kept, with both changes
     - floorplan to detailed routing (new floorplan stamp), hold repair skipped and copied back
     - c9d6aed5
     - 61309cc6

Not run: a kept folder with a netlist that differs in function. The test above changes the netlist's
text alone, so it shows that every stage is redone and ends in the clean layout, not that a
functional change is laid out.
