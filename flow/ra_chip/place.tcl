source [file join [file dirname [info script]] setup.tcl]

switch $::env(STAGE) {
    global {
        load_stage [file join $build_dir 2_4_pdn.odb]
        set_dont_use $dont_use_cells
        set_routing_layers -signal $signal_layers
        foreach {layer adjustment} $route_layer_adjustment {
            set_global_routing_layer_adjustment $layer $adjustment
        }

        # GLOBAL PLACEMENT
        # Timing-driven placement aborts in its second buffering pass on this
        # design (an index assertion in the timer) when it keeps the
        # resizer's changes, so its repairs stay virtual and repair_design
        # runs below instead.
        global_placement -density $place_density -timing_driven -keep_resize_below_overflow 0 \
            -pad_left 1 -pad_right 1

        # SCAN CHAINS
        # Chain i enters on the fail_data[i] pad and leaves through the
        # res_data[i] test multiplexer, whose tie-low input it replaces.
        set inputs {}
        set outputs {}
        for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
            set pad [[ord::get_db_block] findInst [pad_of_port fail_data\[$chain\]]]
            lappend inputs [[[$pad findITerm p2c] getNet] getName]
            set pad [[ord::get_db_block] findInst [pad_of_port res_data\[$chain\]]]
            set mux [driver_through_buffers [[$pad findITerm c2p] getNet]]
            lappend outputs [$mux getName]/A1
        }
        set chains [stitch_scan_chains $inputs $outputs $scan_lockup_cell sg13g2_tiehi \
            $sync_first_stage 50.0 $scan_lead_domains]
        set out [open [file join $report_dir scan_chains.txt] w]
        foreach chain $chains {
            puts $out $chain
        }
        close $out

        # ELECTRICAL REPAIR
        # Synthesis leaves high-fanout nets such as the resets unbuffered, so
        # they are repaired here before any timing figure is read.
        estimate_parasitics -placement
        repair_design
        repair_tie_fanout -separation $tie_separation sg13g2_tielo/L_LO
        repair_tie_fanout -separation $tie_separation sg13g2_tiehi/L_HI
        global_connect

        # CHECKS
        # Cells are not legalized yet, so the grid check covers fixed cells.
        check_unconstrained
        check_macros
        foreach net {VDD VSS IOVDD IOVSS} {
            check_power_grid -net $net -floorplanning
        }
        check_supply_pins

        report_stage 3_1_gpl
        save_stage 3_1_gpl
    }
    resize {
        load_stage [file join $build_dir 3_1_gpl.odb]
        set_dont_use $dont_use_cells
        set_routing_layers -signal $signal_layers
        estimate_parasitics -placement

        # TIMING REPAIR
        repair_timing -setup -setup_margin $setup_margin -repair_tns 100

        # The repair leaves complex gates with edges of 1.5 to 2 ns on long
        # nets from the slices to the must-repair unit, and stops there. Each
        # such gate on a failing path gets a buffer, and the repair runs again.
        buffer_slow_gates $setup_margin $place_gate_slew $place_buffer_cell
        estimate_parasitics -placement
        repair_timing -setup -setup_margin $setup_margin -repair_tns 100
        global_connect
        report_stage 3_2_resized
        save_stage 3_2_resized
    }
    detail {
        load_stage [file join $build_dir 3_2_resized.odb]
        set_routing_layers -signal $signal_layers
        foreach {layer adjustment} $route_layer_adjustment {
            set_global_routing_layer_adjustment $layer $adjustment
        }

        # DETAILED PLACEMENT
        detailed_placement
        optimize_mirroring
        global_connect
        check_placement -verbose
        check_macros
        foreach net {VDD VSS IOVDD IOVSS} {
            check_power_grid -net $net
        }
        check_supply_pins

        report_stage 3_3_place
        # CONGESTION ESTIMATE
        # The ideal clock net is left to the tree builder, and the iterations
        # are bounded because this is only an estimate.
        set congestion [file join $report_dir 3_3_place_congestion.rpt]
        tee -file [file join $report_dir 3_3_place_global_route.txt] \
            [list global_route -allow_congestion -verbose -congestion_iterations 10 \
                -skip_large_fanout_nets 1000 -congestion_report_file $congestion]
        save_stage 3_3_place
    }
}
