source [file join [file dirname [info script]] open.tcl]
load_stage 6_route.odb

set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

proc extract_and_read {name} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/$name.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
    }
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
}

proc report_round {title} {
    utl::teeFileAppendBegin $::env(REPORTS_DIR)/6_eco.rpt
    puts "== $title"
    foreach scene {slow fast} {
        report_checks -path_delay max -scenes $scene -group_path_count 5 -format end
        report_checks -path_delay min -scenes $scene -group_path_count 5 -format end
    }
    report_check_types -max_slew -max_capacitance -violators
    utl::teeFileEnd
}

# extracted timing of the routed design
file delete $::env(REPORTS_DIR)/6_eco.rpt
extract_and_read 6_eco
report_round "routed, extracted"
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
utl::report [format "eco: routed design, worst setup %.1f ps, worst hold %.1f ps" $setup $hold]

# setup repair by threshold-voltage swaps alone
# A swap keeps the cell's outline and pins, so the routing stands as it is. Rerouting after buffer
# insertion reran the whole detailed route with fillers and decaps in new places.
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
# The global router follows every master swap: without its own routes it crashes on the first one, and
# with them it drops the detailed wires of every net on a swapped cell. So this session only finds the
# swaps, and scripts/apply_swaps.py makes them on the routed database.
source $::env(FASTROUTE_TCL)
global_route -start_incremental
repair_timing -setup -sequence vt_swap -setup_margin 5 -repair_tns 100
global_route -end_incremental
set swapped 0
set swaps [open $::env(RESULTS_DIR)/6_eco_swaps.txt w]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $before $name] && [dict get $before $name] ne $master} {
        puts $swaps "$name $master"
        incr swapped
    }
}
close $swaps
utl::report "eco: $swapped cells swapped to a faster threshold voltage"

# timing of the patched design, on the same parasitics
report_round "after the repair, extracted"
utl::report [format "eco: after the repair, worst setup %.1f ps, worst hold %.1f ps" \
    [sta::worst_slack -max] [sta::worst_slack -min]]
