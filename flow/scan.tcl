set block [ord::get_db_block]

proc scan_inputs {inst} {
    set inputs {}
    foreach pin [$inst getITerms] {
        if {[$pin isInputSignal]} {
            lappend inputs $pin
        }
    }
    return $inputs
}

# clock port behind a pin, through clock gates and buffers
proc scan_clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set gate [$driver getInst]
        set inputs [scan_inputs $gate]
        if {[string match ICG* [[$gate getMaster] getName]]} {
            set net [[$gate findITerm CLK] getNet]
        } elseif {[llength $inputs] == 1} {
            set net [[lindex $inputs 0] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# clock gate ahead of a flop, or an empty name for the free clock
proc scan_clock_gate {inst} {
    set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        return [[$driver getInst] getName]
    }
    return ""
}

# Links between flops behind different clock gates diverge near the clock root, and OCV on that long
# uncommon path gave 5,751 of 6,369 such links a hold miss (5,868 buffers), against 257 of 5,181 links within
# one gate. Each gate's flops therefore run as one stretch, in the order that the serpentine meets them.
proc scan_by_gate {order} {
    set groups {}
    set position 0
    foreach inst $order {
        set gate [scan_clock_gate $inst]
        dict lappend groups $gate $inst
        dict lappend positions $gate $position
        incr position
    }
    set keyed {}
    dict for {gate members} $groups {
        set places [dict get $positions $gate]
        lappend keyed [list $gate [expr {[tcl::mathop::+ {*}$places] / double([llength $places])}]]
    }
    set result {}
    foreach entry [lsort -real -index 1 $keyed] {
        lappend result {*}[dict get $groups [lindex $entry 0]]
    }
    return $result
}

# serpentine over bands, north to south or south to north
proc scan_serpentine {flops downward} {
    if {[llength $flops] == 0} {
        return {}
    }
    set xs [lmap flop $flops {lindex $flop 1}]
    set ys [lmap flop $flops {lindex $flop 2}]
    set left [tcl::mathfunc::min {*}$xs]
    set width [expr {[tcl::mathfunc::max {*}$xs] - $left + 1}]
    set bottom [tcl::mathfunc::min {*}$ys]
    set top [tcl::mathfunc::max {*}$ys]
    set height [expr {$top - $bottom + 1}]

    # band height that balances the runs across the set against the steps within a band
    set band [expr {max(1, int(sqrt(3.0 * $width * $height / [llength $flops])))}]
    set keyed {}
    foreach flop $flops {
        lassign $flop inst x y
        if {$downward} {
            set index [expr {($top - $y) / $band}]
        } else {
            set index [expr {($y - $bottom) / $band}]
        }
        if {$index % 2} {
            set x [expr {$width - ($x - $left)}]
        } else {
            set x [expr {$x - $left}]
        }
        lappend keyed [list $inst [expr {wide($index) * 2 * $width + $x}]]
    }
    return [lmap flop [lsort -integer -index 1 $keyed] {lindex $flop 0}]
}

# flops by clock domain, at the centres of their global placement
set domains {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set clock [scan_clock_port [$inst findITerm CLK]]
    if {$clock eq ""} {
        utl::error FLW 311 "scan: no clock port found behind [$inst getName]/CLK"
    }
    set box [$inst getBBox]
    dict lappend domains $clock [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set chain_clocks $::env(SCAN_CHAIN_CLOCKS)
dict for {clock flops} $domains {
    if {[lsearch -exact $chain_clocks $clock] < 0} {
        utl::error FLW 312 "scan: [llength $flops] flops on $clock, which has no chain"
    }
}

# A chain that ended on a synchronizer's first stage would give the crossing a second load that
# leaves the block, so such a flop is moved one place up.
set sync_first {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [string match *_sync.stage* [$inst getName]]} {
        dict set sync_first [$inst getName] 1
    }
}
if {[dict size $sync_first] == 0} {
    utl::error FLW 313 "scan: no synchronizer first stage found"
}

# the cell that buffer_ports gave scan_en, if any
set port_buffer ""
set enable_loads [[[$block findBTerm scan_en] getNet] getITerms]
if {[llength $enable_loads] == 1} {
    set enable_buffer [[lindex $enable_loads 0] getInst]
    if {[llength [scan_inputs $enable_buffer]] == 1} {
        set port_buffer [[$enable_buffer getMaster] getName]
    }
}

# chains by location
set dbu [$block getDbUnitsPerMicron]
set chain_file $::env(RESULTS_DIR)/scan_chains.txt
set report [open $chain_file w]
puts $report "chain\tposition\tinstance\tclock"
dict for {clock flops} $domains {
    set chains [lsearch -all -exact $chain_clocks $clock]
    set count [llength $chains]
    set flops [lsort -integer -index 1 $flops]
    set total [llength $flops]
    set start 0
    set index 0
    foreach chain $chains {

        # equal shares in strips from west to east, each run south on its west half and back north
        set size [expr {$total / $count + ($index < $total % $count)}]
        incr index
        set strip [lrange $flops $start [expr {$start + $size - 1}]]
        incr start $size
        set half [expr {($size + 1) / 2}]
        set order [scan_by_gate [concat [scan_serpentine [lrange $strip 0 [expr {$half - 1}]] 1] \
            [scan_serpentine [lrange $strip $half end] 0]]]

        # run the chain from the end nearer its scan_in pin
        set scan_in [$block findBTerm scan_in\[$chain\]]
        set scan_out [$block findBTerm scan_out\[$chain\]]
        set in_box [$scan_in getBBox]
        set out_box [$scan_out getBBox]
        set first_box [[lindex $order 0] getBBox]
        set last_box [[lindex $order end] getBBox]
        set forward [expr {abs([$in_box xMin] - [$first_box xMin]) + abs([$in_box yMin] - [$first_box yMin])
            + abs([$out_box xMin] - [$last_box xMin]) + abs([$out_box yMin] - [$last_box yMin])}]
        set backward [expr {abs([$in_box xMin] - [$last_box xMin]) + abs([$in_box yMin] - [$last_box yMin])
            + abs([$out_box xMin] - [$first_box xMin]) + abs([$out_box yMin] - [$first_box yMin])}]
        if {$backward < $forward} {
            set order [lreverse $order]
        }

        # The scan input's minimum delay counts from the early arrival at the reference register, and a gated
        # flop's clock comes up to 70 ps later at the slow corner (scan_in[2] missed hold by 12.8 ps so). The
        # chain therefore starts on the ungated flop nearest its scan input.
        if {[scan_clock_gate [lindex $order 0]] ne ""} {
            set nearest -1
            set nearest_distance 0
            set position 0
            foreach inst $order {
                if {[scan_clock_gate $inst] eq ""} {
                    set box [$inst getBBox]
                    set distance [expr {abs([$in_box xMin] - [$box xMin]) + abs([$in_box yMin] - [$box yMin])}]
                    if {$nearest < 0 || $distance < $nearest_distance} {
                        set nearest $position
                        set nearest_distance $distance
                    }
                }
                incr position
            }
            if {$nearest > 0} {
                set order [linsert [lreplace $order $nearest $nearest] 0 [lindex $order $nearest]]
            } else {
                utl::warn FLW 315 "scan: chain $chain has no ungated flop to start on"
            }
        }

        for {set last [expr {[llength $order] - 1}]} {$last >= 0} {incr last -1} {
            if {![dict exists $sync_first [[lindex $order $last] getName]]} {
                break
            }
        }
        set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

        # scan_in, through its port buffer if it has one
        set net [$scan_in getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block [$scan_in getName]]
            $scan_in connect $net
        }
        set loads [$net getITerms]
        set in_buffered 0
        if {[llength $loads] == 1 && [llength [scan_inputs [[lindex $loads 0] getInst]]] == 1} {
            set net [[[[lindex $loads 0] getInst] getFirstOutput] getNet]
            set in_buffered 1
        }
        set in_net $net

        # SI from the previous QN
        set length 0
        set position 0
        set previous_box $in_box
        foreach inst $order {
            set scan_pin [$inst findITerm SI]
            $scan_pin disconnect
            $scan_pin connect $net
            set net [[$inst findITerm QN] getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block [$inst getName]_qn]
                [$inst findITerm QN] connect $net
            }
            set box [$inst getBBox]
            set length [expr {$length + abs([$box xMin] - [$previous_box xMin]) + abs([$box yMin] - [$previous_box yMin])}]
            set previous_box $box
            puts $report "$chain\t$position\t[$inst getName]\t$clock"
            incr position
        }

        # last QN to scan_out, in place of the tie cell behind its port buffer
        set load $scan_out
        set tied [$scan_out getNet]
        set driver [$tied getFirstOutput]
        while {$driver ne "NULL" && ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
            set inputs [scan_inputs [$driver getInst]]
            if {[llength $inputs] != 1 || [$tied getITermCount] + [$tied getBTermCount] != 2} {
                utl::error FLW 314 "scan: [$scan_out getName] is driven by [[$driver getInst] getName], not by a tie cell"
            }
            set load [lindex $inputs 0]
            set tied [$load getNet]
            set driver [$tied getFirstOutput]
        }
        $load disconnect
        $load connect $net
        if {[$tied getBTermCount] == 0 && [$tied getITermCount] <= 1} {
            if {$driver ne "NULL"} {
                odb::dbInst_destroy [$driver getInst]
            }
            odb::dbNet_destroy $tied
        } elseif {[$tied getName] eq [$scan_out getName]} {
            # a tie net left with the port's name would short the port in the written netlist
            $tied rename [$scan_out getName]_tie
        }

        # port buffers as the flow gives its other ports, since buffer_ports saw these ports unused or tied
        if {$port_buffer ne ""} {
            if {!$in_buffered} {
                insert_buffer -buffer_cell $port_buffer -net [$in_net getName] -buffer_name scan_in_buffer \
                    -location [list [expr {[$in_box xMin] / double($dbu)}] [expr {[$in_box yMin] / double($dbu)}]]
            }
            if {$load eq $scan_out} {
                insert_buffer -buffer_cell $port_buffer -load_pins [get_ports [$scan_out getName]] -buffer_name scan_out_buffer \
                    -location [list [expr {[$out_box xMin] / double($dbu)}] [expr {[$out_box yMin] / double($dbu)}]]
            }
        }
        set length [expr {$length + abs([$out_box xMin] - [$previous_box xMin]) + abs([$out_box yMin] - [$previous_box yMin])}]
        utl::report [format "scan: chain %d on %s, %d flops, %.0f um" $chain $clock [llength $order] [expr {double($length) / $dbu}]]
    }
}
close $report
utl::report "scan: chain order in $chain_file"
