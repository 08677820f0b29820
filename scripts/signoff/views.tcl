# ----------------------------------------------------------------------------
# views.tcl  Netlist and parasitics of one level's database
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set level    $::env(LEVEL)
set database $::env(VIEWS_DB)
set folder   $::env(VIEWS_DIR)

set ::env(BUILD_DIR)   $project_root/build/$level
set ::env(KIT_LIB_DIR) [env_or KIT_LIB_DIR $project_root/build/kit/lib]
source $project_root/flow/settings.tcl
if {[info commands suppress_message] ne ""} {
  source $kit_dir/liberty_suppressions.tcl
}

read_db $database
# Nets that share an instance's name lose their internal nodes in a
# written SPEF (flow/net_names.tcl); the final stage renames them, and an
# earlier stage's database is renamed here by the same rule
source $project_root/flow/net_names.tcl
separate_net_names [ord::get_db_block]
foreach lib [cell_libs SS] {
  read_liberty $lib
}
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# A routed database is extracted with the kit's rules. Before routing the
# parasitics are estimated from placement, and say so.
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

if {$routed} {
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  write_spef $folder/$level.spef
  set parasitics extracted
} else {
  source $kit_dir/setRC.tcl
  estimate_parasitics -placement -spef_file $folder/$level.spef
  set parasitics estimated
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

write_verilog $folder/$level.v

set channel [open $folder/views.info w]
puts $channel "database   $database"
puts $channel "parasitics $parasitics"
puts $channel "routed     $routed"
close $channel
