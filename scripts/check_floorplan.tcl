set setup_file [file join [file dirname [info script]] .. flow ra_chip setup.tcl]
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

proc setting {name} {
    global setup_file
    set text [read [set handle [open $setup_file]]]
    close $handle
    if {![regexp -line "^set $name +(\[^;\]+?) *(;#.*)?\$" $text -> value]} {
        error "no setting $name in $setup_file"
    }
    return [string trim $value]
}

proc microns {value} {
    return [expr {double($value) / 1000.0}]
}

proc is_logic_cell {master} {
    set name [$master getName]
    return [expr {![$master isBlock] && ![$master isPad] && [$master getType] ne "CORNER" &&
                  ![string match sg13g2_Filler* $name] && ![string match bondpad* $name] &&
                  ![string match sg13g2_fill_* $name] && ![string match sg13g2_decap_* $name]}]
}

proc utilization {block} {
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [is_logic_cell $master]} {
            set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        }
    }
    set core [$block getCoreArea]
    return [expr {$area / ([microns [$core dx]] * [microns [$core dy]])}]
}

# START OF PLACEMENT
# The starting figure is taken after the scan swap, before any repair.
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(START_DB)
set target [setting core_utilization]
set start [utilization [[$start_db getChip] getBlock]]
result utilization_setting [expr {abs($target - 0.53) < 0.005}] "core_utilization $target"
result utilization_start [expr {abs($start - 0.53) <= 0.02}] [format "%.1f%% at the start" [expr {100 * $start}]]

# PLACED DESIGN
read_db $::env(PLACED_DB)
if {[info exists ::env(DAMAGE)] && $::env(DAMAGE) ne ""} {
    puts "damaging the design with $::env(DAMAGE)"
    source $::env(DAMAGE)
}
set block [ord::get_db_block]
if {[$block getDbUnitsPerMicron] != 1000} {
    error "expected 1000 database units per micron"
}
set die [$block getDieArea]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
puts [format "placed utilization %.1f%%" [expr {100 * [utilization $block]}]]

# MACROS
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set faults {}
foreach inst $macros {
    if {[$inst getOrient] ni {R0 MX MY R180}} {
        lappend faults "[$inst getName] [$inst getOrient]"
    }
}
result macro_orientation [expr {[llength $faults] == 0}] "[llength $macros] macros [join $faults {, }]"

set faults {}
foreach inst $macros {
    lassign [$inst getOrigin] x y
    set box [$inst getBBox]
    if {$x % $grid || $y % $grid} {
        lappend faults "[$inst getName] off grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "[$inst getName] outside the core"
    }
    foreach other $macros {
        if {[string compare [$other getName] [$inst getName]] <= 0} {
            continue
        }
        set o [$other getBBox]
        if {[$box xMin] < [$o xMax] && [$o xMin] < [$box xMax] && [$box yMin] < [$o yMax] && [$o yMin] < [$box yMax]} {
            lappend faults "[$inst getName] overlaps [$other getName]"
        }
    }
}
result macro_legal [expr {[llength $faults] == 0}] [join $faults {, }]

# A bank's row follows its slice number: banks 0/1 and 4/5 face north (MX),
# 2/3 and 6/7 face south (R0).
set faults {}
set bank_count 0
foreach inst $macros {
    if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
        continue
    }
    incr bank_count
    regexp {slice[^0-9]*([0-9]+)} [$inst getName] -> number
    set bank($number) $inst
    set expected [expr {($number / 2) % 2 == 0 ? "MX" : "R0"}]
    if {[$inst getOrient] ne $expected} {
        lappend faults "bank $number [$inst getOrient], not $expected"
    }
}
if {$bank_count == 8} {
    set channel [microns [expr {[[$bank(1) getBBox] xMin] - [[$bank(0) getBBox] xMax]}]]
    if {abs($channel - [setting bank_column_channel]) > 5.0 || $channel < 140.0} {
        lappend faults "central channel $channel um"
    }
    foreach {low high} {0 2 4 6} {
        set width [microns [expr {[[$bank($high) getBBox] yMin] - [[$bank($low) getBBox] yMax]}]]
        if {$width < 2 * [setting macro_halo]} {
            lappend faults "channel between banks $low and $high is $width um"
        }
    }
} else {
    lappend faults "$bank_count banks"
}
result bank_arrangement [expr {[llength $faults] == 0}] [join $faults {, }]

