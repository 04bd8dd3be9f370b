source [file join [file dirname [info script]] setup.tcl]

# ECO ON THE ROUTED DATABASE
# The last setup and electrical misses of the finished database are repaired
# here, on parasitics extracted from its wires. Only new and resized cells
# move, and only the nets that they touch lose their wires and are routed
# again; every other wire stays as the final stage saved it.
#
# Extraction drops the router's patches from the database in memory, so the
# parasitics are extracted in a session of their own (STAGE=extract) and the
# repair session reads them from files. A round reads the database ECO_IN and
# writes ECO_OUT; the Makefile runs three rounds, since each round's
# buffers leave other paths the worst. The first round (ECO_CLOCK=1) also
# balances the clock taps on the extracted wires.

# Which pins of the loaded design break a slew or capacitance limit at any
# of the ECO's corners, each once as KIND:PIN. Pad pins are left out: the
# pads' own limits lie below any board load, and sign-off judges them apart.
proc electrical_misses {} {
    set pins {}
    foreach name [dict keys $::eco_corners] {
        foreach kind {max_slew max_capacitance} {
            tee -quiet -variable ::eco_check [list report_check_types -$kind -violators -corner $name]
            foreach line [split $::eco_check \n] {
                if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]
                    && ![string match u_pad_* $pin]} {
                    lappend pins $kind:$pin
                }
            }
        }
    }
    return [lsort -unique $pins]
}

proc report_eco {name} {
    global report_dir
    report_timing_summary [file join $report_dir ${name}_timing.txt]
    set misses [electrical_misses]
    set out [open [file join $report_dir ${name}_electrical.txt] w]
    puts $out "electrical misses at [join [dict keys $::eco_corners] {, }], pads left out: [llength $misses]"
    foreach miss $misses {
        puts $out $miss
    }
    close $out
    puts "$name: [llength $misses] electrical misses"
}

# The point just outside a macro's halo, level with one of its pins, on the
# side of the macro's edge nearest to that pin.
proc beside_macro_pin {iterm} {
    global macro_halo
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2000.0}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2000.0}]
    set box [[$iterm getInst] getBBox]
    set step [expr {$macro_halo + 3.0}]
    set sides [list \
        [list [expr {$x - [$box xMin] / 1000.0}] [expr {[$box xMin] / 1000.0 - $step}] $y] \
        [list [expr {[$box xMax] / 1000.0 - $x}] [expr {[$box xMax] / 1000.0 + $step}] $y] \
        [list [expr {$y - [$box yMin] / 1000.0}] $x [expr {[$box yMin] / 1000.0 - $step}]] \
        [list [expr {[$box yMax] / 1000.0 - $y}] $x [expr {[$box yMax] / 1000.0 + $step}]]]
    return [lrange [lindex [lsort -real -index 0 $sides] 0] 1 2]
}

proc is_macro_pin {pin_name} {
    set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
    return [[[$iterm getInst] getMaster] isBlock]
}

# SLEW AT MACRO INPUTS
# A macro input over its slew limit is fed by a long wire. A buffer beside
# the macro takes the net's pins on that macro, so that the long wire ends
# on the buffer's input, whose limit is the cells' 2.5 ns.
proc buffer_macro_inputs {pins cell} {
    set groups [dict create]
    foreach pin_name $pins {
        set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
        if {![$iterm isInputSignal]} {
            continue
        }
        dict lappend groups "[[$iterm getNet] getName] [[$iterm getInst] getName]" $pin_name
    }
    dict for {key names} $groups {
        set xs {}
        set ys {}
        set loads {}
        foreach pin_name $names {
            set pin [get_pins $pin_name]
            lappend loads $pin
            lassign [beside_macro_pin [sta::sta_to_db_pin $pin]] x y
            lappend xs $x
            lappend ys $y
        }
        set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
        set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
        insert_buffer -buffer_cell $cell -load_pins $loads -location [list $x $y] \
            -buffer_name eco_slew -net_name eco_slew_net
    }
    return [dict size $groups]
}

