# A chain of buffers placed at the given points, from the driver to the
# loads. insert_buffer puts each buffer just ahead of the loads, so the chain
# is built from the last point back, and the loads keep their net.
proc build_clock_trunk {net_name points cell prefix} {
    set block [ord::get_db_block]
    set net [$block findNet $net_name]
    set index [llength $points]
    foreach point [lreverse $points] {
        incr index -1
        insert_buffer -net [$net getName] -buffer_cell $cell -location $point \
            -buffer_name ${prefix}_$index -net_name ${prefix}_$index
        set buffer [[$net getFirstOutput] getInst]
        $buffer setPlacementStatus FIRM
        set net [[$buffer findITerm A] getNet]
    }
    return $net_name
}

# Trunk points every step along a path that runs south from the start, then
# west or east to the root's x, then south or north to the root.
proc trunk_points {start corner root step} {
    set points {}
    set path [list $start $corner [list [lindex $root 0] [lindex $corner 1]] $root]
    set travelled 0.0
    set next $step
    foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
        lassign $from x1 y1
        lassign $to x2 y2
        set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
        while {$next <= $travelled + $length + 1e-6} {
            set fraction [expr {($next - $travelled) / max($length, 1e-6)}]
            lappend points [list [expr {$x1 + ($x2 - $x1) * $fraction}] [expr {$y1 + ($y2 - $y1) * $fraction}]]
            set next [expr {$next + $step}]
        }
        set travelled [expr {$travelled + $length}]
    }
    if {[llength $points] == 0 || [lindex $points end] ne $root} {
        lappend points $root
    }
    return $points
}

# Latest rising arrival of a clock at a pin, in ns.
proc clock_arrival {pin_name clock} {
    sta::worst_slack_cmd max
    set pin [get_pins $pin_name]
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    set found ""
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp "\\m$clock \\^" [$path tag]] && ($found eq "" || [$path arrival] > $found)} {
            set found [$path arrival]
        }
    }
    $paths finish
    if {$found eq ""} {
        error "$clock does not reach $pin_name"
    }
    return [sta::time_sta_ui $found]
}

proc iterm_location {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc iterm_name {iterm} {
    return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc mean_register_arrival {iterms clock} {
    set total 0.0
    foreach iterm $iterms {
        set total [expr {$total + [clock_arrival [iterm_name $iterm] $clock]}]
    }
    return [expr {$total / [llength $iterms]}]
}

# Every net of a tree, from its root down through the tree's buffers.
proc tree_nets {root_net} {
    set found {}
    set queue [list [[ord::get_db_block] findNet $root_net]]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        lappend found $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match clk* [$inst getName]]} {
                lappend queue [[$inst findITerm X] getNet]
            }
        }
    }
    return $found
}

# Register clock pins on a net and below it, through buffers only.
proc tree_registers {net_name} {
    set registers {}
    foreach net [tree_nets $net_name] {
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isInputSignal] && ![string match sg13g2_buf* [$master getName]] &&
                ![string match sg13g2_dlygate* [$master getName]] &&
                ![string match sg13g2_slgcp* [$master getName]] &&
                [string match *CLK [[$iterm getMTerm] getName]] && ![$master isBlock]} {
                lappend registers $iterm
            }
        }
    }
    return $registers
}

# A buffer left without loads goes, and so does its parent once it has none.
proc remove_empty_branch {net} {
    while {[llength [$net getITerms]] == 1} {
        set buffer [[$net getFirstOutput] getInst]
        if {![string match clk* [$buffer getName]]} {
            return
        }
        set upper [[$buffer findITerm A] getNet]
        lappend ::removed_clock_nets [$net getName]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        set net $upper
    }
}

