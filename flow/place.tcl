source [file join [file dirname [info script]] open.tcl]
load_stage 3_pdn.odb

source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)

# synthesis buffers go, port buffers come
remove_buffers
buffer_ports

# one tie cell per load, placed beside it
foreach tie [list $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
    lassign $tie cell port
    set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
    repair_tie_fanout -separation $::env(TIE_SEPARATION) $library/$cell/$port
}

# pins near their logic
global_placement -skip_io -density $::env(PLACE_DENSITY)
source [file join [file dirname [info script]] pins.tcl]

# The chip has integrated releases 1.0 and 1.1 with the pins that the pin placer gave release 1.0's logic, and
# for release 1.1's logic it picks other places in the same spans, so every pin goes back to its released place.
source [file join [file dirname [info script]] released_pins.tcl]

# global placement
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# spare cells on their lattice, before repair fills the gaps
source [file join [file dirname [info script]] spares.tcl]

# repair
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_utilization $::env(CORE_UTILIZATION_MAX)

# detailed placement
detailed_placement
optimize_mirroring
set report $::env(REPORTS_DIR)/4_place_placement.rpt
check_placement -verbose -report_file_name $report

# new cells onto the supplies
global_connect
foreach net {VDD VSS} {
    set report $::env(REPORTS_DIR)/4_place_$net.rpt
    file delete -force $report
    check_power_grid -net $net -error_file $report
}

# constraints cover every endpoint
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/4_place_unconstrained.rpt
check_setup -unconstrained_endpoints -verbose > $report
if {[file size $report] > 0} {
    utl::error FLW 121 "place: unconstrained endpoints, see $report"
}

write_db $::env(RESULTS_DIR)/4_place.odb
