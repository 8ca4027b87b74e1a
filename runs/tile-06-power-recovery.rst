Tile hold repair at 6 ps without padding, power recovery
========================================================

Layouts of the release 1.0.1 RTL and netlist, rebuilt in one build folder from the same placement. The rebuild
of the release flow gave a final DEF identical to release 1.0.1's byte for byte (12,035.9 um2, 6,484 hold
cells), so every difference below comes from the settings after placement.

Cause
-----

Hold cells took 470.0 um2 of the tile's 12,035.9 um2. They were added in three repairs: 3,367 after the tree
(10 ps margin), 1,052 on global routes (10 ps) and 2,065 on the routed tile (15 ps). Before the routed repair
every end already met hold (worst +0.3 ps at FF), so those 2,065 cells were margin alone.

The margins rested on the top's flat timing reading hold inside a tile 4 to 6 ps worse than the tile alone. On
the release 1.0.1 views this is not so. Timed at FF with the same timer, 119,800 of the 119,811 tile endpoints
within 40 ps of hold read the same flat as alone, to 0.01 ps. The other 11 are three scan inputs of sample
registers, fed from the top, and one end in each lane, ``u_branch.g_symbol[47].g_last.differs_q[0]``, whose
full adder's arc from the same launching register reads 19.4 ps alone and 3.3 ps flat (not explained). The worst
of them keeps +10.5 ps flat, and the block's worst hold, +6.6 ps, is at an SRAM address pin of the top::

    flat   g_lane[4].u_tile/u_branch.g_symbol[47].g_last.differs_q[0]/D   10.5 (MET)
    alone  u_branch.g_symbol[47].g_last.differs_q[0]/D                   24.7 (MET)
    flat   g_lane[4].u_tile/u_config.target1_q[14]/SI                    13.7 (MET), clock reconvergence -34.6
    alone  u_config.target1_q[14]/SI                                     13.7 (MET), clock reconvergence -17.7

What the margin must cover is the gap between the flow's extraction and sign-off's. On the final layout of
release 1.0.1 sign-off read the endpoints near the margin (flow slack under 20 ps) at most 2.3 ps worse than
the flow, and record tile-03 saw one scan path 5.4 ps worse. Both repairs now keep 6 ps.

