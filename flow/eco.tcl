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
# launching flop included where a slower twin is loaded, unless its net is near its slew limit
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

# hold: clock skew where no data cell is left to slow
# For an endpoint still under 0 ps, the two buffers ahead of its clock pin go one threshold voltage faster,
# and then the launching register's three, up to its clock gate, one slower. A buffer is swapped only
# where every register that it clocks keeps the guard on the side that the swap takes from. In run clean-3 a
# staging write-data pin kept -2.4 ps with every data cell already RVT and the flops at their only threshold
# voltage.
proc clock_buffers {pin} {
    set buffers {}
    set net [[sta::sta_to_db_pin $pin] getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            break
        }
        lappend buffers [$driver getInst]
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $buffers
}

# registers and macros below a clock buffer, through further buffers
proc clock_sinks {buffer} {
    set sinks {}
    set nets [list [[$buffer findITerm Y] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            } else {
                lappend sinks [list $inst $net]
            }
        }
    }
    return $sinks
}

# whether every register below a buffer keeps the guard when its clock comes earlier or later
proc skew_allowed {buffer earlier guard} {
    foreach sink [clock_sinks $buffer] {
        lassign $sink inst clock_net
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL" || [$iterm getNet] eq $clock_net || ![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
                continue
            }
            # scan_en is held constant in both sign-off modes, so the flow's timing of SE is left out here
            set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
            if {$pin eq "" || [[$iterm getMTerm] getName] eq "SE"} {
                continue
            }
            set input [$iterm isInputSignal]
            set slack [sta::pin_property $pin [expr {$input == $earlier ? "slack_max" : "slack_min"}]]
            if {$slack ne "" && $slack < $guard} {
                return 0
            }
        }
    }
    return 1
}

set skew_guard 5.0
foreach end [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 -slack_max 0] {
    lappend skew_paths [list [get_full_name [get_property $end endpoint]] [get_full_name [get_property $end startpoint]]]
}
if {[info exists skew_paths]} {
    foreach skew_path $skew_paths {
        lassign $skew_path end_name start_name

        # a port or macro pin as endpoint has no register clock to move (run clean-7 stopped on one)
        set end_pin [get_pins -quiet $end_name]
        if {$end_pin eq "" || [sta::sta_to_db_pin $end_pin] eq "NULL"} {
            utl::report "eco: $end_name is no register pin, no clock buffer to swap"
            continue
        }
        set end_inst [[sta::sta_to_db_pin $end_pin] getInst]
        set candidates {}
        foreach iterm [$end_inst getITerms] {
            if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL" && [string match *clk* [string tolower [[$iterm getMTerm] getName]]]} {
                foreach buffer [lrange [clock_buffers [get_pins [$end_inst getName]/[[$iterm getMTerm] getName]]] 0 1] {
                    lappend candidates [list $buffer 1]
                }
                break
            }
        }
        set start_pin [get_pins -quiet $start_name]
        if {$start_pin ne "" && [sta::pin_property $start_pin direction] eq "input"} {
            foreach buffer [lrange [clock_buffers $start_pin] 0 2] {
                lappend candidates [list $buffer 0]
            }
        }
        foreach candidate $candidates {
            lassign $candidate buffer earlier
            if {$buffer eq "" || [sta::pin_property $end_pin slack_min] >= $hold_target} {
                continue
            }
            set target [swap_master [[$buffer getMaster] getName] $earlier]
            if {$target eq "" || ![skew_allowed $buffer $earlier $skew_guard]} {
                continue
            }
            replace_cell [$buffer getName] $target
            utl::report [format "eco: clock buffer %s to %s for %s, hold %.1f ps" [$buffer getName] $target $end_name \
                [sta::pin_property $end_pin slack_min]]
        }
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
# power: cells with setup to spare one threshold voltage slower
# A slower threshold voltage leaks less and takes less internal energy a toggle, the registers' clock pins
# included (SDFHx1 RVT 0.50 against LVT 0.52 at the clock's slew), and release 2.0 started 0.007 mW over its
# power goal (run r20-1). The candidates are taken on one timing, so the guards cover a path whose every cell
# is swapped; drivers near their slew limit stay, and the swaps are undone if setup falls under the repair
# target.
set power_guard 150.0
set power_input_guard 60.0
set near_slew [slew_drivers 60.0]

# the clock network stays as built and balanced: every buffer and gate from the clock ports to the registers
set clock_cells {}
set pending [lmap port {clk ring_clk} {[$block findBTerm $port] getNet}]
while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach load [$net getITerms] {
        set inst [$load getInst]
        set master [[$inst getMaster] getName]
        if {![$load isInputSignal] || [dict exists $clock_cells [$inst getName]]
            || !([string match BUF* $master] || [string match INV* $master] || [string match ICG* $master])} {
            continue
        }
        dict set clock_cells [$inst getName] 1
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            }
        }
    }
}

