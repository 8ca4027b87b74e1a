SRAM stacks moved out of the south strip, top global route without overflow
===========================================================================

Layout of commit ``2cb018c`` (RTL of ``33bcb19``) on the tile of record tile-05, built by ``make signoff`` in a
clean checkout with an empty build folder.

Cause
-----

The layout of record top-07 ended global route with 233 tracks of overflow on 182 gcell edges, which the
detailed router cleared. The congestion report placed 128 of its 154 entries as horizontal, at x 720 to 735 um
and 510 to 530 um, from y 0 to 15 um: the south strip at the mouths of the macro channels between lanes 4 and 5
and between lanes 6 and 7. Each macro channel held its two SRAMs stacked from the die's south edge, so the lower
SRAM stood across the whole 14 um strip and blocked M1 to M4 there, and a net between the two sides of the
channel had only M6 to cross it. The nets in the report were controller nets of lane 6 on both sides of its
SRAM. Cell positions by unit showed why lanes 4 and 6 and not lanes 0 and 2:

==========  ====================================  ==================
lane        histogram controller, x (um)          its SRAM, x (um)
==========  ====================================  ==================
0           29.6 to 56.8                          111 to 119
2           260.1 to 288.7                        315 to 323
4           495.3 to 534.6                        519 to 527
6           734.9 to 757.1                        723 to 731
==========  ====================================  ==================

Placement had put lane 6's controller east of its SRAM, whose pins face west, and split lane 4's across its
SRAM. Every odd lane's SRAM nets also cross the lower SRAM of its channel on their way from the escape gap to
the controller east of it.

Fix
---

The stacks now start at the tile row's south edge, beside the tiles, and the channel keep-outs start there too,
so the south strip runs whole under every channel. The SRAMs keep their orientation, their column and their
escape gap, and the floorplan check now fails an SRAM that reaches into the strip. No SRAM has a row beside its
clock pin any more, so each SRAM's clock buffer stands in the strip and drives up to 85 um of wire.

On the tile views of record top-07, the changed floorplan gave at global route (slow corner):

=================================  ======================  ======================
figure                             record top-07           SRAMs out of the strip
=================================  ======================  ======================
overflow, tracks / edges           233 / 182               0 / 0
setup WNS (ps)                     +38.4                   +43.2
hold WNS (ps)                      +8.0                    +9.2
hold buffers after the tree        8,560                   7,836
detailed router violations         0                       0
=================================  ======================  ======================

Result
------

The clean build, on the tile of record tile-05, again ended global route with no overflow on any layer, and the
detailed router with no violation.

=========================================  ==============================  ==============================
figure                                     record top-07 (``a93f538``)     this layout (``2cb018c``)
=========================================  ==============================  ==============================
global route overflow, tracks / edges      233 / 182                       0 / 0
setup WNS at SS (ps)                       +44.6                           +68.9
hold WNS, worst corner (ps)                +6.9 (FF)                       +7.0 (FF)
port registers from their mean, SS (ps)    19.0                            18.2
clock slew at registers, TT (ps)           29.1                            25.5
IR drop VDD / VSS (estimate: SRAM model)   1.74% / 1.39%                   1.75% / 1.40%
power, bench workload (mW, estimate)       474.4                           476.7
cells (size check)                         26,193                          26,214
cell area (um2)                            6,486.7                         6,350.1
router violations, DRC deck, LVS           0, pass, pass                   0, pass, pass
=========================================  ==============================  ==============================

The whole sign-off run (``build/signoff/top-full``) ended::

    SIGNOFF PASS dfe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Mutants: 28 of 30 caught, 16 of 20 in control. Line coverage 99.7%, branch coverage 99.6%.

Own checks on these layouts
---------------------------

Run by ``make signoff`` at ``2cb018c``, unless marked (2), which ran on the same build at ``4818d22`` after the
power check had been rewritten, the drop-in at ``64f64a0``:

=========================================  ==============================  ==============================
check                                      record top-07 (``a93f538``)     this build
=========================================  ==============================  ==============================
flat insertion / skew at SS (ps)           541.8 / 70.5                    516.2 / 45.2
flat insertion / skew at FF (ps)           347.8 / 64.2                    330.6 / 45.8
flat func setup SS / hold FF (ps)          +21.7 / +6.5                    +31.3 / +6.6
flat shift setup SS / hold FF (ps)         +188.0 / +6.5                   +161.0 / +6.6
scan chains flushed                        36 of 36                        36 of 36, 100,926 flops
idle against full load (2)                 not measured                    1.93% (block 521.1 / 10.1 mW)
drop-in, largest view difference (2)       20.3 ps SS, 11.6 ps FF          22.3 ps SS, 10.1 ps FF
=========================================  ==============================  ==============================

The shift-mode hold at FF of record top-07 was read after that record, in the router's timer; sta had not
finished it in 50 minutes. The power check of ``2cb018c`` was the one that could not measure, and was stopped;
the bad inputs, the SLVT share, the floorplan figures, the bit slices and the four-state reset passed at both
commits.

Release run
-----------

``signoff run --release`` on the same layouts and build (``build/signoff/top-release``, commit ``64f64a0``),
which compares the figures with the record that the run above wrote, ended::

    SIGNOFF PASS dfe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
