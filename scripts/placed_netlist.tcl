# Netlist of an unrouted top

set platform $::env(FLOW_HOME)/platforms/asap7

# Read the kit's and the tile's abstracts, then the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $::env(TILE_LEF)
read_def $::env(DEF)

# Write the netlist without taps and fill
set physical {}
foreach flavor {L SL} {
  lappend physical TAPCELL_ASAP7_75t_$flavor FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
write_verilog -remove_cells $physical $::env(OUT)
puts "placed_netlist: wrote $::env(OUT) from $::env(DEF)"
