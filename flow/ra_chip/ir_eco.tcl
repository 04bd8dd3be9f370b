# eco.tcl gives destroy_wires_of. With STAGE=ir none of its own steps runs.
source [file join [file dirname [info script]] eco.tcl]

# IR ECO SETTINGS
set ir_peak_ratio 1.2      ;# over the rail's 99th percentile
set ir_stack_reach 20.0    ;# rails within this of the hot spot get a stack
set ir_strap_reach 30.0    ;# farthest new strap from the hot spot
set ir_strap_gap 3.0       ;# to any other TopMetal1 shape
set ir_keepout 0.3         ;# signal wires this close to a new stack are rerouted
# With IR_GOAL_MV set (release 1.1's drop goal), a rail whose worst drop is
# over the goal less this margin is a hot spot too. The own map reads 4 to
# 5 uV under the command's: 2.255 against 2.259 mV on 7_eco's VDD, 2.262
# against 2.267 mV on 9_eco_1v1's.
set ir_goal_margin 0.02    ;# mV
set ir_spot_spacing 60.0   ;# twice the farthest strap from its hot spot
# The pdngen vias of the core grid: one stack from a Metal1 rail to a 10 um
# TopMetal1 strap, and the strap's array into TopMetal2.
set ir_stack_vias {
    via1_2_10000_440_1_24_410_410 via2_3_10000_440_1_24_410_410 via3_4_10000_440_1_24_410_410
    via4_5_10000_440_1_24_410_410 via5_6_10000_440_1_11_840_840
}
set ir_top_via via6_7_10000_10000_5_5_1960_1960

# HOT SPOTS
# The worst terminal of a rail is a hot spot when it stands clear of the
# rest of the map: above ir_peak_ratio times the 99th percentile. With a
# limit (in volts), every terminal above it that lies farther than
# ir_spot_spacing in x or y from each higher hot spot is one too, so that
# each peak of a broad map over the limit gets its own strap.
proc hot_spots {voltages net_name ratio {limit {}}} {
    global ir_spot_spacing
    set terminals {}
    set file [open $voltages]
    gets $file
    while {[gets $file line] >= 0} {
        lassign [split $line ,] inst terminal layer x y volts
        lappend terminals [list [expr {$net_name eq "VDD" ? 1.2 - $volts : $volts}] $x $y]
    }
    close $file
    if {[llength $terminals] == 0} {
        error "ir_eco: no terminals in $voltages"
    }
    set terminals [lsort -real -decreasing -index 0 $terminals]
    set drops [lsort -real [lmap terminal $terminals {lindex $terminal 0}]]
    set background [lindex $drops [expr {int(0.99 * [llength $drops])}]]
    lassign [lindex $terminals 0] drop x y
    puts [format "ir_eco: %s worst %.3f mV at %.1f %.1f, 99th percentile %.3f mV" \
        $net_name [expr {$drop * 1000}] $x $y [expr {$background * 1000}]]
    set spots {}
    if {$drop >= $ratio * $background} {
        lappend spots [list $x $y $drop $background]
    }
    if {$limit ne {}} {
        foreach terminal $terminals {
            lassign $terminal drop x y
            if {$drop <= $limit} {
                break
            }
            set clear 1
            foreach spot $spots {
                if {abs($x - [lindex $spot 0]) <= $ir_spot_spacing && abs($y - [lindex $spot 1]) <= $ir_spot_spacing} {
                    set clear 0
                    break
                }
            }
            if {$clear} {
                lappend spots [list $x $y $drop $background]
            }
        }
    }
    return $spots
}

# SUPPLY SHAPES
proc supply_boxes {layer_name {shape_type {}}} {
    set boxes {}
    foreach net_name {VDD VSS} {
        foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne $layer_name} {
                    continue
                }
                if {$shape_type ne {} && [$sbox getWireShapeType] ne $shape_type} {
                    continue
                }
                lappend boxes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] $net_name]
            }
        }
    }
    return $boxes
}

proc overlaps {a b} {
    expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2]
          && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

proc grow {box margin} {
    lassign $box x1 y1 x2 y2
    list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]
}

