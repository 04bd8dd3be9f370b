source [file join [file dirname [info script]] setup.tcl]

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
# The tree builder can give a tree's root more buffers than the fanout
# limit allows.
set clock_nets {}
foreach net [$block getNets] {
    if {[string match clknet_* [$net getName]] || [$net getName] in $tree_nets} {
        lappend clock_nets $net
    }
}
set splits [split_clock_fanout $clock_nets $clock_leaf_size [lindex $clock_buffers end]]
puts "clock fanout splits: [join $splits {; }]"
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
