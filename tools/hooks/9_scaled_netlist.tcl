# the changed netlist, with the start's scan chains, takes over the signals of registers, blocks and
# ports; what still serves stays, and new cells get a place near their pins
set changed_nets [update_netlist $::env(ECO_NETLIST)]
puts "nets with other pins: $changed_nets"
