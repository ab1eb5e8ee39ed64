set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# group contents, two rows of one group
set spare_rows {
    {INVx2 INVx2 NAND2x1 NAND2x1 NOR2x1 NOR2x1 TIELOx1}
    {AOI22x1 OAI22x1 XOR2x1 BUFx2 SDFHx1}
}
set spare_pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]

# places that no group may touch: macros with their halo, placement blockages and fixed cells
set blocked {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    } elseif {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
        lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {box} {
    global blocked
    lassign $box x0 y0 x1 y1
    foreach other $blocked {
        lassign $other a0 b0 a1 b1
        if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
            return 1
        }
    }
    return 0
}

# rows by their bottom edge
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict set rows [$box yMin] $row
}
set row_bottoms [lsort -integer [dict keys $rows]]

# lattice over the core, offset half a pitch from its corner
set core [$block getCoreArea]
set clock_net [[$block findBTerm clk] getNet]

# supplies are joined here, since global_connect skips dont_touch cells
set power_net [$block findNet VDD]
set ground_net [$block findNet VSS]
set groups 0
set cells 0
set report [open $::env(RESULTS_DIR)/spare_cells.txt w]
puts $report "group\tlattice_x_um\tlattice_y_um\tinstance\tmaster\tx_um\ty_um"
for {set y [expr {[$core yMin] + $spare_pitch / 2}]} {$y < [$core yMax]} {incr y $spare_pitch} {
    for {set x [expr {[$core xMin] + $spare_pitch / 2}]} {$x < [$core xMax]} {incr x $spare_pitch} {

        # the two rows nearest the lattice point, and a start inside them that overlaps nothing
        set index [lsearch -integer -sorted -bisect $row_bottoms $y]
        if {$index < 0 || $index + 1 >= [llength $row_bottoms]} {
            continue
        }
        set pair [list [dict get $rows [lindex $row_bottoms $index]] [dict get $rows [lindex $row_bottoms $index+1]]]
        set site [[lindex $pair 0] getSpacing]
        set layout {}
        set found 0
        foreach shift {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6} {
            set start [expr {$x + $shift * 10 * $site}]
            set layout {}
            set fits 1
            foreach row $pair contents $spare_rows {
                set row_box [$row getBBox]
                set origin [lindex [$row getOrigin] 0]
                set left [expr {$origin + (($start - $origin) / $site) * $site}]
                foreach name $contents {
                    set master [$db findMaster ${name}_ASAP7_75t_L]
                    set box [list $left [$row_box yMin] [expr {$left + [$master getWidth]}] [$row_box yMax]]
                    if {[lindex $box 0] < [$row_box xMin] || [lindex $box 2] > [$row_box xMax] || [overlaps $box]} {
                        set fits 0
                        break
                    }
                    lappend layout [list $master $left [$row_box yMin] [$row getOrient]]
                    set left [lindex $box 2]
                }
                if {!$fits} {
                    break
                }
            }
            if {$fits} {
                set found 1
                break
            }
        }
        if {!$found} {
            continue
        }

        # the cells, with every input on the group's tie cell and every output open
        set group "spare_$groups"
        set tie_net [odb::dbNet_create $block ${group}_tie]
        set members {}
        set position 0
        foreach entry $layout {
            lassign $entry master left bottom orient
            set inst [odb::dbInst_create $block $master ${group}_$position]
            $inst setOrient $orient
            $inst setLocation $left $bottom
            $inst setPlacementStatus FIRM
            lappend blocked [list $left $bottom [expr {$left + [$master getWidth]}] [expr {$bottom + [$master getHeight]}]]
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] eq "POWER"} {
                    $iterm connect $power_net
                    continue
                } elseif {[$mterm getSigType] eq "GROUND"} {
                    $iterm connect $ground_net
                    continue
                }
                if {[$mterm getName] eq "CLK"} {
                    $iterm connect $clock_net
                } elseif {[$iterm isInputSignal]} {
                    $iterm connect $tie_net
                } elseif {[string match TIE* [$master getName]]} {
                    $iterm connect $tie_net
                }
            }
            lappend members $inst
            incr position
        }

        # a dont_touch flop stops the tree builder, so only the gates and the tie are held
        foreach inst $members {
            if {![string match SDF* [[$inst getMaster] getName]]} {
                set_dont_touch [get_cells [$inst getName]]
            }
        }
        set_dont_touch [get_nets [$tie_net getName]]
        foreach inst $members {
            lassign [$inst getLocation] left bottom
            puts $report [format "%s\t%.3f\t%.3f\t%s\t%s\t%.3f\t%.3f" $group [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
                [$inst getName] [[$inst getMaster] getName] [expr {double($left) / $dbu}] [expr {double($bottom) / $dbu}]]
        }
        incr groups
        incr cells [llength $members]
    }
}
close $report
utl::report "spares: $groups groups, $cells cells, on a lattice of $::env(SPARE_PITCH) um"
