Tile of release 1.1: cell area and power at equal function
==========================================================

The split of release 1.0.1 (record block-03) put the tile's cell area at 12,035.9 um2 and its sign-off power at
52.372 mW, with registers at 46% of the power and 35% of the area. The goals of release 1.1 are 10,832 um2 and
47.1 mW at the same function, the same locked limits and the same starting utilization of 58%. Each layout
below was built from its own synthesis through the whole flow to GDS, and its cell area counted on the final
netlist with the cells' LEF sizes, as the sign-off's ``cell_area_um2`` counts it.

RTL
---

Two changes answer the two largest items of the split that the function allows to go.

- S6 and S7 registered all four branch distances of every symbol (2,576 registers), of which the gather reads
  only the distance at the level and the one at the alternate, and only for symbols 1 to 46. They now carry
  those two (1,288 registers fewer).
- The 792 configuration-copy registers were held by multiplexers on the root-gated clock, which runs in every
  cycle of traffic, and took 1.03 mW of clock power for values that change only at a load. Each load index now
  has a clock gate at the tile's root that opens in exactly the cycles in which its copies load.

Synthesis of the new RTL gave 70,918 cells and 10,153 registers (72,699 and 11,441 at release 1.0.1). On the
layout of the release flow (layout A) the cell area fell to 11,349.4 um2, and the sign-off power check of that
layout, run alone (``--only power``, 34 minutes), read 45.325 mW, which meets the power goal by itself.

Flow
----

Layouts B to G each add one change to the one before it, except D and E, which were tried and not kept.

======  ===============================================================  =========  ==========  ============  ======
layout  change                                                           cell area  hold cells  flow final    SLVT
                                                                         (um2)                  setup / hold
                                                                                                (ps, SS)
======  ===============================================================  =========  ==========  ============  ======
1.0.1   release 1.0.1                                                    12,035.9   6,484       +14.4 / n/a   17.15%
A       RTL of release 1.1, release flow                                 11,349.4   5,680       +18.5 / 14.7  n/a
B       synthesis at high effort                                         11,089.8   n/a         +4.7 / 15.4   n/a
C       hold repair at 6 ps without padding (record tile-06)             10,978.0   2,952       +3.5 / 6.2    16.87%
D       C, and global placement keeps none of its buffering              11,019.4   3,449       +2.8 / 6.2    17.30%
E       D, and the repair on global routes unpadded                      10,957.8   2,668       +2.9 / 6.1    17.47%
F       C, the repair on global routes unpadded, scan neighbours by      10,856.9   2,297       +3.8 / 4.8    17.19%
        root gate
G       F, synthesis at the highest effort                               10,773.9   1,928       +8.7 / 6.3    15.33%
======  ===============================================================  =========  ==========  ============  ======

Synthesis at high effort maps the tile in 9,331.2 um2 against 9,665.2 at the default effort, for the same clock
by its own estimate. The highest effort gives 9,309.2 um2 in about four minutes, and its netlist needs less
repair: layout G has 4.9 ps more setup slack than F and 83 um2 less cell area.

Timing-driven global placement keeps the buffering of its repair passes, 429 um2 on layout C. With none kept
(D), the later repairs sized cells up instead, and the area rose by 41 um2 and the SLVT share by 0.4 points, so
that setting was dropped.

The flow's repair on global routes pads ends that already meet the margin, as the repairs after the tree and on
the routed tile did before record tile-06. It now runs in the hook with the same options. The scan chains,
stitched by location, had about one neighbour pair in ten under different root clock gates. Those pairs share
no clock path after the gates, so each scan-in hold check takes the 5% derates on both whole clock paths. A strip
of a chain now runs through each root gate's flops in turn. Together the two took 655 hold cells off layout C.

Global route
------------

Layout G's global route ends with 4 tracks of overflow, at most 2 on one horizontal edge, which the detailed
router clears with no violation. Release 1.0.1 had 2. The outline is 92 um by 194.13 um at 58.0% starting
utilization (211.41 um at release 1.0.1). The overflow stays listed in ``signoff/pending`` with the new figure.

Not run here
------------

The power check was run on layout A only. Of the other layouts only F had sign-off checks, slack and
electrical, which passed with setup +17.3 ps at SS and hold +9.6 ps at SS and +4.9 ps at FF. Layout G was rebuilt in the clean run of the release
(record block-05), which holds its sign-off figures.
