# gatesyn builds the top with the tile as a hardened block, laypnr runs the stock flow and its hooks
TOP_SYNTHESIS = gatesyn tools/synth_top.tcl
TOP_LAYOUT_EXE = /usr/local/bin/laypnr
