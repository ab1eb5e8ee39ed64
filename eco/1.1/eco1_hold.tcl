# Release 1.1: hold left short after release 1.0's swap repair, mended by a slower launching register
# The ECO routes every net again. In run clean-5 that left a staging write-data pin 0.16 ps short of hold
# at the fast corner, with every data cell on its path already at the slowest threshold voltage, so the
# swap repair found nothing to slow. For each endpoint under a 2 ps margin, the launching register goes
# one threshold voltage slower where every output of it keeps 30 ps of setup. A swap keeps the cell's
# outline and pins, so the swaps are only listed here and scripts/apply_swaps.py makes them on the routed
# database, as for release 1.0's ECO stage.
source [file join [file dirname [info script]] open.tcl]
load_stage 6_eco.odb

set_dont_use $::env(DONT_USE_CELLS)
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_eco.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# the global router follows every master swap and crashes without routes of its own (release 1.0's ECO
# stage)
source $::env(FASTROUTE_TCL)
global_route -start_incremental

set hold_margin 2.0
set setup_guard 30.0
utl::report [format "eco1 hold: worst setup %.1f ps, worst hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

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
        utl::report "eco1 hold: $end_name starts at port $start_name, nothing to swap"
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
        utl::report "eco1 hold: $end_name, launching register $name ($master) has no slower twin or is swapped already"
        continue
    }
    set setup [tcl::mathfunc::min {*}[lmap pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
        sta::pin_property $pin slack_max
    }]]
    if {$setup <= $setup_guard} {
        utl::report [format "eco1 hold: %s, launching register %s keeps only %.1f ps of setup" $end_name $name $setup]
        continue
    }
    replace_cell $name $target
    dict set swaps $name $target
    utl::report [format "eco1 hold: %s from %s to %s for %s, hold now %.1f ps" $name $master $target $end_name \
        [sta::pin_property [get_pins $end_name] slack_min]]
}

set handle [open $::env(RESULTS_DIR)/6_eco1_hold_swaps.txt w]
dict for {name target} $swaps {
    puts $handle "$name $target"
}
close $handle
utl::report [format "eco1 hold: %d registers swapped, worst setup %.1f ps, worst hold %.1f ps" [dict size $swaps] \
    [sta::worst_slack -max] [sta::worst_slack -min]]
