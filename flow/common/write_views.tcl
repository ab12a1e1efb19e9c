# Hand-off timing views

proc progress {message} {
  puts "views: [clock format [clock seconds] -format %T] $message"
}

# Read one corner only. With several corners loaded, every model takes the slow clock-to-output.
set corner $::env(VIEW_CORNER)
set library_lists {slow SLOW_LIB_FILES typical TC_NLDM_LIB_FILES fast FAST_LIB_FILES}
progress "reading the $corner Liberty"
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach library $::env([dict get $library_lists $corner]) {
  read_liberty $library
}

# Load the routed tile with its extracted parasitics
progress "reading $::env(VIEW_ODB)"
read_db $::env(VIEW_ODB)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)
set_propagated_clock [all_clocks]

# Count no source latency, which the level above adds itself
set_clock_latency -source 0 [all_clocks]

# Write the abstract
set design [[ord::get_db_block] getName]
write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$design.lef

# Write the model
set model $::env(VIEW_DIR)/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner $model
progress "wrote $model"

# Check that the model carries no power, because the level above counts the tile by its own run's power
set file [open $model]
set text [read $file]
close $file
if {[regexp {internal_power|leakage_power\s*\(|cell_leakage_power} $text]} {
  utl::error FLW 940 "$model has power data."
}
progress "checked $model: no power data"
