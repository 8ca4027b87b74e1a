Release 1.1 candidate: one clean make signoff run
=================================================

``make signoff`` ran at commit ``6c97490`` in a clean clone with an empty build folder on ``/var/cache``, HOME
empty, from 05:36 to past 10:00 UTC. The tile's and the top's final DEFs equal those of the trial builds of
record tile-07 byte for byte (layout G and its top).

=======================================  =============================================================
item                                     result
=======================================  =============================================================
tile to GDS, views                       pass
tile sign-off                            ``SIGNOFF PASS dfe_tile: 27 passed``
top to GDS                               pass
top sign-off                             ``SIGNOFF PASS dfe_top: 29 passed`` (drc alone took 95 minutes)
reset, SLVT, floorplan, bit slices       pass
scan shift                               pass, 36 of 36 chains, 90,622 flops
power ratio                              pass, idle 2.71% (block 445.869 mW full load, 12.067 mW idle)
clock tree                               pass, insertion 566.7 / 351.2 ps, skew 53.6 / 40.3 ps (SS / FF)
flat timing                              FAIL, hold -0.5 ps at FF in both modes
bad inputs                               pass
drop-in check, hand-off                  not ended: the machine was stopped first (record block-06)
=======================================  =============================================================

The one failing end is ``g_lane[3].u_hist.u_sram.u_macro/addr_in[4]``::

    g_lane[3].u_hist.u_sram.u_macro/addr_in[4] (fakeram7_256x32)  368.5  367.9   -0.5 (VIOLATED)

The top's hold repair now adds no cells at ends that already meet its 5 ps margin (commit ``d2588f1``), and
flat extraction reads this path worse than the flow's own estimate did. Record block-06 gives the ECO at the
SRAM inputs that followed.

``signoff run --release`` of the tile on this build, at commit ``38adb45`` (which records both levels' figures in
``runs/signoff.csv``), ended ``SIGNOFF PASS dfe_tile: 28 passed``. The top's release run was not made.

Sign-off figures: tile setup +14.0 ps, hold +3.2 ps, 10,773.9 um2, 44.598 mW, IR drop 0.46%; top setup +68.1 ps,
hold +2.2 ps, 6,164.4 um2, block 413.7 mW and IR drop 1.61% (both estimates, the SRAM view being typical only).
