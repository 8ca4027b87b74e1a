make signoff on one commit: two attempts stopped by ordering faults of the make files, the third passing
========================================================================================================

All three attempts ran ``make signoff`` in a clean checkout with an empty build folder, HOME empty. The layouts are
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

Attempt 3, commit ``d046185`` (the top's sign-off after the tile's)
-------------------------------------------------------------------

Started 12:35 UTC, ended 14:45 UTC (2 h 10 min), in a clean clone with an empty build folder on
``/var/cache`` and HOME empty; the make file's stages, with the threads each item pins, as in ``0bc5f74``. Items
and times from ``build/signoff-items``, where every item's status is 0:

===============================================  ===================  ============================================
item                                             UTC                  status
===============================================  ===================  ============================================
tile-gds, tile-views-final                       12:35 to 12:41       pass
tile sign-off, beside the top's layout           12:41 to 13:10       SIGNOFF PASS dfe_tile, 27 passed
top-gds                                          12:41 to 12:42       pass
top sign-off                                     13:10 to 13:58       SIGNOFF PASS dfe_top, 29 passed
reset, SLVT, floorplan, bit-slice, scan shift    13:58 to 14:09       pass
power check, beside the others                   13:58 to 14:14       pass, idle 1.93%
clock tree, flat timing, bad inputs              14:09 to 14:11       pass, 30 bad inputs refused
drop-in check, wrong views                       14:11 to 14:45       pass, both wrong views refused
hand-off                                         14:45                pass, 17 files and MANIFEST
===============================================  ===================  ============================================

The make run ended ``failed: none``, exit status 0. The verdict lines::

    SIGNOFF PASS dfe_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dfe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The final DEFs of both levels equal those of attempt 2 byte for byte, and ``runs/signoff.csv`` was written
again unchanged. The hand-off views differ from those of attempt 2 only in the lines that name the commit and
the date of writing (Liberty comment, SDC header, SPEF ``*DATE``, GDS time stamps), as a diff of each file shows.
The memory in use, sampled every 20 s, peaked at 36.9 of 47 GB (13:20 UTC, during the top's sign-off), against
44.8 GB in attempt 2 with the two sign-offs side by side.

Excerpts of the two sign-off reports of attempt 3 (``report.json`` of ``tile-full`` and ``top-full``)::

    dfe_tile  routing rules   0 violations
    dfe_tile  routing opens   0 of 91207 signal nets open
    dfe_tile  lvs opens       0 of 91209 nets open
    dfe_tile  drc deck        ran 258 rules
    dfe_tile  ir drop/VDD     0.56286 % (at most 0.75), 3.94 mV
    dfe_tile  ir drop/VSS     0.52057 % (at most 0.75), 3.64 mV
    dfe_tile  power total     52.37 mW on the run test=workload, mode func, corner TT
    dfe_tile  power annotated 100 % (at least 95), of 362294 pins
    dfe_tile  clocks slew     51.822 ps (at most 60); 0 of 11441 pins over
    dfe_tile  size cells      72314 cells (at most 81000), buffers and ties aside
    dfe_tile  goals           die_area_um2 19450 (at most 19450)
    dfe_top   routing rules   0 violations
    dfe_top   routing opens   0 of 52997 signal nets open
    dfe_top   lvs opens       0 of 52999 nets open
    dfe_top   drc deck        ran 258 rules
    dfe_top   ir drop/VDD     1.7493 % (at most 2.25), 12.2 mV at g_lane[6].u_tile
    dfe_top   ir drop/VSS     1.3963 % (at most 2.25), 9.77 mV at g_lane[7].u_tile
    dfe_top   power total     476.7 mW on the run test=workload, mode func, corner TT
    dfe_top   clocks slew     25.508 ps (at most 60); 0 of 9398 pins over
    dfe_top   size cells      26214 cells (at most 48000), buffers and ties aside
    dfe_top   goals           throughput 1000 (at least 1000), latency 13 (at most 16),
                              die_area_um2 1.9618e+05 (at most 1.962e+05)

The top's IR drop and power rest on the SRAM's typical-only model and are estimates.

Figures of attempt 3, each from this run:

- tile sign-off: setup +27.96 ps at SS, hold +13.66 ps at FF, 72,699 cells after synthesis, 12,036 um2 of
  cells, 52.372 mW at the bench workload, die 19,449.7 um2 (``runs/signoff.csv``);
- top sign-off: setup +68.95 ps, hold +7.00 ps at FF, 26,219 cells after synthesis, 6,350.1 um2 of top cells,
  476.69 mW for the block with eight tiles and SRAMs (an estimate, the SRAM's model being typical only), die
  196,182 um2 (``runs/signoff.csv``);
- global route before detailed routing: top 0; tile 2 tracks on 2 edges (M4 and M5, one each), the router
  clearing both;
- power check: idle 1.93% of full load (block 521.137 / 10.052 mW, one tile 0.85%, top alone 20.96%);
- clock tree check, flat: insertion 516.2 ps SS and 330.6 ps FF, skew 45.2 ps SS and 45.8 ps FF;
- flat timing check: func setup +31.3 ps SS, hold +23.8 ps SS and +6.6 ps FF; shift setup +161.0 ps SS, hold
  +23.8 ps SS and +6.6 ps FF;
- scan shift check: 36 of 36 chains, 100,926 flops flushed (the tile alone 4 of 4, 11,441);
- SLVT share: tile 17.15%, top 0.00%; tile starting utilization 58.0%; plain channels 4.336 um; bit slice
  9,796 of 9,796 (100.00%); reset check 0 of 35 control outputs unknown;
- drop-in check: 11,900 port checks at each corner; largest difference between parent and routed block, output
  hold aside, 22.3 ps at SS (``scan_in`` hold) and 10.1 ps at FF (``scan_out`` setup), against bounds of 25
  and 15 ps; output hold of ``ring_out_reset_done`` 61.0 ps (SS) and 35.6 ps (FF) optimistic, within 4% of its
  clock-to-output delay; the Liberty without one port's arcs refused at ``rx_data[100]``, the abstract with
  ``fec_data[0]`` moved refused at that pin.

Release runs on the build of attempt 3, commit ``d046185``
-----------------------------------------------------------

``signoff run signoff/dfe_tile.toml --release -j 6 --out build/signoff/tile-release``, 14:21 to 14:47 UTC, beside
the drop-in check: ``SIGNOFF PASS dfe_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels,
faults``; its ``record`` check compared the 20 recorded figures with ``runs/signoff.csv`` and passed.

``signoff run signoff/dfe_top.toml --release -j 8 --out build/signoff/top-release``, 15:00 to 16:11 UTC, alone (memory in use peaked at 40.3 GB):
``SIGNOFF PASS dfe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults``. Its ``record`` check
compared the 21 recorded figures with ``runs/signoff.csv`` and passed.

Release 1.0 is declared at commit ``d046185`` on these runs.

Open
----

The tile's global route overflow of 2 tracks on 2 edges, listed in ``signoff/pending`` with its cause (record
tile-05). Every other item of the closure is met by attempt 3.
