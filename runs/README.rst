Runs
====

One row for each run that decided something. Figures are at the slow corner (SS, 0.63 V, 100 C) with 5% OCV
and 27 ps of setup uncertainty, unless a record says otherwise. Each row's record gives the cause, the fix
and the figures before and after.

.. list-table::
   :header-rows: 1

   * - record
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
   * - `01-first-synthesis.rst`_
     - tile
     - synthesis, six and four re-estimators
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 10,987 at six, 9,985 at four
   * - `02-tile-placement.rst`_
     - tile
     - detailed placement
     - -17.9
     - -30.9
     - not run
     - not run
     - not run
     - 9,985 (synthesis)
   * - `03-top-placement.rst`_
     - top
     - detailed placement, with views of the placed tile
     - +47.8
     - 0
     - not run
     - not run
     - not run
     - not recorded

.. _01-first-synthesis.rst: 01-first-synthesis.rst
.. _02-tile-placement.rst: 02-tile-placement.rst
.. _03-top-placement.rst: 03-top-placement.rst