# Closing the design on this kit needed halos of 40 um; 20 failed. The
# keep-out is the absence of rows, and once cells are legalized (LEGALIZED=1)
# no cell may lie in a halo either.
set halo [setting macro_halo]
set halo_dbu [expr {int($halo * 1000)}]
proc in_halo {box macros halo_dbu} {
    foreach macro $macros {
        set m [$macro getBBox]
        if {[$box xMin] < [$m xMax] + $halo_dbu && [$m xMin] - $halo_dbu < [$box xMax] &&
            [$box yMin] < [$m yMax] + $halo_dbu && [$m yMin] - $halo_dbu < [$box yMax]} {
            return [$macro getName]
        }
    }
    return ""
}
set intruders {}
foreach site_row [$block getRows] {
    set macro [in_halo [$site_row getBBox] $macros $halo_dbu]
    if {$macro ne ""} {
        lappend intruders "row [$site_row getName] near $macro"
    }
}
if {[info exists ::env(LEGALIZED)] && $::env(LEGALIZED)} {
    foreach inst [$block getInsts] {
        if {![is_logic_cell [$inst getMaster]] || ![$inst isPlaced]} {
            continue
        }
        set macro [in_halo [$inst getBBox] $macros $halo_dbu]
        if {$macro ne ""} {
            lappend intruders "[$inst getName] near $macro"
        }
    }
}
result macro_halo [expr {$halo >= 40.0 && [llength $intruders] == 0}] \
    "halo $halo um, [llength $intruders] rows or cells inside [lrange $intruders 0 2]"

# PADS
# The order is the previous part's pinout and is fixed.
set expected_order(south) {
    fail_data[0] fail_data[1] fail_data[2] fail_data[3] fail_data[4] fail_data[5] fail_data[6]
    fail_data[7] fail_data[8] fail_data[9] VDD VSS IOVDD IOVSS fail_data[10] fail_data[11]
    fail_data[12] fail_data[13] fail_data[14] fail_data[15] fail_data[16] fail_data[17] fail_data[18]
}
set expected_order(west) {
    fail_data[19] fail_data[20] fail_data[21] fail_data[22] fail_data[23] fail_data[24] fail_data[25]
    VDD VSS fail_clk fail_valid fail_end IOVDD IOVSS fail_data[26] fail_data[27] fail_data[28]
    fail_data[29] fail_data[30] fail_data[31] VDD VSS
}
set expected_order(east) {
    fail_row[0] fail_row[1] fail_row[2] fail_row[3] fail_row[4] fail_row[5] fail_row[6] fail_row[7]
    fail_row[8] fail_col[0] fail_col[1] fail_col[2] fail_col[3] VDD VSS IOVDD IOVSS
}
set expected_order(north) {
    rst_n test_mode scan_en bist_mode bist_done bist_fail spi_cs_n spi_sclk spi_mosi spi_miso
    res_data[0] res_data[1] res_data[2] res_data[3] res_data[4] res_data[5] res_data[6] res_data[7]
    res_valid res_clk VSS VDD core_clk
}
array set supply_name {
    sg13g2_IOPadVdd VDD sg13g2_IOPadVss VSS sg13g2_IOPadIOVdd IOVDD sg13g2_IOPadIOVss IOVSS
}

foreach side {south west east north} {
    set row($side) {}
}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_IOPad* $master]} {
        continue
    }
    if {[info exists supply_name($master)]} {
        set label $supply_name($master)
    } else {
        set label ""
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] eq "pad" && [$iterm getNet] ne "NULL"} {
                foreach bterm [[$iterm getNet] getBTerms] {
                    set label [$bterm getName]
                }
            }
        }
    }
    set box [$inst getBBox]
    set distance [list \
        south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}] \
        west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}]]
    set side [lindex [lsort -integer -stride 2 -index 1 $distance] 0]
    set position [expr {$side in {south north} ? [$box xMin] : [$box yMin]}]
    set end [expr {$side in {south north} ? [$box xMax] : [$box yMax]}]
    lappend row($side) [list $position $end $label $inst]
}

