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

DRC is counted only on routed layouts, and no run has been routed yet.
