source [file join [file dirname [info script]] open.tcl]
load_stage $::env(ECO_START)

set_dont_use $::env(DONT_USE_CELLS)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set prefix eco1_
set start_time [clock seconds]


proc step_done {what} {
    utl::report [format "eco1: %s, %d s" $what [expr {[clock seconds] - $::start_time}]]
    set ::start_time [clock seconds]
}

# hold margin for the route
# The ECO routes every net again (below), which moved hold at the fast corner by up to 7 ps: in run
# clean-5, release 1.0's 1.5 ps on a staging write-data pin became -5.8 ps after release 1.0's swap
# repair, with 4 misses that no swap mended. So each endpoint with under 10 ps of hold slack in release
# 1.0's extracted timing, and over 80 ps of setup slack, gets a delay cell in front of it, placed at the
# endpoint's pin.
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/[file rootname $::env(ECO_START)].spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set hold_ends {}
foreach path [find_timing_paths -path_delay min -slack_max 10 -group_path_count 1000 -endpoint_path_count 1] {
    lappend hold_ends [get_full_name [$path pin]]
}
set hold_pins {}
foreach name $hold_ends {
    if {[sta::pin_property [get_pins $name] slack_max] > 80.0} {
        lappend hold_pins $name
    }
}
utl::report "eco1: [llength $hold_ends] endpoints under 10 ps of hold, [llength $hold_pins] of them with over 80 ps of setup"

# cells of release 1.0, which keep their places
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [$inst getPlacementStatus]
}

# nets whose pins change, rerouted at the end
set touched {}
proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] 1
    }
}

proc connect_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        utl::error FLW 401 "eco1: [$inst getName] has no pin $pin"
    }
    touch [$iterm getNet]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
}

proc new_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
    }
    return $net
}

proc new_cell {name master_name} {
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} {
        utl::error FLW 402 "eco1: no master $master_name"
    }
    if {[$::block findInst $name] ne "NULL"} {
        utl::error FLW 403 "eco1: an instance $name exists already"
    }
    set inst [odb::dbInst_create $::block $master $name]
    lappend ::new_cells $inst
    return $inst
}

# the database keeps the brackets of a register's name escaped
proc db_name {name} {
    return [string map {[ \\[ ] \\]} [string map {\\ {}} $name]]
}

proc register_output {name pin} {
    set inst [$::block findInst [db_name $name]]
    if {$inst eq "NULL"} {
        utl::error FLW 404 "eco1: no register $name in the database"
    }
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create $::block ${name}_[string tolower $pin]]
    }
    return [$iterm getNet]
}

