set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "flow"}]
if {$mode ni {flow func shift}} {
    error "isu.sdc: unknown mode $mode"
}

# clocks
if {$mode eq "shift"} {
    set clk_period 10000
} else {
    set clk_period 1111
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# scan enable by mode
if {$mode eq "func"} {
    # scan_en low keeps every scan flop on its functional input and leaves each clock gate to its enable
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
    # scan_en high shifts every chain and opens every clock gate through SE. OpenSTA then passes no
    # edge through the gates, so the flow leaves scan_en free and only sign-off holds it here.
    set_case_analysis 1 [get_ports scan_en]
}

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
foreach sram {fakeram_256x128 fakeregfile_128x64 fakeram7_64x28} {
    # the SRAM views exist at the typical corner only, so their arcs carry twice the cell derate
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$sram]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$sram]
}

# drivers and loads
# each port meets a neighbouring block's register through a 4x buffer and about 20 um of wire (3.5 fF) plus two gate pins
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_arrival [at_mean_arrival clk]
set ring_arrival [at_mean_arrival ring_clk]

# west edge, L2 request and fill, warp launch and retire
set west_inputs [get_ports -filter "direction == input" {l2_* launch_* retire_*}]
set west_outputs [get_ports -filter "direction == output" {l2_* launch_* retire_*}]
set_input_delay {*}$clk_arrival -max 610 $west_inputs
set_input_delay {*}$clk_arrival -min 0 $west_inputs
set_output_delay {*}$clk_arrival -max 560 $west_outputs
set_output_delay {*}$clk_arrival -min 0 $west_outputs

# south edge, result returns
set south_inputs [get_ports {return_*}]
set_input_delay {*}$clk_arrival -max 450 $south_inputs
set_input_delay {*}$clk_arrival -min 0 $south_inputs

# east edge, pipes and branch results
set east_inputs [get_ports -filter "direction == input" {pipe0_* pipe1_* branch0_* branch1_*}]
set east_outputs [get_ports -filter "direction == output" {pipe0_* pipe1_* branch0_* branch1_*}]
set_input_delay {*}$clk_arrival -max 500 $east_inputs
set_input_delay {*}$clk_arrival -min 0 $east_inputs
set_output_delay {*}$clk_arrival -max 445 $east_outputs
set_output_delay {*}$clk_arrival -min 0 $east_outputs

# north edge, register ring on ring_clk
set ring_inputs [get_ports {ring_in_*}]
set ring_outputs [get_ports {ring_out_*}]
set_input_delay {*}$ring_arrival -max 5000 $ring_inputs
set_input_delay {*}$ring_arrival -min 0 $ring_inputs
set_output_delay {*}$ring_arrival -max 5000 $ring_outputs
set_output_delay {*}$ring_arrival -min 0 $ring_outputs

# north edge, scan: chains 0 to 6 on clk, chain 7 on ring_clk
set scan_budget [expr {0.4 * $clk_period}]
set clk_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$clk_arrival -max $scan_budget [concat $clk_scan_inputs [get_ports scan_en]]
set_input_delay {*}$clk_arrival -min 0 [concat $clk_scan_inputs [get_ports scan_en]]
if {$mode eq "flow"} {
    # The flow times scan_en at the functional period only so that hold repair sees the shift paths.
    # Its setup belongs to the shift mode, so here it leaves at the clock edge.
    set_input_delay {*}$clk_arrival -max 0 [get_ports scan_en]
}
set_output_delay {*}$clk_arrival -max $scan_budget $clk_scan_outputs
set_output_delay {*}$clk_arrival -min 0 $clk_scan_outputs
set_input_delay {*}$ring_arrival -max 4000 [get_ports {scan_in[7]}]
set_input_delay {*}$ring_arrival -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_arrival -max 4000 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_arrival -min 0 [get_ports {scan_out[7]}]

# resets
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]

# rst_n reaches only the first stage of its two-flop synchronizer, which sits at the south pin
set_max_delay 500 -ignore_clock_latency -from [get_ports rst_n]

# the reset pin has no phase to clk, and the second synchronizer stage takes any late or early change
set_false_path -hold -from [get_ports rst_n]

# ring_rst_n reaches only the first stage of its two-flop synchronizer, which sits at the north pin
set_max_delay 500 -ignore_clock_latency -from [get_ports ring_rst_n]

# the reset pin has no phase to ring_clk, and the second synchronizer stage takes any late or early change
set_false_path -hold -from [get_ports ring_rst_n]

# crossings between clk and ring_clk
# the ring handshake levels and the data that they qualify are held for several cycles, so one main period bounds the skew between bits
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]

# the same bound from the ring node into the main domain
set_max_delay 1111 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]

# the two clocks are asynchronous, so a hold check between them has no meaning
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# the same for the ring node into the main domain
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