set candidates {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $clock_cells $name] || [string match spare_* $name] || [dict exists $near_slew $name]} {
        continue
    }
    set target [swap_master $master 0]
    if {$target eq ""} {
        continue
    }
    set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    if {![llength $outputs]} {
        continue
    }
    set setup [tcl::mathfunc::min {*}[lmap pin $outputs {sta::pin_property $pin slack_max}]]
    if {$setup <= $power_guard} {
        continue
    }
    if {[string match SDF* $master]} {
        set data [sta::pin_property [get_pins $name/D] slack_max]
        if {$data <= $power_input_guard} {
            continue
        }
    }
    lappend candidates [list $name $master $target]
}
set power_swaps {}
foreach candidate $candidates {
    lassign $candidate name master target
    replace_cell $name $target
    dict set power_swaps $name $master
}

# A path with many swapped cells can still fall under the target, and so can one whose nets now carry the
# input pins of swapped cells or whose registers share a leaf with swapped registers, which then arrives
# later (run clean-6: -14.9 ps with no swapped cell on the path). Every such swapped cell goes back.
proc power_neighbours {iterm swaps} {
    set names {}
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return {}
    }
    foreach load [$net getITerms] {
        set name [[$load getInst] getName]
        if {[dict exists $swaps $name]} {
            lappend names $name
        }
    }
    return $names
}

for {set round 1} {$round <= 6 && [sta::worst_slack -max] < $setup_target} {incr round} {
    set names {}
    foreach end [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max $setup_target] {
        foreach pin [[$end path] pins] {
            set db_pin [sta::sta_to_db_pin $pin]
            if {$db_pin eq "NULL"} {
                continue
            }
            set inst [$db_pin getInst]
            lappend names {*}[power_neighbours $db_pin $power_swaps]
            set clock_pin [$inst findITerm CLK]
            if {$clock_pin ne "NULL"} {
                lappend names {*}[power_neighbours $clock_pin $power_swaps]
            }
        }
    }
    foreach name [lsort -unique $names] {
        replace_cell $name [dict get $power_swaps $name]
        dict unset power_swaps $name
    }
    utl::report [format "eco: power round %d, %d cells back, worst setup %.1f ps" $round [llength [lsort -unique $names]] \
        [sta::worst_slack -max]]
}
set setup [sta::worst_slack -max]
if {$setup < $setup_target} {
    dict for {name master} $power_swaps {
        replace_cell $name $master
    }
    utl::report [format "eco: power swaps of %d cells undone, worst setup %.1f ps with them" [dict size $power_swaps] $setup]
} else {
    utl::report [format "eco: power, %d of %d cells with over %.0f ps of setup one threshold voltage slower, worst setup %.1f ps, worst hold %.1f ps" \
        [dict size $power_swaps] [llength $candidates] $power_guard $setup [sta::worst_slack -min]]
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

# hold misses that no swap mended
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
utl::report "eco: [dict size $holds] hold misses left"
