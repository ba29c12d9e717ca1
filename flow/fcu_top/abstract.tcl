# Block abstract

source [file join [file dirname [info script]] setup.tcl]
read_db $::env(FINAL)/$design.odb
set block [ord::get_db_block]
set supply_layers {M8 M9}

# Give the supply pins the M8 straps beside their M9 ones, and take the M8 and M9 grid out of the
# obstructions. The chip then sees both upper layers as the grid that it joins at the bumps, while M1 to M7
# are blocked whole. The database is not saved.
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set bterm [lindex [$net getBTerms] 0]
  if {$bterm eq ""} {
    error "[$net getName] has no block pin"
  }
  set straps 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        if {[[$via getTopLayer] getName] in $supply_layers} {
          odb::dbSBox_destroy $box
        }
        continue
      }
      set layer [$box getTechLayer]
      if {[$layer getName] ni $supply_layers} {
        continue
      }
      if {[$layer getName] eq "M8"} {
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $pin setPlacementStatus FIRM
        incr straps
      }
      odb::dbSBox_destroy $box
    }
  }
  puts "[$net getName]: $straps M8 straps added to its pin"
}

write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/$design.lef
