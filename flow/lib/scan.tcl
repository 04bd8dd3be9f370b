# SWAP
# scan_replace is not used because it crashes on this kit once the grid
# exists. Each flop is rebuilt on its scan twin under its own name.
proc swap_scan_flops {twins enable_net} {
    upvar $twins twin
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable [$block findNet $enable_net]
    if {$enable eq "NULL" || $enable eq ""} {
        error "no scan enable net $enable_net"
    }
    set swapped 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![info exists twin($master_name)]} {
            continue
        }
        set name [$inst getName]
        set scan [odb::dbInst_create $block [$db findMaster $twin($master_name)] ${name}_scan_swap]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && $net ne ""} {
                [$scan findITerm [[$iterm getMTerm] getName]] connect $net
            }
        }
        odb::dbInst_destroy $inst
        $scan rename $name
        [$scan findITerm SCE] connect $enable
        incr swapped
    }
    return $swapped
}

proc is_scan_flop {inst} {
    return [string match sg13g2_sdf* [[$inst getMaster] getName]]
}

# CLOCK DOMAINS
# A flop's domain is the first multiplexer, pad or port found going back from
# its clock pin through buffers, inverters and clock gates. An inverter on the
# way marks the falling edge.
proc clock_domain {inst} {
    set iterm [$inst findITerm CLK]
    set inverted 0
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL" || $net eq ""} {
            return unclocked
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
                break
            }
        }
        if {$driver eq ""} {
            return [list [$net getName] $inverted]
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[$cell isPad] || [string match sg13g2_mux* $master]} {
            return [list [$cell getName] $inverted]
        }
        if {[string match sg13g2_inv* $master]} {
            set inverted [expr {!$inverted}]
            set iterm [$cell findITerm A]
        } elseif {[string match sg13g2_buf* $master]} {
            set iterm [$cell findITerm A]
        } elseif {[string match sg13g2_*lgcp* $master]} {
            set iterm [$cell findITerm CLK]
        } else {
            return [list [$cell getName] $inverted]
        }
    }
    error "clock of [$inst getName] not traced"
}

