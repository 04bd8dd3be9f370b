source [file join [file dirname [info script]] setup.tcl]

read_views
read_timing
read_verilog $::env(NETLIST)
link_design $top
read_parasitics_model
read_constraints $sdc_func

# CORE SIZE
# Flops are counted at their scan twin's area, because they are swapped
# before placement. The core may not grow past the space inside the pad ring.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isPad]} {
        continue
    }
    if {[info exists scan_twin([$master getName])]} {
        set master [[ord::get_db] findMaster $scan_twin([$master getName])]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set site_master [find_site $site]
set site_width [expr {double([$site_master getWidth]) / $dbu}]
set row_height [expr {double([$site_master getHeight]) / $dbu}]
set core_limit [expr {$die_size - 2 * ($pad_ring_offset + $pad_depth + $core_ring_space)}]
set core_side [expr {sqrt(($cell_area + $macro_area) / $core_utilization)}]
if {$core_side > $core_limit} {
    puts "WARNING: core of $core_side um capped at $core_limit um"
    set core_side $core_limit
}
set core_width [expr {floor($core_side / $site_width) * $site_width}]
set core_height [expr {floor($core_side / $row_height) * $row_height}]
set core_x [expr {round(($die_size - $core_width) / 2.0 / $site_width) * $site_width}]
set core_y [expr {round(($die_size - $core_height) / 2.0 / $row_height) * $row_height}]
puts [format "cells %.0f um2, macros %.0f um2, core %.2f x %.2f um at (%.2f, %.2f)" \
    $cell_area $macro_area $core_width $core_height $core_x $core_y]

# DIE, CORE AND TRACKS
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_size $die_size] \
    -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]

# Tracks on the cells' grid: 0.48 um across and 0.42 um up on Metal1 to Metal5.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# NETLIST CLEAN-UP
set_dont_use $dont_use_cells
remove_buffers

# PADS
source [file join $flow_dir ra_chip pad.tcl]

save_stage 2_1_floorplan