The router's hold repair also pads ends that already meet its margin. With 6 ps on the routed tile it found 5
ends under the margin and still inserted 809 hold cells, and on a trial after the tree it inserted 3,219 where
2,766 mend every miss. The repairs after the tree and on the routed tile now keep nothing in hand at ends that
meet the margin (the router's option is in tools/tools.mk). The stock repair on global routes still pads.

What the remaining hold cells serve, on layout 2:

==============================================================  ==========  =====================================
ends                                                            hold cells  cause
==============================================================  ==========  =====================================
input sample registers (``g_symbol[n].sample_q``, D)            951         port budget: ``in_data`` has a hold
                                                                            delay of 0 from the clock's mean
                                                                            arrival, and these registers are
                                                                            clocked later than the mean
re-estimation bytes (``s8_byte_q``, D)                          713         register to register under
                                                                            different root clock gates
decide samples (``u_decide.g_symbol[n].sample_q``, D)           336         pass-through stage
scan inputs (SI), chain neighbours under different root gates   1,306       no common clock path after the
                                                                            port, so the 5% derates act on both
                                                                            whole paths (about 150 ps at FF)
scan inputs (SI), neighbours under the same root gate           145
other                                                           489
==============================================================  ==========  =====================================

The chains are stitched by location, and their SI nets are short (mean 1.9 um between neighbours), but 1,026
of the 10,625 neighbour pairs cross from one root clock gate to another. After the tree and before any hold
repair the tile had 344 SI ends under 0 ps, 632 under 6 ps and 1,844 under 15 ps (worse of SS and FF). The
sample registers' 336 ends read -21.7 ps at FF and -39.6 ps at SS (medians).

Power recovery
--------------

A step of the flow gave spare slack back for power after the repairs on global routes
(``repair_timing -recover_power 100 -setup_margin 0`` in the global route hook, then legalization). It resized
no cell: the setup repair on global routes already sizes every cell for slack and area, and on this layout it
resized 13,355 cells (1,064 down, 9,695 to another threshold). The flow's own power recovery step of that
stage stopped at ``report_power`` with two corners (STA-0103). Neither is kept.

The rebuffer cells (7,454 on layout 2, 5,374 of them inverters, 508 um2) are added at timing-driven global
placement, which keeps its buffering (+476 um2 over the placement, +436 um2 at its first timing pass). They
drive the decide outputs (``u_decide.g_symbol[n].y_q``, 743 cells on release 1.0.1), the branch targets
(``u_branch.target_q``, 669), the configuration copies and the branch distances, which fan out across the
columns from registers with an inverted output only. Whether placement without kept buffering closes setup was
not tried.

Results
-------

=========================================  ================  ===============  ================
figure                                     release 1.0.1     layout 1         layout 2
                                           (rebuilt)         (6 ps margins)   (no padding)
=========================================  ================  ===============  ================
standard-cell area (um2)                   12,035.9          11,915.4         11,881.8
hold cells, area (um2)                     6,484, 470.0      4,992, 373.6     3,940, 319.4
hold cells: tree, global route, routed     3,367, 1,052,     3,224, 959, 809  2,749, 1,185, 6
                                           2,065
rebuffer cells                             7,419             7,333            7,454
flow final setup SS / hold (ps)            +14.4 / +15.4     +8.8 / +11.4     +22.7 / +4.6
sign-off setup SS (ps)                     +28.0             +25.4            +30.3
sign-off hold SS / FF (ps)                 +23.8 / +13.7     +25.5 / +10.8    +6.0 / +2.7
sign-off power, bench workload (mW)        52.37             not run          not run
=========================================  ================  ===============  ================

Layout 1 is commit ``62359d1``, layout 2 adds ``9d3e1b0`` and the flow commit that uses it. Sign-off ran with
``--only slack,clocks,electrical`` on layout 1 (``build/signoff/flow-1``): slack 30 of 30 and electrical 13 of
13 passed, and the clocks group was stopped before it ended. On layout 2 (``build/signoff/flow-2``, with
``--only slack,clocks,electrical,power``) slack passed 30 of 30 and electrical 13 of 13, the clocks group was
stopped after 44 minutes before it ended, and power stopped as below. The worst hold at both corners is a
configuration input, with its hold delay of 0 from the clock's mean arrival::

    hold func FF   cfg_target[14] to u_config.target0_q[14]/D   +2.7 ps (flow's final report +5.4)
    hold func SS   cfg_target[2] to u_config.target0_q[2]/D     +6.0 ps
    setup func SS  to u_branch.g_symbol[24].low_q/D             +30.3 ps

Sign-off read that end 2.7 ps worse than the flow's final report. The routed repair had left every end at
+6.3 ps or more, so sign-off reads at most 3.6 ps below it, inside the 5.4 ps that the margin covers.

Layout 2's tile was also timed at FF inside the release 1.0.1 top, with the top's netlist and parasitics and the
tile's from its sign-off run, in the router's timer. Alone, its worst end is the configuration input of the
sign-off's worst path (+2.4 ps), which the top's register drives flat at +39.5 ps. Flat, the worst tile end is
``u_branch.g_symbol[11].distance_q[19]`` (SI) at +6.4 ps, the same as alone. Of 121,645 tile ends within 40 ps
of hold, only the same 11 read worse flat, by up to 14.3 ps, the worst of them at +8.8 ps.
This is an estimate, since the top was not rebuilt and the project's flat check was not run.

Layout 2's global route ended with no overflow (release 1.0.1: 2 tracks on 2 edges), and the routed tile had
no fault before fill. One layout does not show that this holds.

Not checked
-----------

The top and the block's flat timing check were not run on these layouts, nor the tile's whole sign-off. The
11 ends above read 14 ps worse flat than alone, so the flat check must be run on the new tile. Scan stitching
that keeps neighbours under one root clock gate, and input registers clocked nearer the mean, would take most
of the remaining hold cells and were not tried. Nor was a repair on global routes without padding, which still
adds 1,185 hold cells for 260 ends under the margin. The power check on layout 2 built its simulation (28 minutes)
and then stopped, since the bench vectors (``make vectors``) had not been written in this build folder, so the
tile's power against 52.37 mW is not measured.