# an input port's net behind its port buffer
proc input_net {name} {
    set net [[$::block findBTerm $name] getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
    return $net
}

proc cone_net {reference} {
    lassign $reference kind name pin
    switch $kind {
        new {return [new_net $name]}
        register {return [register_output $name $pin]}
        input {return [input_net $name]}
        default {utl::error FLW 405 "eco1: cone input of kind $kind ($reference)"}
    }
}

# cells of the patch
# The new registers' cones come from the synthesis of the patched RTL (scripts/eco1_patch.py), with their
# register names. Each plain flop becomes its scan twin, as in release 1.0.
source $::env(RESULTS_DIR)/eco1_patch.tcl
set new_cells {}
set new_registers {}
foreach register $eco_registers {
    lassign $register name master clock pins
    if {![regexp {^DFFHQN(x[123]_ASAP7_75t_\w+)$} $master -> suffix]} {
        utl::error FLW 406 "eco1: register $name is a $master"
    }
    set inst [new_cell [db_name $name] SDFH$suffix]
    dict set new_registers [db_name $name] $clock
    foreach {pin reference} $pins {
        connect_pin $inst $pin [cone_net $reference]
    }
}
foreach cell $eco_cells {
    lassign $cell name master pins
    set inst [new_cell $name $master]
    foreach {pin reference} $pins {
        connect_pin $inst $pin [cone_net $reference]
    }
}
set cone_count [llength $new_cells]

# read of PIPE0_STALLS and PIPE1_STALLS on the answer register
# The patched RTL's answer path differs from release 1.0's only for reads of 0x1A and 0x1B, which
# release 1.0 answered with data 0 and the error bit set. So each answer bit keeps its old input, and a
# term for those two reads is added after it: data ORs in the counter, and the error bit is cleared.
# reg_valid is the request synchronizer's output, high, with acknowledge and reset low.
proc gate {name master args} {
    set inst [new_cell $::prefix$name $master]
    foreach {pin net} $args {
        connect_pin $inst $pin $net
    }
    return $inst
}
proc gate_output {name master args} {
    set net [new_net $::prefix${name}_net]
    gate $name $master {*}$args Y $net
    return $net
}

set request_n [register_output {u_ring_node.u_main.u_request_sync.q$_DFF_P_} QN]
set acknowledge_n [register_output {u_ring_node.u_main.acknowledge$_DFF_P_} QN]
set reset_n [register_output {u_reset_sync.reset$_DFF_P_} QN]
set write_n [register_output {u_ring_node.held_write$_SDFFE_PP0P_} QN]
for {set bit 0} {$bit < 8} {incr bit} {
    set address_n($bit) [register_output "u_ring_node.held_addr\[$bit\]\$_SDFFE_PP0P_" QN]
}
set request [gate_output request INVx1_ASAP7_75t_R A $request_n]
set access [gate_output access AND3x1_ASAP7_75t_R A $request B $acknowledge_n C $reset_n]

# address 0001101x, read
set high_bits [gate_output read_high AND4x1_ASAP7_75t_R A $write_n B $address_n(7) C $address_n(6) D $address_n(5)]
set low_bits [gate_output read_low NOR3x1_ASAP7_75t_R A $address_n(4) B $address_n(3) C $address_n(1)]
set read_stalls [gate_output read_stalls AND4x1_ASAP7_75t_R A $high_bits B $address_n(2) C $low_bits D $access]
set address_0 [gate_output address_0 INVx1_ASAP7_75t_R A $address_n(0)]
# each select drives 32 OAI22 pins and the error bit's AND3: a NAND2x1 alone gave 760 ps of slew at them
# (run clean-5), so a buffer drives them
set read_pipe0_n [gate_output read_pipe0_buf BUFx4f_ASAP7_75t_R A \
    [gate_output read_pipe0_n NAND2x1_ASAP7_75t_R A $read_stalls B $address_n(0)]]
set read_pipe1_n [gate_output read_pipe1_buf BUFx4f_ASAP7_75t_R A \
    [gate_output read_pipe1_n NAND2x1_ASAP7_75t_R A $read_stalls B $address_0]]

proc register_inst {name} {
    set inst [$::block findInst [db_name $name]]
    if {$inst eq "NULL"} {
        utl::error FLW 407 "eco1: no register $name in the database"
    }
    return $inst
}

for {set bit 0} {$bit < 32} {incr bit} {
    set answer [register_inst "u_ring_node.u_main.answer_data\[$bit\]\$_SDFFCE_PP0P_"]
    set old [[$answer findITerm D] getNet]
    set pipe0 [[[register_inst "u_config.pipe0_stalls\[$bit\]\$_SDFF_PP0_"] findITerm QN] getNet]
    set pipe1 [[[register_inst "u_config.pipe1_stalls\[$bit\]\$_SDFF_PP0_"] findITerm QN] getNet]
    set count [gate_output count_$bit OAI22x1_ASAP7_75t_R A1 $read_pipe0_n A2 $pipe0 B1 $read_pipe1_n B2 $pipe1]
    set data [gate_output answer_$bit OR2x2_ASAP7_75t_R A $old B $count]
    connect_pin $answer D $data
}
set answer [register_inst {u_ring_node.u_main.answer_error$_SDFFCE_PP1P_}]
set old [[$answer findITerm D] getNet]
connect_pin $answer D [gate_output answer_error AND3x1_ASAP7_75t_R A $old B $read_pipe0_n C $read_pipe1_n]

# the stall events open the counter clock gate, as the other events do
set gate_cell [$block findInst u_config.u_counter_gate.u_icg]
set enable [[$gate_cell findITerm ENA] getNet]
set stall0_n [[[register_inst {u_config.event_pipe0_stall$_SDFF_PP0_}] findITerm QN] getNet]
set stall1_n [[[register_inst {u_config.event_pipe1_stall$_SDFF_PP0_}] findITerm QN] getNet]
set stalls [gate_output stall_events NAND2x1_ASAP7_75t_R A $stall0_n B $stall1_n]
connect_pin $gate_cell ENA [gate_output counter_enable OR2x2_ASAP7_75t_R A $enable B $stalls]

# clock of the new counters
# Each leaf of the counter gate's tree drives 16 registers through a BUFx8. Hung on their neighbours'
# leaves, the 64 new counters gave 123 ps of clock slew at the typical corner (limit 60 ps, run clean-5),
# so they get leaves of their own: a copy of a leaf buffer for each 16, on the parent net of the leaf
# nearest to the answer registers that the counters feed.
set leaves {}
set queue [list [[$gate_cell findITerm GCLK] getNet]]
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set buffered 0
    foreach iterm [$net getITerms] {
        set cell [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$cell getMaster] getName]]} {
            lappend queue [[$cell findITerm Y] getNet]
            set buffered 1
        }
    }
    if {!$buffered} {
        lappend leaves [[$net getFirstOutput] getInst]
    }
}
set box [[register_inst {u_ring_node.u_main.answer_data[0]$_SDFFCE_PP0P_}] getBBox]
set leaf ""
foreach cell $leaves {
    set other [$cell getBBox]
    set distance [expr {abs([$other xMin] - [$box xMin]) + abs([$other yMin] - [$box yMin])}]
    if {$leaf eq "" || $distance < $best_distance} {
        set leaf $cell
        set best_distance $distance
    }
}
set parent [[$leaf findITerm A] getNet]
set gated {}
foreach name [lsort -dictionary [dict keys $new_registers]] {
    if {[dict get $new_registers $name] ne "clk"} {
        lappend gated $name
    }
}
for {set start 0} {$start < [llength $gated]} {incr start 16} {
    set index [expr {$start / 16}]
    set net [new_net ${prefix}counter_clock_${index}_net]
    $net setSigType CLOCK
    gate counter_clock_$index [[$leaf getMaster] getName] A $parent Y $net
    foreach name [lrange $gated $start [expr {$start + 15}]] {
        connect_pin [$block findInst $name] CLK $net
    }
}
utl::report "eco1: [llength $gated] new counters on [expr {([llength $gated] + 15) / 16}] leaves of their own, on [$parent getName] beside [$leaf getName]"

