source [file join [file dirname [info script]] setup.tcl]

load_routing_stage [file join $build_dir 4_cts.odb]

# ELECTRICAL REPAIR
# The clock tree stage ran this repair once; it runs again here after hold
# repair and legalization have moved cells.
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

# Hold is repaired here on placement parasitics. On global-route
# parasitics each delay cell reroutes its nets, and 833 endpoints had
# not been repaired after twenty minutes.
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect

# GLOBAL ROUTE
set congestion [file join $report_dir 5_1_grt_congestion.rpt]
global_route -congestion_iterations 50 -congestion_report_file $congestion -verbose

# TIMING REPAIR
# Nets that the router takes round a full channel come out several times
# longer than placed (route-1: 2-pin nets of 1.8 mm across the central
# channel, 4.9 ns edges after extraction), so slew and load are repaired
# again on the routes before timing.
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
# Incremental routing starts before legalization, so that the nets of
# cells that it moves are routed again. Started after it (route-2), a
# repair buffer moved 240 um across a bank kept its old guides, and detailed
# routing shorted its net over the SRAM's Metal4 supply pins.
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion
global_connect
check_placement

# ANTENNAS
# Diodes only: in run route-2 the repair also put in 259 jumpers, and
# detailed routing stalled at about 650 markers, nearly all Metal4 shorts.
# Without jumpers it still stalled, at 315 (route-2b).
repair_antennas -ratio_margin 30 -iterations 3 -diode_only
global_connect
check_placement

estimate_parasitics -global_routing
report_timing_summary [file join $report_dir 5_1_grt_timing.txt]
report_utilization [file join $report_dir 5_1_grt_utilization.txt]
save_stage 5_1_grt
