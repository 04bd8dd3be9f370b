# PAD ORDER
# South and north run west to east, west and east run south to north.
set pad_order(south) {
    fail_data[0] fail_data[1] fail_data[2] fail_data[3] fail_data[4]
    fail_data[5] fail_data[6] fail_data[7] fail_data[8] fail_data[9]
    VDD VSS IOVDD IOVSS
    fail_data[10] fail_data[11] fail_data[12] fail_data[13] fail_data[14]
    fail_data[15] fail_data[16] fail_data[17] fail_data[18]
}
set pad_order(west) {
    fail_data[19] fail_data[20] fail_data[21] fail_data[22] fail_data[23]
    fail_data[24] fail_data[25]
    VDD VSS
    fail_clk fail_valid fail_end
    IOVDD IOVSS
    fail_data[26] fail_data[27] fail_data[28] fail_data[29] fail_data[30]
    fail_data[31]
    VDD VSS
}
set pad_order(east) {
    fail_row[0] fail_row[1] fail_row[2] fail_row[3] fail_row[4]
    fail_row[5] fail_row[6] fail_row[7] fail_row[8]
    fail_col[0] fail_col[1] fail_col[2] fail_col[3]
    VDD VSS IOVDD IOVSS
}
set pad_order(north) {
    rst_n test_mode scan_en bist_mode bist_done bist_fail
    spi_cs_n spi_sclk spi_mosi spi_miso
    res_data[0] res_data[1] res_data[2] res_data[3]
    res_data[4] res_data[5] res_data[6] res_data[7]
    res_valid res_clk
    VSS VDD
    core_clk
}

# PAD INSTANCES
# A signal pad is the one on its port's net. Supply pads carry their edge in
# the instance name, and their order along the edge follows the name.
set supply_master(VDD) sg13g2_IOPadVdd
set supply_master(VSS) sg13g2_IOPadVss
set supply_master(IOVDD) sg13g2_IOPadIOVdd
set supply_master(IOVSS) sg13g2_IOPadIOVss

foreach side {south west east north} {
    set pads($side) {}
    foreach supply {VDD VSS IOVDD IOVSS} {
        set queue($supply) [inst_names_of $supply_master($supply) *_${side}*]
    }
    foreach name $pad_order($side) {
        if {[info exists supply_master($name)]} {
            if {[llength $queue($name)] == 0} {
                error "no $name pad left for the $side edge"
            }
            lappend pads($side) [lindex $queue($name) 0]
            set queue($name) [lrange $queue($name) 1 end]
        } else {
            lappend pads($side) [pad_of_port $name]
        }
    }
}

# IO SITES
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

make_fake_io_site -name IOLibSite -width 1 -height $pad_depth
make_fake_io_site -name IOLibCSite -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite \
    -corner_site IOLibCSite -offset $pad_ring_offset

# PLACEMENT
place_pads -row IO_SOUTH {*}$pads(south)
place_pads -row IO_WEST {*}$pads(west)
place_pads -row IO_NORTH {*}$pads(north)

# East fail pads abut from the south-east corner so that all thirteen lie
# south of the midline. The supply pads spread over the north half. The
# location of place_pad is the pad's lower edge.
set east_start [expr {$pad_ring_offset + $pad_depth}]
set east_index 0
set east_supplies {}
foreach inst $pads(east) {
    if {[string match *fail_* $inst]} {
        place_pad -row IO_EAST -location [expr {$east_start + $east_index * $pad_pitch}] $inst
        incr east_index
    } else {
        lappend east_supplies $inst
    }
}
set north_half_start [expr {$die_size / 2.0}]
set north_half_length [expr {$die_size - $east_start - $north_half_start}]
set east_step [expr {$north_half_length / [llength $east_supplies]}]
set supply_index 0
foreach inst $east_supplies {
    place_pad -row IO_EAST -location [expr {$north_half_start + ($supply_index + 0.5) * $east_step - $pad_pitch / 2.0}] $inst
    incr supply_index
}

check_supply_pad_gaps $supply_pad_gap

# CORNERS, FILLERS AND BOND PADS
place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment
place_bondpad -bond bondpad_70x70 [concat $pads(south) $pads(west) $pads(east) $pads(north)] -offset [list 5.0 [expr {-$bond_pad_size}]]
remove_io_rows