# scan enable of the new counters
# One buffer on the scan_en port's net for all 66 new registers gave 0.52 ns of slew at their SE pins
# (limit 0.32 ns, run clean-5), so each group of 16 counters gets a buffer of its own, fed from the scan
# enable net of a release 1.0 counter beside them, and each stall event register joins the scan enable
# net of its nearest neighbour. (Net names differ from cell names, since a netlist cannot hold a cell and
# a wire of one name.)
set scan_source [[[register_inst {u_config.retires[0]$_SDFF_PP0_}] findITerm SE] getNet]
for {set start 0} {$start < [llength $gated]} {incr start 16} {
    set index [expr {$start / 16}]
    set net [new_net ${prefix}scan_enable_${index}_net]
    gate scan_enable_$index BUFx4f_ASAP7_75t_R A $scan_source Y $net
    foreach name [lrange $gated $start [expr {$start + 15}]] {
        connect_pin [$block findInst $name] SE $net
    }
}

utl::report "eco1: [llength $new_cells] cells, [expr {$cone_count - [dict size $new_registers]}] gates in the new registers' cones, [expr {[llength $new_cells] - $cone_count}] on the answer, the clock gate and scan enable"

# delay cells for hold, each in front of its endpoint pin only
unset_dont_use [get_lib_cells */HB1xp67_ASAP7_75t_R]
set hold_places {}
set index 0
foreach name $hold_pins {
    set pin [get_pins $name]
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    touch $net
    insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -net [get_nets [$net getName]] -load_pins $pin \
        -buffer_name ${prefix}hold_$index -net_name ${prefix}hold_${index}_net
    set delay [[[$iterm getNet] getFirstOutput] getInst]
    if {[[$delay getMaster] getName] ne "HB1xp67_ASAP7_75t_R"} {
        utl::error FLW 415 "eco1: no delay cell in front of $name"
    }
    lappend new_cells $delay
    touch [$iterm getNet]
    set box [$iterm getBBox]
    dict set hold_places [$delay getName] [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    incr index
}
set_dont_use $::env(DONT_USE_CELLS)
utl::report "eco1: [dict size $hold_places] delay cells for hold"
step_done "netlist patched"

# places
# Each new cell starts at the mean of the pins that its nets join, repeated until the places settle,
# and is then legalized in free sites with every start cell locked. Nets of more than 24 pins pull on
# nothing. The new registers' clock, enable and chain pins are joined after placement.
proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

set core [$block getCoreArea]
set centre [inst_centre [register_inst {u_config.retires[0]$_SDFF_PP0_}]]
foreach inst $new_cells {
    dict set places [$inst getName] $centre
}

# A new register whose cone reads an input port stands at that port's buffer with its cone, so that the
# port's net, which carries a late input, gains only a short branch, and the register drives the long
# wire to its loads, one size up.
set port_nets {}
foreach register $eco_registers {
    foreach cell [concat [list $register] $eco_cells] {
        foreach {pin reference} [lindex $cell end] {
            if {[lindex $reference 0] eq "input"} {
                dict set port_nets [[input_net [lindex $reference 1]] getName] 1
            }
        }
    }
}
set anchored {}
foreach name [dict keys $new_registers] {
    set inst [$block findInst $name]
    set cone [list $inst]
    set nets [list [[$inst findITerm D] getNet]]
    set port ""
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $port_nets [$net getName]]} {
            set port $net
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [lsearch -exact $new_cells [$driver getInst]] < 0 || [lsearch -exact $cone [$driver getInst]] >= 0
            || [dict exists $new_registers [[$driver getInst] getName]]} {
            continue
        }
        lappend cone [$driver getInst]
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend nets [$iterm getNet]
            }
        }
    }
    if {$port ne ""} {
        set place [inst_centre [[$port getFirstOutput] getInst]]
        foreach cell $cone {
            dict set places [$cell getName] $place
            dict set anchored [$cell getName] 1
        }
        $inst swapMaster [$db findMaster [string map {SDFHx1 SDFHx2} [[$inst getMaster] getName]]]
        utl::report "eco1: $name and [expr {[llength $cone] - 1}] gates of its cone at [[[$port getFirstOutput] getInst] getName]"
    }
}

