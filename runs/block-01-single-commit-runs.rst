make signoff on one commit: two attempts, each stopped by an ordering fault of the make files
===============================================================================================

Both attempts ran ``make signoff`` in a clean checkout with an empty build folder, HOME empty. The layouts are
equal to those of records tile-05 and top-08 (commit ``2cb018c``): the tile's final DEF compared byte for byte,
and every sign-off figure in ``runs/signoff.csv`` was written again unchanged.

Attempt 1, commit ``405b091`` (items one after another)
-------------------------------------------------------

Started 06:07 UTC. ``SIGNOFF PASS dfe_tile`` (27 passed) and ``SIGNOFF PASS dfe_top`` (29 passed); the reset,
SLVT, floorplan, bit-slice, scan shift, clock tree, flat timing and bad-input checks passed with the figures of
the README. The power check failed::

    FAIL: CHECK_SEQ_LIBRARIES names build/checks/liberty, which does not exist

Cause: its rule named the run-time Liberty copies in a variable defined further down the make file, which make
had expanded empty, so on an empty build folder nothing built them before the power check (the earlier runs had
them from the clock and flat checks). Fixed in ``3969318``. The run was stopped during the drop-in check.

Attempt 2, commit ``33f85f9`` (items in lanes)
----------------------------------------------

Started 08:54 UTC, ended 10:49 UTC (1 h 55 min); items and times from ``build/signoff-items``:

===============================================  ===================  ======
item                                             UTC                  status
===============================================  ===================  ======
tile-gds, tile-views-final                       08:54 to 09:00       pass
tile sign-off, beside the top's layout           09:00 to 09:27       SIGNOFF PASS dfe_tile, 27 passed
top-gds                                          09:00 to 09:02       pass
top sign-off                                     09:02 to 09:55       SIGNOFF FAIL dfe_top, 26 passed
reset, SLVT, floorplan, bit-slice, scan shift    09:55 to 10:11       pass
power check, beside the others                   09:55 to 10:19       pass, idle 1.93%
clock tree, flat timing, bad inputs              10:11 to 10:14       pass
drop-in check, wrong views                       10:14 to 10:49       pass, both wrong views refused
hand-off                                         10:49                pass
===============================================  ===================  ======

The top's sign-off failed power, ir and levels with ``error run: macro.report: there is no file
build/signoff/tile-full/report.json``: it reads the tile's sign-off report, which the tile's run, still going
beside it, had not yet written. Every other check of the top passed. The two sign-off runs side by side also
reached 44.8 of 47 GB at 09:13 UTC, when the kernel stopped one synthesis process of 10.5 GB; both runs went on,
and their mutant verdicts equal those of attempt 1 item for item. Fixed in ``0bc5f74``: the top's sign-off now
follows the tile's; the tile's sign-off still runs beside the top's layout, and the power check beside the
other own checks, which on this run shared no file and passed.

Own figures of attempt 2, equal to attempt 1 where both ran: power idle 1.93% of full load (block 521.137 /
10.052 mW, tile 0.85%, top alone 20.96%, 3,050,975 pins annotated, 100%); flat clock insertion 516.2 / 330.6 ps
and skew 45.2 / 45.8 ps (SS / FF); flat func setup +31.3 ps SS, hold +23.8 ps SS and +6.6 ps FF; shift setup
+161.0 ps SS, hold +6.6 ps FF; drop-in 11,900 port checks at each corner.

``signoff run --release`` of the tile on the build of attempt 2 (commit ``33f85f9``, ``build/signoff/tile-release``)
ended ``SIGNOFF PASS dfe_tile: 28 passed``. The top's release run was not made.

Open
----

One ``make signoff`` on ``0bc5f74`` or later, about 2 h 40 min with the top's sign-off after the tile's, then
``signoff run --release`` of the top (about an hour) and of the tile, then release 1.0.
