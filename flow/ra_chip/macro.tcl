source [file join [file dirname [info script]] setup.tcl]
load_stage [file join $build_dir 2_1_floorplan.odb]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set site_width [expr {double([[find_site $site] getWidth]) / $dbu}]
set row_height [expr {double([[find_site $site] getHeight]) / $dbu}]

# FIND THE MACROS
# A bank's number is its slice's number in the hierarchical name.
foreach inst [macros_of RM_IHPSG13_1P_512x64_c2_bm_bist] {
    if {![regexp {slice[^0-9]*([0-9]+)} [$inst getName] -> number]} {
        error "no slice number in [$inst getName]"
    }
    set bank($number) $inst
}
if {[array size bank] != 8} {
    error "expected 8 banks, found [array size bank]"
}
set row_macro [macros_of RM_IHPSG13_1P_512x16_c2_bm_bist]
set column_macros [macros_of RM_IHPSG13_1P_64x64_c2_bm_bist]
set fail_list [macros_of RM_IHPSG13_1P_256x32_c2_bm_bist]
if {[llength $row_macro] != 1 || [llength $column_macros] != 2 || [llength $fail_list] != 1} {
    error "expected one row macro, two column macros and one fail list"
}

# BANK BLOCK
# Pins lie on the south edge in R0, so MX turns them north. Banks 0/1 face
# 2/3 across channel A, and 4/5 face 6/7 across channel B.
lassign [macro_size $bank(0)] bank_width bank_height
set block_width [expr {2 * $bank_width + $bank_column_channel}]
set west_x [expr {$core_x + ($core_width - $block_width) / 2.0}]
set east_x [expr {$west_x + $bank_width + $bank_column_channel}]

set row_orient(0) MX
set row_orient(1) R0
set row_orient(2) MX
set row_orient(3) R0
set row_gap(1) $bank_channel
set row_gap(2) $bank_back_gap
set row_gap(3) $bank_channel

set row_y $core_y
for {set row 0} {$row < 4} {incr row} {
    if {$row > 0} {
        set row_y [expr {[macro_top $bank([expr {2 * $row - 2}])] + $row_gap($row)}]
    }
    place_on_grid $bank([expr {2 * $row}]) $west_x $row_y $row_orient($row)
    place_on_grid $bank([expr {2 * $row + 1}]) $east_x $row_y $row_orient($row)
}
set bank_top [macro_top $bank(6)]

# NORTH MACROS
# The column macros sit back to back on the central axis, the lower one's
# pins facing the counter below and the upper one's facing north. The row
# macro and the fail list face the counter and must-repair logic.
set north_y [expr {$bank_top + $logic_band}]
lassign [macro_size [lindex $column_macros 0]] column_width column_height
set column_x [expr {$core_x + ($core_width - $column_width) / 2.0}]
place_on_grid [lindex $column_macros 0] $column_x $north_y R0
place_on_grid [lindex $column_macros 1] $column_x [macro_top [lindex $column_macros 0]] MX

lassign [macro_size $row_macro] row_macro_width row_macro_height
place_on_grid $row_macro [expr {$column_x - $north_macro_gap - $row_macro_width}] $north_y R0
place_on_grid $fail_list [expr {$column_x + $column_width + $north_macro_gap}] $north_y R0

check_macros

# KEEP-OUTS
# Rows under and around every macro are cut, so no cell lands in a halo.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# TIE CELLS
# One tie per load, placed beside it now that the macro pins have a place.
repair_tie_fanout -separation $tie_separation sg13g2_tielo/L_LO
repair_tie_fanout -separation $tie_separation sg13g2_tiehi/L_HI

save_stage 2_2_macro
