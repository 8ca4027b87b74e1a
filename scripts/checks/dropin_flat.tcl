# the routed block flat at one corner, as the flat timing check reads it, for the drop-in comparison
sta::set_thread_count 4

# With every tile's detailed networks held, the session takes 12 GB. Each network is reduced to the delay
# calculator's own model as it is read, which keeps it near 9 GB.
rename read_spef read_spef_detailed
proc read_spef {args} {
  read_spef_detailed -reduce {*}$args
}

source [file dirname [info script]]/flat_design.tcl
source [file dirname [info script]]/dropin_ports.tcl
write_port_slacks $::env(CHECK_PORTS) $corner

# again without the derates, as the nominal views see the block
unset_timing_derate
write_port_slacks $::env(CHECK_NOMINAL_PORTS) $corner 0
