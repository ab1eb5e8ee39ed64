source [file join [file dirname [info script]] open.tcl]
load_stage 4_place.odb

source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# clock wires on M5
set_wire_rc -clock -layer M5

# SRAM clock pins off the clock net
# the tree builder would give the macros a tree of their own, clocked well apart from the registers
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
            lappend sram_clock_pins [list $iterm [$iterm getNet]]
            $iterm disconnect
        }
    }
}
utl::report "cts: [llength $sram_clock_pins] SRAM clock pins taken off their nets"

# clock tree for clk and ring_clk
# the builder clusters clock gates as macro sinks, and its default of 168 um left their arrivals 70 ps apart
# Register clusters of 40 um left leaf stages of 22 to 58 ps and 124 ps of register skew at the slow corner;
# clusters of 16 registers within 24 um gave 98 ps.
clock_tree_synthesis \
    -root_buf BUFx16f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable \
    -sink_clustering_size 16 \
    -sink_clustering_max_diameter 24 \
    -macro_clustering_size 8 \
    -macro_clustering_max_diameter 40 \
    -repair_clock_nets

# leaf nets of each tree and the centre of their registers
set leaves {}
foreach root [lsort -unique [lmap pin $sram_clock_pins {lindex $pin 1}]] {
    set pending [list $root]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        set registers 0
        set x 0
        set y 0
        foreach load [$net getITerms] {
            set inst [$load getInst]
            set master [[$inst getMaster] getName]
            if {![$load isInputSignal]} {
                continue
            } elseif {[string match BUF* $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            } elseif {[string match SDF* $master]} {
                set box [$inst getBBox]
                incr x [expr {([$box xMin] + [$box xMax]) / 2}]
                incr y [expr {([$box yMin] + [$box yMax]) / 2}]
                incr registers
            }
        }
        if {$registers > 0} {
            dict lappend leaves $root [list $net [expr {$x / $registers}] [expr {$y / $registers}]]
        }
    }
}

# SRAM clock pins beside the leaf whose registers lie nearest
# an SRAM clock pin loads 25 fF, about twice a leaf's register group, so each pin gets its own copy of the leaf
# buffer on the leaf's driving net and arrives with the registers instead of slowing them
foreach pin $sram_clock_pins {
    lassign $pin iterm root
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    foreach leaf [dict get $leaves $root] {
        lassign $leaf net x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    set leaf_buffer [[$best getFirstOutput] getInst]
    foreach input [$leaf_buffer getITerms] {
        if {[$input isInputSignal]} {
            set parent [$input getNet]
        }
    }
    set sram [[$iterm getInst] getName]
    set name [string map {. _} $sram]_[[$iterm getMTerm] getName]
    $iterm connect $parent
    set leaf_box [$leaf_buffer getBBox]
    insert_buffer -buffer_cell [[$leaf_buffer getMaster] getName] -load_pins [get_pins $sram/[[$iterm getMTerm] getName]] \
        -location [list [ord::dbu_to_microns [$leaf_box xMin]] [ord::dbu_to_microns [$leaf_box yMin]]] \
        -buffer_name clkbuf_sram_$name -net_name clknet_sram_$name
    utl::report [format "cts: %s/%s beside %s, registers %.1f um away" $sram [[$iterm getMTerm] getName] \
        [$leaf_buffer getName] [ord::dbu_to_microns $best_distance]]
}

# constraints on the built tree, port delays from the mean arrival
# placement estimates leave out the nets of ideal clocks, so the clocks are propagated first
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# groups and leaves balanced on measured arrivals, which took register skew from 106 to 50 ps (slow)
# The tree is legalized first: legalizing after balancing moved one stager leaf from the earliest to 30 ps
# after the rest.
detailed_placement
source [file join [file dirname [info script]] clock_balance.tcl]
balance_clock BUFx4_ASAP7_75t_L {gate 3 0.75 8 leaf 2 0.75 20}

# scan chains in the order of the built tree
source [file join [file dirname [info script]] scan.tcl]
estimate_parasitics -placement
utl::teeFileBegin $::env(REPORTS_DIR)/5_cts_scan_links.rpt
source scripts/scan_links.tcl
utl::teeFileEnd

# setup and hold repair at both corners
repair_design -slew_margin 10 -cap_margin 10 -max_utilization $::env(CORE_UTILIZATION_MAX)
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_utilization $::env(CORE_UTILIZATION_MAX)

# hold repair in two rounds, the second after legalization has moved clock and hold buffers
# the delay cells are freed for hold alone; the platform's *xp* pattern bars them as weak drivers
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_hold 10
detailed_placement
estimate_parasitics -placement
repair_hold 10
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $::env(REPORTS_DIR)/5_cts_placement.rpt

# new cells onto the supplies
global_connect

write_db $::env(RESULTS_DIR)/5_cts.odb

# clock and timing report
estimate_parasitics -placement
utl::teeFileBegin $::env(REPORTS_DIR)/5_cts.rpt
source scripts/clock_report.tcl
foreach scene {slow fast} {
    report_checks -path_delay max -scenes $scene -group_path_count 5 -format end
    report_checks -path_delay min -scenes $scene -group_path_count 5 -format end
}
report_checks -path_delay max -scenes slow -fields {fanout capacitance slew} -digits 1
report_checks -path_delay min -scenes fast -fields {fanout capacitance slew} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
source scripts/hold_buffers.tcl
source scripts/clock_trace.tcl
utl::teeFileEnd
