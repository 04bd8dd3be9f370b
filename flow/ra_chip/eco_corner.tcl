# The ECO's procedures, with no stage of its own selected.
source [file join [file dirname [info script]] eco.tcl]

# LAST ROUNDS, ONE CORNER EACH
# With the three corners loaded in one session, hold at the fast corner read
# met at macro inputs and at the result pads where the fast corner alone
# missed (route-10's 7_1_eco: A_BIST_ADDR[2] of bank 2 by 0.17 ns, res_data[4]
# by 0.12 ns), and the ECO's rules left one setup miss that no slow gate
# explains (route-10's 7_eco: -0.024 ns on a 40-gate path in a slice). Two
# rounds follow, each with one corner and its extracted parasitics. The hold
# round puts delay cells in front of each result pad that misses, as the
# clock stage does, and repairs hold everywhere else. The setup round then
# sizes gates and swaps pins at the slow corner to a margin, and inserts no
# buffer.
set eco_out $::env(ECO_OUT)
set ::clock_tree_built 1
switch $::env(STAGE) {
    setup { set corners slow }
    hold { set corners fast }
    shift { set corners $corner_names }
}
if {$::env(STAGE) eq "shift"} {
    read_db [file join $build_dir $eco_in.odb]
    read_timing $corners
    read_parasitics_model
    read_constraints [file join [file dirname $sdc_func] ra_chip_shift.sdc]
} else {
    load_stage [file join $build_dir $eco_in.odb] $corners
}
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $grt_layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
remove_fillers
set snapshot [routed_snapshot]
global_route -start_incremental
estimate_parasitics -placement
foreach corner $corners {
    read_spef -corner $corner [file join $build_dir ${eco_in}_$corner.spef]
}
report_timing_summary [file join $report_dir ${eco_out}_before_timing.txt]

if {$::env(STAGE) eq "shift"} {
    set out [open [file join $report_dir ${eco_out}_shift_delays.txt] w]
    set ports {}
    foreach port [get_ports $shift_hold_inputs] {
        lappend ports [get_full_name $port]
    }
    foreach port [lsort -dictionary $ports] {
        puts $out [delay_port_for_hold $port input $result_delay_cell $routed_hold_margin 16]
    }
    close $out
    # In this mode the SPI and fail domains carry core_clk on trees of their
    # own, so a register path between them and the core is a core_clk path
    # whose hold rests on how well those trees match the core's. The margin
    # allows for the repair judging its new nets on placement estimates,
    # which read the first round's delay cell here 0.1 ns better than
    # extraction did (route-10, spi_cs_n).
    repair_timing -hold -hold_margin $shift_register_hold_margin
} elseif {$::env(STAGE) eq "setup"} {
    repair_timing -setup -setup_margin $eco_sizing_margin -repair_tns 100 \
        -skip_buffering -skip_gate_cloning -skip_buffer_removal
} else {
    set out [open [file join $report_dir ${eco_out}_result_delays.txt] w]
    set ports {}
    foreach port [get_ports {res_data[*] res_valid}] {
        lappend ports [get_full_name $port]
    }
    foreach port [lsort -dictionary $ports] {
        puts $out [delay_port_for_hold $port output $result_delay_cell $routed_hold_margin 12]
    }
    close $out
    repair_timing -hold -hold_margin $routed_hold_margin
}

place_changed $snapshot
set changed [changed_nets $snapshot]
puts "$::env(STAGE): [llength $changed] nets changed, [destroy_wires_of $changed] wires destroyed"
global_route -end_incremental
detailed_route -output_drc [file join $report_dir ${eco_out}_drc.rpt] -verbose 1
set left [repair_routed_antennas [file join $report_dir ${eco_out}_antennas.rpt] $antenna_rounds]
puts "antenna nets left: $left"

filler_placement $fill_cells
global_connect
check_placement
foreach net {VDD VSS IOVDD IOVSS} {
    check_power_grid -net $net
}
check_supply_pins

save_stage $eco_out
write_def [file join $build_dir $eco_out.def]
write_verilog -remove_cells $fill_cells [file join $build_dir $eco_out.v]

# Extraction comes after every output is written. The hold round writes
# the parasitics of both corners, for the setup round that follows it.
if {$::env(STAGE) eq "hold"} {
    write_routed_spefs $eco_out {slow 1.12 fast 0.88}
    estimate_parasitics -placement
    read_spef -corner fast [file join $build_dir ${eco_out}_fast.spef]
    tee -file [file join $report_dir ${eco_out}_result_hold.txt] \
        [list report_checks -path_delay min -to [get_ports {res_data[*] res_valid}] -digits 3]
} elseif {$::env(STAGE) eq "setup"} {
    extract_routed $eco_out {slow 1.12}
} else {
    extract_routed $eco_out $eco_corners
}
report_timing_summary [file join $report_dir ${eco_out}_timing.txt]
report_utilization [file join $report_dir ${eco_out}_utilization.txt]
report_picture [file join $report_dir $eco_out.png]
