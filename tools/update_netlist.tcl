# Netlist update of the functional ECO

# Take on the spliced netlist
# The router's own command keeps every cell that still serves and places new cells near their pins.
set changed_nets [update_netlist $::env(TARGET_NETLIST)]
puts "ECO: the new netlist gave $changed_nets nets other pins"
