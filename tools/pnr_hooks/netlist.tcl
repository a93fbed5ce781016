# Netlist update for a reused floorplan

# update_netlist keeps the cells that still serve, here the macros and taps of the start, and replaces the
# rest by the new netlist's.
set changed_nets [update_netlist $::env(DESIGN_NETLIST)]
puts "Netlist taken on: $changed_nets nets with other pins"
set ::netlist_taken 1
