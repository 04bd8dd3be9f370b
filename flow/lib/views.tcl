# The kit's SRAM views come first: the platform's copies of the Liberty give
# A_DOUT a max_capacitance of 6.4e-14 pF, which stops repair_design.
proc macro_view {master kind {suffix ""}} {
    global platform_dir kit_dir
    if {$kind eq "lef"} {
        set name $master.lef
    } else {
        set name ${master}_$suffix.lib
    }
    foreach dir [list [file join $kit_dir sg13g2_sram $kind] [file join $platform_dir $kind]] {
        set path [file join $dir $name]
        if {[file exists $path]} {
            return $path
        }
    }
    error "no $kind view of $master"
}

proc read_views {} {
    global tech_lef cell_lefs macro_masters
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    foreach master $macro_masters {
        read_lef [macro_view $master lef]
    }
}

proc read_timing {{corners {slow fast}}} {
    global corner_files corner_macro_suffix macro_masters platform_dir
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib $corner_files($corner) {
            read_liberty -corner $corner $lib
        }
        foreach master $macro_masters {
            read_liberty -corner $corner [macro_view $master lib $corner_macro_suffix($corner)]
        }
    }
}

proc read_parasitics_model {} {
    global platform_dir
    source [file join $platform_dir setRC.tcl]
}

# An SDC object that matches nothing only warns in OpenSTA, so the warnings
# are caught here and turned into an error.
proc read_constraints {sdc} {
    tee -variable ::sdc_messages [list read_sdc $sdc]
    set misses [regexp -all -inline {STA-\d+[^\n]*} $::sdc_messages]
    if {[llength $misses] > 0} {
        error "$sdc: [join $misses {; }]"
    }
}

proc load_stage {odb {corners {slow fast}}} {
    global sdc_func
    read_db $odb
    read_timing $corners
    read_parasitics_model
    read_constraints $sdc_func
}

# With both corners loaded, OpenSTA gives the forwarded res_clk a latency that
# mixes them, which shows hold misses of several nanoseconds at the result
# pads that a single corner does not have. Those ports are left out of hold
# repair in such sessions and repaired in a session with the fast corner alone.
proc hold_ports_apart {} {
    set_false_path -hold -to [get_ports {res_data[*] res_valid}]
}

proc save_stage {name} {
    global build_dir
    write_db [file join $build_dir $name.odb]
}

proc find_site {name} {
    foreach lib [[ord::get_db] getLibs] {
        set found [$lib findSite $name]
        if {$found ne "NULL" && $found ne ""} {
            return $found
        }
    }
    error "no site $name"
}
