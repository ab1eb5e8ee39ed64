read_db $::env(DATABASE)
set block [ord::get_db_block]
set failed 0

foreach layer {M6 M7} {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    # a track is blocked when a minimum wire on it would come closer to a strap than the 0.072 um wide-wire spacing
    set keepaway [expr {round(2 * 0.072 * [$block getDbUnitsPerMicron]) + [$tech_layer getWidth]}]
    set horizontal [expr {[$tech_layer getDirection] eq "HORIZONTAL"}]
    set die [$block getDieArea]
    set span [expr {$horizontal ? [$die dy] : [$die dx]}]
    set straps [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $tech_layer} {
                    continue
                }
                if {$horizontal && [$box getDX] > [$box getDY]} {
                    dict set straps "[$box yMin] [$box yMax]" 1
                } elseif {!$horizontal && [$box getDY] > [$box getDX]} {
                    dict set straps "[$box xMin] [$box xMax]" 1
                }
            }
        }
    }
    set blocked 0
    foreach strap [dict keys $straps] {
        incr blocked [expr {[lindex $strap 1] - [lindex $strap 0] + $keepaway}]
    }
    set share [expr {100.0 * $blocked / $span}]
    set limit $::env(${layer}_TRACK_SHARE_MAX)
    if {[dict size $straps] == 0 || $share > $limit} {
        puts [format "FAIL track share: %d straps take %.1f%% of the %s tracks (at most %s%%)" [dict size $straps] $share $layer $limit]
        set failed 1
    } else {
        puts [format "ok   track share: %d straps take %.1f%% of the %s tracks (at most %s%%)" [dict size $straps] $share $layer $limit]
    }
}
exit $failed
