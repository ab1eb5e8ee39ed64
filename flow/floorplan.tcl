source [file join [file dirname [info script]] open.tcl]
load_stage 1_synth.odb

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# die from the synthesized area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_target [expr {($cell_area + $macro_area) * 100.0 / $::env(CORE_UTILIZATION)}]
set aspect $::env(DIE_ASPECT)
set margin $::env(CORE_MARGIN)
set die_height [expr {(2.0 * $margin * (1 + $aspect)
    + sqrt(pow(2.0 * $margin * (1 + $aspect), 2) - 4 * $aspect * (4 * $margin * $margin - $core_target)))
    / (2 * $aspect)}]

foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} {
        break
    }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set core_height [expr {round(($die_height - 2 * $margin) / $row_height) * $row_height}]
set core_width [expr {round(($aspect * $die_height - 2 * $margin) / $site_width) * $site_width}]

# the outline fixed at RTL freeze, once it is set, in place of the one derived above
if {[info exists ::env(CORE_WIDTH)] && $::env(CORE_WIDTH) ne ""} {
    set core_width [expr {round($::env(CORE_WIDTH) / $site_width) * $site_width}]
    set core_height [expr {round($::env(CORE_HEIGHT) / $row_height) * $row_height}]
}
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
utl::report [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um (%.3f to 1), utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height [expr {$die_width / $die_height}] $utilization]

initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(MAKE_TRACKS)

# macro grid: data flows west to east, and the macros hang from the north strip
set core_left $margin
set core_bottom $margin
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]
set gap $::env(MACRO_GAP)
set halo $::env(MACRO_HALO)
set cache_channel $::env(CACHE_CHANNEL)

foreach {kind master} {data fakeram_256x128 small fakeram7_64x28 staging fakeregfile_128x64} {
    set master [[ord::get_db] findMaster $master]
    set ${kind}_width [ord::dbu_to_microns [$master getWidth]]
    set ${kind}_height [ord::dbu_to_microns [$master getHeight]]
}

set pair_a [expr {$core_left + $::env(WEST_BAND)}]
set pair_b [expr {$pair_a + 2 * $data_width + $cache_channel + $gap}]
set top_row [expr {$core_top - $::env(NORTH_BAND) - $small_height}]
set data_row [expr {$top_row - $gap - $data_height}]
set tag_inset [expr {$data_width - $small_width}]
set staging_x [expr {$pair_b + 2 * $data_width + $cache_channel + $gap}]
set staging_hi_x [expr {$staging_x + $staging_width + $::env(STAGING_CHANNEL)}]
set context_hi_x [expr {$die_width - $::env(KEEPOUT_SIZE) - $halo - $small_width}]
set context_lo_x [expr {$context_hi_x - $::env(FETCH_CHANNEL) - $small_width}]
set context_stack_row [expr {$top_row - $small_height - 0.5}]
set pipe0_row [expr {$context_stack_row - $gap - $staging_height}]
set pipe1_row $data_row

set south_band [expr {$data_row - $core_bottom}]
set east_band [expr {$core_right - $staging_hi_x - $staging_width}]
set tag3_right [expr {$pair_b + $data_width + $cache_channel + $small_width}]
if {$south_band < 10.0 || $east_band < 15.0 || $context_lo_x < $tag3_right + $gap || $pipe0_row < $pipe1_row + $staging_height + $gap} {
    utl::error FLW 102 [format "floorplan: the macros do not fit the %.1f x %.1f um core" $core_width $core_height]
}
utl::report [format "floorplan: south band %.1f um, east band %.1f um" $south_band $east_band]

# one SRAM by master and instance name, on the site grid
proc place_sram {master pattern x y orient} {
    global site_width row_height core_left core_bottom
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 103 "floorplan: $master $pattern matches [llength $found] instances"
    }
    set x [expr {$core_left + round(($x - $core_left) / $site_width) * $site_width}]
    set y [expr {$core_bottom + round(($y - $core_bottom) / $row_height) * $row_height}]
    place_macro -macro_name [[lindex $found 0] getName] -location [list $x $y] -orientation $orient
}

