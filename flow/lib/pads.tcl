proc pad_of_port {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL" || $bterm eq ""} {
        error "no port $port"
    }
    foreach iterm [[$bterm getNet] getITerms] {
        if {[[$iterm getInst] isPad]} {
            return [[$iterm getInst] getName]
        }
    }
    error "no pad on port $port"
}

proc pad_side {inst} {
    set box [$inst getBBox]
    set die [[ord::get_db_block] getDieArea]
    set distance [dict create \
        south [expr {[$box yMin] - [$die yMin]}] \
        north [expr {[$die yMax] - [$box yMax]}] \
        west [expr {[$box xMin] - [$die xMin]}] \
        east [expr {[$die xMax] - [$box xMax]}]]
    return [lindex [lsort -integer -stride 2 -index 1 $distance] 0]
}

# Some supply pads break the kit's rules where they abut another pad, so
# every supply pad keeps a filler's width from its neighbours.
proc check_supply_pad_gaps {min_gap} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach side {south west east north} {
        set row($side) {}
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {![$inst isPad] || ![string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
            continue
        }
        set box [$inst getBBox]
        set side [pad_side $inst]
        if {$side in {south north}} {
            lappend row($side) [list [$box xMin] [$box xMax] $inst]
        } else {
            lappend row($side) [list [$box yMin] [$box yMax] $inst]
        }
    }
    set faults {}
    foreach side {south west east north} {
        set previous {}
        foreach entry [lsort -integer -index 0 $row($side)] {
            if {$previous ne ""} {
                set gap [expr {double([lindex $entry 0] - [lindex $previous 1]) / $dbu}]
                set names [list [[lindex $previous 2] getName] [[lindex $entry 2] getName]]
                set supply [expr {[is_supply_pad [lindex $previous 2]] || [is_supply_pad [lindex $entry 2]]}]
                if {$gap < 0 || ($supply && $gap < $min_gap)} {
                    lappend faults "[join $names { and }] ($gap um)"
                }
            }
            set previous $entry
        }
    }
    if {[llength $faults] > 0} {
        error "pads too close: [join $faults {, }]"
    }
}

proc is_supply_pad {inst} {
    return [regexp {^sg13g2_IOPad(IO)?V(dd|ss)$} [[$inst getMaster] getName]]
}

proc inst_names_of {master pattern} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend names [$inst getName]
        }
    }
    return [lsort -dictionary $names]
}

# PAD TO RING ON THE NORTH AND SOUTH EDGES
# pdngen joins the core ring only to pads whose pins face it on a layer of
# the preferred direction, which leaves the north and south pads of these
# cells unconnected. A VDD pad reaches the outer ring on TopMetal2 from its
# TopMetal2 pin. A VSS pad's only core-side pin is on TopMetal1, so its stub
# passes under the outer ring and joins the inner one through a TopVia2 array.
proc connect_pads_to_ring {stub_width} {
    set block [ord::get_db_block]
    set count 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master ni {sg13g2_IOPadVdd sg13g2_IOPadVss}} {
            continue
        }
        set side [pad_side $inst]
        if {$side ni {south north}} {
            continue
        }
        if {$master eq "sg13g2_IOPadVdd"} {
            connect_pad_stub $inst VDD VSS TopMetal2 37.0 $stub_width
        } else {
            connect_pad_stub $inst VSS VDD TopMetal1 19.0 $stub_width
        }
        incr count
    }
    return $count
}

proc ring_segment {net_name side pad_box} {
    set block [ord::get_db_block]
    set best ""
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getWireShapeType] ne "RING" || [[$box getTechLayer] getName] ne "TopMetal2"} {
                continue
            }
            if {[$box xMin] > [$pad_box xMin] || [$box xMax] < [$pad_box xMax]} {
                continue
            }
            set distance [expr {$side eq "south" ? [$box yMin] - [$pad_box yMax] : [$pad_box yMin] - [$box yMax]}]
            if {$distance > 0 && ($best eq "" || $distance < [lindex $best 0])} {
                set best [list $distance $box]
            }
        }
    }
    if {$best eq ""} {
        error "no $net_name ring segment faces the $side pads"
    }
    return $best
}

