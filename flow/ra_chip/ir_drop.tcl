source [file join [file dirname [info script]] setup.tcl]

# STATIC DROP
# The drop of each core rail with every instance at its power from a sign-off
# power run, fed at the pad points that sign-off uses. The session changes
# the supply pins to make those points the sources, so it never saves.
read_db $::env(IR_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set name $::env(IR_NAME)

# The kit's sheet and cut resistances in ohms. The platform's LEF states
# others for the thin metals, which sign-off does not use either.
foreach {layer ohms} {
    Cont 22.0 Metal1 0.135 Via1 20.0 Metal2 0.103 Via2 20.0 Metal3 0.103 Via3 20.0
    Metal4 0.103 Via4 20.0 Metal5 0.103 TopVia1 4.0 TopMetal1 0.021 TopVia2 2.2 TopMetal2 0.0145
} {
    [$tech findLayer $layer] setResistance $ohms
}
set_pdnsim_net_voltage -net VDD -voltage 1.2
set_pdnsim_net_voltage -net VSS -voltage 0.0

# INSTANCE POWER
# The pads draw from their own supplies, so their power is left out.
set power [dict create]
set file [open $::env(IR_POWER)]
gets $file
while {[gets $file line] >= 0} {
    set fields [split $line \t]
    dict set power [lindex $fields 0] [lindex $fields end]
}
close $file
set matched 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isPad]} {
        continue
    }
    set plain [string map {\\ {}} [$inst getName]]
    if {[dict exists $power $plain]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [dict get $power $plain]
        incr matched
    }
}
puts "ir_drop: [dict size $power] instances in the power file, $matched matched"
if {[dict size $power] == 0 || $matched < 0.95 * [dict size $power]} {
    error "ir_drop: the power file does not fit this layout"
}

# MACRO ADDITION
# The sign-off configuration adds power to each instance of some macro
# masters ([power] macro_mw: the banks' CLEAR writes, which the power file
# counts too low). IR_MACRO_MW holds MASTER MW pairs; the sign-off command's
# drop includes the addition, so this map does too. A master with no
# instance in the layout is an error.
foreach {master mw} [expr {[info exists ::env(IR_MACRO_MW)] ? $::env(IR_MACRO_MW) : ""}] {
    set added 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master} {
            continue
        }
        set plain [string map {\\ {}} [$inst getName]]
        set watts [expr {([dict exists $power $plain] ? [dict get $power $plain] : 0.0) + $mw * 1e-3}]
        set_pdnsim_inst_power -inst [$inst getName] -power $watts
        incr added
    }
    if {$added == 0} {
        error "ir_drop: no instance of $master for its macro addition"
    }
    puts "ir_drop: $mw mW added to each of $added instances of $master"
}

# SOURCES
# The pad ring's rails are not in the database, so each net's pins give way
# to the net's own wire within 10 um of each pad point.
set dbu [$block getDbUnitsPerMicron]
proc source_box {net layer x y reach} {
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne $layer
                || $x < [$sbox xMin] || $x > [$sbox xMax] || $y < [$sbox yMin] || $y > [$sbox yMax]} {
                continue
            }
            return [list [expr {max([$sbox xMin], $x - $reach)}] [expr {max([$sbox yMin], $y - $reach)}] \
                         [expr {min([$sbox xMax], $x + $reach)}] [expr {min([$sbox yMax], $y + $reach)}]]
        }
    }
    error "ir_drop: no [$net getName] wire on $layer at [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
}

foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
    }
    set bterm [lindex [$net getBTerms] 0]
    if {$bterm eq ""} {
        set bterm [odb::dbBTerm_create $net ${net_name}_source]
    }
    set bpin [odb::dbBPin_create $bterm]
    set count 0
    foreach {source_net layer x y} $::env(IR_SOURCES) {
        if {$source_net ne $net_name} {
            continue
        }
        set x [expr {round($x * $dbu)}]
        set y [expr {round($y * $dbu)}]
        odb::dbBox_create $bpin [$tech findLayer $layer] {*}[source_box $net $layer $x $y [expr {10 * $dbu}]]
        incr count
    }
    if {$count == 0} {
        error "ir_drop: no source for $net_name"
    }
    $bpin setPlacementStatus FIRM
}

# ANALYSIS
set summary [open [file join $report_dir ${name}_drop.txt] w]
foreach net_name {VDD VSS} {
    set voltages [file join $report_dir ${name}_$net_name.voltage.csv]
    analyze_power_grid -net $net_name -voltage_file $voltages
    set worst 0.0
    set place {}
    set file [open $voltages]
    gets $file
    while {[gets $file line] >= 0} {
        lassign [split $line ,] inst terminal layer x y volts
        set drop [expr {$net_name eq "VDD" ? 1.2 - $volts : $volts}]
        if {$drop > $worst} {
            set worst $drop
            set place [list $x $y $inst]
        }
    }
    close $file
    set line [format "%s worst drop %.3f mV (%.3f%%) at %.1f %.1f, %s" $net_name \
        [expr {$worst * 1000.0}] [expr {$worst / 1.2 * 100.0}] {*}$place]
    puts $summary $line
    puts "ir_drop: $line"
}
close $summary
