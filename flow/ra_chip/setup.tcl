# PATHS
set top ra_chip
set flow_dir [file normalize [file join [file dirname [info script]] ..]]
set build_dir $::env(BUILD_DIR)
set report_dir [file join $build_dir reports]
file mkdir $report_dir

foreach script [lsort [glob [file join $flow_dir lib *.tcl]]] {
    source $script
}

# VIEWS
set platform_dir [file join $::env(FLOW_HOME) platforms ihp-sg13g2]
set kit_dir [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref]

set tech_lef [file join $platform_dir lef sg13g2_tech.lef]
set cell_lefs [list \
    [file join $platform_dir lef sg13g2_stdcell.lef] \
    [file join $platform_dir lef sg13g2_io.lef] \
    [file join $platform_dir lef bondpad_70x70.lef]]

set macro_masters {
    RM_IHPSG13_1P_512x64_c2_bm_bist
    RM_IHPSG13_1P_512x16_c2_bm_bist
    RM_IHPSG13_1P_64x64_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist
}

# Liberty by corner: cells, pads and SRAMs
set corner_files(slow) [list \
    [file join $platform_dir lib sg13g2_stdcell_slow_1p08V_125C.lib] \
    [file join $platform_dir lib sg13g2_io_slow_1p08V_3p0V_125C.lib]]
set corner_files(fast) [list \
    [file join $platform_dir lib sg13g2_stdcell_fast_1p32V_m40C.lib] \
    [file join $platform_dir lib sg13g2_io_fast_1p32V_3p6V_m40C.lib]]
set corner_files(typ) [list \
    [file join $platform_dir lib sg13g2_stdcell_typ_1p20V_25C.lib] \
    [file join $platform_dir lib sg13g2_io_typ_1p2V_3p3V_25C.lib]]
set corner_macro_suffix(slow) slow_1p08V_125C
set corner_macro_suffix(typ) typ_1p20V_25C
set corner_macro_suffix(fast) fast_1p32V_m55C

set sdc_func $::env(SDC_FUNC)
set_thread_count $::env(FLOW_THREADS)   ;# pinned by the Makefile

# FLOORPLAN
set die_size 2720.0                 ;# east fail pads south of the midline
set pad_ring_offset 140.0           ;# bond pad and seal ring
set bond_pad_size 70.0
set pad_depth 180.0
set core_utilization 0.53
set core_ring_space 68.0            ;# between the pad ring and the core
set site CoreSite
set tie_separation 10.0

