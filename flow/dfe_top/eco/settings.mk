# settings of the ECO on the routed top (flow/dfe_top/eco/sram_hold.tcl)
# Margin at the SRAM inputs, at the worst corner for hold: the flat extraction read one SRAM input 5.5 ps worse
# than the flow did, so the ECO leaves twice that and a little more.
TOP_ECO_SRAM_HOLD_MARGIN := 12
# setup slack that a padded SRAM input keeps at least, ahead of the slow corner's cost of each cell
TOP_ECO_SETUP_FLOOR := 20
# the delay cell that the flow's hold repair also takes, and its delay at the fast corner into one input, in ps
TOP_ECO_HOLD_CELL := HB1xp67_ASAP7_75t_R
TOP_ECO_HOLD_CELL_DELAY := 12
# extraction rounds: each but the last pads, the last only checks
TOP_ECO_ROUNDS := 3
TOP_ECO_SETTINGS = TOP_ECO_SRAM_HOLD_MARGIN=$(TOP_ECO_SRAM_HOLD_MARGIN) TOP_ECO_SETUP_FLOOR=$(TOP_ECO_SETUP_FLOOR) \
  TOP_ECO_HOLD_CELL=$(TOP_ECO_HOLD_CELL) TOP_ECO_HOLD_CELL_DELAY=$(TOP_ECO_HOLD_CELL_DELAY) TOP_ECO_ROUNDS=$(TOP_ECO_ROUNDS)
