proc load_stage {odb {corners ""}} {
    source $::env(PLATFORM_TCL)

    if {$corners eq ""} {
        set corners $::env(CORNERS)
    }
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib $::env([string toupper $corner]_LIB_FILES) {
            read_liberty -corner $corner $lib
        }
    }

    read_db $::env(RESULTS_DIR)/$odb

    # a pattern that matches nothing is only a warning in OpenSTA, so any warning while reading stops the stage
    utl::teeStringBegin
    read_sdc $::env(SDC_FILE)
    set messages [utl::teeStringEnd]
    if {[regexp -line {^\[WARNING STA-\d+\].*$} $messages warning]} {
        utl::error FLW 101 "constraints: $warning"
    }

    source $::env(SET_RC_TCL)
}

# Hold repair with a margin for functional endpoints and a smaller one for scan inputs. A shift link between
# two leaves of one gate holds with a few ps to spare at sign-off, and the functional margin gave half of
# them a buffer (2,047 of 3,711 links in release 1.0), so the scan inputs are left out of the first pass.
proc repair_hold {margin args} {
    set scan_inputs [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ SDFH*"] -filter "name == SI"]
    set_false_path -hold -to $scan_inputs
    repair_timing -hold -hold_margin $margin -max_utilization $::env(CORE_UTILIZATION_MAX) {*}$args
    unset_path_exceptions -hold -to $scan_inputs
    repair_timing -hold -hold_margin $::env(SCAN_HOLD_MARGIN) -max_utilization $::env(CORE_UTILIZATION_MAX) {*}$args
}
