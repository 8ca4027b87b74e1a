Top placement
=============

The top places the eight tiles in one row and the SRAM pairs in the macro channels by query. With the tile
views of the placed tile the die is 840 um wide and its height follows the tile's abstract (250.29 um with the
228 um tile of the first synthesis; 230 um with the 208.7 um tile). The macro channels are 16.000 um, the
plain channels 4.336 um (limit 10 um), the south strip 14.04 um and the north strip 8.10 um.

The SRAM stacks first stood at the bottom of the tile row, and placement pulled histogram registers into the
north strip. With the stacks moved down to the die's south edge the controllers sit beside their memories. A
script holds registers in their strip after global placement (131 moved) while the logic is placed again.

==========================  =============  ============
figure                      before repair  after repair
==========================  =============  ============
WNS at SS                   -227 ps        +47.8 ps
TNS at SS                   -2,154 ps      0
standard cells              26,211         33,843 (5,943 port buffers)
==========================  =============  ============

The worst paths before repair were the histogram controller's 32-bit saturating increment behind the slot-1
capture mux (about 800 ps of logic, -176 ps in lane 1) and the single core reset register at the centre
fanning out to every lane over 250 um (-78 ps at an output feeder's clock gate). Repair fixed both; the RTL
fix of the increment is still to be made. The floorplan check was seen to fail with tile 2 moved 6 um east, the
lane 3 SRAM mirrored and one ``rx_`` pin on the north edge (15 failures, exit 1).

Not checked yet: clock tree, hold, routing and the M7 use over the tiles.