# PADS
set pad_pitch 80.0
set io_fillers {
    sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000
    sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
set supply_pad_gap 2.0              ;# filler beside every supply pad

# MACROS
set macro_halo 40.0
# The central channel carries the fail bus, the accumulator and every net
# between channels A and B. At 150 um the first placement overflowed there
# and over the stacked banks beside it.
set bank_column_channel 230.0
# Channels A and B each take the pins of four banks. Two 40 um halos leave
# 120 um between the facing pin edges for the slices' read registers.
set bank_channel 200.0
set bank_back_gap 10.0              ;# banks 2 and 4 back to back
set logic_band 160.0                ;# counter and must-repair below the north macros
set north_macro_gap 80.0

# GRID
set ring_width 20.0
set ring_spacing 5.0
set ring_core_offset 8.0
set strap_width 10.0
set strap_pitch 100.0
set rail_width 0.44
set macro_stripe_width 2.0
set macro_stripe_pitch 20.0
set macro_stripe_offset 11.0

# SCAN
set scan_chain_count 8
set scan_lockup_cell sg13g2_dllrq_1
set sync_first_stage *sync*.stage1_reg   ;# the two-flop synchronizers of ra_sync
set scan_lead_domains {*u_fail_clock_mux*}  ;# chains start at the fail bus pads
array set scan_twin {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

# PLACEMENT
set place_density 0.60
set setup_margin 0.0
set place_gate_slew 0.5
set place_buffer_cell sg13g2_buf_4
set dont_use_cells {
    sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
}

# CLOCK
# The trunk leaves the core_clk pad southwards into the north logic band,
# runs west along it and then south down the central channel to the root,
# which lies near the centroid of the core_clk sinks.
set clock_trunk_cell sg13g2_buf_16
set clock_trunk_bend_y 2130.0
set clock_root {1360.0 1475.0}
set clock_trunk_step 320.0
# The tree builder skips a net that a buffer of its own list drives, so the
# trunk's cell stays out of that list.
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8}
set clock_leaf_size 8                   ;# the kit's fanout limit
set clock_leaf_diameter 60.0
set clock_buffer_distance 200.0
set clock_region_size 250                ;# registers under one tap
set clock_pad_cell sg13g2_buf_2
set clock_pad_delay 0.12               ;# per cell, as read on the first padded tree
set macro_clock_pins A*CLK
set macro_clock_lead 0.2
set hold_margin 0.05
set result_delay_cell sg13g2_dlygate4sd3_1
# Tester inputs that the shift SDC times against core_clk at its pad.
set shift_hold_inputs {fail_data[*] fail_row[*] fail_col[*] fail_valid fail_end spi_mosi spi_cs_n scan_en}

# ROUTING
set signal_layers Metal2-Metal5
set route_layer_adjustment {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# FINISH
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
# ECO
# Repairs on the routed database read parasitics from the kit's extraction
# rules. Each antenna round reruns the router's first passes.
set rcx_rules [file join $::env(PDK_ROOT) ihp-sg13g2 libs.tech librelane openrcx IHP_rcx_patterns.rules]
set routed_hold_margin 0.03
set antenna_rounds 3
set clock_routed_pad_delay 0.14        ;# a tap's delay cell at slow on routed wires (route-10's 8_hold: 0.12 to 0.16 ns)

# CONGESTION
# Every net between the bank channels crosses the central channel upright.
# With the placement's reserve on Metal2 and Metal4 that channel overflowed,
# so from global routing on the router keeps less of each layer back.
set grt_layer_adjustment {Metal2 0.45 Metal3 0.35 Metal4 0.1 Metal5 0.1}

# REPAIR
# The reset and select fanout trees came out of repair_design as chains of
# small buffers with 1.5 ns edges, which cost the reset release its cycle.
# A tighter transition limit for repair alone makes them stronger.
set repair_max_slew 0.75
set repair_max_fanout 8                 ;# the kit's limit
# CLOSURE
# The ECO on the finished database buffers by rule and measures on the
# routed result, since the resizer's placement estimate of a changed net read
# 0.6 ns of setup as repaired that extraction then found unchanged. A gate on
# a failing path whose output edge is slower than eco_gate_slew gets a buffer
# beside it.
set eco_buffer_cell sg13g2_buf_4
set eco_upsize_cell sg13g2_buf_8
set eco_setup_margin 0.05
set eco_gate_slew 0.5
# Every corner that sign-off judges, with the factor on the extracted
# capacitance that it applies there: the ECO reads slew and load limits at
# each, so that a typical or fast miss is repaired here.
set eco_corners {slow 1.12 typ 1.0 fast 0.88}
# ROUNDS
# The last rounds after the ECO.
set eco_sizing_margin 0.15               ;# the slow-corner sizing round's target
set shift_register_hold_margin 0.1       ;# the shift round's register hold repair
# PATCH
# A netlist patch on the released layout: its cells take free sites within
# patch_search_radius of their targets, and no start cell moves.
set patch_max_fanout 8                  ;# the kit's limit
set patch_buffer_cell sg13g2_buf_2
set patch_or_cell sg13g2_a21o_1
set patch_search_radius 150.0
set patch_clock_keepout 2.0             ;# from core_clk wires above the leaves
set patch_hold_cell sg13g2_dlygate4sd3_1
set patch_hold_cells 4                  ;# at most, ahead of one pin
set patch_hold_margin 0.03
set patch_hold_room 1.5                 ;# setup slack that a delay cell needs
set patch_setup_margin 0.05
# Scan hops longer than this get a buffer beside their driver.
set patch_scan_hop 200.0
set patch_hop_cell sg13g2_buf_4

# SPARES
# One group in every tile of spare_pitch whose rows cover at least
# spare_min_rows of it, the bank channels included.
set spare_pitch 150.0
set spare_min_rows 0.25
set spare_radius 100.0
set spare_tie_cell sg13g2_tielo
set spare_group {
    sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_inv_2 2 sg13g2_buf_4 1
    sg13g2_mux2_1 1 sg13g2_a21oi_1 1 sg13g2_o21ai_1 1 sg13g2_sdfrbpq_1 1
}