# STRAP AND STACKS
# A TopMetal1 strap of the core grid's width, from the rail's nearest
# TopMetal2 strap past the hot spot, as near to it as the other TopMetal1
# shapes allow. Each of the rail's Metal1 rails within ir_stack_reach gets the
# core grid's via stack, unless another supply shape lies in its way.
# The rails that a strap at center crosses whole, each clear of other supply
# shapes on the layers that its stack lands on.
proc rail_stacks {rails blockers center half} {
    set stacks {}
    foreach rail $rails {
        lassign $rail rx1 ry1 rx2 ry2
        if {$rx1 > $center - $half || $rx2 < $center + $half} {
            continue
        }
        set rail_y [expr {($ry1 + $ry2) / 2}]
        set landing [list [expr {$center - $half - 1000}] [expr {$rail_y - 1630}] \
                         [expr {$center + $half + 1000}] [expr {$rail_y + 1630}]]
        set clear 1
        foreach box $blockers {
            if {[overlaps $landing $box]} {
                set clear 0
                break
            }
        }
        if {$clear} {
            lappend stacks $rail_y
        }
    }
    return $stacks
}

proc plan_strap {net_name x y} {
    global strap_width ir_stack_reach ir_strap_reach ir_strap_gap
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    # on the 10 nm grid, so that every new shape is on the manufacturing grid
    set hot_x [expr {round($x * $dbu / 10.0) * 10}]
    set hot_y [expr {round($y * $dbu / 10.0) * 10}]
    set half [expr {round($strap_width * $dbu / 2)}]
    set reach [expr {round($ir_stack_reach * $dbu)}]

    set top {}
    foreach box [supply_boxes TopMetal2 STRIPE] {
        if {[lindex $box 4] ne $net_name || [lindex $box 0] > $hot_x || [lindex $box 2] < $hot_x} {
            continue
        }
        set distance [expr {abs(([lindex $box 1] + [lindex $box 3]) / 2 - $hot_y)}]
        if {$top eq {} || $distance < [lindex $top 0]} {
            set top [list $distance {*}$box]
        }
    }
    if {$top eq {}} {
        puts "ir_eco: no $net_name TopMetal2 strap above $x $y"
        return {}
    }
    lassign $top distance top_x1 top_y1 top_x2 top_y2
    set y1 [expr {min($top_y1, $hot_y - $reach)}]
    set y2 [expr {max($top_y2, $hot_y + $reach)}]

    set others [concat [supply_boxes TopMetal1] $::ir_planned]
    set blockers {}
    foreach layer {Metal2 Metal3 Metal4 Metal5} {
        lappend blockers {*}[supply_boxes $layer]
    }
    set rails {}
    foreach rail [supply_boxes Metal1 FOLLOWPIN] {
        lassign $rail rx1 ry1 rx2 ry2 rail_net
        if {$rail_net eq $net_name && abs(($ry1 + $ry2) / 2 - $hot_y) <= $reach} {
            lappend rails $rail
        }
    }
    set gap [expr {round($ir_strap_gap * $dbu)}]
    set free 0
    set stacks {}
    for {set step 0} {$step * 480 <= $ir_strap_reach * $dbu} {incr step} {
        foreach center [lsort -unique [list [expr {$hot_x + $step * 480}] [expr {$hot_x - $step * 480}]]] {
            set free 1
            foreach box $others {
                if {[overlaps [list [expr {$center - $half - $gap}] $y1 [expr {$center + $half + $gap}] $y2] $box]} {
                    set free 0
                    break
                }
            }
            if {!$free} {
                continue
            }
            set stacks [rail_stacks $rails $blockers $center $half]
            if {[llength $stacks] > 0} {
                break
            }
        }
        if {$free && [llength $stacks] > 0} {
            break
        }
    }
    if {!$free || [llength $stacks] == 0} {
        puts "ir_eco: no room for a $net_name strap over a rail within $ir_strap_reach um of $x $y"
        return {}
    }
    set y1 [expr {min($top_y1, [tcl::mathfunc::min {*}$stacks] - 630)}]
    set y2 [expr {max($top_y2, [tcl::mathfunc::max {*}$stacks] + 630)}]
    return [list $net_name $center $half $y1 $y2 [expr {($top_y1 + $top_y2) / 2}] $stacks]
}

proc build_strap {plan} {
    global ir_stack_vias ir_top_via
    lassign $plan net_name center half y1 y2 top_y stacks
    set block [ord::get_db_block]
    set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
    odb::dbSBox_create $swire [[ord::get_db_tech] findLayer TopMetal1] \
        [expr {$center - $half}] $y1 [expr {$center + $half}] $y2 STRIPE
    odb::dbSBox_create $swire [$block findVia $ir_top_via] $center $top_y STRIPE
    foreach rail_y $stacks {
        foreach name $ir_stack_vias {
            odb::dbSBox_create $swire [$block findVia $name] $center $rail_y STRIPE
        }
    }
}

