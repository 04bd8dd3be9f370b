source [file join [file dirname [info script]] setup.tcl]
load_stage [file join $build_dir 2_3_scan.odb]

# GLOBAL CONNECTIONS
# Pad supplies were connected with the pad ring.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The ring takes the five core supply pad pairs. TopMetal1 runs upright and
# TopMetal2 across, and Metal1 rails follow the rows.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} \
    -widths $ring_width -spacings $ring_spacing -core_offsets $ring_core_offset \
    -connect_to_pads -connect_to_pad_layers TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
    -offset [expr {$strap_pitch / 2.0}] -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width -pitch $strap_pitch \
    -offset [expr {$strap_pitch / 2.0}] -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# MACRO GRID
# Metal5 stripes cross the SRAMs' upright Metal4 supply pins. At a 20 um
# pitch from 11 um, VDD meets both the periphery (VDD!) and the array
# (VDDARRAY!) pins in either orientation of every macro height used here.
define_pdn_grid -name sram -macro -cells $macro_masters -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width $macro_stripe_width -pitch $macro_stripe_pitch \
    -offset $macro_stripe_offset -starts_with POWER
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
set stubs [connect_pads_to_ring $ring_width]
puts "north and south supply pads joined to the ring: $stubs"

# CHECKS
# Cells are not placed yet, so only fixed instances are checked here.
foreach net {VDD VSS IOVDD IOVSS} {
    check_power_grid -net $net -floorplanning
}
check_supply_pins

save_stage 2_4_pdn
