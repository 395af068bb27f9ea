# Netlist update of the ECO stages with laypnr

# Take on the scan netlist of the changed RTL
set changed [update_netlist $::env(MRB_ECO_SCAN_NETLIST)]
puts "eco: update_netlist changed the pins of $changed nets"
