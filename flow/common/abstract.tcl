# Abstract views of a hardened level, one corner per session

# Load the corner's libraries and the level's database
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ABSTRACT_DATABASE)
source $::env(LAYER_PARASITICS_FILE)

# Read the level's own constraints. ABSTRACT_VIEWS leaves out the port
# drivers, because the timing model would count the driving cell into
# every arc and the parent supplies its own drivers.
if {$::env(ABSTRACT_STAGE) ni {synth floorplan place}} {
  set ::clock_tree_built 1
}
read_sdc $::env(LEVEL_SDC)

# Take routed parasitics where they exist, else estimate from placement
set spef $::env(RESULTS_DIR)/6_final.spef
if {$::env(ABSTRACT_STAGE) eq "finish" && [file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# Write the views
set corner $::env(CORNERS)
set name $::env(DESIGN_NAME)
write_timing_model -library_name ${name}_$corner $::env(ABSTRACT_OUT)/${name}_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_OUT)/$name.lef