# Moves a clock pin to the net of the tree whose arrival is nearest to the
# target, among nets with room under the fanout limit. A driver far from the
# pin costs the wire's delay, counted at 0.02 ns per 100 um as read on the
# first tree, and a small penalty for the extra wire.
proc move_clock_pin {iterm nets arrivals target max_fanout {early 0}} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [iterm_location $iterm] x y
    set best ""
    foreach net $nets arrival $arrivals {
        if {[$iterm getNet] ne "NULL" && [$net getName] eq [[$iterm getNet] getName]} {
            set loads [expr {[llength [$net getITerms]] - 2}]
        } else {
            set loads [expr {[llength [$net getITerms]] - 1}]
        }
        if {$loads >= $max_fanout} {
            continue
        }
        lassign [iterm_location [$net getFirstOutput]] driver_x driver_y
        set distance [expr {double(abs($driver_x - $x) + abs($driver_y - $y)) / $dbu}]
        if {$early && $arrival + 0.0002 * $distance > $target} {
            continue
        }
        set cost [expr {abs($arrival + 0.0002 * $distance - $target) + 0.0001 * $distance}]
        if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $net $arrival $distance]
        }
    }
    if {$best eq ""} {
        error "no clock net with room for [iterm_name $iterm]"
    }
    lassign $best cost net arrival distance
    set old [$iterm getNet]
    if {$old eq "NULL" || $old eq ""} {
        $iterm connect $net
    } elseif {[$old getName] ne [$net getName]} {
        $iterm disconnect
        $iterm connect $net
        remove_empty_branch $old
    }
    return [format "%s: target %.3f ns, on %s at %.3f ns, %.0f um away" \
        [iterm_name $iterm] $target [$net getName] $arrival $distance]
}

# Clock gates are moved up the tree by the latency of the tree below them, and
# macro clock pins to the given lead ahead of the mean register arrival.
proc balance_clock_pins {root_net clock macro_pin_pattern macro_lead max_fanout {extra_nets {}}} {
    set block [ord::get_db_block]
    estimate_parasitics -placement
    set registers [tree_registers $root_net]
    set mean [mean_register_arrival $registers $clock]
    set moves {}
    set gates {}
    set macro_pins {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getName] eq "sg13g2_slgcp_1"} {
            lappend gates $inst
        } elseif {[$master isBlock]} {
            foreach iterm [$inst getITerms] {
                if {[string match $macro_pin_pattern [[$iterm getMTerm] getName]] &&
                    ([$iterm getNet] eq "NULL" || [$iterm getNet] eq "" ||
                     [string match clk* [[$iterm getNet] getName]] || [[$iterm getNet] getName] eq $root_net)} {
                    lappend macro_pins $iterm
                }
            }
        }
    }
    set targets {}
    foreach gate $gates {
        set clock_pin [$gate findITerm CLK]
        set below [mean_register_arrival [tree_registers [[[$gate findITerm GCLK] getNet] getName]] $clock]
        set at [clock_arrival [iterm_name $clock_pin] $clock]
        lappend targets $clock_pin [expr {$at - ($below - $mean)}]
    }
    foreach iterm $macro_pins {
        lappend targets $iterm [expr {$mean - $macro_lead}]
    }
    # Arrivals are taken once, since a moved pin changes them only slightly.
    set ::removed_clock_nets {}
    # A delay cell's net takes no pin: a long wire on its small driver
    # delays the rest of the chain and every register below it (a lane gate
    # on one cost its region 0.25 ns on the first padded tree).
    set nets {}
    foreach net [concat $extra_nets [tree_nets $root_net]] {
        if {![string match clkpad_* [[[$net getFirstOutput] getInst] getName]]} {
            lappend nets $net
        }
    }
    set names {}
    set arrivals {}
    foreach net $nets {
        lappend names [$net getName]
        lappend arrivals [clock_arrival [iterm_name [$net getFirstOutput]] $clock]
    }
    foreach {iterm target} $targets {
        set early [string match sg13g2_slgcp* [[[$iterm getInst] getMaster] getName]]
        lappend moves [move_clock_pin $iterm $nets $arrivals $target $max_fanout $early]
        set kept_nets {}
        set kept_names {}
        set kept_arrivals {}
        foreach net $nets name $names arrival $arrivals {
            if {$name ni $::removed_clock_nets} {
                lappend kept_nets $net
                lappend kept_names $name
                lappend kept_arrivals $arrival
            }
        }
        set nets $kept_nets
        set names $kept_names
        set arrivals $kept_arrivals
    }
    return [linsert $moves 0 [format "mean register arrival %.3f ns over %d registers" $mean [llength $registers]]]
}

