Runs
====

Each row is one layout run of ``esw`` at full size (``SUBTABLES`` = 2), at the slow corner for setup and the fast corner for hold, with the specification's uncertainty and 5% derates. Clocks are ideal until the clock tree is built. Overflow is that of a trial global route of the placed design.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - die (um)
     - cells
     - record
   * - place-1
     - macro placement (failed)
     -
     -
     -
     -
     -
     - 221.7 x 158.5
     - 23,381 after synthesis
     - :doc:`placement-first`
   * - place-2
     - timing repair after placement
     - +231.7
     - 0
     - +10.1
     - not run
     -
     - 221.7 x 158.5
     - 26,535
     - :doc:`placement-first`
   * - place-3
     - timing repair after placement
     - +194.4
     - 0
     - +9.9
     - 2
     -
     - 223.8 x 159.8
     - 26,500
     - :doc:`placement-first`
   * - place-5
     - timing repair after placement
     - +195.4
     - 0
     - +10.4
     - 1
     -
     - 223.8 x 159.8
     - 26,480
     - :doc:`placement-first`
   * - pd
     - GDS, earlier RTL, hold margin 5 ps
     - +153.9
     - 0
     - +1.55
     - 1
     - 0 (router)
     - 223.8 x 159.8
     - 36,244
     - :doc:`route-first`
   * - pd2
     - GDS, earlier RTL, hold margin 10 ps
     - +107.1
     - 0
     - +5.9
     - 3
     - 0 (router)
     - 223.8 x 159.8
     - 38,932
     - :doc:`route-first`
   * - route-1
     - whole sign-off, FAIL (crossings, electrical, ir, record)
     - +150.6
     - 0
     - +3.3
     - 13
     - 0
     - 223.8 x 159.8
     - 39,892
     - :doc:`route-first`
   * - route-2
     - sign-off of crossings and electrical, PASS
     -
     -
     -
     -
     -
     - 223.8 x 159.8
     -
     - :doc:`route-first`
   * - route-3
     - whole sign-off, FAIL (record only)
     - +110.0
     - 0
     - +3.6
     - 1
     - 0
     - 223.8 x 159.8
     - 39,701
     - :doc:`route-first`
   * - route-4
     - make signoff from a clean checkout, recorded; SIGNOFF PASS, own floorplan check missed its DEF
     - +110.0
     - 0
     - +3.6
     - 1
     - 0
     - 223.8 x 159.8
     - 39,701
     - :doc:`signoff-first`
   * - route-5
     - make signoff from a clean checkout; SIGNOFF PASS (29 checks), own checks 6 of 6
     - +110.0
     - 0
     - +3.6
     - 1
     - 0
     - 223.8 x 159.8
     - 39,701
     - :doc:`signoff-first`

Placement rows give the flow's own timing with ideal clocks. Routed rows give sign-off's figures with extracted parasitics (WNS at SS, hold at FF), except pd and pd2, whose figures are the flow's final report. Overflow is that of global routing after repair, in tracks. DRC is the sign-off deck's count of markers beyond a stock block's.
