# settings of the ECO on the routed top (flow/dfe_top/eco/sram_hold.tcl and output_drivers.tcl)
# Margin at the SRAM inputs, at the worst corner for hold: the flat extraction read one SRAM input 5.5 ps worse
# than the flow did, so the ECO leaves twice that and a little more.
TOP_ECO_SRAM_HOLD_MARGIN := 12
# setup slack that a padded SRAM input keeps at least, ahead of the slow corner's cost of each cell
TOP_ECO_SETUP_FLOOR := 20
# the cell put in front of an SRAM input, and its least delay at the fast corner into that input, in ps
# The delay cell HB1xp67 drove the SRAM inputs at 0.46 ns of slew at SS against the constraints' 0.32 ns
# (sign-off of the top at b29a0a1, 22 pins); BUFx2 has the drive for the pin and about the same delay.
TOP_ECO_HOLD_CELL := BUFx2_ASAP7_75t_R
TOP_ECO_HOLD_CELL_DELAY := 10
# extraction rounds: each but the last pads, the last only checks
TOP_ECO_ROUNDS := 3
# An output port more than this many tree buffers below its net's root gets repeaters of its own, one every
# spacing in um along the straight line from the root's driver to the port's buffer.
TOP_ECO_PORT_DEPTH := 4
TOP_ECO_PORT_REPEATER := BUFx4_ASAP7_75t_R
TOP_ECO_PORT_SPACING := 100
TOP_ECO_SETTINGS = TOP_ECO_PORT_DEPTH=$(TOP_ECO_PORT_DEPTH) TOP_ECO_PORT_REPEATER=$(TOP_ECO_PORT_REPEATER) \
  TOP_ECO_PORT_SPACING=$(TOP_ECO_PORT_SPACING) TOP_ECO_SRAM_HOLD_MARGIN=$(TOP_ECO_SRAM_HOLD_MARGIN) TOP_ECO_SETUP_FLOOR=$(TOP_ECO_SETUP_FLOOR) \
  TOP_ECO_HOLD_CELL=$(TOP_ECO_HOLD_CELL) TOP_ECO_HOLD_CELL_DELAY=$(TOP_ECO_HOLD_CELL_DELAY) TOP_ECO_ROUNDS=$(TOP_ECO_ROUNDS)