# Delay cells go beside a pad, one at a time, until the port's hold slack
# reaches the margin: in front of an output pad, or after an input pad, where
# they delay every path from it alike. In shift mode the tester's inputs
# count from the core_clk edge at its pad, which reaches the registers only
# through the whole tree.
proc delay_port_for_hold {port direction cell margin max_cells} {
    set block [ord::get_db_block]
    set pad [$block findInst [pad_of_port $port]]
    if {$direction eq "output"} {
        set pin [$pad findITerm c2p]
        set paths [list -to [get_ports $port]]
        set prefix hold
    } else {
        set pin [$pad findITerm p2c]
        set paths [list -from [get_ports $port]]
        set prefix shift_hold
    }
    set added 0
    set start ""
    while {1} {
        set ends [find_timing_paths -path_delay min {*}$paths]
        if {[llength $ends] == 0} {
            error "no hold path at $port"
        }
        set slack [get_property [lindex $ends 0] slack]
        if {$start eq ""} {
            set start $slack
        }
        if {$slack >= $margin || $added >= $max_cells} {
            break
        }
        set net [[$pin getNet] getName]
        lassign [iterm_location $pin] x y
        set dbu [$block getDbUnitsPerMicron]
        set core [$block getCoreArea]
        set x [expr {min(max($x, [$core xMin] + 5000), [$core xMax] - 5000) / double($dbu)}]
        set y [expr {min(max($y, [$core yMin] + 5000), [$core yMax] - 5000) / double($dbu)}]
        set name ${prefix}_[string map {[ _ ] _} $port]_$added
        insert_buffer -net $net -buffer_cell $cell -location [list $x $y] -buffer_name $name -net_name $name
        incr added
    }
    return [format "%s: %d delay cells, hold slack %.3f ns before, %.3f ns after" $port $added $start $slack]
}

# A tree's top level can drive more buffers than the kit's fanout limit
# (one SPI root drove 16). Such a net's loads are split by position into
# groups under new buffers of the same cell, so every branch gains the same
# stage.
proc split_clock_fanout {nets max_fanout cell} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set report {}
    foreach net $nets {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [iterm_location $iterm] x y
                lappend loads [list [iterm_name $iterm] $x $y]
            }
        }
        set count [llength $loads]
        if {$count <= $max_fanout} {
            continue
        }
        set groups [expr {($count + $max_fanout - 1) / $max_fanout}]
        if {$groups > $max_fanout} {
            error "clock net [$net getName] has $count loads, more than one stage can split"
        }
        set loads [lsort -real -index 1 $loads]
        set size [expr {($count + $groups - 1) / $groups}]
        set name [$net getName]
        for {set group 0} {$group < $groups} {incr group} {
            set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
            set sx 0.0
            set sy 0.0
            foreach member $members {
                set sx [expr {$sx + [lindex $member 1]}]
                set sy [expr {$sy + [lindex $member 2]}]
            }
            set location [list [expr {$sx / [llength $members] / $dbu}] [expr {$sy / [llength $members] / $dbu}]]
            set buffer clksplit_${group}_[string map {. _ [ _ ] _} $name]
            insert_buffer -net $name -buffer_cell $cell -load_pins [get_pins [lmap m $members {lindex $m 0}]] \
                -location $location -buffer_name $buffer -net_name $buffer
        }
        lappend report "[$net getName]: $count loads split under $groups buffers"
    }
    return $report
}