set faults {}
set gap_faults {}
set midline_faults {}
set midline [expr {([$die yMin] + [$die yMax]) / 2}]
foreach side {south west east north} {
    set sorted [lsort -integer -index 0 $row($side)]
    set labels {}
    foreach entry $sorted {
        lappend labels [lindex $entry 2]
    }
    if {[join $labels " "] ne [join $expected_order($side) " "]} {
        lappend faults "$side edge reads [join $labels { }]"
    }
    set previous {}
    foreach entry $sorted {
        set inst [lindex $entry 3]
        if {$previous ne ""} {
            set gap [microns [expr {[lindex $entry 0] - [lindex $previous 1]}]]
            set supply [expr {[info exists supply_name([[$inst getMaster] getName])] ||
                              [info exists supply_name([[[lindex $previous 3] getMaster] getName])]}]
            if {$gap < 0 || ($supply && $gap < [setting supply_pad_gap])} {
                lappend gap_faults "[[lindex $previous 3] getName] and [$inst getName] $gap um apart"
            }
        }
        if {$side eq "east" && [string match fail_* [lindex $entry 2]] && [[$inst getBBox] yMax] > $midline} {
            lappend midline_faults "[lindex $entry 2] ends [microns [expr {[[$inst getBBox] yMax] - $midline}]] um north of the midline"
        }
        set previous $entry
    }
}
result pad_order [expr {[llength $faults] == 0}] [join $faults {; }]
result supply_pad_gaps [expr {[llength $gap_faults] == 0}] [join $gap_faults {, }]
result east_midline [expr {[llength $midline_faults] == 0 && [llength $row(east)] == 17}] [join $midline_faults {, }]

# SCAN CHAINS
proc pad_net {port pin} {
    set bterm [[ord::get_db_block] findBTerm $port]
    foreach iterm [[$bterm getNet] getITerms] {
        if {[[$iterm getInst] isPad]} {
            return [[[$iterm getInst] findITerm $pin] getNet]
        }
    }
    return NULL
}

proc clock_root {inst} {
    set net [[$inst findITerm [expr {[$inst findITerm CLK] ne "NULL" ? "CLK" : "GATE_N"}]] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [$net getName]
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match sg13g2_buf* $master] || [string match sg13g2_inv* $master]} {
            set net [[$cell findITerm A] getNet]
        } elseif {[string match sg13g2_*lgcp* $master]} {
            set net [[$cell findITerm CLK] getNet]
        } else {
            return [$cell getName]
        }
    }
    return unknown
}

# Buffers and the hold stage's delay cells repeat a signal from A to X; the
# delay cells stand on scan paths of a routed database.
proc is_repeater {master} {
    return [expr {[string match sg13g2_buf* $master] || [string match sg13g2_dlygate* $master]}]
}

proc driver_through_buffers {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return NULL
        }
        set cell [$driver getInst]
        if {![is_repeater [[$cell getMaster] getName]]} {
            return $cell
        }
        set net [[$cell findITerm A] getNet]
    }
    return NULL
}

# A stitched chain is a path of SCD and lockup latch D pins through buffers,
# from the fail_data pad to the res_data test multiplexer.
proc next_scan_cells {net test_mux} {
    set cells {}
    set queue [list $net]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set master [[$inst getMaster] getName]
            if {$pin eq "SCD" || ($pin eq "D" && [string match sg13g2_dllrq* $master])} {
                lappend cells $inst
            } elseif {[is_repeater $master] && $pin eq "A"} {
                lappend queue [[$inst findITerm X] getNet]
            } elseif {$inst eq $test_mux && $pin eq "A1"} {
                lappend cells $inst
            }
        }
    }
    return $cells
}

