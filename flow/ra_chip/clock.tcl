source [file join [file dirname [info script]] setup.tcl]

switch $::env(STAGE) {
    tree {
        load_stage [file join $build_dir 3_3_place.odb]
        set_dont_use $dont_use_cells
        set_routing_layers -signal $signal_layers
        set block [ord::get_db_block]
        set dbu [$block getDbUnitsPerMicron]

        # TRUNK
        set pad [$block findInst [pad_of_port core_clk]]
        set pad_net [[[$pad findITerm p2c] getNet] getName]
        set start_x [expr {([[$pad getBBox] xMin] + [[$pad getBBox] xMax]) / 2.0 / $dbu}]
        set start_y [expr {[[$block getCoreArea] yMax] / double($dbu)}]
        set points [trunk_points [list $start_x $start_y] [list $start_x $clock_trunk_bend_y] \
            $clock_root $clock_trunk_step]
        set root_net [build_clock_trunk $pad_net $points $clock_trunk_cell clock_trunk]
        puts "clock trunk: [llength $points] buffers to $root_net"

        # TREE
        # The fail and SPI domains come through their test multiplexers and
        # the lane stacks through their clock gates. Each of those nets gets
        # its own tree.
        set tree_nets [list $root_net]
        foreach inst [$block getInsts] {
            set master [[$inst getMaster] getName]
            if {$master eq "sg13g2_slgcp_1" ||
                ($master eq "sg13g2_mux2_2" && [string match *clock_mux* [$inst getName]])} {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isOutputSignal]} {
                        lappend tree_nets [[$iterm getNet] getName]
                    }
                }
            }
        }
        puts "clock nets: $tree_nets"
        clock_tree_synthesis -clk_nets [join $tree_nets " "] -buf_list $clock_buffers \
            -root_buf [lindex $clock_buffers end] \
            -sink_clustering_enable -sink_clustering_size $clock_leaf_size \
            -sink_clustering_max_diameter $clock_leaf_diameter \
            -macro_clustering_size 4 -macro_clustering_max_diameter 400 \
            -distance_between_buffers $clock_buffer_distance -dont_use_dummy_load
        save_stage 4_1_tree_raw

        # GATES AND MACROS
        set_propagated_clock [all_clocks]
        set moves [balance_clock_pins $root_net core_clk $macro_clock_pins $macro_clock_lead $clock_leaf_size]
        set out [open [file join $report_dir 4_1_tree_moves.txt] w]
        puts $out [join $moves \n]
        close $out
        global_connect
        set_propagated_clock [all_clocks]
        estimate_parasitics -placement
        tee -file [file join $report_dir 4_1_tree_latency.txt] \
            {report_clock_latency -clocks core_clk -include_internal_latency}
        save_stage 4_1_tree
    }
    repair {
        # Port budgets follow the built tree, so the constraints are read
        # after it.
        set ::clock_tree_built 1
        load_stage [file join $build_dir 4_1_tree.odb]
        set_propagated_clock [all_clocks]
        hold_ports_apart
        set_dont_use $dont_use_cells
        set_routing_layers -signal $signal_layers
        set block [ord::get_db_block]

        # ELECTRICAL AND TIMING REPAIR
        # The reset and select fanout trees get their slew repaired again
        # once the tree's buffers stand beside them.
        estimate_parasitics -placement
        repair_design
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
            puts $out [delay_port_for_hold $port $result_delay_cell $hold_margin 12]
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
    report {
        set ::clock_tree_built 1
        load_stage [file join $build_dir 4_cts.odb]
        set_propagated_clock [all_clocks]
        hold_ports_apart
        report_stage 4_cts
    }
}
