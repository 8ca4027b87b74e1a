Routed top on the routed tile's views
=====================================

The routed tile's views carry its tree: its registers sit 208.9 to 248.3 ps behind its clock pin at SS, so the
top's registers are balanced to the midpoint, 228.6 ps behind each tile pin, and every path across a tile's edge
is repaired again. With that target the clock gates were the late branches: the output feeder's gate behind the
spur reached 530 to 581 ps against targets near 478 ps, and two input feeder gates 537 and 524 ps. The spur now
starts one level up the H-tree, every tap hangs straight on its leaf, and the feeder gates are sized from ICGx1 to
ICGx4, which brought every top register to 466 to 500 ps at SS. Hold repair on the ports may use the delay cells
HB1xp67 to HB4xp67, which halved the hold buffers.

==================================  =============  ==========
figure                              before         after
==================================  =============  ==========
latest clock gate branch, SS        581 ps         496 ps
top registers, SS                   465 to 581 ps  466 to 500 ps
hold buffers, tree and route        22,207         12,483
timing repair buffers, final        29,749         20,028
==================================  =============  ==========

Global route left 145 gcell edges over the 25% adjusted capacity, by 189 tracks, all with free tracks and none
short of them. The tightest spot is at the south-west corner of tile 7 (733 to 735 um, 14 um), beside the macro
channel, where only M6 crosses the lower SRAM. The router ended with no violation after five passes. The flow's
drop analysis read 1.29% on VDD and 1.33% on VSS with its own sources.

Sign-off timing (slack, electrical, clocks, sdc, constrained, exceptions, corners, parasitics) passed every item:

- setup +31.6 ps (func, SS), hold +8.1 ps (FF), 51,318 endpoints timed
- core_clk mean arrival 424 ps at SS, 263 ps at FF; ring_clk latency 552 ps at SS
- clock skew over the top's registers 75 ps, port registers within 34.7 ps of the mean at SS (limit 45.2)
- clock pin slew 59.3 ps at TT against 60 ps, on a histogram register of lane 6

Not run: the whole sign-off (function, logic, layout, power, drop, LVS and DRC). The skew between the feeder flops
and the tile flops they talk to was not measured flat; the top's figures exclude the tile's registers.
