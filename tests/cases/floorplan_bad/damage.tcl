# Planted faults for the floorplan check. expected.txt names the checks that
# must fail; the flop in a halo is seen only on a legalized design.
set block [ord::get_db_block]

# A bank turned on its side
foreach inst [$block getInsts] {
    if {[regexp {slice[^0-9]*3[^0-9].*u_bank} [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R90
    }
}

# fail_col[3] moved 400 um north, past the east edge's midline
set pad [$block findInst u_pad_fail_col_3]
lassign [$pad getLocation] x y
$pad setPlacementStatus PLACED
$pad setLocation $x [expr {$y + 400000}]

# Chain 0 cut after its input pad
set input [[[$block findInst u_pad_fail_data_0] findITerm p2c] getNet]
foreach iterm [$input getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
        $iterm disconnect
        break
    }
}

# A flop moved into the halo above bank 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        set flop $inst
        break
    }
}
foreach inst [$block getInsts] {
    if {[regexp {slice[^0-9]*0[^0-9].*u_bank} [$inst getName]]} {
        set bank_box [$inst getBBox]
    }
}
$flop setPlacementStatus PLACED
$flop setLocation [expr {[$bank_box xMin] + 100000}] [expr {[$bank_box yMax] + 5040}]
