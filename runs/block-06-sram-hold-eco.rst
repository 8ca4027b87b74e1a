Release 1.1 candidate: an ECO at the SRAM inputs for the flat hold miss
=====================================================================

The clean run of record block-05 passed both sign-offs but read the block's flat hold at FF at -0.5 ps at one
end, ``g_lane[3].u_hist.u_sram.u_macro/addr_in[4]`` (own flat timing check). Its drop-in check and hand-off
had not ended when the machine was stopped, and never did.

Cause
-----

The top's hold repair runs on global routes and, with ``-hold_missed_only``, pads only the ends that miss its
5 ps margin. An end that the flow reads a few picoseconds above zero stays there, and the flat extraction of
the block read this SRAM address pin 4.1 ps worse than the routed top's own extraction did (+3.6 ps in the
ECO's first round below, -0.5 ps flat).

Fix
---

A scripted ECO stage on the routed database (``flow/dfe_top/eco/sram_hold.tcl``, settings in
``flow/dfe_top/eco/settings.mk``, make target ``top-eco``), between the filled route and the final stage. It
extracts the top, reads the hold slack of all 344 SRAM inputs over both corners, and puts a cell in front of
each input under 12 ps (twice the gap above and a little more), as many as its setup slack allows. Only the new
cells are placed; the router takes the wires off the nets it cuts (GRT-1347) and the detailed router wires them
again; the fill is placed again; the whole top is checked for route faults, and the new cells for slew and
capacitance. An input still under the margin is warned of and left to the flat timing check.

The stage's own count of "nets routed again" reads 0 in both rounds, because the router had already taken the
wires off the cut nets when the script looked for them; the route-fault check of the whole top and the
sign-off's routing, drc and lvs judge the result.

Run at ``b29a0a1``: a delay cell too weak for the SRAM pin
----------------------------------------------------------

``make signoff`` at commit ``b29a0a1``, in a clean clone with an empty build folder on ``/var/cache`` and HOME
empty, from 10:46 UTC:

=======================================  ======================  =====================================================
item                                     UTC                     result
=======================================  ======================  =====================================================
tile to GDS                              10:46 to 10:55          pass; the tile's final DEF is that of record block-05
tile views from the routed tile          10:55 to 11:04          pass
tile sign-off                            11:04 to 12:02          ``SIGNOFF PASS dfe_tile: 27 passed``
top to GDS, ECO included                 11:04 to 11:08          pass; 65 HB1xp67 cells at 62 SRAM inputs in two rounds
top sign-off                             12:02 to 13:27          ``SIGNOFF FAIL dfe_top: 28 passed; failed: electrical``
own checks                               13:27 to 14:02          all pass (figures below)
drop-in check, hand-off                  from 13:52              stopped for the fix below
=======================================  ======================  =====================================================

The sign-off's electrical check failed slew at SS in both modes on 22 pins::

    fail slew/func/SS: 22 pins over; worst eco_sram_hold_1119060/Y 0.4597 ns (at most 0.32), eco_sram_hold_919058/Y 0.4553 ns (at most 0.32)

The delay cell HB1xp67, the one the flow's hold repair takes, drove 19.6 fF there (its limit is 23.0 fF).
Every other check of the top passed. The own checks on that layout passed: flat timing func setup +13.3 ps SS,
hold +8.2 ps SS and +2.2 ps FF, shift setup +198.9 ps SS, hold +8.2 ps SS and +2.2 ps FF (the worst FF end now
a scan input of lane 1's output feeder); clock insertion 566.7 / 351.3 ps and skew 53.7 / 40.3 ps (SS / FF);
power idle ratio pass at 445.874 mW full load (2,813,280 pins annotated, 100%); scan 36 of 36 chains, 90,622
flops; SLVT 15.33% / 0%; starting utilization 58.0%; channels 4.336 um; bit slices 8,508 of 8,508; reset 0
unknown outputs; every bad input refused.

Fix at ``05a4dc9``: BUFx2 in place of HB1xp67
---------------------------------------------

BUFx2 has the drive for the SRAM pin at about the same delay. The stage now also fails on a slew or capacitance
fault at any cell it adds. In the same build, ``make top-gds`` redid only the ECO and the final stage (the
stamp of ``top-eco`` changed): 64 BUFx2 cells at 62 SRAM inputs, 2 inputs needing a second round, 0 route
faults, 0 slew or capacitance faults, 0 inputs under the margin after the ECO. The top's whole sign-off and the
own checks then ran again on that layout from 14:23 UTC; the checks started once the sign-off had written the
parasitics they read (at 14:24).

The build folder of this second top was therefore not empty: its tile, tile sign-off and the top up to the
filled route come from the run at ``b29a0a1``, whose inputs at those stages equal those of ``05a4dc9``. It is
not the one clean run at one commit that a release needs.

Results at ``05a4dc9``
----------------------

=======================================  ======================  =====================================================
item                                     UTC                     result
=======================================  ======================  =====================================================
top to GDS, ECO and final stage redone   14:22 to 14:23          pass; 64 BUFx2 at 62 SRAM inputs
top sign-off                             14:23 to 16:10          ``SIGNOFF PASS dfe_top: 29 passed`` (drc 6,401 s)
own checks                               14:26 to 15:13          all pass
drop-in check                            14:50 to 16:10          SS pass; FF FAIL on one port (below)
refusal of wrong views                   16:10                   pass
hand-off                                 16:10 to 16:11          pass, 17 files listed in ``MANIFEST``
=======================================  ======================  =====================================================

Top sign-off figures: cell area 6,169.03 um2 (6,164.37 before the ECO), setup +68.0 ps, hold +2.2 ps, power
413.689 mW with the tiles and SRAMs (estimate, the SRAM's view being typical only), wire 269,838 um.

Own checks: flat timing func setup +13.3 ps SS, hold +8.2 ps SS and +2.2 ps FF, shift setup +198.9 ps SS, hold
+8.2 ps SS and +2.2 ps FF; clock insertion 566.7 / 351.3 ps, skew 53.7 / 40.3 ps (SS / FF); power 445.876 mW
full load and 12.067 mW idle, 2.71% (tile 1.44%, top alone 22.16%), 2,813,278 pins annotated, 100%; scan 36 of
36 chains, 90,622 flops; SLVT 15.33% / 0%; starting utilization 58.0%; channels 4.336 um; bit slices 8,508 of
8,508; reset 0 unknown outputs; every bad input refused.

The drop-in check compared 11,898 port checks at each corner and failed at FF on one::

    FIGURE dropin_view_difference_ps_ff +60.7 (ring_out_reset_done hold)
    FAIL: ring_out_reset_done hold: 810.2 ps in the parent against 749.5 ps in the routed block without derates (+60.7 ps, bound 60.7)

At SS the same port read +93.8 ps, within its bound. At release 1.0 this port read +35.6 ps at FF. The cause
is not analysed yet; the drop-in check of the earlier 1.1 candidate never ended, so it is not known whether the
ECO changed it. Row in ``signoff/pending``.