# The keep-out of each new stack on the signal layers.
proc stack_keepouts {plans margin} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set keepouts {}
    foreach plan $plans {
        lassign $plan net_name center half y1 y2 top_y stacks
        foreach rail_y $stacks {
            lappend keepouts [grow [list [expr {$center - $half}] [expr {$rail_y - 630}] \
                [expr {$center + $half}] [expr {$rail_y + 630}]] [expr {round($margin * $dbu)}]]
        }
    }
    return $keepouts
}

# SIGNAL WIRES
# Every signal net's wire is decoded once. Segments count with 0.4 um on
# either side of their centre line and vias with 0.4 um round their point,
# which covers the widest clock rule. The same pass measures the Metal5
# signal wire over each bank.
proc scan_signal_wires {keepouts banks} {
    foreach code {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE} {
        set op([set ::odb::dbWireDecoder_$code]) $code
    }
    set half 400
    set touched {}
    set bank_length [dict create]
    set decoder [odb::dbWireDecoder]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [set wire [$net getWire]] eq "NULL"} {
            continue
        }
        set hit 0
        set layer {}
        set last {}
        $decoder begin $wire
        while {[set code $op([$decoder next])] ne "END_DECODE"} {
            set boxes {}
            switch $code {
                PATH - JUNCTION - SHORT - VWIRE {
                    set layer [[$decoder getLayer] getName]
                    set last {}
                }
                POINT - POINT_EXT {
                    set point [lrange [expr {$code eq "POINT" ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
                    if {$last ne {}} {
                        lassign $last x1 y1
                        lassign $point x2 y2
                        set box [list [expr {min($x1, $x2) - $half}] [expr {min($y1, $y2) - $half}] \
                                     [expr {max($x1, $x2) + $half}] [expr {max($y1, $y2) + $half}]]
                        lappend boxes $box
                        if {$layer eq "Metal5" && $y1 == $y2} {
                            dict for {bank bank_box} $banks {
                                lassign $bank_box bx1 by1 bx2 by2
                                if {$y1 > $by1 && $y1 < $by2} {
                                    set length [expr {min(max($x1, $x2), $bx2) - max(min($x1, $x2), $bx1)}]
                                    if {$length > 0} {
                                        dict incr bank_length $bank $length
                                    }
                                }
                            }
                        }
                    }
                    set last $point
                }
                VIA - TECH_VIA {
                    set via [expr {$code eq "VIA" ? [$decoder getVia] : [$decoder getTechVia]}]
                    set bottom [[$via getBottomLayer] getName]
                    set layer [expr {$layer eq $bottom ? [[$via getTopLayer] getName] : $bottom}]
                    if {$last ne {}} {
                        lappend boxes [grow [concat $last $last] $half]
                    }
                }
                RECT {
                    if {$last ne {}} {
                        lappend boxes [grow [concat $last $last] 1000]
                    }
                }
            }
            if {!$hit} {
                foreach box $boxes {
                    foreach keepout $keepouts {
                        if {[overlaps $box $keepout]} {
                            set hit 1
                            break
                        }
                    }
                    if {$hit} {
                        break
                    }
                }
            }
        }
        if {$hit} {
            lappend touched [$net getName]
        }
    }
    return [list $touched $bank_length]
}

# Metal5 over the banks carries the read-modify-write buses. The share of
# its track length that signal wires use over each bank is reported before
# any strap is planned there.
proc bank_boxes {} {
    set banks [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
            set box [$inst getBBox]
            dict set banks [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $banks
}

proc report_bank_tracks {file banks lengths} {
    set pitch [[[ord::get_db_tech] findLayer Metal5] getPitch]
    dict for {bank box} $banks {
        lassign $box x1 y1 x2 y2
        set tracks [expr {($y2 - $y1) / $pitch}]
        set used [expr {[dict exists $lengths $bank] ? [dict get $lengths $bank] : 0}]
        puts $file [format "Metal5 over %s: %.1f%% of %d tracks' length used by signal wires" \
            $bank [expr {100.0 * $used / ($tracks * ($x2 - $x1))}] $tracks]
    }
}

# STAGE
set ir_in $::env(IR_IN)
set ir_out $::env(IR_OUT)
load_routing_stage [file join $build_dir $ir_in.odb] slow
set snapshot [routed_snapshot]
set edits [open [file join $report_dir ${ir_out}_edits.txt] w]

set plans {}
set limit {}
set over {}
if {[info exists ::env(IR_GOAL_MV)] && $::env(IR_GOAL_MV) ne {}} {
    set limit [expr {($::env(IR_GOAL_MV) - $ir_goal_margin) / 1000.0}]
    set over [format " or %.3f mV (the goal %.3f mV less %.3f mV)" [expr {$limit * 1000}] $::env(IR_GOAL_MV) $ir_goal_margin]
}
set ir_planned {}
foreach net_name {VDD VSS} {
    set spots [hot_spots [file join $report_dir ${ir_in}_$net_name.voltage.csv] $net_name $ir_peak_ratio $limit]
    if {[llength $spots] == 0} {
        puts $edits "$net_name: no hot spot above $ir_peak_ratio times the 99th percentile$over"
        continue
    }
    foreach spot $spots {
        lassign $spot x y drop background
        set plan [plan_strap $net_name $x $y]
        if {$plan eq {}} {
            puts $edits "$net_name: hot spot at $x $y, no strap placed"
            continue
        }
        lappend plans $plan
        lassign $plan net_name center half y1 y2 top_y stacks
        lappend ir_planned [list [expr {$center - $half}] $y1 [expr {$center + $half}] $y2 $net_name]
        puts $edits [format "%s: hot spot %.3f mV at %.1f %.1f (99th percentile %.3f mV); TopMetal1 strap at x %.2f to %.2f, y %.2f to %.2f, %d via stacks" \
            $net_name [expr {$drop * 1000}] $x $y [expr {$background * 1000}] \
            [expr {($center - $half) / 1000.0}] [expr {($center + $half) / 1000.0}] \
            [expr {$y1 / 1000.0}] [expr {$y2 / 1000.0}] [llength $stacks]]
    }
}

set banks [bank_boxes]
lassign [scan_signal_wires [stack_keepouts $plans $ir_keepout] $banks] touched bank_lengths
report_bank_tracks $edits $banks $bank_lengths
puts $edits "signal nets within $ir_keepout um of a new stack: [llength $touched]"
foreach name $touched {
    puts $edits "  $name"
}

# ROUTING
global_route -start_incremental
foreach plan $plans {
    build_strap $plan
}
puts "ir_eco: [destroy_wires_of $touched] wires destroyed"
global_route -end_incremental
detailed_route -output_drc [file join $report_dir ${ir_out}_drc.rpt] -verbose 1

# Antenna repair stays metal-only: jumpers on the global routes of the
# nets that break the rule, then routing again, so that no cell is added and
# the fill stays. Diodes, which need the fill cells to give way, follow only
# if jumpers leave a net, and the frozen check then counts them.
set antennas [check_antennas -report_file [file join $report_dir ${ir_out}_antennas_routed.rpt]]
puts $edits "antenna nets after routing: $antennas"
for {set round 1} {$antennas > 0 && $round <= $antenna_rounds} {incr round} {
    repair_antennas -ratio_margin 30 -jumper_only
    detailed_route -output_drc [file join $report_dir ${ir_out}_drc.rpt] -verbose 0
    set before $antennas
    set antennas [check_antennas -report_file [file join $report_dir ${ir_out}_antennas.rpt]]
    puts $edits "jumper round $round: $before antenna nets before, $antennas after"
    if {$antennas >= $before} {
        break
    }
}
if {$antennas > 0} {
    remove_fillers
    set left [repair_routed_antennas [file join $report_dir ${ir_out}_antennas.rpt] $antenna_rounds]
    puts $edits "antenna nets left after diodes: $left"
    filler_placement $fill_cells
}
set changed [changed_nets $snapshot]
puts $edits "nets whose pins or cells changed: [llength $changed]"
close $edits

global_connect
check_placement
foreach net {VDD VSS IOVDD IOVSS} {
    check_power_grid -net $net
}
check_supply_pins

save_stage $ir_out
write_def [file join $build_dir $ir_out.def]
write_verilog -remove_cells $fill_cells [file join $build_dir $ir_out.v]
report_utilization [file join $report_dir ${ir_out}_utilization.txt]
report_picture [file join $report_dir $ir_out.png]
