source [file join [file dirname [info script]] .. flow open.tcl]
load_stage 6_final.odb
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
sta::worst_slack_cmd max
set block [ord::get_db_block]
source $::env(RESULTS_DIR)/eco1_patch.tcl

proc arrivals {inst} {
    set pin [get_pins [$inst getName]/CLK]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    set clock [lindex [dict keys $times] 0]
    return [list [expr {[dict get $times $clock slow] * 1e12}] [expr {[dict get $times $clock fast] * 1e12}]]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# clock arrival at each new register against the start registers on its leaf
utl::teeFileBegin $::env(REPORTS_DIR)/eco1_clock.rpt
puts [format "%-44s %-40s %5s %8s %8s %8s %8s" register leaf start slow "leaf slow" fast "leaf fast"]
set worst {0.0 0.0}
foreach register $eco_registers {
    set name [string map {[ \\[ ] \\]} [lindex $register 0]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 421 "eco1 clock: no register $name"
    }
    set net [[$inst findITerm CLK] getNet]
    # the start registers on the register's leaf; on a leaf of the ECO's own, those on its buffer's input
    # net and on the leaves that share that net
    set leaf_nets [list $net]
    set leaf_driver [[$net getFirstOutput] getInst]
    if {[string match eco1_* [$leaf_driver getName]]} {
        set parent [[$leaf_driver findITerm A] getNet]
        set leaf_nets [list $parent]
        foreach sibling [$parent getITerms] {
            set cell [$sibling getInst]
            if {[$sibling isInputSignal] && [string match BUF* [[$cell getMaster] getName]] && $cell ne $leaf_driver} {
                lappend leaf_nets [[$cell findITerm Y] getNet]
            }
        }
    }
    set slow {}
    set fast {}
    foreach leaf_net $leaf_nets {
        foreach iterm [$leaf_net getITerms] {
            set other [$iterm getInst]
            if {[$iterm isInputSignal] && [string match SDFH* [[$other getMaster] getName]] && ![string match *stall* [$other getName]]} {
                lassign [arrivals $other] other_slow other_fast
                lappend slow $other_slow
                lappend fast $other_fast
            }
        }
    }
    if {![llength $slow]} {
        utl::error FLW 422 "eco1 clock: no start register on the leaf of $name"
    }
    lassign [arrivals $inst] own_slow own_fast
    set leaf_slow [mean $slow]
    set leaf_fast [mean $fast]
    puts [format "%-44s %-40s %5d %8.1f %8.1f %8.1f %8.1f" [lindex $register 0] [join [lmap leaf_net $leaf_nets {$leaf_net getName}] ,] [llength $slow] \
        $own_slow $leaf_slow $own_fast $leaf_fast]
    lset worst 0 [expr {max([lindex $worst 0], abs($own_slow - $leaf_slow))}]
    lset worst 1 [expr {max([lindex $worst 1], abs($own_fast - $leaf_fast))}]
}
puts [format "largest difference from the leaf's start registers: %.1f ps slow, %.1f ps fast" {*}$worst]
utl::teeFileEnd
