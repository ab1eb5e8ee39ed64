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

# setup, hold and slew repair by threshold-voltage swaps alone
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

proc swap_master {master faster} {
    if {$faster} {
        set steps {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL}
    } else {
        set steps {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R}
    }
    foreach {from to} $steps {
        if {[string match *$from $master]} {
            set target [string range $master 0 end-[string length $from]]$to
            if {[get_lib_cells -quiet */$target] ne ""} {
                return $target
            }
        }
    }
    return ""
}

# output pins of the data cells on each path under a slack, as names: a path found by one search is
# invalid after the next one
proc path_outputs {delay slack} {
    set paths {}
    foreach end [find_timing_paths -path_delay $delay -group_path_count 500 -endpoint_path_count 1 -slack_max $slack] {
        set start [get_full_name [get_property $end startpoint]]
        set names {}
        set data 0
        foreach pin [lreverse [[$end path] pins]] {
            set name [get_full_name $pin]
            if {!$data} {
                set data [expr {$name eq $start}]
                continue
            }
            if {[sta::pin_property $pin direction] eq "output"} {
                lappend names $name
            }
        }
        lappend paths $names
    }
    return $paths
}

proc pin_inst {name} {
    return [[sta::sta_to_db_pin [get_pins $name]] getInst]
}

# drivers of the nets whose worst pin is within a margin of its slew limit at either corner
proc slew_drivers {margin} {
    set drivers {}
    foreach scene {slow fast} {
        utl::teeStringBegin
        report_check_types -max_slew -max_count 1000 -scenes $scene
        set text [utl::teeStringEnd]
        foreach line [split $text "\n"] {
            if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \((MET|VIOLATED)\)$} $line -> name limit slew slack]} {
                continue
            }
            if {$slack >= $margin} {
                continue
            }
            set pin [get_pins -quiet $name]
            if {$pin eq ""} {
                continue
            }
            set net [[sta::sta_to_db_pin $pin] getNet]
            set driver [$net getFirstOutput]
            if {$driver ne "NULL"} {
                dict set drivers [[$driver getInst] getName] $slack
            }
        }
    }
    return $drivers
}

# setup: each cell on a failing path one threshold voltage faster, the launching flop included, where its
# hold slack allows
set setup_target 5.0
set hold_guard 15.0
for {set round 1} {$round <= 6} {incr round} {
    set paths [path_outputs max $setup_target]
    if {![llength $paths]} {
        break
    }
    set round_swaps {}
    foreach names $paths {
        foreach name $names {
            set inst [pin_inst $name]
            if {[dict exists $round_swaps [$inst getName]]} {
                continue
            }
            set target [swap_master [[$inst getMaster] getName] 1]
            if {$target ne "" && [sta::pin_property [get_pins $name] slack_min] > $hold_guard} {
                dict set round_swaps [$inst getName] $target
            }
        }
    }
    dict for {name target} $round_swaps {
        replace_cell $name $target
    }
    utl::report [format "eco: setup round %d, %d endpoints under %.1f ps, %d swaps, worst setup %.1f ps, worst hold %.1f ps" \
        $round [llength $paths] $setup_target [dict size $round_swaps] [sta::worst_slack -max] [sta::worst_slack -min]]
    if {![dict size $round_swaps]} {
        break
    }
}

# hold: on each failing path, the data cell with the most setup slack one threshold voltage slower, the
# launching flop included, unless its net is near its slew limit
# In run clean-3 a staging write-data pin kept -2.4 ps at the fast corner with every gate of its path
# already RVT, and only its launching flop, with 315 ps of setup slack, had a slower twin.
set hold_target 5.0
set setup_guard 30.0
set slew_guard 30.0
for {set round 1} {$round <= 8} {incr round} {
    set paths [path_outputs min $hold_target]
    if {![llength $paths]} {
        break
    }
    set tight [slew_drivers $slew_guard]
    set round_swaps {}
    foreach names $paths {
        set best ""
        set best_slack $setup_guard
        foreach name $names {
            set inst [pin_inst $name]
            if {[dict exists $round_swaps [$inst getName]] || [dict exists $tight [$inst getName]]} {
                continue
            }
            set target [swap_master [[$inst getMaster] getName] 0]
            if {$target eq ""} {
                continue
            }
            set slack [sta::pin_property [get_pins $name] slack_max]
            if {$slack > $best_slack} {
                set best_slack $slack
                set best [list [$inst getName] $target]
            }
        }
        if {$best ne ""} {
            dict set round_swaps {*}$best
        }
    }
    dict for {name target} $round_swaps {
        replace_cell $name $target
    }
    utl::report [format "eco: hold round %d, %d endpoints under %.1f ps, %d swaps, worst setup %.1f ps, worst hold %.1f ps" \
        $round [llength $paths] $hold_target [dict size $round_swaps] [sta::worst_slack -max] [sta::worst_slack -min]]
    if {![dict size $round_swaps]} {
        break
    }
}

# slew: the driver of each net near its limit one threshold voltage faster, where its hold slack allows
# Slew is repaired at global route on estimated parasitics, and 24 pins of run clean-2 came out 8 ps
# over the fast corner's 320 ps on the extraction.
set slew_margin 10.0
for {set round 1} {$round <= 4} {incr round} {
    set drivers [slew_drivers $slew_margin]
    if {![dict size $drivers]} {
        break
    }
    set round_swaps {}
    dict for {name slack} $drivers {
        set inst [$block findInst $name]
        set target [swap_master [[$inst getMaster] getName] 1]
        set hold [tcl::mathfunc::min {*}[lmap pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
            sta::pin_property $pin slack_min}]]
        if {$target ne "" && $hold > $hold_guard} {
            dict set round_swaps $name $target
        }
    }
    dict for {name target} $round_swaps {
        replace_cell $name $target
    }
    utl::report [format "eco: slew round %d, %d drivers within %.1f ps of the limit, %d swaps, worst setup %.1f ps, worst hold %.1f ps" \
        $round [dict size $drivers] $slew_margin [dict size $round_swaps] [sta::worst_slack -max] [sta::worst_slack -min]]
    if {![dict size $round_swaps]} {
        break
    }
}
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
utl::report "eco: $swapped cells swapped to another threshold voltage"

# timing of the patched design, on the same parasitics
report_round "after the repair, extracted"
utl::report [format "eco: after the repair, worst setup %.1f ps, worst hold %.1f ps" \
    [sta::worst_slack -max] [sta::worst_slack -min]]

# hold misses that no swap mended, for the delay cells of flow/eco_insert.tcl
set holds {}
foreach scene {slow fast} {
    foreach end [find_timing_paths -path_delay min -scenes $scene -group_path_count 100 -endpoint_path_count 1 -slack_max 0] {
        set name [get_full_name [get_property $end endpoint]]
        if {![dict exists $holds $name]} {
            dict set holds $name {slow 0 fast 0}
        }
        dict set holds $name $scene [expr {[get_property $end slack]}]
    }
}
set holds_file [open $::env(RESULTS_DIR)/6_eco_holds.txt w]
dict for {name slacks} $holds {
    puts $holds_file [format "%s %.2f %.2f %.2f" $name [dict get $slacks slow] [dict get $slacks fast] \
        [sta::pin_property [get_pins $name] slack_max]]
}
close $holds_file
utl::report "eco: [dict size $holds] hold misses left for delay cells"