# LOAD ON MACRO OUTPUTS
# A macro output over its capacitance limit drives a buffer beside the
# macro, and the buffer drives the net.
proc buffer_macro_outputs {pins cell} {
    set count 0
    foreach pin_name $pins {
        set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
        if {![$iterm isOutputSignal]} {
            continue
        }
        insert_buffer -buffer_cell $cell -net [[$iterm getNet] getName] \
            -location [beside_macro_pin $iterm] -buffer_name eco_load -net_name eco_load_net
        incr count
    }
    return $count
}

# SLOW BUFFERS
# The slow-gate rule leaves buffers as they are, but a small buffer that
# repair placed on a long wire sets the edge there too. On the worst path to
# each endpoint under the margin, a buffer smaller than master whose output
# edge is slower than slew_limit takes master's cell.
proc upsize_slow_buffers {margin slew_limit master} {
    set upsized [dict create]
    foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 \
                          -endpoint_path_count 1 -slack_max $margin -corner slow] {
        foreach pin [[$path_end path] pins] {
            if {[get_property $pin direction] ne "output"} {
                continue
            }
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "NULL" || $iterm eq ""} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] ni {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}} {
                continue
            }
            if {[get_property $pin slew_max] > $slew_limit} {
                dict set upsized [$inst getName] [[$inst getMaster] getName]
            }
        }
    }
    dict for {name old} $upsized {
        puts "eco: $name $old to $master"
        replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
    }
    return [dict size $upsized]
}

# ROUTED BALANCE
# The taps' delay cells are set by placement estimates in the clock stage,
# and the routed wires can come out much longer than planned (route-10: two
# chain nets in the central channel, routed round bank 2, made their taps
# 0.7 ns later than estimated). On the routed database, with extracted
# parasitics, each tap's delay cells are set again: a tap with no delay
# cells would bring its latest register to base, the latest such base sets
# the target, and each tap keeps, gains or loses cells to meet it. Returns
# one report line a tap.
proc tap_pad_names {tap} {
    set prefix clkpad_[string map {. _ [ _ ] _ \\ {}} [$tap getName]]_
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match ${prefix}* [$inst getName]] &&
            [regexp {^[0-9]+$} [string range [$inst getName] [string length $prefix] end]]} {
            lappend names [$inst getName]
        }
    }
    return [lsort -dictionary $names]
}

# A buffer comes out of its chain: its loads join its input net.
proc remove_chain_buffer {inst} {
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm X] getNet]
    set loads {}
    foreach iterm [$out_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    odb::dbInst_destroy $inst
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $in_net
    }
    odb::dbNet_destroy $out_net
}

proc balance_routed_taps {clock cell delay max_cells} {
    set block [ord::get_db_block]
    set taps {}
    foreach inst [$block getInsts] {
        if {[regexp {^clktap_(root|gate[0-9]+)_[0-9]+$} [$inst getName]]} {
            lappend taps $inst
        }
    }
    set taps [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $taps]
    set rows {}
    foreach tap $taps {
        set arrivals [lmap iterm [tree_registers [[[$tap findITerm X] getNet] getName]] {
            clock_arrival [iterm_name $iterm] $clock
        }]
        if {[llength $arrivals] == 0} {
            error "no registers under [$tap getName]"
        }
        set pads [tap_pad_names $tap]
        set hi [tcl::mathfunc::max {*}$arrivals]
        set lo [tcl::mathfunc::min {*}$arrivals]
        lappend rows [list $tap $pads $lo $hi [expr {$hi - [llength $pads] * $delay}]]
    }
    set target [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 4}]]
    set report [list [format "target %.3f ns (latest register with no delay cells ahead of its tap), %.3f ns a cell" $target $delay]]
    foreach row $rows {
        lassign $row tap pads lo hi base
        set count [llength $pads]
        set want [expr {max(0, min($max_cells, int(round(($target - $base) / $delay))))}]
        if {$want < $count} {
            foreach name [lrange $pads $want end] {
                remove_chain_buffer [$block findInst $name]
            }
        } elseif {$want > $count} {
            pad_clock_pin [$tap findITerm A] $cell [expr {$want - $count}] $count
        }
        lappend report [format "%s: registers %.3f to %.3f ns, %d delay cells before, %d after" \
            [$tap getName] $lo $hi $count $want]
    }
    return $report
}

