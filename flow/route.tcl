source [file join [file dirname [info script]] open.tcl]
load_stage 5_cts.odb

source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)

# global route, judged before detailed routing starts
pin_access
set report $::env(REPORTS_DIR)/6_route_congestion.rpt
if {[catch {global_route -verbose -congestion_report_file $report} message]} {
    save_image -width 900 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
        -display_option {{Heat Maps/Routing Congestion} true} $::env(REPORTS_DIR)/6_route_congestion.png
    utl::error FLW 141 "route: global route overflows, see $report: $message"
}
save_image -width 900 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {{Heat Maps/Routing Congestion} true} $::env(REPORTS_DIR)/6_route_congestion.png

# constraints on the built tree, read once the global routes give the clock its parasitics
# the port delays count from the register nearest the mean arrival, which only a timed tree can pick
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
utl::teeFileBegin $::env(REPORTS_DIR)/6_route_global.rpt
foreach scene {slow fast} {
    report_checks -path_delay max -scenes $scene -group_path_count 5 -format end
    report_checks -path_delay min -scenes $scene -group_path_count 5 -format end
}
utl::teeFileEnd

# slew, setup and hold repair on the global routes
# The first pass left 35 slew misses and -22.6 ps of setup after extraction, and the 5 ps hold margin was
# used up between estimated and extracted parasitics, so both margins are wider here. An 89-load net that
# the estimate kept under 288 ps read 328 ps at the fast corner on the extraction, against 320.
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 10 -max_utilization $::env(CORE_UTILIZATION_MAX)
repair_timing -setup -setup_margin 15 -repair_tns 100 -max_utilization $::env(CORE_UTILIZATION_MAX)
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
# The staging write-data pins need about 110 ps of data delay at the fast corner behind a word
# select whose slow path fills the cycle, and hold repair that may not touch setup left them at
# -14 ps. Hold goes first here, and the setup repair after it keeps every hold buffer.
repair_hold 15 -allow_setup_violations
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -setup -setup_margin 10 -skip_buffer_removal -repair_tns 100 -max_utilization $::env(CORE_UTILIZATION_MAX)
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/6_route_congestion_repair.rpt
estimate_parasitics -global_routing
utl::teeFileAppendBegin $::env(REPORTS_DIR)/6_route_global.rpt
foreach scene {slow fast} {
    report_checks -path_delay max -scenes $scene -group_path_count 5 -format end
    report_checks -path_delay min -scenes $scene -group_path_count 5 -format end
}
report_check_types -max_slew -max_capacitance -violators
utl::teeFileEnd
write_db $::env(RESULTS_DIR)/6_global_route.odb

# fill ahead of detailed routing
# the decap cells carry M1 inside their outline, so the router has to see them
filler_placement $::env(FILL_CELLS)
check_placement -verbose -report_file_name $::env(REPORTS_DIR)/6_route_placement.rpt
global_connect

# detailed route
detailed_route \
    -output_drc $::env(REPORTS_DIR)/6_route_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/6_route_maze.log \
    -drc_report_iter_step 5 \
    -verbose 1

# antennas
# the technology LEF holds no antenna rules, so the check finds nothing to repair
check_antennas -report_file $::env(REPORTS_DIR)/6_route_antennas.rpt

if {![design_is_routed]} {
    utl::error FLW 142 "route: nets left unrouted"
}

write_db $::env(RESULTS_DIR)/6_route.odb
