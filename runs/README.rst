Runs
====

One row for each run that decided something. Figures are at the slow corner (SS, 0.63 V, 100 C) with 5% OCV
and 27 ps of setup uncertainty, unless a record says otherwise. Each row's record gives the cause, the fix
and the figures before and after.

The records tile-01 to tile-03, top-04 and top-05 hold their figures in their own tables and have no row here.

Corrections to two commit messages: the message of ``2187b1c`` says the path "had been -20 ps before placement
repair"; that figure came from an earlier run. The message of ``6d275cf`` gives +34.2 ps as the low-margin flags'
slack before the change; the run read +45.7 ps. The message of ``a93f538`` gives the estimate's gaps as 26 to 34 ps
(south taps) and 49 to 55 ps (north spurs), as does the comment in flow/dfe_top/config.mk; over all eight lanes
they are 24 to 34 ps and 47 to 55 ps (record top-07). Record top-06's leaf of 303 sinks was not reproduced
(record top-07).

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
   * - `tile-04-signed-off.rst`_
     - tile
     - whole sign-off, SIGNOFF PASS
     - +21.7
     - 0
     - +14.7 (FF)
     - 32 tracks, 32 edges (record tile-05)
     - 0
     - 12,092
   * - `top-06-full-signoff.rst`_
     - top
     - whole sign-off, FAIL (clock slew at TT)
     - +59.0
     - 0
     - +5.0
     - 196 tracks, 152 edges
     - 0
     - 6,318 (top cells)
   * - `top-07-signed-off.rst`_
     - top
     - whole sign-off, SIGNOFF PASS
     - +44.6
     - 0
     - +6.9 (FF)
     - 233 tracks, 182 edges
     - 0
     - 6,487 (top cells)
   * - `tile-05-column-pitch.rst`_
     - tile
     - clean build and whole sign-off, SIGNOFF PASS
     - +28.0
     - 0
     - +13.7 (FF)
     - 2 tracks, 2 edges
     - 0
     - 12,036
   * - `top-08-sram-stack.rst`_
     - top
     - clean build and whole sign-off, SIGNOFF PASS
     - +68.9
     - 0
     - +7.0 (FF)
     - 0
     - 0
     - 6,350 (top cells)
   * - `block-01-single-commit-runs.rst`_
     - tile
     - make signoff at d046185 from a clean checkout, SIGNOFF PASS, every own check passing; release run SIGNOFF PASS
     - +28.0
     - 0
     - +13.7 (FF)
     - 2 tracks, 2 edges
     - 0
     - 12,036
   * - `block-01-single-commit-runs.rst`_
     - top
     - make signoff at d046185 from a clean checkout, SIGNOFF PASS, every own check passing; release run SIGNOFF PASS
     - +68.9
     - 0
     - +7.0 (FF)
     - 0
     - 0
     - 6,350 (top cells)
   * - `block-02-release-1.0.1.rst`_
     - tile
     - layouts of release 1.0 rebuilt on a new machine; function checks with the new testbenches; release run SIGNOFF PASS
     - +28.0
     - 0
     - +13.7 (FF)
     - 2 tracks, 2 edges
     - 0
     - 12,036
   * - `block-02-release-1.0.1.rst`_
     - top
     - layouts of release 1.0 rebuilt on a new machine; function checks with the new testbenches; release run SIGNOFF PASS
     - +68.9
     - 0
     - +7.0 (FF)
     - 0
     - 0
     - 6,350 (top cells)
   * - `block-03-power-area-split.rst`_
     - tile and top
     - layouts of release 1.0.1, full-load power and area split by unit and by kind at TT
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 12,036 tile, 6,350 top standard cells
   * - `block-04-mutant-redraw.rst`_
     - tile and top
     - mutant checks of the release 1.1 RTL, a new tile run and proofs; no layout
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `tile-06-power-recovery.rst`_
     - tile
     - routed, release 1.0.1 RTL, hold margin 6 ps without padding; sign-off timing groups
     - +30.3
     - 0
     - +2.7 (FF)
     - 0
     - 0
     - 11,882
   * - `block-05-release-1.1.rst`_
     - tile and top
     - clean make signoff of release 1.1, both sign-offs pass, flat hold fails at FF
     - +14.0 tile, +68.1 top
     - 0
     - +3.2 tile, +2.2 top, -0.5 flat (FF)
     - 4 tile, 0 top
     - 0
     - 10,774 tile, 6,164 top

   * - `block-06-sram-hold-eco.rst`_
     - tile and top
     - ECO at the SRAM inputs; top sign-off passes, flat timing passes, drop-in fails at FF on one port
     - +14.0 tile, +68.0 top
     - 0
     - +3.2 tile, +2.2 top, +2.2 flat (FF)
     - 4 tile, 0 top
     - 0
     - 10,774 tile, 6,169 top
   * - `block-07-port-drivers.rst`_
     - tile and top
     - port repeaters in the top's ECO; release run of make signoff, both sign-offs pass, every own check and the drop-in pass
     - +14.0 tile, +68.0 top
     - 0
     - +3.2 tile, +2.2 top, +2.2 flat (FF)
     - 4 tile, 0 top
     - 0
     - 10,774 tile, 6,170 top

.. _01-first-synthesis.rst: 01-first-synthesis.rst
.. _02-tile-placement.rst: 02-tile-placement.rst
.. _03-top-placement.rst: 03-top-placement.rst
.. _tile-04-signed-off.rst: tile-04-signed-off.rst
.. _top-06-full-signoff.rst: top-06-full-signoff.rst
.. _top-07-signed-off.rst: top-07-signed-off.rst
.. _tile-05-column-pitch.rst: tile-05-column-pitch.rst
.. _top-08-sram-stack.rst: top-08-sram-stack.rst
.. _block-01-single-commit-runs.rst: block-01-single-commit-runs.rst
.. _block-02-release-1.0.1.rst: block-02-release-1.0.1.rst
.. _block-03-power-area-split.rst: block-03-power-area-split.rst
.. _block-04-mutant-redraw.rst: block-04-mutant-redraw.rst
.. _tile-06-power-recovery.rst: tile-06-power-recovery.rst
.. _block-05-release-1.1.rst: block-05-release-1.1.rst
.. _tile-07-release-1.1-area.rst: tile-07-release-1.1-area.rst
.. _block-06-sram-hold-eco.rst: block-06-sram-hold-eco.rst
.. _block-07-port-drivers.rst: block-07-port-drivers.rst