# Nets whose wires are destroyed, so that the router draws them again.
proc destroy_wires_of {net_names} {
    set block [ord::get_db_block]
    set wires {}
    foreach name $net_names {
        set net [$block findNet $name]
        if {$net ne "NULL" && $net ne ""} {
            lappend wires [$net getWire]
        }
    }
    set wires [lsearch -all -inline -not -exact $wires NULL]
    foreach wire $wires {
        odb::dbWire_destroy $wire
    }
    return [llength $wires]
}

set eco_in $::env(ECO_IN)
set corner_names [dict keys $eco_corners]

switch $::env(STAGE) {
    extract {
        # Capacitance scaled at each corner as sign-off scales it.
        load_routing_stage [file join $build_dir $eco_in.odb] $corner_names
        write_routed_spefs $eco_in $eco_corners
    }
    repair {
        set eco_out $::env(ECO_OUT)
        load_routing_stage [file join $build_dir $eco_in.odb] $corner_names
        remove_fillers
        set snapshot [routed_snapshot]
        global_route -start_incremental
        # Nets that the repair changes are estimated from placement. Set
        # before incremental routing starts, the estimate stopped it
        # (EST-0104).
        estimate_parasitics -placement
        foreach corner $corner_names {
            read_spef -corner $corner [file join $build_dir ${eco_in}_$corner.spef]
        }
        report_eco ${eco_out}_before

        # CLOCK
        # The first round sets the taps' delay cells again on the extracted
        # wires, before any timing edit.
        if {[info exists ::env(ECO_CLOCK)] && $::env(ECO_CLOCK) eq "1"} {
            set lines [balance_routed_taps core_clk $clock_pad_cell $clock_routed_pad_delay 8]
            set out [open [file join $report_dir ${eco_out}_clock.txt] w]
            puts $out [join $lines \n]
            close $out
            puts "eco: [lindex $lines 0]"
        }

        # ELECTRICAL
        set misses [electrical_misses]
        set slew_pins {}
        set load_pins {}
        foreach miss $misses {
            lassign [split $miss :] kind pin
            if {![is_macro_pin $pin]} {
                continue
            }
            if {$kind eq "max_slew"} {
                lappend slew_pins $pin
            } else {
                lappend load_pins $pin
            }
        }
        puts "eco: [buffer_macro_inputs $slew_pins $eco_buffer_cell] buffers at macro inputs"
        puts "eco: [buffer_macro_outputs $load_pins $eco_buffer_cell] buffers at macro outputs"

        # SETUP AND HOLD
        puts "eco: [buffer_slow_gates $eco_setup_margin $eco_gate_slew $eco_buffer_cell] buffers after slow gates"
        puts "eco: [upsize_slow_buffers $eco_setup_margin $eco_gate_slew $eco_upsize_cell] buffers upsized"
        repair_timing -hold -hold_margin $routed_hold_margin

        place_changed $snapshot
        set changed [changed_nets $snapshot]
        puts "eco: [llength $changed] nets changed, [destroy_wires_of $changed] wires destroyed"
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

        # Extraction comes after every output is written, since it drops the
        # router's patches from the database in memory.
        extract_routed $eco_out $eco_corners
        report_eco $eco_out
        report_utilization [file join $report_dir ${eco_out}_utilization.txt]
        report_picture [file join $report_dir $eco_out.png]
    }
}