# STITCH
# Flops are grouped by clock domain and ordered along a serpentine through the
# placed design. The domains that match lead_domains are cut evenly over the
# chains and stand at their heads. Chain i starts at the fail_data[i] pad, so
# its first flops must be fail_clk flops: a core flop there would put a fail
# bus input on a core_clk SCD pin, a crossing that func mode would have to time.
# A lockup latch, open while the launching clock is low, sits wherever the
# clock changes inside a chain.
proc stitch_scan_chains {inputs outputs lockup_master tie_high_master first_stage_pattern band lead_domains} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]
    set band_dbu [expr {int($band * $dbu)}]

    set entries {}
    foreach inst [$block getInsts] {
        if {![is_scan_flop $inst]} {
            continue
        }
        set domain [clock_domain $inst]
        lassign [$inst getLocation] x y
        set row [expr {$y / $band_dbu}]
        set key [expr {$row % 2 == 0 ? $x : -$x}]
        lappend entries [list [join $domain /] $row $key $inst]
    }
    set entries [lsort -index 2 -integer $entries]
    set entries [lsort -index 1 -integer $entries]

    set domains [lsort -unique [lmap entry $entries {lindex $entry 0}]]
    set ordered {}
    foreach pattern $lead_domains {
        foreach domain $domains {
            if {[string match $pattern $domain] && $domain ni $ordered} {
                lappend ordered $domain
            }
        }
    }
    foreach domain $domains {
        if {$domain ni $ordered} {
            lappend ordered $domain
        }
    }

    # Lead domains are cut evenly, and the rest fills each chain up to its
    # share, so chain lengths still differ by one at most.
    set chain_count [llength $inputs]
    set chain_members [lrepeat $chain_count {}]
    set rest {}
    foreach domain $ordered {
        set flops [lsearch -all -inline -index 0 -exact $entries $domain]
        set lead 0
        foreach pattern $lead_domains {
            if {[string match $pattern $domain]} {
                set lead 1
            }
        }
        if {!$lead} {
            set rest [concat $rest $flops]
            continue
        }
        set total [llength $flops]
        set start 0
        for {set chain 0} {$chain < $chain_count} {incr chain} {
            set length [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
            lset chain_members $chain [concat [lindex $chain_members $chain] \
                [lrange $flops $start [expr {$start + $length - 1}]]]
            incr start $length
        }
    }
    set total [llength $entries]
    set start 0
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set share [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
        set length [expr {$share - [llength [lindex $chain_members $chain]]}]
        lset chain_members $chain [concat [lindex $chain_members $chain] \
            [lrange $rest $start [expr {$start + $length - 1}]]]
        incr start $length
    }

    set chain_members [pair_first_stages $chain_members $first_stage_pattern]

    set report {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set members [lindex $chain_members $chain]

        # The last flop must not be a synchronizer's first stage.
        set last [lindex $members end 3]
        if {[string match $first_stage_pattern [$last getName]]} {
            for {set index [expr {[llength $members] - 2}]} {$index >= 0} {incr index -1} {
                set candidate [lindex $members $index]
                if {![string match $first_stage_pattern [[lindex $candidate 3] getName]] &&
                    [lindex $candidate 0] eq [lindex $members end 0]} {
                    set members [lreplace $members $index $index]
                    lappend members $candidate
                    break
                }
            }
        }

        set previous_net [$block findNet [lindex $inputs $chain]]
        if {$previous_net eq "NULL" || $previous_net eq ""} {
            error "no scan input net [lindex $inputs $chain]"
        }
        set previous_domain ""
        set previous_clock ""
        set lockups 0
        foreach entry $members {
            lassign $entry domain row key inst
            if {$previous_domain ne "" && $domain ne $previous_domain} {
                set previous_net [insert_lockup_latch $previous_net $previous_clock \
                    $lockup_master $tie_high_master chain${chain}_lockup$lockups $previous_inst]
                incr lockups
            }
            [$inst findITerm SCD] connect $previous_net
            set previous_net [flop_output_net $inst]
            set previous_domain $domain
            set previous_inst $inst
            set previous_clock [[$inst findITerm CLK] getNet]
        }

        # The chain's end replaces the tie-low placeholder on the test mux.
        set mux_input [$block findITerm [lindex $outputs $chain]]
        if {$mux_input eq "NULL" || $mux_input eq ""} {
            error "no scan output pin [lindex $outputs $chain]"
        }
        set placeholder [$mux_input getNet]
        $mux_input disconnect
        $mux_input connect $previous_net
        if {$placeholder ne "NULL" && $placeholder ne ""} {
            foreach iterm [$placeholder getITerms] {
                set driver [$iterm getInst]
                if {[string match sg13g2_tie* [[$driver getMaster] getName]] &&
                    [llength [$placeholder getITerms]] == 1} {
                    odb::dbInst_destroy $driver
                    odb::dbNet_destroy $placeholder
                    break
                }
            }
        }
        lappend report [list $chain [llength $members] $lockups [[lindex $members end 3] getName]]
    }
    return $report
}

