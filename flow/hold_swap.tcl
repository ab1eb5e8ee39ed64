# Hold left short after the swap repair, mended by a slower launching register. The swap repair slows data
# cells only, and a scan link from QN to SI has none. For each endpoint under a 2 ps margin, the launching
# register goes one threshold voltage slower where every output of it keeps 30 ps of setup. A swap keeps
# the cell's outline and pins, so the swaps are only listed here and scripts/apply_swaps.py makes them on
# the routed database, as for the swap repair.
source [file join [file dirname [info script]] open.tcl]
load_stage 6_eco.odb

set_dont_use $::env(DONT_USE_CELLS)
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_eco.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# the global router follows every master swap and crashes without routes of its own
source $::env(FASTROUTE_TCL)
global_route -start_incremental

set hold_margin 2.0
set setup_guard 30.0
utl::report [format "hold swap: worst setup %.1f ps, worst hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

# endpoints and their launching pins, as names: a path found by one search is invalid after the next one
set ends {}
foreach end [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 200 -endpoint_path_count 1] {
    lappend ends [list [get_full_name [$end pin]] [get_full_name [get_property $end startpoint]]]
}

set swaps {}
foreach entry $ends {
    lassign $entry end_name start_name
    set start_pin [get_pins -quiet $start_name]
    if {$start_pin eq ""} {
        utl::report "hold swap: $end_name starts at port $start_name, nothing to swap"
        continue
    }
    set inst [[sta::sta_to_db_pin $start_pin] getInst]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set target ""
    foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
        if {[string match *$from $master]} {
            set candidate [string range $master 0 end-[string length $from]]$to
            if {[get_lib_cells -quiet */$candidate] ne ""} {
                set target $candidate
            }
            break
        }
    }
    if {$target eq "" || [dict exists $swaps $name]} {
        utl::report "hold swap: $end_name, launching register $name ($master) has no slower twin or is swapped already"
        continue
    }
    set setup [tcl::mathfunc::min {*}[lmap pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
        sta::pin_property $pin slack_max
    }]]
    if {$setup <= $setup_guard} {
        utl::report [format "hold swap: %s, launching register %s keeps only %.1f ps of setup" $end_name $name $setup]
        continue
    }
    replace_cell $name $target
    dict set swaps $name $target

    # an output port as endpoint has no pin of a cell to read the slack from
    set end_pin [get_pins -quiet $end_name]
    set slack [expr {$end_pin eq "" ? "at the port" : [format "%.1f ps" [sta::pin_property $end_pin slack_min]]}]
    utl::report "hold swap: $name from $master to $target for $end_name, hold now $slack"
}

set handle [open $::env(RESULTS_DIR)/6_hold_swaps.txt w]
dict for {name target} $swaps {
    puts $handle "$name $target"
}
close $handle
utl::report [format "hold swap: %d registers swapped, worst setup %.1f ps, worst hold %.1f ps" [dict size $swaps] \
    [sta::worst_slack -max] [sta::worst_slack -min]]
