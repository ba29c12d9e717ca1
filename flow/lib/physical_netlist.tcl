# Netlist with physical cells

# Write every instance with its supply pins, the tap, fill and decap cells included
read_db $::env(DATABASE)
write_verilog -include_pwr_gnd $::env(NETLIST)
