set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc scan_inputs {inst} {
    set inputs {}
    foreach pin [$inst getITerms] {
        if {[$pin isInputSignal]} {
            lappend inputs $pin
        }
    }
    return $inputs
}

proc scan_flop {inst} {
    expr {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]}
}

proc clock_cell {inst} {
    set master [[$inst getMaster] getName]
    expr {[string match BUF* $master] || [string match ICG* $master]}
}

# clock gate ahead of a flop, or an empty name for the free clock
proc scan_clock_gate {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set cell [$driver getInst]
        if {[string match ICG* [[$cell getMaster] getName]]} {
            return [$cell getName]
        }
        if {![clock_cell $cell]} {
            return ""
        }
        set net [[lindex [scan_inputs $cell] 0] getNet]
    }
    return ""
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# clock output net of a tree cell
proc clock_output {inst} {
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            return [$pin getNet]
        }
    }
    return "NULL"
}

# scan flops under each net of the tree, with their summed centres
proc tree_weight {net} {
    global tree_sum
    set key [$net getName]
    if {[dict exists $tree_sum $key]} {
        return [dict get $tree_sum $key]
    }
    set count 0
    set x 0
    set y 0
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
            continue
        }
        set inst [$load getInst]
        if {[scan_flop $inst] && [[$load getMTerm] getName] eq "CLK"} {
            lassign [inst_centre $inst] cx cy
            incr count
            incr x $cx
            incr y $cy
        } elseif {[clock_cell $inst] && [clock_output $inst] ne "NULL"} {
            lassign [tree_weight [clock_output $inst]] sub_count sub_x sub_y
            incr count $sub_count
            incr x $sub_x
            incr y $sub_y
        }
    }
    dict set tree_sum $key [list $count $x $y]
    return [list $count $x $y]
}

# Flops in the order of the clock tree: a leaf's flops follow each other, and the leaves and branches of
# one driver follow each other, each time taking the one nearest to where the walk stands.
proc tree_order {net position} {
    set start $position
    set items {}
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
            continue
        }
        set inst [$load getInst]
        if {[scan_flop $inst] && [[$load getMTerm] getName] eq "CLK"} {
            lappend items [list flop $inst [inst_centre $inst]]
        } elseif {[clock_cell $inst] && [clock_output $inst] ne "NULL"} {
            set output [clock_output $inst]
            lassign [tree_weight $output] count x y
            if {$count > 0} {
                lappend items [list branch $output [list [expr {$x / $count}] [expr {$y / $count}]]]
            }
        }
    }
    set order {}
    while {[llength $items]} {
        set best 0
        set best_distance -1
        set index 0
        foreach item $items {
            set d [distance $position [lindex $item 2]]
            if {$best_distance < 0 || $d < $best_distance} {
                set best $index
                set best_distance $d
            }
            incr index
        }
        lassign [lindex $items $best] kind object place
        set items [lreplace $items $best $best]
        if {$kind eq "flop"} {
            lappend leaf $object
            set position $place
        } else {
            lassign [tree_order $object $position] sub_order position
            lappend order {*}$sub_order
        }
    }
    if {[info exists leaf]} {
        lappend order {*}[untangle $start $leaf]
        set position [inst_centre [lindex $order end]]
    }
    return [list $order $position]
}

# 2-opt on a leaf's path from where the walk entered it, with a free end
proc untangle {start path} {
    set points [concat [list $start] [lmap inst $path {inst_centre $inst}]]
    set count [llength $points]
    set improved 1
    while {$improved} {
        set improved 0
        for {set i 0} {$i < $count - 2} {incr i} {
            for {set j [expr {$i + 2}]} {$j < $count} {incr j} {
                set a [lindex $points $i]
                set b [lindex $points $i+1]
                set c [lindex $points $j]
                set old [distance $a $b]
                set new [distance $a $c]
                if {$j + 1 < $count} {
                    set d [lindex $points $j+1]
                    set old [expr {$old + [distance $c $d]}]
                    set new [expr {$new + [distance $b $d]}]
                }
                if {$new < $old} {
                    set points [concat [lrange $points 0 $i] [lreverse [lrange $points $i+1 $j]] [lrange $points $j+1 end]]
                    set path [concat [lrange $path 0 $i-1] [lreverse [lrange $path $i $j-1]] [lrange $path $j end]]
                    set improved 1
                }
            }
        }
    }
    return $path
}

proc hop_length {order} {
    set length 0
    for {set i 1} {$i < [llength $order]} {incr i} {
        set length [expr {$length + [distance [inst_centre [lindex $order $i-1]] [inst_centre [lindex $order $i]]]}]
    }
    return $length
}

# flops of each clock, in the order of its tree
set chain_clocks $::env(SCAN_CHAIN_CLOCKS)
set tree_sum {}
set sequences {}
foreach clock [lsort -unique $chain_clocks] {
    set root [[$block findBTerm $clock] getNet]
    set pins [$block findBTerm $clock]
    lassign [$pins getFirstPinLocation] found px py
    set sequence [lindex [tree_order $root [list $px $py]] 0]
    dict set sequences $clock $sequence
}
set scan_flops [llength [lmap inst [$block getInsts] {expr {[scan_flop $inst] ? $inst : [continue]}}]]
set reached [llength [concat {*}[dict values $sequences]]]
set distinct [llength [lsort -unique [lmap inst [concat {*}[dict values $sequences]] {$inst getName}]]]
if {$reached != $scan_flops || $distinct != $reached} {
    utl::error FLW 311 "scan: the clock trees reach $distinct of $scan_flops scan flops ($reached visits)"
}

