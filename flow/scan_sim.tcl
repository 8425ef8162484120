# Netlist for the scan shift simulation

# Write the placed level without supplies, as the cell models have none
read_db $::env(DB)
write_verilog $::env(NETLIST)
