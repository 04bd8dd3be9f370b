proc macros_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found $inst
        }
    }
    return [lsort -command compare_inst_names $found]
}

proc compare_inst_names {a b} {
    return [string compare -nocase [$a getName] [$b getName]]
}

proc macro_size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Lower-left corners go on the placement grid: x on the site width and y up
# to the next row, both counted from the core's corner.
proc place_on_grid {inst x y orient} {
    global site_width row_height core_x core_y
    set x [expr {$core_x + round(($x - $core_x) / $site_width) * $site_width}]
    set y [expr {$core_y + ceil(($y - $core_y) / $row_height - 1e-6) * $row_height}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

proc check_macros {} {
    set block [ord::get_db_block]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set core [$block getCoreArea]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    set faults {}
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {![$inst isPlaced]} {
            lappend faults "$name is not placed"
        }
        if {[$inst getOrient] ni {R0 MX MY R180}} {
            lappend faults "$name has orientation [$inst getOrient]"
        }
        foreach {x y} [$inst getOrigin] {
            if {$x % $grid != 0 || $y % $grid != 0} {
                lappend faults "$name is off the manufacturing grid"
            }
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        foreach other $macros {
            if {$other eq $inst || [string compare [$other getName] $name] < 0} {
                continue
            }
            set o [$other getBBox]
            if {[$box xMin] < [$o xMax] && [$o xMin] < [$box xMax] &&
                [$box yMin] < [$o yMax] && [$o yMin] < [$box yMax]} {
                lappend faults "$name overlaps [$other getName]"
            }
        }
    }
    if {[llength $faults] > 0} {
        error "illegal macro placement: [join $faults {; }]"
    }
    return [llength $macros]
}

proc macro_top {inst} {
    return [expr {double([[$inst getBBox] yMax]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
