# Planted faults for the floorplan and scan check on release 1.1's patched
# database. expected.txt names the checks that must fail.
set block [ord::get_db_block]

# A spare flop's clock pin taken off its tie cell
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        [$inst findITerm CLK] disconnect
        break
    }
}

# A patch flop's scan input cut, which breaks its chain
foreach inst [$block getInsts] {
    if {[string match {u_core.u_bist_log.*} [$inst getName]] && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        [$inst findITerm SCD] disconnect
        break
    }
}
