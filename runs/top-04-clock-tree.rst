Top clock tree on the placed tile's views
=========================================

The top's clock tree is built by script: an H-tree of placed buffers in the south strip from the ``core_clk``
pin to one leaf under each tile's clock pin, and from each leaf three taps for the top's registers of that lane
(south free registers, the input feeder's clock gate, and over an M7 spur the north free registers), with the
output feeder's clock gate on the spur's end. The tree builder builds only below the taps and behind the clock
gates, and builds the ring clock's tree. After the tree, delay buffers go in front of each tap until its
registers' mean arrival at SS equals the tile's clock pin plus the tile's own insertion. The SRAMs are taken off
the clock before the tree and joined to the net of their controller's nearest register after it.

The first tree had ten buffer stages to the tile pins (a repeater every 60 um and a leaf buffer below the H-tree's
last level), 297 ps at SS against the top's 240 ps. With repeaters every 120 um, BUFx16f in the trunk and the
last H-tree level as the leaf, the tile pins came at 255 ps. The first balance filled each tap's gap in one step
of an assumed 15 ps a buffer; a buffer gave about 20 ps, and some taps overshot by 80 ps. The balance now fills
half of each gap, measures each tap's delay a buffer, and fills the rest to the nearest buffer.

The tile's views were still those of the placed tile, whose timing model has no tree (it gives 14,212 ps as its
insertion, the unbuffered net's), so the tree balanced to the tile's budget of 330 ps. Every path across a tile's
edge then reads about 330 ps wrong, and the flow left those paths out of repair. The scan enable's setup, which
sign-off holds by case analysis, is also left out of repair in the flow.

==============================  =============  ============
figure                          first tree     second tree
==============================  =============  ============
core_clk to tile pins, SS       297 ps         255 ps
top registers, SS               575 to 708 ps  569 to 617 ps
setup before repair             -385 ps        -14.1 ps
hold before repair              -98.4 ps       -88.1 ps
hold buffers after the tree     7,898 (limit)  15,752
==============================  =============  ============

The second tree was routed: global route left 89 gcell edges over the 25% adjusted capacity, by 95 tracks, all
with free tracks and none short of them; the edges lie in the south strip beside the lower SRAMs, where only M6
crosses the macro channels. Repair at global route added 10,955 hold buffers. The router ended with no violation
after five passes.

Nearly all hold buffers stand on the ``rx_`` and ``fec_`` ports. Port budgets count from the register nearest the
mean arrival, so a port's hold check meets its register's late clock against that register's early clock: with
5% derates on about 590 ps of tree that is 60 ps, plus the 8 ps of uncertainty.

Sign-off timing on this layout (func, SS), with the placed tile's views:

- setup -233.8 ps, ``g_lane[0].u_ctrl.thresh_q[0]`` to ``g_lane[0].u_tile/cfg_thresh[0]``, 225 endpoints, all
  tile inputs
- hold -240.7 ps, ``g_lane[1].u_tile/out_data[125]`` to the output feeder, 3,200 endpoints
- output hold -111.7 ps, ``g_lane[1].u_tile/scan_out[3]`` to ``scan_out[11]``, 32 endpoints
- parasitics, electrical and corners passed; clocks, sdc, constrained and exceptions were not reached, because
  the routed tile's views arrived and the run was stopped

All three failures sit on the tile's edge, where the placed view is about 330 ps wrong, so they were left to the
next run on the routed tile's views.