# A chain that ended on a synchronizer's first stage would give the crossing a second load that
# leaves the block.
set sync_first {}
foreach inst [$block getInsts] {
    if {[scan_flop $inst] && [string match *_sync.stage* [$inst getName]]} {
        dict set sync_first [$inst getName] 1
    }
}
if {[dict size $sync_first] == 0} {
    utl::error FLW 313 "scan: no synchronizer first stage found"
}

# Equal cuts of each sequence. The scan input's minimum delay counts from the early arrival at the reference
# register, and a gated flop's clock comes up to 70 ps later at the slow corner, so a chain that would start on a
# gated flop starts on the ungated flop nearest to that one instead, taken out of its place further on.
proc chain_sizes {total count} {
    set sizes {}
    for {set index 0} {$index < $count} {incr index} {
        lappend sizes [expr {$total / $count + ($index < $total % $count)}]
    }
    return $sizes
}

proc chain_pieces {sequence count} {
    set sizes [chain_sizes [llength $sequence] $count]
    set heads {}
    set start 0
    set taken {}
    foreach size $sizes {
        set first [lindex $sequence $start]
        if {[scan_clock_gate $first] eq ""} {
            lappend heads ""
        } else {
            set place [inst_centre $first]
            set best ""
            foreach inst $sequence {
                if {[scan_clock_gate $inst] ne "" || [dict exists $taken [$inst getName]]} {
                    continue
                }
                set d [distance $place [inst_centre $inst]]
                if {$best eq "" || $d < $best_distance} {
                    set best $inst
                    set best_distance $d
                }
            }
            if {$best eq ""} {
                utl::error FLW 315 "scan: no ungated flop left to start a chain on"
            }
            dict set taken [$best getName] 1
            lappend heads $best
        }
        incr start $size
    }
    set rest [lmap inst $sequence {expr {[dict exists $taken [$inst getName]] ? [continue] : $inst}}]
    set pieces {}
    set start 0
    foreach size $sizes head $heads {
        if {$head eq ""} {
            set piece [lrange $rest $start [expr {$start + $size - 1}]]
            incr start $size
        } else {
            set piece [concat [list $head] [lrange $rest $start [expr {$start + $size - 2}]]]
            incr start [expr {$size - 1}]
        }
        if {[scan_clock_gate [lindex $piece 0]] ne ""} {
            utl::error FLW 316 "scan: a chain of [llength $piece] flops starts on the gated flop [[lindex $piece 0] getName]"
        }
        lappend pieces $piece
    }
    return $pieces
}

# port buffer that buffer_ports gave scan_en, the model for the scan ports' own
set port_buffer ""
set enable_loads [[[$block findBTerm scan_en] getNet] getITerms]
if {[llength $enable_loads] == 1} {
    set enable_buffer [[lindex $enable_loads 0] getInst]
    if {[llength [scan_inputs $enable_buffer]] == 1} {
        set port_buffer [[$enable_buffer getMaster] getName]
    }
}

set port_buffers {}
set chain_file $::env(RESULTS_DIR)/scan_chains.txt
set report [open $chain_file w]
puts $report "chain\tposition\tinstance\tclock"
set total_hops 0
dict for {clock sequence} $sequences {
    set chains [lsearch -all -exact $chain_clocks $clock]
    set pieces [chain_pieces $sequence [llength $chains]]
    foreach chain $chains order $pieces {
        set scan_in [$block findBTerm scan_in\[$chain\]]
        set scan_out [$block findBTerm scan_out\[$chain\]]
        set in_box [$scan_in getBBox]
        set out_box [$scan_out getBBox]

        # a synchronizer's first stage moves one place up from the end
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

        # SI from the previous QN, in place of the D net that it held since the flop swap
        set position 0
        foreach inst $order {
            set scan_pin [$inst findITerm SI]
            $scan_pin disconnect
            $scan_pin connect $net
            set net [[$inst findITerm QN] getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block [$inst getName]_qn]
                [$inst findITerm QN] connect $net
            }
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
                lappend port_buffers [list net [$in_net getName] scan_in_buffer [$in_box xMin] [$in_box yMin]]
            }
            if {$load eq $scan_out} {
                lappend port_buffers [list port [$scan_out getName] scan_out_buffer [$out_box xMin] [$out_box yMin]]
            }
        }

        set hops [hop_length $order]
        set total_hops [expr {$total_hops + $hops}]
        set leaves [llength [lsort -unique [lmap inst $order {[[[$inst findITerm CLK] getNet] getFirstOutput] getInst}]]]
        utl::report [format "scan: chain %d on %s, %d flops on %d leaves, %.0f um of hops" $chain $clock [llength $order] \
            $leaves [expr {double($hops) / $dbu}]]
    }
}
close $report
utl::report [format "scan: %.0f um of hops in all, chain order in %s" [expr {double($total_hops) / $dbu}] $chain_file]

# The resizer refuses to start while nets that the database edits above changed wait for new parasitics
# (EST-0104 in run clean-6), so the port buffers go in after a new estimate.
estimate_parasitics -placement
foreach entry $port_buffers {
    lassign $entry kind name buffer x y
    set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    if {$kind eq "net"} {
        insert_buffer -buffer_cell $port_buffer -net $name -buffer_name $buffer -location $location
    } else {
        insert_buffer -buffer_cell $port_buffer -load_pins [get_ports $name] -buffer_name $buffer -location $location
    }
}
