# Netlist of a placed DEF

set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [split [string trim $::env(BLOCK_LEFS)]] {
  read_lef $lef
}

read_def $::env(DEF)
write_verilog $::env(NETLIST)
puts "def_netlist: $::env(NETLIST) from $::env(DEF)"
