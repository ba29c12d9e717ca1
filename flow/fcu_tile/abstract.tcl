# Tile abstract

source [file join [file dirname [info script]] setup.tcl]
open_stage $::env(VIEW_STAGE)

# Block every used layer over the tile, since the top routes over it on M7 alone
write_abstract_lef -bloat_occupied_layers [stage_dir views]/$design.lef