# REGIONS
# The tree builder spreads an H-tree evenly over its net's sinks, and over
# the banks and channels that pulled leaf buffers 600 to 800 um away from
# their drivers. A large net is therefore split into compact groups of
# registers, each under a tap buffer of its own, and the builder works on
# the taps' nets.

proc register_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$iterm isInputSignal] && ![$master isBlock] &&
            ![string match sg13g2_slgcp* [$master getName]] &&
            ![string match *clock_mux* [$inst getName]]} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

# Groups points {x y} into at most count groups with Lloyd's k-means. Seeds
# are taken farthest first, so the grouping does not change between runs.
proc cluster_points {points count} {
    set sx 0.0
    set sy 0.0
    foreach point $points {
        set sx [expr {$sx + [lindex $point 0]}]
        set sy [expr {$sy + [lindex $point 1]}]
    }
    set centers [list [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]]
    set seeds {}
    while {[llength $seeds] < $count} {
        set far -1.0
        set pick ""
        foreach point $points {
            set near ""
            foreach center [concat $centers $seeds] {
                set d [expr {abs([lindex $point 0] - [lindex $center 0]) + abs([lindex $point 1] - [lindex $center 1])}]
                if {$near eq "" || $d < $near} {
                    set near $d
                }
            }
            if {$near > $far} {
                set far $near
                set pick $point
            }
        }
        lappend seeds $pick
    }
    set centers $seeds
    for {set round 0} {$round < 20} {incr round} {
        set members [lrepeat [llength $centers] {}]
        set index 0
        foreach point $points {
            set best 0
            set near ""
            set c 0
            foreach center $centers {
                set d [expr {abs([lindex $point 0] - [lindex $center 0]) + abs([lindex $point 1] - [lindex $center 1])}]
                if {$near eq "" || $d < $near} {
                    set near $d
                    set best $c
                }
                incr c
            }
            lset members $best [concat [lindex $members $best] $index]
            incr index
        }
        set centers {}
        set groups {}
        foreach group $members {
            if {[llength $group] == 0} {
                continue
            }
            set sx 0.0
            set sy 0.0
            foreach i $group {
                set sx [expr {$sx + [lindex $points $i 0]}]
                set sy [expr {$sy + [lindex $points $i 1]}]
            }
            lappend centers [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
            lappend groups $group
        }
    }
    return $groups
}

# Splits the registers of a net into groups of about size and puts a tap
# buffer over each group, at the register nearest the group's centre so that
# it stands among standard cells. Returns the taps' nets.
proc split_clock_regions {net_name size cell prefix} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set sinks [register_sinks [$block findNet $net_name]]
    set points [lmap iterm $sinks {iterm_location $iterm}]
    set count [expr {max(1, int(round([llength $sinks] / double($size))))}]
    set nets {}
    set index 0
    foreach group [cluster_points $points $count] {
        set sx 0.0
        set sy 0.0
        foreach i $group {
            set sx [expr {$sx + [lindex $points $i 0]}]
            set sy [expr {$sy + [lindex $points $i 1]}]
        }
        set cx [expr {$sx / [llength $group]}]
        set cy [expr {$sy / [llength $group]}]
        set near ""
        foreach i $group {
            set d [expr {abs([lindex $points $i 0] - $cx) + abs([lindex $points $i 1] - $cy)}]
            if {$near eq "" || $d < $near} {
                set near $d
                set spot [lindex $points $i]
            }
        }
        set name ${prefix}_$index
        insert_buffer -net $net_name -buffer_cell $cell \
            -load_pins [lmap i $group {get_pins [iterm_name [lindex $sinks $i]]}] \
            -location [list [expr {[lindex $spot 0] / double($dbu)}] [expr {[lindex $spot 1] / double($dbu)}]] \
            -buffer_name $name -net_name $name
        lappend nets [[lindex $sinks [lindex $group 0]] getNet]
        incr index
    }
    return [lmap net $nets {$net getName}]
}