dict for {name place} $hold_places {
    dict set places $name $place
    dict set anchored $name 1
}

for {set round 0} {$round < 40} {incr round} {
    foreach inst $new_cells {
        if {[dict exists $anchored [$inst getName]]} {
            continue
        }
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            # the new counters' own clock leaves pull their buffers to their registers
            if {$net eq "NULL" || [$net getITermCount] > 24
                || [$net getSigType] ne "SIGNAL" && ![string match ${::prefix}counter_clock_* [$net getName]]} {
                continue
            }
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} {
                    continue
                }
                if {[dict exists $places [$other_inst getName]]} {
                    lassign [dict get $places [$other_inst getName]] x y
                } else {
                    lassign [inst_centre $other_inst] x y
                }
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
        if {$count} {
            dict set places [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
}
foreach inst $new_cells {
    lassign [dict get $places [$inst getName]] x y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set x [expr {max([$core xMin], min([$core xMax] - $width, int($x - $width / 2)))}]
    set y [expr {max([$core yMin], min([$core yMax] - $height, int($y - $height / 2)))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# fill and decap cells give way: all are taken out for legalization, and each one that no new cell
# overlaps goes back under its own name
set fillers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        odb::dbInst_destroy $inst
    }
}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
        $inst setPlacementStatus [dict get $start_cells [$inst getName]]
    }
}
set moved 0
foreach inst $new_cells {
    lassign [dict get $places [$inst getName]] x y
    lassign [inst_centre $inst] placed_x placed_y
    set moved [expr {max($moved, abs($placed_x - $x) + abs($placed_y - $y))}]
}
utl::report [format "eco1: new cells legalized, largest move %.1f um" [expr {$moved / $dbu}]]

set new_boxes {}
foreach inst $new_cells {
    lappend new_boxes [$inst getBBox]
}
set restored 0
foreach filler $fillers {
    lassign $filler name master_name x y orient
    set master [$db findMaster $master_name]
    set x_max [expr {$x + [$master getWidth]}]
    set y_max [expr {$y + [$master getHeight]}]
    set free 1
    foreach box $new_boxes {
        if {[$box xMin] < $x_max && [$box xMax] > $x && [$box yMin] < $y_max && [$box yMax] > $y} {
            set free 0
            break
        }
    }
    if {$free} {
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus [dict get $start_cells $name]
        incr restored
    }
}
utl::report "eco1: [expr {[llength $fillers] - $restored}] of [llength $fillers] fill and decap cells gave way"

# the sites that they left and no new cell took are filled again, widest cell first
# filler_placement is not used here, since it fills over the fill cells that went back. Decap cells
# carry M1 beside the pins of the cells around them, so only plain fill goes in.
set fill_masters {}
foreach name $::env(FILL_CELLS) {
    set master [$db findMaster $name]
    if {$master ne "NULL" && [string match FILLER* $name]} {
        lappend fill_masters [list $master [$master getWidth]]
    }
}
set fill_masters [lsort -integer -decreasing -index 1 $fill_masters]
set gap_fill 0
set row_gaps {}
foreach filler $fillers {
    lassign $filler name master_name x y orient
    if {[$block findInst $name] ne "NULL"} {
        continue
    }
    set gaps [list [list $x [expr {$x + [[$db findMaster $master_name] getWidth]}]]]
    foreach box $new_boxes {
        if {[$box yMin] != $y} {
            continue
        }
        set next {}
        foreach gap $gaps {
            lassign $gap low high
            if {[$box xMax] <= $low || [$box xMin] >= $high} {
                lappend next $gap
                continue
            }
            if {[$box xMin] > $low} {
                lappend next [list $low [$box xMin]]
            }
            if {[$box xMax] < $high} {
                lappend next [list [$box xMax] $high]
            }
        }
        set gaps $next
    }
    foreach gap $gaps {
        dict lappend row_gaps [list $y $orient] $gap
    }
}

# touching gaps of a row join before they are filled
dict for {row gaps} $row_gaps {
    lassign $row y orient
    set joined {}
    foreach gap [lsort -integer -index 0 $gaps] {
        lassign $gap low high
        if {[llength $joined] && [lindex $joined end 1] == $low} {
            lset joined end 1 $high
        } else {
            lappend joined $gap
        }
    }
    foreach gap $joined {
        lassign $gap low high
        foreach entry $fill_masters {
            lassign $entry master width
            while {$high - $low >= $width} {
                set inst [odb::dbInst_create $block $master ECO1_FILL_$gap_fill]
                $inst setOrient $orient
                $inst setLocation $low $y
                $inst setPlacementStatus PLACED
                set low [expr {$low + $width}]
                incr gap_fill
            }
        }
    }
}
utl::report "eco1: $gap_fill fill and decap cells in the sites left free"
step_done "placed"

# clock, scan enable and chains
# A new register takes the clock net of the nearest start register behind the same clock gate, or on
# the free clock.
proc clock_gate_of {inst} {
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
        if {![string match BUF* [[$cell getMaster] getName]] && ![string match CLKBUF* [[$cell getMaster] getName]]} {
            return ""
        }
        set net [[$cell findITerm A] getNet]
    }
    return ""
}

