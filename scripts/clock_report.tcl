source [file join [file dirname [info script]] .. flow ra_chip setup.tcl]

set max_insertion 3.5
set max_skew 0.6
set failures 0

proc result {name ok detail} {
    global failures
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr failures
    }
}

# SLOW CORNER
# One corner alone, so no other corner's latency is mixed in.
read_db $::env(CLOCK_DB)
define_corners slow
foreach lib $corner_files(slow) {
    read_liberty $lib
}
foreach master $macro_masters {
    read_liberty [macro_view $master lib $corner_macro_suffix(slow)]
}
read_parasitics_model
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
if {[info exists ::env(DAMAGE)]} {
    source $::env(DAMAGE)
}
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
} else {
    estimate_parasitics -placement
}

# ARRIVALS
# Rising arrival of core_clk at each clock pin, from the core_clk port,
# late and early, without derates.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
proc arrival {pin side} {
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise $side]
    set found ""
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {core_clk \^} [$path tag]]} {
            continue
        }
        set time [$path arrival]
        if {$found eq "" || ($side eq "max" && $time > $found) || ($side eq "min" && $time < $found)} {
            set found $time
        }
    }
    $paths finish
    return $found
}

sta::worst_slack_cmd max
set registers {}
set macros {}
foreach pin [sta::all_registers -clock_pins] {
    set cell [[$pin instance] cell]
    if {[string match sg13g2_slgcp* [$cell name]]} {
        continue
    }
    set late [arrival $pin max]
    if {$late eq ""} {
        continue
    }
    set entry [list [sta::get_full_name $pin] [sta::time_sta_ui $late] [sta::time_sta_ui [arrival $pin min]]]
    if {[string match RM_IHPSG13* [$cell name]]} {
        lappend macros $entry
    } else {
        lappend registers $entry
    }
}
if {[llength $registers] < 1000} {
    error "only [llength $registers] registers reached by core_clk"
}

# INSERTION AND SKEW
set late [lsort -real -index 1 $registers]
set early [lsort -real -index 2 $registers]
set latest [lindex $late end]
set earliest [lindex $early 0]
set insertion [lindex $latest 1]
set skew [expr {[lindex $latest 1] - [lindex $earliest 2]}]
set mean 0.0
foreach entry $registers {
    set mean [expr {$mean + [lindex $entry 1]}]
}
set mean [expr {$mean / [llength $registers]}]

puts [format "registers %d, mean insertion %.3f ns" [llength $registers] $mean]
puts [format "latest  %.3f ns at %s" [lindex $latest 1] [lindex $latest 0]]
puts [format "earliest %.3f ns at %s" [lindex $earliest 2] [lindex $earliest 0]]
result insertion [expr {$insertion <= $max_insertion}] [format "%.3f ns (limit %.1f)" $insertion $max_insertion]
result skew [expr {$skew <= $max_skew}] [format "%.3f ns (limit %.1f)" $skew $max_skew]

# MACROS
# Counted apart: their clock pins are meant to lead the registers.
foreach entry [lsort -index 0 $macros] {
    puts [format "macro %-70s %.3f ns, lead %.3f ns" [lindex $entry 0] [lindex $entry 1] [expr {$mean - [lindex $entry 1]}]]
}
if {[llength $macros] == 0} {
    result macros 0 "no macro clock pin reached by core_clk"
} else {
    result macros [expr {[lindex [lsort -real -index 1 $macros] end 1] <= $max_insertion}] \
        "[llength $macros] macro clock pins within the insertion limit"
}

puts "[expr {2 + 1 - $failures}] passed, $failures failed"
exit [expr {$failures > 0}]