# A synchronizer's first stage may feed its second stage and nothing else,
# so in a chain it is followed by that second stage: the second stage's scan
# input then joins the net that its data input is on already. The second
# stage trades places with the flop that stood there, so chain lengths stay
# as they were.
proc pair_first_stages {chain_members first_stage_pattern} {
    for {set pass 0} {$pass < 8} {incr pass} {
        set position [dict create]
        set chain 0
        foreach members $chain_members {
            set index 0
            foreach entry $members {
                dict set position [[lindex $entry 3] getName] [list $chain $index]
                incr index
            }
            incr chain
        }
        # A move into a later chain changes chain_members, so each chain is
        # read from it when its turn comes, not from a copy taken before.
        set unpaired 0
        for {set chain 0} {$chain < [llength $chain_members]} {incr chain} {
            set members [lindex $chain_members $chain]
            for {set index 0} {$index < [llength $members]} {incr index} {
                set inst [lindex $members $index 3]
                if {![string match $first_stage_pattern [$inst getName]]} {
                    continue
                }
                set second [second_stage_of $inst]
                if {$second eq ""} {
                    error "synchronizer stage [$inst getName] drives no single scan flop"
                }
                lassign [dict get $position [$second getName]] other_chain other_index
                if {$other_chain == $chain && $other_index == $index + 1} {
                    continue
                }
                incr unpaired
                if {$index + 1 == [llength $members]} {
                    # A first stage at a chain's end trades places with the
                    # nearest flop above it that neither is a first stage nor
                    # follows one, so that no pair is split and undone again.
                    set slot [expr {$index - 1}]
                    while {$slot > 0 && ([string match $first_stage_pattern [[lindex $members $slot 3] getName]] ||
                            [string match $first_stage_pattern [[lindex $members $slot-1 3] getName]])} {
                        incr slot -1
                    }
                    set other [lindex $members $slot]
                    lset members $slot [lindex $members $index]
                    lset members $index $other
                    dict set position [[lindex $members $slot 3] getName] [list $chain $slot]
                    dict set position [[lindex $members $index 3] getName] [list $chain $index]
                    continue
                }
                set displaced [lindex $members $index+1]
                if {$other_chain == $chain} {
                    set moved [lindex $members $other_index]
                } else {
                    set moved [lindex $chain_members $other_chain $other_index]
                }
                lset members $index+1 $moved
                if {$other_chain == $chain} {
                    lset members $other_index $displaced
                } else {
                    lset chain_members $other_chain $other_index $displaced
                }
                dict set position [[lindex $moved 3] getName] [list $chain [expr {$index + 1}]]
                dict set position [[lindex $displaced 3] getName] [list $other_chain $other_index]
            }
            lset chain_members $chain $members
        }
        if {$unpaired == 0} {
            return $chain_members
        }
    }
    error "synchronizer first stages not paired with their second stages after $pass passes"
}

# The one scan flop whose data input a synchronizer's first stage drives.
proc second_stage_of {inst} {
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL" || $net eq ""} {
        return ""
    }
    set found {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "D" && [is_scan_flop [$iterm getInst]]} {
            lappend found [$iterm getInst]
        }
    }
    return [expr {[llength $found] == 1 ? [lindex $found 0] : ""}]
}

proc flop_output_net {inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL" || $net eq ""} {
        set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan_q]
        $q connect $net
    }
    return $net
}

# The latch and its tie start on the launching flop and are legalized later.
proc insert_lockup_latch {data_net clock_net lockup_master tie_high_master name neighbour} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set latch [odb::dbInst_create $block [$db findMaster $lockup_master] $name]
    set tie [odb::dbInst_create $block [$db findMaster $tie_high_master] ${name}_tie]
    lassign [$neighbour getLocation] x y
    foreach cell [list $latch $tie] {
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
    }
    set high [odb::dbNet_create $block ${name}_reset_b]
    set out [odb::dbNet_create $block ${name}_q]
    [$tie findITerm L_HI] connect $high
    [$latch findITerm RESET_B] connect $high
    [$latch findITerm D] connect $data_net
    [$latch findITerm GATE_N] connect $clock_net
    [$latch findITerm Q] connect $out
    return $out
}

# Placement may have buffered the path from a test multiplexer to its pad.
proc driver_through_buffers {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver [[$net getFirstOutput] getInst]
        if {![string match sg13g2_buf* [[$driver getMaster] getName]]} {
            return $driver
        }
        set net [[$driver findITerm A] getNet]
    }
    error "no driver found behind buffers on [$net getName]"
}
