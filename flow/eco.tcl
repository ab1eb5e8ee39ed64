source [file join [file dirname [info script]] open.tcl]
load_stage 6_route.odb

source $::env(FASTROUTE_TCL)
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

# placement and connections before the repair
proc snapshot {block} {
    set state {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        dict set state [$inst getName] [list [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient]]
    }
    return $state
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [lsort $pins]
}

# extracted timing of the routed design
file delete $::env(REPORTS_DIR)/6_eco.rpt
extract_and_read 6_eco_before
report_round "routed, extracted"
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
utl::report [format "eco: routed design, worst setup %.1f ps, worst hold %.1f ps" $setup $hold]

set before [snapshot $block]
set wired {}
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL" && ![$net isSpecial]} {
        dict set wired [$net getName] [net_pins $net]
    }
}

# repair on the extracted parasitics
# The margins are small: the repair only has to cover the step from these parasitics to the new extraction.
remove_fillers
global_route -start_incremental
repair_design -slew_margin 5 -cap_margin 5 -max_utilization $::env(CORE_UTILIZATION_MAX)
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_utilization $::env(CORE_UTILIZATION_MAX)
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 8 -max_utilization $::env(CORE_UTILIZATION_MAX)
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# only new and resized cells move in legalization
set unchanged {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] &&
        [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend unchanged $inst
    }
}
detailed_placement
foreach inst $unchanged {
    $inst setPlacementStatus PLACED
}

# wires of every net whose pins changed or moved are rerouted
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set box [$inst getBBox]
    set now [list [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient]]
    if {![dict exists $before $name] || [dict get $before $name] ne $now} {
        dict set moved $name 1
    }
}
set rerouted 0
foreach net [$block getNets] {
    if {[$net getWire] eq "NULL" || [$net isSpecial]} {
        continue
    }
    set name [$net getName]
    set touched [expr {![dict exists $wired $name] || [dict get $wired $name] ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
        if {[dict exists $moved [[$iterm getInst] getName]]} {
            set touched 1
        }
    }
    if {$touched} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
utl::report "eco: [dict size $moved] cells new, resized or moved, $rerouted nets rerouted"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/6_eco_congestion.rpt

# route, fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
detailed_route \
    -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt \
    -drc_report_iter_step 5 \
    -verbose 1
if {![design_is_routed]} {
    utl::error FLW 143 "eco: nets left unrouted"
}
write_db $::env(RESULTS_DIR)/6_eco.odb

# timing of the patched design
extract_and_read 6_eco_after
report_round "after the repair, extracted"
utl::report [format "eco: after the repair, worst setup %.1f ps, worst hold %.1f ps" \
    [sta::worst_slack -max] [sta::worst_slack -min]]
