Tile clock tree and first route
===============================

The placed tile (81,269 cells, WNS -17.9 ps at SS) was taken through the clock tree, global and detailed
routing, filler placement and the GDS merge in one pass of about five minutes. The five root clock gates were
moved into the rows above the ``core_clk`` pin (43.5 to 47.4 um, 3.0 um above the south edge) and held there.
The tree was built of LVT buffers from BUFx12f down to BUFx4f, with clock wires estimated on M5, a skew limit
of 40 ps and a slew aim of 75 ps at SS. Timing was then repaired at SS and FF against port budgets that count
from the built tree, with 10 ps of hold margin.

The tree has 272 buffers on 11,203 register clock pins, eight levels at most, and the builder reported a
latency of 263.4 to 276.1 ps at SS::

    [INFO CTS-0901]  Latency 263.4 - 276.1 ps, skew 12.7 ps, largest slew at a register 74.9 ps, wire 10945 um

Repair after the tree met setup (+6.1 ps) and hold (+10.0 ps, 2,966 hold buffers). Global routing ended with
461 tracks of overflow on 454 gcell edges, nearly all above the re-estimator band at the middle of the width
(x 30 to 60 um, y 140 to 195 um) and beside the clock pin, spread over every layer, with no edge short of its
raw tracks. Detailed routing still finished with no violation in 13 s.

The stock final report, which reads one SPEF for both corners, gave -5.0 ps of setup at SS and +0.9 ps of hold
at FF. Sign-off's timing group, which extracts each corner itself, passed every item::

    figures: period_ns=0.9035 setup_slack_ns=0.005498 hold_slack_ns=0.005171 timed_endpoints=56840

=====================================  ==========  ==============  =========  ===================
figure                                 after tree  global route    routed     sign-off (routed)
=====================================  ==========  ==============  =========  ===================
WNS at SS (ps)                         +6.1        -4.2            -5.0       +5.5
TNS at SS (ps)                         0           -5.6            -27.5      0
hold WNS, worst corner (ps)            +10.0       +9.9            +0.9       +5.2
global route overflow (tracks)                     461
router violations                                                  0
design area (um2), utilization                                     12,071, 64%
clock latency, mean at SS (ps)                                                 259
clock skew (ps)                                                                23.1
clock slew at TT (ps)                                                          56.8 (limit 60)
=====================================  ==========  ==============  =========  ===================

The worst setup paths all start at configuration copy 5 in the south band (``u_config.target5_q``) and end at
the S6 branch distances (``u_branch.g_symbol[n].lsb_raw_q``), about 180 ps of buffered wire up the tile and
600 ps of distance and minimum logic. Copy 4's bounds into the S5 alternates (``u_decide.g_symbol[n].alternate_q``)
follow within 2 ps. The configuration copies and the branch registers sit behind different root gates, so the
5% derates act on the whole 250 ps of tree on both sides, with no common path to take back.

The overflow and the hold margin left after routing (5.2 ps, where the flat timing of the top reads 4 to 6 ps
worse) decided the next run. The clock slew is within 3.2 ps of its limit. Not run here: the layout, deck,
function and logic groups of sign-off.