set chains_file $::env(ECO_START_CHAINS)
set chain_of {}
set chain_lists {}
set handle [open $chains_file]
gets $handle header
while {[gets $handle line] >= 0} {
    lassign [split $line "\t"] chain position name clock
    dict set chain_of $name $chain
    dict lappend chain_lists $chain $name
}
close $handle

# start registers by clock gate, with their places
set groups {}
foreach name [dict keys $chain_of] {
    set inst [$block findInst $name]
    dict lappend groups [clock_gate_of $inst] [list $inst {*}[inst_centre $inst]]
}

proc nearest {group x y {skip {}}} {
    set best ""
    set best_distance 0
    foreach entry $group {
        lassign $entry inst other_x other_y
        if {[dict exists $skip [$inst getName]]} {
            continue
        }
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return $best
}

set gate_name [$gate_cell getName]
set capacity [expr {([dict size $new_registers] + 1) / 2}]
set assigned {}
foreach name [dict keys $new_registers] {
    set inst [$block findInst $name]
    set gate [expr {[dict get $new_registers $name] eq "clk" ? "" : $gate_name}]
    if {![dict exists $groups $gate]} {
        utl::error FLW 408 "eco1: no start register behind '$gate' for $name"
    }
    lassign [inst_centre $inst] x y
    set neighbour [nearest [dict get $groups $gate] $x $y]
    if {[[$inst findITerm CLK] getNet] eq "NULL"} {
        connect_pin $inst CLK [[$neighbour findITerm CLK] getNet]
    }
    if {[[$inst findITerm SE] getNet] eq "NULL"} {
        connect_pin $inst SE [[$neighbour findITerm SE] getNet]
    }

    # nearest chain with room, among those that hold registers of the same gate
    set full {}
    while 1 {
        set neighbour [nearest [dict get $groups $gate] $x $y $full]
        if {$neighbour eq ""} {
            utl::error FLW 409 "eco1: no chain with room for $name"
        }
        set chain [dict get $chain_of [$neighbour getName]]
        set taken 0
        dict for {key entries} $assigned {
            if {[lindex $key 0] eq $chain} {
                incr taken [llength $entries]
            }
        }
        if {$taken < $capacity} {
            break
        }
        foreach entry [dict get $groups $gate] {
            if {[dict get $chain_of [[lindex $entry 0] getName]] eq $chain} {
                dict set full [[lindex $entry 0] getName] 1
            }
        }
    }
    dict lappend assigned [list $chain $gate] [list $inst $x $y]
}

# each chain's new registers go in one run, after the start register of the same gate nearest to them
set chain_report {}
dict for {key entries} $assigned {
    lassign $key chain gate
    set sum_x 0.0
    set sum_y 0.0
    foreach entry $entries {
        set sum_x [expr {$sum_x + [lindex $entry 1]}]
        set sum_y [expr {$sum_y + [lindex $entry 2]}]
    }
    set members {}
    foreach entry [dict get $groups $gate] {
        if {[dict get $chain_of [[lindex $entry 0] getName]] eq $chain} {
            lappend members $entry
        }
    }
    set after [nearest $members [expr {$sum_x / [llength $entries]}] [expr {$sum_y / [llength $entries]}]]

    # run order: nearest next, from the register that the run follows
    set order {}
    set left $entries
    lassign [inst_centre $after] x y
    while {[llength $left]} {
        set best 0
        set best_distance -1
        for {set index 0} {$index < [llength $left]} {incr index} {
            lassign [lindex $left $index] inst other_x other_y
            set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
        }
        lassign [lindex $left $best] inst x y
        lappend order $inst
        set left [lreplace $left $best $best]
    }

    # SI of the register after the run moves to the run's last QN
    set names [dict get $chain_lists $chain]
    set position [lsearch -exact $names [$after getName]]
    set net [[$after findITerm QN] getNet]
    if {$position < [llength $names] - 1} {
        set next [$block findInst [lindex $names [expr {$position + 1}]]]
        set next_pin [$next findITerm SI]
    } else {
        set next_pin ""
    }
    foreach inst $order {
        connect_pin $inst SI $net
        set net [[$inst findITerm QN] getNet]
    }
    if {$next_pin ne ""} {
        connect_pin [$next_pin getInst] SI $net
    } else {
        utl::error FLW 410 "eco1: chain $chain would end on a new register"
    }
    dict set chain_lists $chain [linsert $names [expr {$position + 1}] {*}[lmap inst $order {$inst getName}]]
    utl::report "eco1: chain $chain, [llength $order] new registers after [$after getName]"
}

# chain order for the scan shift check
set handle [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $handle $header
set clocks {}
set handle_in [open $chains_file]
gets $handle_in
while {[gets $handle_in line] >= 0} {
    lassign [split $line "\t"] chain position name clock
    dict set clocks $chain $clock
}
close $handle_in
foreach chain [lsort -integer [dict keys $chain_lists]] {
    set position 0
    foreach name [dict get $chain_lists $chain] {
        puts $handle "$chain\t$position\t$name\t[dict get $clocks $chain]"
        incr position
    }
    utl::report "eco1: chain $chain holds [llength [dict get $chain_lists $chain]] registers"
}
close $handle
step_done "clock, enable and chains joined"

# register outputs that drive many loads: each new load joins the nearest net behind the register's
# buffers, as the start cells do
# (a new buffer is never followed: the first trials followed a new cell's own output back to its input, and
# sign-off found 11 such loops in run clean-5)
proc buffered_nets {net} {
    set nets [list $net]
    set index 0
    while {$index < [llength $nets]} {
        foreach iterm [[lindex $nets $index] getITerms] {
            set cell [$iterm getInst]
            if {[$iterm isInputSignal] && [string match BUF* [[$cell getMaster] getName]]
                && [dict exists $::start_cells [$cell getName]]} {
                lappend nets [[$cell findITerm Y] getNet]
            }
        }
        incr index
    }
    return $nets
}
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        # clock nets keep the parent that the ECO gave them: run clean-5 moved the counters' leaf buffers
        # from their parent net to a leaf behind it, 45 ps later
        if {$net eq "NULL" || ![$iterm isInputSignal] || [string match ${prefix}* [$net getName]]
            || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set candidates [buffered_nets $net]
        if {[llength $candidates] < 2} {
            continue
        }
        lassign [inst_centre $inst] x y
        set best $net
        set best_distance -1
        foreach candidate $candidates {
            set driver [$candidate getFirstOutput]
            if {$driver eq "NULL"} {
                continue
            }
            lassign [inst_centre [$driver getInst]] other_x other_y
            set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $candidate
                set best_distance $distance
            }
        }
        if {$best ne $net} {
            connect_pin $inst [[$iterm getMTerm] getName] $best
        }
    }
}
global_connect
write_db $::env(RESULTS_DIR)/6_eco_placed.odb
step_done "database with the patch placed written"