# A point inside a macro or its margin is moved out over the nearest edge.
proc clear_of_macros {x y margin} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set x1 [expr {[$box xMin] / double($dbu) - $margin}]
        set y1 [expr {[$box yMin] / double($dbu) - $margin}]
        set x2 [expr {[$box xMax] / double($dbu) + $margin}]
        set y2 [expr {[$box yMax] / double($dbu) + $margin}]
        if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
            set moves [list [list [expr {$x - $x1}] $x1 $y] [list [expr {$x2 - $x}] $x2 $y] \
                [list [expr {$y - $y1}] $x $y1] [list [expr {$y2 - $y}] $x $y2]]
            lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
        }
    }
    return [list $x $y]
}

# Macro outlines widened by a margin, in um.
proc macro_boxes {margin} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list [expr {[$box xMin] / double($dbu) - $margin}] [expr {[$box yMin] / double($dbu) - $margin}] \
                               [expr {[$box xMax] / double($dbu) + $margin}] [expr {[$box yMax] / double($dbu) + $margin}]]
        }
    }
    return $boxes
}

proc segment_crosses {boxes x1 y1 x2 y2} {
    foreach box $boxes {
        lassign $box bx1 by1 bx2 by2
        if {max($x1, $x2) > $bx1 && min($x1, $x2) < $bx2 && max($y1, $y2) > $by1 && min($y1, $y2) < $by2} {
            return 1
        }
    }
    return 0
}

# The corners of the shortest path between two points that runs only on
# lines through the free space between macros (and through the two points)
# and crosses no macro. The chains used to run upright first and then
# across, and a point that fell on a macro was pushed to its nearest edge
# (route-10: a hub's chain to the taps of bank slices 2 and 3 was planned
# straight across bank 4, its buffer landed at the mouth of the 13 um gap
# between banks 2 and 4, and the router took the next 430 um hop round
# bank 2 by the west edge, 1.9 mm, 0.5 ns late). Returns the L-shaped path,
# upright first, if no such path exists.
proc chain_path {x1 y1 x2 y2} {
    set core [[ord::get_db_block] getCoreArea]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach margin {10.0 0.0} {
        set boxes [macro_boxes $margin]
        foreach axis {0 1} {
            set edges [list [expr {($axis ? [$core yMin] : [$core xMin]) / double($dbu)}] \
                           [expr {($axis ? [$core yMax] : [$core xMax]) / double($dbu)}]]
            foreach box $boxes {
                lappend edges [lindex $box $axis] [lindex $box [expr {$axis + 2}]]
            }
            set edges [lsort -real -unique $edges]
            set lines [list [expr {$axis ? $y1 : $x1}] [expr {$axis ? $y2 : $x2}]]
            foreach a [lrange $edges 0 end-1] b [lrange $edges 1 end] {
                lappend lines [expr {($a + $b) / 2.0}]
            }
            set line($axis) [lsort -real -unique $lines]
        }
        set nx [llength $line(0)]
        set ny [llength $line(1)]
        set start [list [lsearch -real -exact $line(0) $x1] [lsearch -real -exact $line(1) $y1]]
        set goal [list [lsearch -real -exact $line(0) $x2] [lsearch -real -exact $line(1) $y2]]
        # Dijkstra over the grid of line crossings.
        set cost [dict create $start 0.0]
        set from [dict create]
        set open [list $start]
        set done [dict create]
        while {[llength $open] > 0} {
            set best ""
            foreach node $open {
                if {$best eq "" || [dict get $cost $node] < [dict get $cost $best]} {
                    set best $node
                }
            }
            set open [lsearch -all -inline -not -exact $open $best]
            dict set done $best 1
            if {$best eq $goal} {
                break
            }
            lassign $best i j
            set bx [lindex $line(0) $i]
            set by [lindex $line(1) $j]
            foreach {di dj} {1 0 -1 0 0 1 0 -1} {
                set ni [expr {$i + $di}]
                set nj [expr {$j + $dj}]
                if {$ni < 0 || $nj < 0 || $ni >= $nx || $nj >= $ny || [dict exists $done [list $ni $nj]]} {
                    continue
                }
                set ex [lindex $line(0) $ni]
                set ey [lindex $line(1) $nj]
                if {[segment_crosses $boxes $bx $by $ex $ey]} {
                    continue
                }
                set c [expr {[dict get $cost $best] + abs($ex - $bx) + abs($ey - $by)}]
                set next [list $ni $nj]
                if {![dict exists $cost $next] || $c < [dict get $cost $next]} {
                    dict set cost $next $c
                    dict set from $next $best
                    if {$next ni $open} {
                        lappend open $next
                    }
                }
            }
        }
        if {![dict exists $done $goal]} {
            continue
        }
        set nodes [list $goal]
        while {[lindex $nodes 0] ne $start} {
            set nodes [linsert $nodes 0 [dict get $from [lindex $nodes 0]]]
        }
        # Corners only.
        set path {}
        foreach node $nodes {
            lassign $node i j
            set point [list [lindex $line(0) $i] [lindex $line(1) $j]]
            if {[llength $path] >= 2} {
                lassign [lindex $path end-1] ax ay
                lassign [lindex $path end] bx by
                lassign $point cx cy
                if {($ax == $bx && $bx == $cx) || ($ay == $by && $by == $cy)} {
                    set path [lreplace $path end end]
                }
            }
            lappend path $point
        }
        return $path
    }
    return [list [list $x1 $y1] [list $x1 $y2] [list $x2 $y2]]
}

