source [file join [file dirname [info script]] setup.tcl]

switch $::env(STAGE) {
    repair {
        set ::clock_tree_built 1
        load_stage [file join $build_dir 4_1_tree.odb]
        set_propagated_clock [all_clocks]
        hold_ports_apart
        set_dont_use $dont_use_cells
        set_routing_layers -signal $signal_layers
        set block [ord::get_db_block]

        # ELECTRICAL AND TIMING REPAIR
        # The reset and select fanout trees get their slew repaired again
        # once the tree's buffers stand beside them. The mission SDC holds
        # scan_en, test_mode and bist_mode at 0, which leaves their nets
        # unbuffered (scan_en reaches 6,000 enables), so they are released
        # for this repair: the shift-mode hold delays below are then counted
        # on the buffered scan_en tree.
        estimate_parasitics -placement
        set_max_transition $repair_max_slew [current_design]
        set_max_fanout $repair_max_fanout [current_design]
        set held [get_ports {scan_en test_mode bist_mode}]
        unset_case_analysis $held
        repair_design
        set_case_analysis 0 $held
        repair_timing -setup -setup_margin $setup_margin -repair_tns 100
        repair_timing -hold -hold_margin $hold_margin

        # LEGALIZATION
        # The trunk buffers went in at their points off the site grid, so
        # they are legalized here with the rest and then held in place.
        foreach inst [$block getInsts] {
            if {[string match clock_trunk_* [$inst getName]]} {
                $inst setPlacementStatus PLACED
            }
        }
        detailed_placement
        foreach inst [$block getInsts] {
            if {[string match clock_trunk_* [$inst getName]]} {
                $inst setPlacementStatus FIRM
            }
        }
        global_connect
        check_placement -verbose

        save_stage 4_2_repair
    }
    result_hold {
        set ::clock_tree_built 1
        load_stage [file join $build_dir 4_2_repair.odb] fast
        set_propagated_clock [all_clocks]
        set_dont_use $dont_use_cells
        set_routing_layers -signal $signal_layers
        set block [ord::get_db_block]

        # RESULT BUS HOLD
        # The result pads fall faster than they rise, so a byte must leave
        # its pad after res_clk at the fast corner. Each path gets delay cells
        # beside its pad, counted with this corner alone.
        estimate_parasitics -placement
        set out [open [file join $report_dir 4_cts_result_delays.txt] w]
        set ports {}
        foreach port [get_ports {res_data[*] res_valid}] {
            lappend ports [get_full_name $port]
        }
        foreach port [lsort -dictionary $ports] {
            estimate_parasitics -placement
            puts $out [delay_port_for_hold $port output $result_delay_cell $hold_margin 12]
        }
        close $out
        detailed_placement
        global_connect
        check_placement -verbose
        set result_ports [get_ports {res_data[*] res_valid}]
        tee -file [file join $report_dir 4_cts_result_hold.txt] \
            [list report_checks -path_delay min -to $result_ports -digits 3]
        save_stage 4_cts
    }
    shift_hold {
        # SHIFT MODE INPUT HOLD
        # The shift SDC times every tester input against core_clk at its
        # pad, and the registers see that edge only after the trunk and the
        # tree, so each input gets delay cells after its pad, counted at
        # both corners.
        set ::clock_tree_built 1
        read_db [file join $build_dir 4_cts.odb]
        read_timing {slow fast}
        read_parasitics_model
        read_constraints [file join [file dirname $sdc_func] ra_chip_shift.sdc]
        set_propagated_clock [all_clocks]
        hold_ports_apart
        set_dont_use $dont_use_cells
        set_routing_layers -signal $signal_layers
        estimate_parasitics -placement
        set out [open [file join $report_dir 4_cts_shift_delays.txt] w]
        set ports {}
        foreach port [get_ports $shift_hold_inputs] {
            lappend ports [get_full_name $port]
        }
        foreach port [lsort -dictionary $ports] {
            puts $out [delay_port_for_hold $port input $result_delay_cell $hold_margin 16]
            flush $out
        }
        close $out

        # SHIFT MODE REGISTER HOLD
        # In shift mode core_clk also clocks the fail and SPI domains through
        # their test multiplexers, and those trees are not balanced with the
        # core tree, so scan and capture paths between the domains can miss
        # hold (signoff on route-3: 2 endpoints, -0.134 ns at fast). They are
        # repaired here with the func margin, which the paths inside the core
        # tree already meet from the func repair. In func these paths are
        # clock crossings under an 8.333 ns maximum delay.
        repair_timing -hold -hold_margin $hold_margin
        detailed_placement
        global_connect
        check_placement -verbose
        save_stage 4_cts
    }
    report {
        set ::clock_tree_built 1
        load_stage [file join $build_dir 4_cts.odb]
        set_propagated_clock [all_clocks]
        hold_ports_apart
        report_stage 4_cts
    }
}
