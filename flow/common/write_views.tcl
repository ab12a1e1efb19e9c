# Hand-off timing views

proc progress {message} {
  puts "views: [clock format [clock seconds] -format %T] $message"
}

# Check the inputs
set corner $::env(VIEW_CORNER)
set library_lists {slow SLOW_LIB_FILES typical TC_NLDM_LIB_FILES fast FAST_LIB_FILES}
if {[info exists ::env(VIEW_LIBS)]} {
  set libraries $::env(VIEW_LIBS)
} else {
  set libraries $::env([dict get $library_lists $corner])
}
foreach file [concat $libraries $::env(VIEW_ODB) $::env(VIEW_SDC) $::env(VIEW_SPEF)] {
  if {![file isfile $file] || [file size $file] == 0} {
    utl::error FLW 946 "Missing or empty input $file."
  }
}

# Read one corner only. With several corners loaded, every model takes the slow clock-to-output.
progress "reading the $corner Liberty"
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach library $libraries {
  read_liberty $library
}

# Load the routed level with its extracted parasitics
progress "reading $::env(VIEW_ODB)"
read_db $::env(VIEW_ODB)
set ::clock_tree_built 1
foreach sdc $::env(VIEW_SDC) {
  read_sdc $sdc
}
read_spef $::env(VIEW_SPEF)
set_propagated_clock [all_clocks]

# Count no source latency, which the level above adds itself
set_clock_latency -source 0 [all_clocks]

# Write the abstract
set design [[ord::get_db_block] getName]
set abstract $::env(VIEW_DIR)/$design.lef
write_abstract_lef -bloat_occupied_layers $abstract

# Write the model
set model $::env(VIEW_DIR)/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner $model
progress "wrote $model"

# Check that both views hold something
set file [open $model]
set text [read $file]
close $file
if {![regexp {timing\s*\(\s*\)} $text]} {
  utl::error FLW 947 "$model has no timing arc."
}
set file [open $abstract]
set lef [read $file]
close $file
if {![regexp "MACRO $design\\s" $lef] || ![regexp {\sPIN\s} $lef]} {
  utl::error FLW 948 "$abstract has no macro $design with pins."
}

# Check that the model carries no power, because the level above counts the tile by its own run's power
if {[regexp {internal_power|leakage_power\s*\(|cell_leakage_power} $text]} {
  utl::error FLW 940 "$model has power data."
}
progress "checked $model: no power data"
