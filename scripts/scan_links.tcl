# hold slack of the scan links by how far apart their two flops sit in the clock tree
set block [ord::get_db_block]

proc link_leaf {inst} {
    set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
        return ""
    }
    return [$driver getInst]
}

proc link_class {from to} {
    set from_leaf [link_leaf $from]
    set to_leaf [link_leaf $to]
    if {$from_leaf eq $to_leaf} {
        return leaf
    }
    set from_parent [[[lindex [scan_inputs $from_leaf] 0] getNet] getName]
    set to_parent [[[lindex [scan_inputs $to_leaf] 0] getNet] getName]
    if {$from_parent eq $to_parent} {
        return sibling
    }
    if {[scan_clock_gate $from] eq [scan_clock_gate $to]} {
        return gate
    }
    return cross
}

set bins {-1e9 0 5 10 15 20 1e9}
set table {}
foreach inst [$block getInsts] {
    if {![scan_flop $inst]} {
        continue
    }
    set net [[$inst findITerm SI] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![scan_flop [$driver getInst]]} {
        continue
    }
    set class [link_class [$driver getInst] $inst]
    set slack [sta::pin_property [get_pins [$inst getName]/SI] slack_min]
    for {set bin 0} {$slack >= [lindex $bins $bin+1]} {incr bin} {}
    dict incr table $class,$bin
    dict incr table $class,all
}

puts [format "%-8s %7s %7s %7s %7s %7s %7s %7s" link count "<0" "0-5" "5-10" "10-15" "15-20" ">=20"]
foreach class {leaf sibling gate cross} {
    set row [format "%-8s %7d" $class [expr {[dict exists $table $class,all] ? [dict get $table $class,all] : 0}]]
    for {set bin 0} {$bin < 6} {incr bin} {
        append row [format " %7d" [expr {[dict exists $table $class,$bin] ? [dict get $table $class,$bin] : 0}]]
    }
    puts $row
}