# Repeaters every step from a point to one load pin, along a path that
# keeps to the central channel and the bank channels.
proc build_clock_chain {from iterm cell step prefix} {
    lassign $from x1 y1
    lassign [iterm_location $iterm] x2 y2
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set path [chain_path $x1 $y1 [expr {$x2 / double($dbu)}] [expr {$y2 / double($dbu)}]]
    set length 0.0
    foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
        set length [expr {$length + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
    }
    set points {}
    for {set at $step} {$at < $length - 0.5 * $step} {set at [expr {$at + $step}]} {
        set left $at
        foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
            set leg [expr {abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
            if {$left <= $leg} {
                set fraction [expr {$left / max($leg, 1e-6)}]
                set point [list [expr {[lindex $a 0] + ([lindex $b 0] - [lindex $a 0]) * $fraction}] \
                               [expr {[lindex $a 1] + ([lindex $b 1] - [lindex $a 1]) * $fraction}]]
                break
            }
            set left [expr {$left - $leg}]
        }
        lappend points [clear_of_macros {*}$point 10.0]
    }
    set index [llength $points]
    foreach point [lreverse $points] {
        incr index -1
        set name ${prefix}_$index
        insert_buffer -net [[$iterm getNet] getName] -buffer_cell $cell -load_pins [get_pins [iterm_name $iterm]] \
            -location $point -buffer_name $name -net_name $name
        set iterm [[[[$iterm getNet] getFirstOutput] getInst] findITerm A]
    }
    return [llength $points]
}

# Drives the tap buffers on a net from its driver at most fanout at a time.
# Taps beyond that are grouped, and each group gets a hub buffer at its tap
# nearest the driver, reached by a chain and feeding the group in turn.
proc distribute_clock {net_name taps from fanout cell step prefix} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign $from fx fy
    set points {}
    foreach tap $taps {
        lassign [iterm_location [$tap findITerm A]] x y
        lappend points [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
    if {[llength $taps] <= $fanout} {
        set index 0
        foreach tap $taps {
            build_clock_chain $from [$tap findITerm A] $cell $step ${prefix}_$index
            incr index
        }
        return
    }
    set index 0
    foreach group [cluster_points $points $fanout] {
        set near ""
        foreach i $group {
            set d [expr {abs([lindex $points $i 0] - $fx) + abs([lindex $points $i 1] - $fy)}]
            if {$near eq "" || $d < $near} {
                set near $d
                set spot [lindex $points $i]
            }
        }
        set members [lmap i $group {lindex $taps $i}]
        set hub ${prefix}_$index
        if {[llength $members] == 1} {
            build_clock_chain $from [[lindex $members 0] findITerm A] $cell $step $hub
        } else {
            insert_buffer -net $net_name -buffer_cell $cell \
                -load_pins [lmap tap $members {get_pins [iterm_name [$tap findITerm A]]}] \
                -location $spot -buffer_name $hub -net_name $hub
            set buffer [[[[[lindex $members 0] findITerm A] getNet] getFirstOutput] getInst]
            build_clock_chain $from [$buffer findITerm A] $cell $step ${hub}_in
            distribute_clock [[[$buffer findITerm X] getNet] getName] $members $spot $fanout $cell $step $hub
        }
        incr index
    }
}

# Mean arrival of the registers below a tap.
proc tap_arrival {tap clock} {
    set net [[$tap findITerm X] getNet]
    return [mean_register_arrival [tree_registers [$net getName]] $clock]
}

# Delay cells go ahead of each early tap to bring its registers up to the
# latest tap of the same net. The count comes from the given delay per
# cell, and a second pass adds one cell where half a cell is still missing.
proc pad_clock_taps {taps clock cell delay max_cells} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set starts [lmap tap $taps {tap_arrival $tap $clock}]
    set target [tcl::mathfunc::max {*}$starts]
    set counts {}
    foreach tap $taps start $starts {
        set count [expr {min($max_cells, int(round(($target - $start) / $delay)))}]
        pad_before_tap $tap $cell $count 0
        lappend counts $count
    }
    estimate_parasitics -placement
    set report {}
    foreach tap $taps start $starts count $counts {
        set arrival [tap_arrival $tap $clock]
        if {$target - $arrival > 0.5 * $delay && $count < $max_cells} {
            pad_before_tap $tap $cell 1 $count
            incr count
        }
        lappend report [format "%s: %d delay cells, %.3f ns before, target %.3f ns" [$tap getName] $count $start $target]
    }
    estimate_parasitics -placement
    return $report
}

proc pad_before_tap {tap cell count first} {
    pad_clock_pin [$tap findITerm A] $cell $count $first
}

proc pad_clock_pin {pin cell count first} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set inst [$pin getInst]
    set term [$pin getMTerm]
    for {set i $first} {$i < $first + $count} {incr i} {
        set pin [$inst findITerm [$term getName]]
        set name clkpad_[string map {. _ [ _ ] _ \\ {}} [$inst getName]]_$i
        insert_buffer -net [[$pin getNet] getName] -buffer_cell $cell -load_pins [get_pins [iterm_name $pin]] \
            -location [lmap v [iterm_location $pin] {expr {$v / double($dbu)}}] \
            -buffer_name $name -net_name $name
    }
}

# A lane gate sits on a net no later than its target, and delay cells ahead
# of its clock pin bring its registers' mean up to the root's.
proc pad_clock_gates {root_net gates clock cell delay max_cells} {
    set mean [mean_register_arrival [tree_registers $root_net] $clock]
    set report {}
    foreach gate $gates {
        set net [[[$gate findITerm GCLK] getNet] getName]
        set start [mean_register_arrival [tree_registers $net] $clock]
        set count [expr {max(0, min($max_cells, int(round(($mean - $start) / $delay))))}]
        pad_clock_pin [$gate findITerm CLK] $cell $count 0
        lappend report [format "%s: %d delay cells, %.3f ns before, root mean %.3f ns" [$gate getName] $count $start $mean]
    }
    estimate_parasitics -placement
    return $report
}
