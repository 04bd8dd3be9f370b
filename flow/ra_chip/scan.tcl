source [file join [file dirname [info script]] setup.tcl]
load_stage [file join $build_dir 2_2_macro.odb]

# The scan_en pad drives every scan enable. Chains are stitched after global
# placement, in place.tcl.
set scan_enable [[[[ord::get_db_block] findInst [pad_of_port scan_en]] findITerm p2c] getNet]
set swapped [swap_scan_flops scan_twin [$scan_enable getName]]
puts "swapped $swapped flops to scan flops"
if {$swapped == 0} {
    error "no flop swapped"
}

save_stage 2_3_scan
