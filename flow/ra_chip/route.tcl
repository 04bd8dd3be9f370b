source [file join [file dirname [info script]] setup.tcl]

proc load_routing_stage {odb} {
    global dont_use_cells signal_layers grt_layer_adjustment sdc_func
    set ::clock_tree_built 1
    load_stage $odb
    set_propagated_clock [all_clocks]
    hold_ports_apart
    set_dont_use $dont_use_cells
    set_routing_layers -signal $signal_layers -clock $signal_layers
    foreach {layer adjustment} $grt_layer_adjustment {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}

switch $::env(STAGE) {
    global {
        load_routing_stage [file join $build_dir 4_cts.odb]

        # ELECTRICAL REPAIR
        # The mission SDC holds scan_en, test_mode and bist_mode at 0, so
        # repair_design left their nets unbuffered (scan_en reaches 6,000
        # enables). They are released for this repair alone. It runs on
        # placement parasitics, since on global-route parasitics the reduction
        # of the 6,000-pin net alone took over ten minutes.
        estimate_parasitics -placement
        set_max_transition $repair_max_slew [current_design]
        set_max_fanout $repair_max_fanout [current_design]
        set held [get_ports {scan_en test_mode bist_mode}]
        unset_case_analysis $held
        repair_design
        set_case_analysis 0 $held
        detailed_placement
        global_connect

        # GLOBAL ROUTE
        set congestion [file join $report_dir 5_1_grt_congestion.rpt]
        global_route -congestion_iterations 50 -congestion_report_file $congestion -verbose

        # TIMING REPAIR
        estimate_parasitics -global_routing
        repair_timing -setup -setup_margin $setup_margin -repair_tns 100
        repair_timing -hold -hold_margin $hold_margin
        detailed_placement
        global_route -start_incremental
        global_route -end_incremental -congestion_report_file $congestion
        global_connect
        check_placement

        # ANTENNAS
        repair_antennas -ratio_margin 30 -iterations 3
        global_connect
        check_placement

        estimate_parasitics -global_routing
        report_timing_summary [file join $report_dir 5_1_grt_timing.txt]
        report_utilization [file join $report_dir 5_1_grt_utilization.txt]
        save_stage 5_1_grt
    }
    detail {
        load_routing_stage [file join $build_dir 5_1_grt.odb]

        # FILL
        # Filler cells only: the decap cells break the Metal1 spacing rule
        # next to some cells.
        filler_placement $fill_cells
        global_connect
        check_placement

        # DETAILED ROUTE
        detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
            -output_drc [file join $report_dir 5_2_route_drc.rpt] -verbose 1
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