# cache data, two facing pairs: words 0 and 1 on channel A, words 2 and 3 on channel B
place_sram fakeram_256x128 *u_cache*u_data0* $pair_a $data_row MY
place_sram fakeram_256x128 *u_cache*u_data1* [expr {$pair_a + $data_width + $cache_channel}] $data_row R0
place_sram fakeram_256x128 *u_cache*u_data2* $pair_b $data_row MY
place_sram fakeram_256x128 *u_cache*u_data3* [expr {$pair_b + $data_width + $cache_channel}] $data_row R0

# tags above their data macros, pins in the same channels
place_sram fakeram7_64x28 *u_cache*u_tag0* [expr {$pair_a + $tag_inset}] $top_row MY
place_sram fakeram7_64x28 *u_cache*u_tag1* [expr {$pair_a + $data_width + $cache_channel}] $top_row R0
place_sram fakeram7_64x28 *u_cache*u_tag2* [expr {$pair_b + $tag_inset}] $top_row MY
place_sram fakeram7_64x28 *u_cache*u_tag3* [expr {$pair_b + $data_width + $cache_channel}] $top_row R0

# staging east of the cache, pipe 0 north and pipe 1 south
place_sram fakeregfile_128x64 *u_staging*u_pipe0_lo* $staging_x $pipe0_row MY
place_sram fakeregfile_128x64 *u_staging*u_pipe0_hi* $staging_hi_x $pipe0_row R0
place_sram fakeregfile_128x64 *u_staging*u_pipe1_lo* $staging_x $pipe1_row MY
place_sram fakeregfile_128x64 *u_staging*u_pipe1_hi* $staging_hi_x $pipe1_row R0

# context on the fetch channel above pipe 0, clear of the keep-out
place_sram fakeram7_64x28 *u_context*u_ctx0* $context_lo_x $top_row MY
place_sram fakeram7_64x28 *u_context*u_ctx1* $context_hi_x $top_row R0
place_sram fakeram7_64x28 *u_context*u_ctx2* $context_hi_x $context_stack_row R0

# macros legal: placed, fixed, inside the core, R0 or MY, apart
set core [$block getCoreArea]
set placed {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isPlaced] || [$inst getOrient] ni {R0 MY}} {
        utl::error FLW 104 "floorplan: macro $name is not placed in R0 or MY"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        utl::error FLW 105 "floorplan: macro $name leaves the core"
    }
    foreach other $placed {
        lassign $other other_name other_box
        if {[$box xMin] < [$other_box xMax] && [$box xMax] > [$other_box xMin] &&
            [$box yMin] < [$other_box yMax] && [$box yMax] > [$other_box yMin]} {
            utl::error FLW 106 "floorplan: macros $name and $other_name overlap"
        }
    }
    $inst setPlacementStatus FIRM
    lappend placed [list $name $box]
}
utl::report "floorplan: [llength $placed] macros placed"

# north-east keep-out for the process monitor
set keepout_left [expr {$die_width - $::env(KEEPOUT_SIZE)}]
set keepout_bottom [expr {$die_height - $::env(KEEPOUT_SIZE)}]
set keepout [list [expr {round($keepout_left * $dbu)}] [expr {round($keepout_bottom * $dbu)}] \
    [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]]
odb::dbBlockage_create $block {*}$keepout
# M5 is blocked too, so that its straps end at the keep-out with the rails
foreach layer [concat $::env(KEEPOUT_LAYERS) M5] {
    odb::dbObstruction_create $block [$tech findLayer $layer] {*}$keepout
}

# rows stop at the keep-out, so neither cells nor rails enter it
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= [lindex $keepout 1] || [$box xMax] <= [lindex $keepout 0]} {
        continue
    }
    set name [$row getName]
    set row_site [$row getSite]
    set spacing [$row getSpacing]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    set sites [expr {([lindex $keepout 0] - [lindex $origin 0]) / $spacing}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $row_site {*}$origin $orient HORIZONTAL $sites $spacing
}

# rows and taps
tapcell -distance $::env(TAP_DISTANCE) \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_HALO) \
    -halo_width_y $::env(MACRO_HALO)

# pins by interface and edge, placed again after the first global placement
source [file join [file dirname [info script]] pins.tcl]

# flop swap for scan
if {[file exists flow/flop_swap.tcl]} {
    source flow/flop_swap.tcl
}

write_db $::env(RESULTS_DIR)/2_floorplan.odb
