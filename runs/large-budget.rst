Routing budget of the large-table derivative
============================================

The large-table derivative ``esw-large`` is the block at three subtables, with nine macros. Its floorplan script gives a core of 237.60 x 168.48 um at (2.16, 2.16) and a die of 241.92 x 172.80 um. The five ``fakeram7_256x256`` and four ``fakeregfile_64x64`` take 14,901 um2, 37.2% of the core against the block's 35.5%, and block M1 to M4, so the logic has M2 to M4 over 25,130 um2 against route-27's 22,021 um2. This record derives the level's routing budget from route-27's wire by layer, as the compact's was derived (run record Routing budget and reserved bands of the compact), and sets the pass line for a global route of a large-level trial. It was written and committed before any result of the level's floorplan trials was read, and nothing was built or routed for it.

Budget
------

The wire is taken as route-27's times the ratio of the die widths, 241.92/223.776 = 1.081, on every layer, with route-27's split between the logic and the memories kept. The logic tracks are 25,130 um2 over the router's pitch. Route-27's figures are those of the compact's record (``scripts/wire_by_layer.py`` on route-27's routed DEF, and its global-route log).

.. list-table::
   :header-rows: 1
   :widths: 8 13 13 12 14 13 13 14

   * - layer
     - route-27 over logic (um)
     - route-27 over memories (um)
     - route-27 use of logic tracks
     - large logic tracks (um)
     - large use of logic tracks
     - route-27 global-route usage
     - large global-route usage
   * - M2
     - 50,710
     - 0
     - 8.98%
     - 644,347
     - 8.51%
     - 15.53%
     - 14.7%
   * - M3
     - 116,367
     - 0
     - 19.02%
     - 698,043
     - 18.02%
     - 32.05%
     - 30.4%
   * - M4
     - 99,421
     - 35
     - 21.67%
     - 523,532
     - 20.53%
     - 30.63%
     - 29.0%
   * - M5
     - 88,794
     - 20,818
     - 19.35%
     - 523,532
     - 18.34%
     - 24.86%
     - 22.9%
   * - M6
     - 52,972
     - 27,892
     - 15.40%
     - 392,649
     - 14.58%
     - 28.78%
     - 26.5%

The logic area grows by 14.1% and the wire by 8.1%, so each logic track carries 5.3% less wire than in route-27. The global-route usage of M2 to M4 follows the logic area and falls by the same 5.3%. That of M5 and M6 follows the core less the straps, which grows by 17.3%, so it falls by 7.8%.

The scaling leaves out what the third subtable adds. Its 256 read bits run from its pin edge across its own channel and over one memory to the compare, about 45 um each, and its write data and address about as far again, which makes about 23,000 um, 5% of route-27's 465,439 um. That wire lies in and beside the third channel and over the neighbouring memory, where the horizontal part can use M6, so it cancels the average gain at the place where the large level is most crowded.

Pass line
---------

The line is ``flow/route_budget_large.txt``, judged by ``scripts/overflow_by_layer.py``. It is route-27's global-route result layer by layer, the same as the compact's line:

.. list-table::
   :header-rows: 1

   * - layer
     - M2
     - M3
     - M4
     - M5
     - M6
     - total
   * - overflow line (tracks)
     - 0
     - 89
     - 0
     - 40
     - 2
     - 131

A layer fails when its overflow is above its line, and the trial fails when the total is above 131. A layer is short of tracks when its largest overflow on one gcell edge is above 2 tracks, which the platform's layer adjustment of 0.25 holds back on a 0.57 um edge (2 on M6, 3 to 4 on M2 to M5). Route-27 ended global routing with these overflows and no edge over by more than 2 tracks, and its detailed route ended with no violation. A large-level trial at or under the line therefore leaves the detailed router no more overflow than route-27 had, on no layer where route-27 had none.

The average demand per logic track is 5% under route-27's, so the line is not relaxed for the larger die, although the large level has about 17% more gcell edges. The third channel and the mouths of three channels, against two in route-27, are where a trial can fail it.

The line does not cover the following:

- Route-27 is one layout that routed, not a limit found by a failure. A trial over the line is not shown to be unroutable.
- The overflow is a count, not a place. Three memory channels with mouths of about 13.4 um hold more of it in narrow places than route-27's two.
- The edge test holds for edges of full width. An edge that a strap or a via stack narrows holds back fewer tracks.
- Timing, the repairs after global routing and pin access are judged by the trial's later steps.

Not run or checked
------------------

- No large-level layout existed when the line was written. The wire of the third subtable is an estimate from its bus widths and distances, not a measurement.
- Route-27's wire and usage were not measured again. They are the figures of the compact's record, read from route-27's build.
