Tile global route capacity and repair after routing
===================================================

The first route left 461 tracks of global route overflow on 454 gcell edges and, by the flow's extraction,
-5.0 ps of setup at SS and +0.9 ps of hold at FF. Three runs followed, each restarted from the global route.

Every overflowing edge still had free tracks below the platform's 25% reservation, and the detailed router had
finished with no violation in its first passes. The reservation was lowered to 15% on every layer. The overflow
then fell to 47 edges at the first global route, but the global router stopped improving after about 26
rounds whatever limit it was given (100 were allowed), and the incremental routes after repair brought it back
to 88. The congestion map showed what was left on the horizontal layers alone (M2 35, M4 21, M6 11 tracks),
in a strip 2 um wide at x = 42.2 to 43.9 um over the LLR registers of the middle columns (y 176 to 190 um),
where the rows are 80 to 90% full and an M5 strap with its M2 to M5 via stacks crosses every row, and beside the
clock pin and its five root gates. The horizontal layers were then given 10%, and the tile is routed globally
once more after the repairs::

    [INFO LPN-0155] Adjustments of layers: M2 10%, M3 15%, M4 10%, M5 15%, M6 10%.
    [INFO GRT-9010] 22 gcell edges exceed the adjusted capacity by 22 tracks; all have free tracks.

The detailed router started from about 10,000 violations with the smaller reservations, against 8,500 before,
and still converged to none within 8 passes (27 s).

The global route's estimates read both setup and hold a few picoseconds better than extraction. A repair after
detailed routing now extracts the routed tile, reads the parasitics into both corners, repairs setup with no
margin and hold with 10 ps, legalizes, takes the wires off every net whose pins changed or whose cells moved
(1,044 nets, 1,690 cells, 1,035 of them hold buffers), routes those globally and then in detail again::

    routed repair: 1690 cells new, moved or resized, 1044 nets to route again
    [INFO DRT-0199]   Number of violations = 0.

==============================================  ==========  ==========  ==========  ==========
figure                                          run 1       run 2       run 3       run 4
==============================================  ==========  ==========  ==========  ==========
reservation, horizontal / vertical layers       25 / 25%    15 / 15%    15 / 15%    10 / 15%
whole global route after the repairs            no          no          yes         yes
overflow at the last global route (tracks)      420         88          68          22
router violations, first pass / last            8,536 / 0   10,301 / 0  9,977 / 0   10,344 / 0
WNS at SS, global route (ps)                    -4.2        -3.1        -9.7        -8.1
WNS at SS, routed, flow's extraction (ps)       -5.0        +0.6        +4.0        +0.3
hold WNS, routed, flow's extraction (ps)        +0.9        +12.3       +10.7       +10.8
design area (um2)                               12,071      12,105      12,104      12,160
==============================================  ==========  ==========  ==========  ==========

The worst paths moved with the stage. After the tree they are the S5 decide chain
(``u_decide.g_symbol[21].resolved_q`` to ``g_symbol[22].alternate_q``, +2.1 ps) and the S7 weight multiply
(``u_branch.g_symbol[31].weight_q`` to ``u_llr.g_symbol[31].llr_q``, +3.5 ps). At the global route they are the
S9 re-estimator (``g_reestimator[3]`` from ``y_alternate_q`` to ``change_second_q``, -8.1 ps) and the south band's
copies into the columns (copy 6's shifts to the S7 LLRs, -4.3 ps, and copy 4's bounds to the S5 alternates,
-2.2 ps). Once routed, copy 5's targets to the S6 branch distances are left (+0.3 ps). The overflow is not
zero. Its cause is local: fewer LLR registers and LLR wires a row at the middle of the width, or a gather that
does not pull every column's LLR to the middle, would remove it.
