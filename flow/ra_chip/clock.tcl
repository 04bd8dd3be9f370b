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

# MACROS AND GATES APART
# The SRAM clock pins come off the root until the tree is balanced, and the
# lane gates go to the trunk beside them, so no long wire loads the root
# while the tree is built and timed.
set macro_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach iterm [$inst getITerms] {
            if {[string match $macro_clock_pins [[$iterm getMTerm] getName]] &&
                [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq $root_net} {
                $iterm disconnect
                lappend macro_pins $iterm
            }
        }
    }
}
set trunk_nets {}
foreach inst [$block getInsts] {
    if {[string match clock_trunk_* [$inst getName]]} {
        lappend trunk_nets [[$inst findITerm X] getNet]
    }
}

# REGIONS
# The root's registers and each lane stack's registers are split into
# regions under tap buffers. The fail and SPI domains come through their
# test multiplexers and keep one tree each.
set gates {}
set mux_nets {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_slgcp_1"} {
        lappend gates $inst
    } elseif {$master eq "sg13g2_mux2_2" && [string match *clock_mux* [$inst getName]]} {
        lappend mux_nets [[$inst findITerm X] getNet]
    }
}
set mux_nets [lmap net $mux_nets {$net getName}]
set root_taps [split_clock_regions $root_net $clock_region_size $clock_trunk_cell clktap_root]
foreach gate $gates {
    set pin [$gate findITerm CLK]
    lassign [iterm_location $pin] x y
    set best ""
    foreach net $trunk_nets {
        lassign [iterm_location [$net getFirstOutput]] dx dy
        set d [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$best eq "" || $d < [lindex $best 0]} {
            set best [list $d $net]
        }
    }
    $pin disconnect
    $pin connect [lindex $best 1]
}
set gate_taps {}
set index 0
foreach gate $gates {
    set net [[$gate findITerm GCLK] getNet]
    lappend gate_taps [split_clock_regions [$net getName] $clock_region_size $clock_trunk_cell clktap_gate$index]
    incr index
}
set tree_nets [concat $root_taps {*}$gate_taps $mux_nets]
puts "clock nets: $tree_nets"

# TREE
clock_tree_synthesis -clk_nets [join $tree_nets " "] -buf_list $clock_buffers \
    -root_buf [lindex $clock_buffers end] \
    -sink_clustering_enable -sink_clustering_size $clock_leaf_size \
    -sink_clustering_max_diameter $clock_leaf_diameter \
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

# DISTRIBUTION
# The root keeps room for the two test multiplexers.
set root_driver [[[$block findNet $root_net] getFirstOutput] getInst]
set root_point [lmap v [iterm_location [$root_driver findITerm X]] {expr {$v / double($dbu)}}]
distribute_clock $root_net [lmap net $root_taps {[[$block findNet $net] getFirstOutput] getInst}] \
    $root_point [expr {$clock_leaf_size - [llength $mux_nets]}] $clock_trunk_cell $clock_trunk_step clkchain_root
set index 0
# The gate's own output is weak, so a buffer stands beside it.
foreach gate $gates taps $gate_taps {
    set gate_point [lmap v [iterm_location [$gate findITerm GCLK]] {expr {$v / double($dbu)}}]
    set gate_net [[[$gate findITerm GCLK] getNet] getName]
    insert_buffer -net $gate_net -buffer_cell $clock_trunk_cell \
        -location $gate_point -buffer_name clkgate_$index -net_name clkgate_$index
    distribute_clock $gate_net \
        [lmap net $taps {[[$block findNet $net] getFirstOutput] getInst}] \
        $gate_point $clock_leaf_size $clock_trunk_cell $clock_trunk_step clkchain_gate$index
    incr index
}
save_stage 4_1_tree_raw

# PADDING
# Each region is delayed up to the latest region of its own net. Padding
# an early branch costs no insertion.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set pads {}
foreach taps [concat [list $root_taps] $gate_taps] {
    set buffers [lmap net $taps {[[$block findNet $net] getFirstOutput] getInst}]
    lappend pads {*}[pad_clock_taps $buffers core_clk $clock_pad_cell $clock_pad_delay 8]
}

# GATES AND MACROS
set moves [balance_clock_pins $root_net core_clk $macro_clock_pins $macro_clock_lead $clock_leaf_size $trunk_nets]
estimate_parasitics -placement
lappend moves {*}[pad_clock_gates $root_net $gates core_clk $clock_pad_cell $clock_pad_delay 12]
set out [open [file join $report_dir 4_1_tree_moves.txt] w]
puts $out [join [concat $pads $moves] \n]
close $out
global_connect
set_propagated_clock [all_clocks]
estimate_parasitics -placement
tee -file [file join $report_dir 4_1_tree_latency.txt] \
    {report_clock_latency -clocks core_clk -include_internal_latency}
save_stage 4_1_tree