set chain_count [setting scan_chain_count]
set first_stage [string trim [setting sync_first_stage] "\""]
set enable [pad_net scan_en p2c]
set scan_flops {}
set enable_faults 0
# Spare flops (spare_*, from release 1.1) stand outside the chains by plan,
# with every input tied low: each must have its D, SCD, SCE, CLK and RESET_B
# on a tie cell, and no other scan flop may be left out.
set spare_flops 0
set spare_faults {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && [string match spare_* [$inst getName]]} {
        incr spare_flops
        foreach pin {D SCD SCE CLK RESET_B} {
            set net [[$inst findITerm $pin] getNet]
            set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
            if {$driver eq "NULL" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
                lappend spare_faults "[$inst getName]/$pin"
            }
        }
        continue
    }
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        lappend scan_flops $inst
        set sce [[$inst findITerm SCE] getNet]
        while {$sce ne "NULL" && $sce ne $enable} {
            set driver [$sce getFirstOutput]
            if {$driver eq "NULL" || ![is_repeater [[[$driver getInst] getMaster] getName]]} {
                break
            }
            set sce [[[$driver getInst] findITerm A] getNet]
        }
        if {$sce ne $enable} {
            incr enable_faults
        }
    }
}
set faults {}
set lengths {}
set visited 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [pad_net fail_data\[$chain\] p2c]
    set test_mux [driver_through_buffers [pad_net res_data\[$chain\] c2p]]
    set length 0
    set previous ""
    set ended 0
    for {set step 0} {$step < [llength $scan_flops] + 64} {incr step} {
        set cells [next_scan_cells $net $test_mux]
        if {[llength $cells] != 1} {
            lappend faults "chain $chain breaks after $length flops ([llength $cells] successors)"
            break
        }
        set cell [lindex $cells 0]
        set master [[$cell getMaster] getName]
        if {$cell eq $test_mux} {
            if {$previous ne "" && [string match $first_stage [$previous getName]]} {
                lappend faults "chain $chain ends on [$previous getName]"
            }
            set ended 1
            break
        }
        if {[string match sg13g2_dllrq* $master]} {
            set net [[$cell findITerm Q] getNet]
            set previous ""
            continue
        }
        if {$previous ne "" && [clock_root $previous] ne [clock_root $cell]} {
            lappend faults "chain $chain changes clock at [$cell getName] without a lockup latch"
        }
        incr length
        set previous $cell
        set net [[$cell findITerm Q] getNet]
        if {$net eq "NULL"} {
            lappend faults "chain $chain: [$cell getName] has no Q net"
            break
        }
    }
    lappend lengths $length
    incr visited $length
    if {!$ended && [llength $faults] == 0} {
        lappend faults "chain $chain never reaches its output"
    }
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {$longest - $shortest > 1} {
    lappend faults "lengths $shortest to $longest"
}
if {$visited != [llength $scan_flops]} {
    lappend faults "$visited of [llength $scan_flops] scan flops in chains"
}
if {$enable_faults > 0} {
    lappend faults "$enable_faults scan enables not on the scan_en pad"
}
result scan_chains [expr {[llength $faults] == 0}] "$chain_count chains of $lengths flops [join $faults {; }]"
result spare_flops [expr {[llength $spare_faults] == 0}] \
    "$spare_flops spare flops outside the chains, [llength $spare_faults] pins not tied [lrange $spare_faults 0 2]"

# LAYERS
set signal_layers [setting signal_layers]
regexp {^(\S+)-(\S+)$} $signal_layers -> bottom top
set allowed {Metal1 Metal2 Metal3 Metal4 Metal5}
result signal_layers [expr {$bottom in $allowed && $top in $allowed}] "signals on $signal_layers"

set grid_layers {}
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                dict incr grid_layers [[$box getTechLayer] getName]
            }
        }
    }
}
set stray [lsearch -all -inline -not -regexp [dict keys $grid_layers] {^(Metal1|Metal5|TopMetal1|TopMetal2)$}]
set missing {}
foreach layer {Metal5 TopMetal1 TopMetal2} {
    if {![dict exists $grid_layers $layer]} {
        lappend missing $layer
    }
}
result grid_layers [expr {[llength $stray] == 0 && [llength $missing] == 0}] \
    "grid on [dict keys $grid_layers] [expr {[llength $stray] ? "stray: $stray" : ""}] [expr {[llength $missing] ? "missing: $missing" : ""}]"

puts "[expr {$failures == 0 ? "floorplan check passed" : "floorplan check failed: $failures items"}]"
exit [expr {$failures == 0 ? 0 : 1}]
