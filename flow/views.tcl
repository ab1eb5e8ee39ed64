# The port drivers stay out of the views: write_timing_model would count the clock port's driving cell
# into every arc, and the chip's own drivers stand at its top level.
rename set_driving_cell ""
proc set_driving_cell {args} {}

# one corner a session, since with several loaded the fast view took the slow clock-to-output
source [file join [file dirname [info script]] open.tcl]
set corner $::env(VIEW_CORNER)
load_stage 6_final.odb $corner
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

set views $::env(RESULTS_DIR)/views
file mkdir $views

# write_timing_model includes the source latency in the model
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name isu_$corner $views/isu_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/isu.lef
}
