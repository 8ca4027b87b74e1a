# gatesyn builds the top with the tile as a hardened block, laypnr runs the stock flow and its hooks
TOP_SYNTHESIS = gatesyn tools/synth_top.tcl
TOP_LAYOUT_EXE = /usr/local/bin/laypnr

# top hold repair, in the router's own options
# Without it the router's hold repair also pads ends that already meet the margin: on global routes of the
# release 1.1 top it found 459 ends under the margin and inserted 5,205 hold buffers.
TOP_HOLD_REPAIR_OPTIONS := -hold_missed_only
