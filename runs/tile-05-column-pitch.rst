Tile column registers two rows apart, global route overflow from 32 to 2 tracks
===============================================================================

Layout of commit ``2cb018c`` (RTL of ``33bcb19``), built by ``make signoff`` in a clean checkout with an empty
build folder.

Cause
-----

The signed-off tile of record tile-04 ended global route with 32 tracks of overflow on 32 gcell edges (M2 23,
M4 7, M5 1, M6 1), which the detailed router cleared. 29 of the 30 edges in the congestion report were
horizontal, in a cluster at x 30 to 50 um and y 160 to 200 um, over the LLR and branch-distance units. Cell
area by 10 x 20 um bin put that band at 70 to 85%, against 27 to 45% at mid-height on the west half. Hold and
rebuffer cells were only 4 to 6% of those bins. The registers filled them.

The column script sorts each column's datapath registers by stage and gives each the first free row at or above
the one before it. Where the first placement disagreed with the stage order, registers were pushed up one row
at a time and piled up under the outputs: the middle columns (symbols 13, 14, 17, 18, 22, 24, 25, 32 and 34)
filled all 74 rows at y 180 to 200 um and held almost none at y 80 to 140 um, with runs of consecutive full rows
of up to 181 rows. Registers alone took 40 to 47% of the bins at x 20 to 70 um, y 160 to 200 um, already after
the column step and before any repair, and placement filled the rest of each bin with logic to its density. The
congested edges carry the re-estimators' and configuration registers' long east-west nets through that band,
and most lie on M5 strap columns, whose via stacks take horizontal tracks.

Fix
---

A datapath register now stands at least ``TILE_COLUMN_ROW_PITCH`` (2) rows above the one before it in its
column, less where the column lacks the rows. Stage order and columns are kept. Three changes were tried at
global route, each from the figures of the one before:

===  ==========================================  =====================  ===================  ===========
run  change                                      overflow tracks/edges  setup / hold (ps)    utilization
===  ==========================================  =====================  ===================  ===========
0    record tile-04's settings                   32 / 32                +19.6 / +4.4         63.3%
1    pitch of three rows                         22 / 22, vertical at   -6.9 / +9.3          63.7%
                                                 y 124 to 136 um
2    pitch of two rows (kept)                    2 / 2                  +9.4 / +6.4          63.1%
3    least-movement row fit, pitch of one        34 / 34                +9.3 / +9.5          63.0%
4    run 2, south band at 40% register fill      4 / 4, vertical at     +9.6 / +8.3          62.9%
                                                 x 49.6 to 54.6 um
5    clean build, M3 and M4 grid pads on track   6 / 6, vertical at     +13.0 / +8.4         not read
                                                 x 26 to 52 um
===  ==========================================  =====================  ===================  ===========

Run 1 spread the registers evenly and cleared every horizontal edge, but moved them far from their first
placement and added about 9% of wire, which overflowed vertically. Run 3 halved the registers' movement but
pulled them down into the band that the configuration fan-out crosses, and overflowed there. Setup at global
route fell by about 10 ps in run 2, because spacing the registers lengthens the wires between stages of one
column (branch to LLR in symbol 2 went from 41 to 64 um).

Run 4 came after the clean build below, on its synthesized netlist and with its thread counts. The south
band's bins at y 4 to 9 um, under the M4 edge at (37.3, 11.7) um, held 85 to 98% of cells, of which 49 to 59%
were the band's registers, since the band is sized for half of its sites in registers. At 40% the band took
rows 8 to 38 in place of 8 to 32 and that edge cleared, but four vertical edges overflowed by one track each in
the middle of the tile: three consecutive edges at x 49.6 to 50.2 um, y 158 to 160 um, and one on the VDD and
VSS strap pair at x 54.3 to 54.6 um, y 125 um, crossed by nets of the branch and LLR columns and by a clock
trunk net, which the tree routes at double spacing. Not kept. The edges of the clean build and of run 4 lie on
or within two gcells of the M5 strap pairs (x 37.3, 48.6, 54.3 and 60.0 um), whose connections to the M2 rails put a
via stack through M3 and M4 at every rail. The next change to judge there is that connection, against the
tile's IR drop (0.56% against 0.75%).

Run 5 came after the clean run of release 1.0 (commit ``d046185``), in a scratch build from the same commit,
and changed only the M2-to-M5 connection of the grid: its intermediate M3 and M4 pads were put on their
layers' tracks (the grid's on-grid option for M3 and M4). The generated stack's M4 pad is one wire wide
(0.024 um) and sits on the M2 rail, whose 0.27 um spacing falls off the 0.048 um M4 track grid, so such a pad
can take two M4 tracks in place of one. The change raised the global router's M4 resource by 1.0% (571,057 to
576,881) and M3's by 1.0%, and the M4 edge cleared, but the layout, placed anew around the changed grid, ended
global route with 6 tracks on 6 vertical edges (M3 4, M5 2): five of them in the congestion report at x 26 to
52 um, y 125 to 177 um, the band of the branch and LLR columns where run 4 also overflowed, none on a strap
pair. Setup and hold at global route read +13.0 and +8.4 ps (the clean build +9.4 and +6.4 ps). Not kept:
the overflow rose from 2 to 6 tracks, and it now lies in the register band, not at the grid.

Result
------

Global route of the clean build ended with 2 tracks on 2 edges (M4 1, M5 1), each one track over the router's
reserve: one in the configuration strip at the south edge, which held 4 edges before the change, and one at the
foot of the stretched late stages. The detailed router ended with no violation. This remains open against a
global route with no overflow.

=========================================  ==============================  ==============================
figure                                     record tile-04 (``9c98ec6``)    this layout (``2cb018c``)
=========================================  ==============================  ==============================
global route overflow, tracks / edges      32 / 32                         2 / 2
setup WNS at SS (ps)                       +21.7                           +28.0
hold WNS, worst corner (ps)                +14.7 (FF)                      +13.7 (FF)
port registers from their mean, SS (ps)    15.0                            19.3
clock slew at registers, TT (ps)           51.8                            51.8
IR drop VDD / VSS                          0.45% / 0.44%                   0.56% / 0.52%
power, bench workload (mW)                 52.0                            52.4
cells (size check)                         72,314                          72,314
cell area (um2)                            12,092                          12,036
router violations, DRC deck, LVS           0, pass, pass                   0, pass, pass
bit-slice, registers in their column       9,796 of 9,796                  9,796 of 9,796
=========================================  ==============================  ==============================

Correction: the row of port registers gives 19.3 ps for this layout under SS, but that figure is the worst of
the three corners, at FF; at SS the sign-off's clocks check gives 13.7 ps and at TT 14.6 ps (clean run of
``d046185``, whose layout is this one byte for byte). Record tile-04's 15.0 ps was not read again for its corner.

The whole sign-off run (``build/signoff/tile-full``) ended::

    SIGNOFF PASS dfe_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Mutants: 28 of 30 caught, 16 of 20 in control. Line and branch coverage 100%.

Release run
-----------

``signoff run --release`` on the same layouts and build (``build/signoff/tile-release``, commit ``4818d22``),
which compares the figures with the record that the run above wrote, ended::

    SIGNOFF PASS dfe_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
