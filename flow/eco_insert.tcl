source [file join [file dirname [info script]] open.tcl]
load_stage 6_eco_swapped.odb
set block [ord::get_db_block]

set holds {}
set holds_file [open $::env(RESULTS_DIR)/6_eco_holds.txt]
foreach line [split [read $holds_file] "\n"] {
    if {[llength $line] == 4} {
        lappend holds $line
    }
}
close $holds_file
if {![llength $holds]} {
    utl::report "eco: no hold misses left, no delay cells"
    write_db $::env(RESULTS_DIR)/6_eco.odb
    exit
}

foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_eco.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# fillers by row, west to east
set dbu [$block getDbUnitsPerMicron]
set ::fillers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        set box [$inst getBBox]
        dict lappend ::fillers [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
    }
}
dict for {row cells} $::fillers {
    dict set ::fillers $row [lsort -integer -index 0 $cells]
}

# nearest run of abutting fillers at least as wide as a cell, in the load's row or up to three rows away
set ::used {}
proc filler_run {x y width} {
    upvar #0 ::fillers fillers ::used used
    set best {}
    set best_distance 0
    set height 270
    foreach row [dict keys $fillers] {
        if {abs($row - $y) > 3 * $height} {
            continue
        }
        set run {}
        set run_start 0
        set run_end -1
        foreach cell [dict get $fillers $row] {
            lassign $cell left right name
            if {[dict exists $used $name]} {
                set run {}
                set run_end -1
                continue
            }
            if {$left != $run_end} {
                set run {}
                set run_start $left
            }
            lappend run $name
            set run_end $right
            if {$run_end - $run_start >= $width} {
                set distance [expr {abs($run_start - $x) + abs($row - $y)}]
                if {![llength $best] || $distance < $best_distance} {
                    set best [list $run_start $row $run]
                    set best_distance $distance
                }
                set run {}
                set run_end -1
            }
        }
    }
    return $best
}

# A delay cell goes ahead of each endpoint that still misses hold, in place of fillers, so that no other cell
# moves. The cell is the shortest whose delay with a light load (slow, fast) covers the miss with 10 ps to spare.
set delay_cells {
    HB1xp67_ASAP7_75t_R 28 16
    HB2xp67_ASAP7_75t_R 41 23
    HB3xp67_ASAP7_75t_R 56 30
    HB4xp67_ASAP7_75t_R 72 38
}
global_route -start_incremental
set inserted 0
foreach hold $holds {
    lassign $hold name slow fast setup
    set cell ""
    foreach {master slow_delay fast_delay} $delay_cells {
        if {$slow_delay >= 10 - $slow && $fast_delay >= 10 - $fast} {
            set cell $master
            break
        }
    }
    if {$cell eq "" || $setup < $slow_delay + 30} {
        utl::warn FLW 161 "eco: no delay cell for $name (hold $slow ps slow, $fast ps fast, setup $setup ps)"
        continue
    }

    set load [sta::sta_to_db_pin [get_pins $name]]
    set box [[$load getInst] getBBox]
    set width [[[ord::get_db] findMaster $cell] getWidth]
    set run [filler_run [$box xMin] [$box yMin] $width]
    if {![llength $run]} {
        utl::warn FLW 162 "eco: no filler room near $name"
        continue
    }
    lassign $run x y names
    set orient [[$block findInst [lindex $names 0]] getOrient]
    foreach filler $names {
        odb::dbInst_destroy [$block findInst $filler]
        dict set ::used $filler 1
    }

    set net [[$load getNet] getName]
    insert_buffer -buffer_cell $cell -load_pins [get_pins $name] -buffer_name eco_hold -net_name eco_hold_net \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    set new_net [[sta::sta_to_db_pin [get_pins $name]] getNet]
    set new [[$new_net getFirstOutput] getInst]
    foreach touched [list [$block findNet $net] $new_net] {
        if {[$touched getWire] ne "NULL"} {
            odb::dbWire_destroy [$touched getWire]
        }
    }
    $new setOrient $orient
    $new setLocation $x $y
    $new setPlacementStatus PLACED
    incr inserted
    utl::report "eco: [$new getName] ($cell) at [format {%.3f %.3f} [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] ahead of $name, on $net (hold $slow ps slow, $fast ps fast)"
}

# leftover sites filled again, then the touched nets routed anew
filler_placement $::env(FILL_CELLS)
check_placement -verbose -report_file_name $::env(REPORTS_DIR)/6_eco_placement.rpt
global_connect
global_route -end_incremental
detailed_route \
    -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/6_eco_maze.log \
    -verbose 1
if {![design_is_routed]} {
    utl::error FLW 163 "eco: nets left unrouted after the delay cells"
}
utl::report "eco: $inserted delay cells of [llength $holds] hold misses"
write_db $::env(RESULTS_DIR)/6_eco.odb
