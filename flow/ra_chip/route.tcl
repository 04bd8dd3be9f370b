source [file join [file dirname [info script]] setup.tcl]

switch $::env(STAGE) {
    detail {
        load_routing_stage [file join $build_dir 5_1_grt.odb]

        # FILL
        # Filler cells only: the decap cells break the Metal1 spacing rule
        # next to some cells.
        filler_placement $fill_cells
        global_connect
        check_placement

        # DETAILED ROUTE
        # The router reads the guides kept in the database. A database
        # without them gets its global route again.
        set guides 0
        foreach net [[ord::get_db_block] getNets] {
            incr guides [llength [$net getGuides]]
            if {$guides > 0} {
                break
            }
        }
        if {$guides == 0} {
            puts "no route guides in 5_1_grt.odb, routing globally again"
            global_route -congestion_iterations 50 -verbose
        }
        detailed_route -output_drc [file join $report_dir 5_2_route_drc.rpt] -verbose 1
        check_antennas -report_file [file join $report_dir 5_2_route_antennas.rpt]
        save_stage 5_2_route
    }
    repair {
        # ROUTED REPAIR
        # Setup and hold are repaired on parasitics extracted from the
        # routed wires. Only new and resized cells move, and only the nets
        # that they touch are routed again.
        load_routing_stage [file join $build_dir 5_2_route.odb]
        # Setup repair only resizes and swaps pins: with the stored routes
        # loaded, buffering, unbuffering and cloning build a net from its
        # global route, and each stopped on a net whose guides did not reach
        # every pin.
        remove_fillers
        set snapshot [routed_snapshot]
        global_route -start_incremental
        extract_routed 5_3_before
        report_timing_summary [file join $report_dir 5_3_before_timing.txt]
        repair_timing -setup -setup_margin $setup_margin -repair_tns 100 \
            -skip_buffering -skip_buffer_removal -skip_gate_cloning
        repair_timing -hold -hold_margin $routed_hold_margin
        place_changed $snapshot
        puts "routed repair: [llength [changed_nets $snapshot]] nets changed"
        global_route -end_incremental

        # An incremental detailed route on the old wires stopped on
        # non-orthogonal wires at the changed nets' pins, so the whole
        # design is routed again along its guides.
        puts "routed repair: [destroy_signal_wires] nets unrouted"
        detailed_route -output_drc [file join $report_dir 5_3_repair_drc.rpt] -verbose 1

        # ANTENNAS
        # Long nets that global routing judged safe can break the ratio in
        # their detailed wires; the last rounds are repaired here.
        set left [repair_routed_antennas [file join $report_dir 5_3_repair_antennas.rpt] $antenna_rounds]
        puts "antenna nets left: $left"

        # The database is saved without a second extraction: extraction
        # drops the router's patches (route-3 lost them, and sign-off's DRC
        # found 41,390 Metal2 areas under the minimum), and a second
        # extraction in one session read WNS -1.853 ns where a fresh session
        # and sign-off read -0.754 ns. The final stage reports the extracted
        # timing in a session of its own.
        filler_placement $fill_cells
        global_connect
        check_placement
        save_stage 5_3_repair
    }
    final {
        load_routing_stage [file join $build_dir 5_3_repair.odb]
        puts "signal ports moved to Metal5: [ports_to_layer Metal5]"
        global_connect
        foreach net {VDD VSS IOVDD IOVSS} {
            check_power_grid -net $net
        }
        check_supply_pins

        save_stage 6_final
        write_def [file join $build_dir 6_final.def]
        write_verilog -remove_cells $fill_cells [file join $build_dir 6_final.v]

        # Extraction comes after every output is written, since it drops the
        # router's patches from the database in memory.
        extract_routed 6_final
        report_timing_summary [file join $report_dir 6_final_timing.txt]
        report_utilization [file join $report_dir 6_final_utilization.txt]
        report_picture [file join $report_dir 6_final.png]
    }
}