# route of the touched nets
# Each touched net loses its wires, and a global route of the whole design gives every net new guides:
# an incremental global route (-start_incremental, -end_incremental) on a database read from disk gave
# the touched nets no guides, since the global router holds no routes of its own until it has run once in
# the session. The detailed router routes every net that has guides. With every net's guides in place it
# would reroute the whole die; with only the touched nets' guides, it could not move the wires beside
# them and left violations and open nets. So the nets whose new guides come within 3 um of a touched
# net's guides are routed again as well, and every other net keeps its release 1.0 wires and loses its
# guides. A net whose wires cross a new cell is among them, since the touched nets' guides cover every
# new cell.
proc route_guides {} {
    foreach name [dict keys $::touched] {
        set net [$::block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    set report $::env(REPORTS_DIR)/6_eco_congestion.rpt
    if {[catch {global_route -congestion_report_file $report} message]} {
        utl::error FLW 413 "eco1: global route overflows, see $report: $message"
    }

    # bins of 5 um that the touched nets' guides reach, 3 um wider
    set bin [expr {5 * $::dbu}]
    set margin [expr {3 * $::dbu}]
    set bins {}
    foreach name [dict keys $::touched] {
        set net [$::block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            for {set x [expr {([$box xMin] - $margin) / $bin}]} {$x <= ([$box xMax] + $margin) / $bin} {incr x} {
                for {set y [expr {([$box yMin] - $margin) / $bin}]} {$y <= ([$box yMax] + $margin) / $bin} {incr y} {
                    dict set bins "$x $y" 1
                }
            }
        }
    }
    set added 0
    set cleared 0
    foreach net [$::block getNets] {
        if {[dict exists $::touched [$net getName]] || [dict exists $::neighbours [$net getName]]} {
            continue
        }
        set guides [$net getGuides]
        if {![llength $guides]} {
            continue
        }
        set near 0
        foreach guide $guides {
            set box [$guide getBox]
            for {set x [expr {[$box xMin] / $bin}]} {!$near && $x <= [$box xMax] / $bin} {incr x} {
                for {set y [expr {[$box yMin] / $bin}]} {$y <= [$box yMax] / $bin} {incr y} {
                    if {[dict exists $bins "$x $y"]} {
                        set near 1
                        break
                    }
                }
            }
            if {$near} {
                break
            }
        }
        # a net of two pins or more without wires is routed as well
        if {$near && [$net getSigType] eq "SIGNAL" || [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
            dict set ::neighbours [$net getName] 1
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            incr added
        } else {
            $net clearGuides
            incr cleared
        }
    }
    utl::report "eco1: [dict size $::touched] touched nets and [dict size $::neighbours] beside them to route, guides of $cleared other nets cleared"
}
set neighbours {}

# Two routes. "incremental" routes only the touched nets and the nets beside them, as described above.
# In run clean-5 it stopped at DRT-1231 on a pin of a rerouted staging register, whose access points the
# kept wires of other nets blocked, and a second attempt in the same session would have met the same
# state, since a second global route in a session gave no new guides. "whole" (the default) routes every
# signal and clock net again from the new global route's guides, as release 1.0's route stage did on the
# same placement: only the placement, the grid and the pins stay as release 1.0 drew them.
if {![info exists ::env(ECO1_ROUTE)]} {
    set ::env(ECO1_ROUTE) whole
}
source $::env(FASTROUTE_TCL)
if {$::env(ECO1_ROUTE) eq "whole"} {
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        if {![dict exists $touched [$net getName]]} {
            dict set neighbours [$net getName] 1
        }
    }
    set report $::env(REPORTS_DIR)/6_eco_congestion.rpt
    if {[catch {global_route -congestion_report_file $report} message]} {
        utl::error FLW 413 "eco1: global route overflows, see $report: $message"
    }
    utl::report "eco1: every net routed again, [dict size $touched] of them touched"
    step_done "global route"
    detailed_route \
        -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt \
        -output_maze $::env(RESULTS_DIR)/6_eco_maze.log \
        -drc_report_iter_step 5 \
        -verbose 1
} elseif {$::env(ECO1_ROUTE) eq "incremental"} {
    # The router's count levels off after four passes at about 800 violations, three quarters of them on
    # clock nets that it holds fixed, against the rails, all over the die where the ECO changed nothing, as
    # release 1.0 drew them. Each further pass took five minutes, so the route ends after the sixth, and
    # the violations left on touched nets are counted below.
    #
    # The detailed router may rip up an untouched net beside a new route, and it stops with DRT-1231 when
    # that net's pin has no access point, as the first trials did on a scan enable pin next to a rerouted
    # leaf. Such a net joins the touched nets, and the route starts again.
    for {set attempt 1} {1} {incr attempt} {
        route_guides
        step_done "global route, attempt $attempt"
        utl::teeStringBegin
        set failed [catch {
            detailed_route \
                -droute_end_iter 6 \
                -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt \
                -output_maze $::env(RESULTS_DIR)/6_eco_maze.log \
                -drc_report_iter_step 5 \
                -verbose 1
        } message]
        set text [utl::teeStringEnd]
        if {!$failed} {
            break
        }
        if {$attempt >= 4 || ![regexp {Pin (\S+)/(\w+) does not have access point} $text -> pin_inst pin_name]} {
            utl::error FLW 412 "eco1: detailed route failed: $message"
        }
        set net [[[$block findInst $pin_inst] findITerm $pin_name] getNet]
        dict set touched [$net getName] 1
        dict unset neighbours [$net getName]
        utl::report "eco1: attempt $attempt stopped at $pin_inst/$pin_name, net [$net getName] rerouted as well"
    }
} else {
    utl::error FLW 414 "eco1: ECO1_ROUTE is $::env(ECO1_ROUTE), not whole or incremental"
}
# the timing repair of release 1.0's ECO stage runs next, on this database under release 1.0's name; the
# lines below only report on it
write_db $::env(RESULTS_DIR)/6_route.odb

# a violation is on the patch when one of its sources is a touched net or a new cell
set patch_sources {}
foreach name [dict keys $touched] {
    dict set patch_sources net:$name 1
}
foreach inst $new_cells {
    dict set patch_sources inst:[$inst getName] 1
}
set markers 0
set patched 0
set handle [open $::env(REPORTS_DIR)/6_eco_drc.rpt]
foreach marker [lrange [split [string map [list "violation type:" \x01] [read $handle]] \x01] 1 end] {
    incr markers
    foreach name [regexp -all -inline {(?:net|inst):\S+} $marker] {
        if {[dict exists $patch_sources $name]} {
            incr patched
            break
        }
    }
}
close $handle
utl::report "eco1: $markers router violations left, $patched of them on touched nets or new cells"

set handle [open $::env(RESULTS_DIR)/6_eco_rerouted.txt w]
puts $handle [join [lsort [concat [dict keys $touched] [dict keys $neighbours]]] "\n"]
close $handle
step_done "detailed route"
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.rpt

# nets without wires are listed for sign-off's routing check, which judges opens
set open {}
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
        lappend open [format "%s %d pins, %d guides, %s" [$net getName] [expr {[$net getITermCount] + [$net getBTermCount]}] \
            [llength [$net getGuides]] [expr {[dict exists $touched [$net getName]] ? "touched" : [dict exists $neighbours [$net getName]] ? "beside" : "kept"}]]
    }
}
utl::report "eco1: [llength $open] nets of two pins or more without wires"
foreach line [lrange $open 0 19] {
    utl::report "eco1: without wires: $line"
}
if {![design_is_routed]} {
    utl::warn FLW 411 "eco1: the router reports nets left unrouted"
}

