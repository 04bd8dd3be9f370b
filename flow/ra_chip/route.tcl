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
    final {
        load_routing_stage [file join $build_dir 5_2_route.odb]
        global_connect
        foreach net {VDD VSS IOVDD IOVSS} {
            check_power_grid -net $net
        }
        check_supply_pins

        estimate_parasitics -global_routing
        report_stage 6_final
        save_stage 6_final
        write_def [file join $build_dir 6_final.def]
        write_verilog -remove_cells $fill_cells [file join $build_dir 6_final.v]
    }
}
