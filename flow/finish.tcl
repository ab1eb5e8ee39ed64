source [file join [file dirname [info script]] open.tcl]
load_stage 6_eco.odb

# database, DEF and netlist, written ahead of extraction, which drops the router's patches
global_connect
write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(RESULTS_DIR)/6_final.v

# extracted parasitics, read into each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# constraints on the built tree, read once the clock has its extracted parasitics
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# final report
utl::teeFileBegin $::env(REPORTS_DIR)/6_final.rpt
source scripts/clock_report.tcl
foreach scene {slow fast} {
    report_checks -path_delay max -scenes $scene -group_path_count 5 -format end
    report_checks -path_delay min -scenes $scene -group_path_count 5 -format end
}
report_checks -path_delay max -scenes slow -fields {fanout capacitance slew} -digits 1
report_checks -path_delay min -scenes fast -fields {fanout capacitance slew} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_cell_usage
utl::teeFileEnd

# picture
save_image -width 700 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(REPORTS_DIR)/6_final.png