proc connect_pad_stub {inst net_name other_name layer_name depth stub_width} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set dbu [$block getDbUnitsPerMicron]
    set side [pad_side $inst]
    set pad [$inst getBBox]
    lassign [ring_segment $net_name $side $pad] distance ring
    lassign [ring_segment $other_name $side $pad] other_distance other_ring
    set crossing [expr {$other_distance < $distance}]
    if {$crossing && $layer_name eq "TopMetal2"} {
        error "[$inst getName] would cross the $other_name ring on TopMetal2"
    }

    # The stub runs from inside the pad's pin to the far edge of its ring.
    if {$side eq "south"} {
        set y1 [expr {[$pad yMax] - int($depth * $dbu)}]
        set y2 [$ring yMax]
    } else {
        set y1 [$ring yMin]
        set y2 [expr {[$pad yMin] + int($depth * $dbu)}]
    }
    set width [expr {int($stub_width * $dbu)}]
    set layer [$tech findLayer $layer_name]
    set x1 [free_stub_x $layer $net_name $pad $y1 $y2 $width]
    set x2 [expr {$x1 + $width}]

    set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
    odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 STRIPE
    if {$layer_name eq "TopMetal1"} {
        set via [top_via2_array $width [expr {[$ring yMax] - [$ring yMin]}]]
        odb::dbSBox_create $swire $via [expr {($x1 + $x2) / 2}] [expr {([$ring yMin] + [$ring yMax]) / 2}] STRIPE
    }
}

# The stub must not touch another net's shapes on its own layer, such as the
# TopMetal1 straps that reach the outer ring.
proc free_stub_x {layer net_name pad y1 y2 width} {
    set block [ord::get_db_block]
    set blocked {}
    foreach net [$block getNets] {
        if {![$net isSpecial] || [$net getName] eq $net_name} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [$box getTechLayer] eq $layer && [$box yMin] < $y2 && [$box yMax] > $y1} {
                    lappend blocked [list [$box xMin] [$box xMax]]
                }
            }
        }
    }
    set margin [expr {5 * [$block getDbUnitsPerMicron]}]
    set spacing [expr {3 * [$block getDbUnitsPerMicron]}]
    set centre [expr {([$pad xMin] + [$pad xMax] - $width) / 2}]
    set step [$block getDbUnitsPerMicron]
    for {set offset 0} {$offset < [$pad getDX]} {incr offset $step} {
        foreach x [list [expr {$centre + $offset}] [expr {$centre - $offset}]] {
            if {$x < [$pad xMin] + $margin || $x + $width > [$pad xMax] - $margin} {
                continue
            }
            set clear 1
            foreach span $blocked {
                if {$x < [lindex $span 1] + $spacing && [lindex $span 0] - $spacing < $x + $width} {
                    set clear 0
                    break
                }
            }
            if {$clear} {
                return $x
            }
        }
    }
    error "no room for a [$layer getName] stub on the pad at [$pad xMin] [$pad yMin]"
}

proc top_via2_array {width height} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set name TopVia2_stub_${width}_${height}
    set via [$block findVia $name]
    if {$via ne "NULL" && $via ne ""} {
        return $via
    }
    set dbu [$block getDbUnitsPerMicron]
    set cut [expr {int(0.9 * $dbu)}]
    set space [expr {int(1.06 * $dbu)}]
    set enclosure [expr {int(0.5 * $dbu)}]
    set columns [expr {($width - 2 * $enclosure + $space) / ($cut + $space)}]
    set rows [expr {($height - 2 * $enclosure + $space) / ($cut + $space)}]
    set params [odb::dbViaParams]
    $params setBottomLayer [$tech findLayer TopMetal1]
    $params setCutLayer [$tech findLayer TopVia2]
    $params setTopLayer [$tech findLayer TopMetal2]
    $params setXCutSize $cut
    $params setYCutSize $cut
    $params setXCutSpacing $space
    $params setYCutSpacing $space
    $params setXBottomEnclosure $enclosure
    $params setYBottomEnclosure $enclosure
    $params setXTopEnclosure $enclosure
    $params setYTopEnclosure $enclosure
    $params setNumCutRows $rows
    $params setNumCutCols $columns
    set via [odb::dbVia_create $block $name]
    $via setViaParams $params
    return $via
}
