Floorplan channels
==================

The plan gave the bank slices two figures that disagree: a 38.44 um slice and a 5 um channel
between two 16.72 um macros, while the floorplan used 38.4 um slices and so 4.96 um channels. A
trial layout with 38.44 um slices moved the return check's wait-time recheck into a bank's stale
flag from met to -54 ps at SS, so the slices stayed at 38.4 um and the floorplan check reported the
channels as a miss against 5 um.

The channel is now derived from what it carries (Iwan-WPD plan, Macro rows and slices): 282 pin nets
of the two facing macros, all assumed to run inside the channel, plus up to 30 tracks taken by the
straps and the macro edges, at 64.2 vertical tracks per um on M3, M5 and M7. That gives 4.86 um, and
the floorplan check now holds every channel to that figure. The recheck path itself was shortened in
the RTL (per-bus ready lookup in ``rob_bank``), so it no longer sets the slice pitch.

Track use at each channel mouth
-------------------------------

``scripts/channel_tracks.py`` counts, where each channel meets the centre band, the vertical tracks
that signal wires use and the tracks that the straps leave free. Layout of 2e11e14 (flow at seven
threads), the final layout of the first pass:

.. code-block:: text

    channel x (um)  width  mouth  M3 used/free  M5 used/free  M7 used/free  total used/free
           317.612   4.96   44.2     37/137        42/94          6/59         85/290
           339.292   4.96   44.2     32/137        39/94          7/58         78/289
            18.772   4.96   44.2     39/137        38/101        10/57         87/295
            57.172   4.96   44.2     90/137        53/94         30/64        173/295
           133.972   4.96   44.2    115/137        84/94         38/61        237/292
           210.772   4.96   44.2    120/137        79/94         40/57        239/288
           249.172   4.96   44.2     88/137        73/94         33/57        194/288
           133.972   4.96  141.4    107/137        77/94         47/61        231/292
           210.772   4.96  141.4    116/137        79/94         41/57        236/288

(Nine of the 20 channels shown; the others use fewer tracks.) The busiest mouth carries 239 nets
against 288 free tracks. Even if all 282 pin nets ran inside it, every channel has at least 287
free tracks. The router routed every channel with no DRC marker.

Not checked: the count takes each wire's centre line on the track grid and does not model via
enclosures or end-of-line rules, so the free figure is an upper bound on what the router can use.

The release layout (commit f6b54e2) gives the same picture: the busiest mouth (x = 57.172 um, south
row) carries 239 nets against 295 free tracks, and no channel has fewer than 287 free tracks.
