# eco.tcl gives destroy_wires_of. Its stages are extract and repair, so the
# stages here have other names, and none of its steps runs with them.
source [file join [file dirname [info script]] eco.tcl]

# NAMES
# The database keeps the brackets of flattened names escaped.
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc plain_name {name} {
    return [string map {\\[ [ \\] ]} $name]
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst [db_name $name]]
    if {$inst eq "NULL" || $inst eq ""} {
        error "eco_1v1: no instance $name in the database"
    }
    return $inst
}

proc find_iterm {inst_name pin} {
    set iterm [[find_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
        error "eco_1v1: instance $inst_name has no pin $pin"
    }
    return $iterm
}

proc iterm_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq ""} {
        error "eco_1v1: [plain_name [[$iterm getInst] getName]]/[[$iterm getMTerm] getName] is not connected"
    }
    return $net
}

# MAP
# One line a port: port, kind, instance, pin. Lines of kind capture and
# enable name a bus with [*], and the capture instance takes the bit there.
proc read_map {file} {
    set map [dict create ports {} captures {}]
    set in [open $file]
    while {[gets $in line] >= 0} {
        set line [string trim [regsub {#.*} $line {}]]
        if {$line eq ""} {
            continue
        }
        set fields [regexp -all -inline {\S+} $line]
        switch [llength $fields] {
            2 {
                lassign $fields key value
                if {$key ni {module prefix}} {
                    error "eco_1v1: unknown map line: $line"
                }
                dict set map $key $value
            }
            4 {
                lassign $fields port kind inst pin
                switch $kind {
                    data - clock - reset {
                        dict set map ports $port [list $kind $inst $pin]
                    }
                    capture - enable {
                        if {![string match {*\[\*\]} $port]} {
                            error "eco_1v1: $kind needs a bus port with \[*\]: $line"
                        }
                        dict set map captures [string range $port 0 end-3] $kind [list $inst $pin]
                    }
                    default {
                        error "eco_1v1: unknown kind $kind: $line"
                    }
                }
            }
            default {
                error "eco_1v1: map line with [llength $fields] fields: $line"
            }
        }
    }
    close $in
    foreach key {module prefix} {
        if {![dict exists $map $key]} {
            error "eco_1v1: the map names no $key"
        }
    }
    return $map
}

# PATCH NETLIST
# Yosys's flat netlist: port declarations and one cell a statement, with
# named connections to single bits. Escaped names lose their backslash and
# trailing space.
proc verilog_name {text} {
    set text [string trim $text]
    if {[string index $text 0] eq "\\"} {
        set text [string range $text 1 end]
    }
    return $text
}

proc read_patch {file} {
    set in [open $file]
    set text [read $in]
    close $in
    regsub -all {/\*.*?\*/} $text {} text
    regsub -all {//[^\n]*} $text {} text
    set ports [dict create]
    set cells {}
    foreach statement [split $text ";"] {
        set statement [string trim [regsub -all {\s+} $statement { }]]
        if {[regexp {^(input|output) (?:\[(\d+):(\d+)\] )?(\S+)$} $statement -> direction msb lsb name]} {
            if {$msb eq ""} {
                dict set ports $name $direction
            } else {
                for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
                    dict set ports "$name\[$bit\]" $direction
                }
            }
        } elseif {[regexp {^(sg13g2_\w+) (\S+) ?\((.*)\)$} $statement -> master name body]} {
            set pins {}
            foreach {-> pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body] {
                if {[string trim $net] ne ""} {
                    lappend pins $pin [verilog_name $net]
                }
            }
            lappend cells [list [verilog_name $name] $master $pins]
        } elseif {[regexp {^(assign|inout)\M} $statement]} {
            error "eco_1v1: $file: unexpected statement: $statement"
        }
    }
    if {[llength $cells] == 0} {
        error "eco_1v1: no cells in $file"
    }
    return [list $ports $cells]
}

proc master_of {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL" || $master eq ""} {
        error "eco_1v1: no master $name"
    }
    return $master
}

proc output_pins {master_name} {
    set pins {}
    foreach mterm [[master_of $master_name] getMTerms] {
        if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] eq "SIGNAL"} {
            lappend pins [$mterm getName]
        }
    }
    return $pins
}

# SWEEP
# A bit of the output that is constant 0 needs no capture gate. Cells that
# then reach neither a live output bit nor a live cell go, ties and their
# buffers included.
proc sweep_patch {ports cells} {
    set constant {}
    set drivers [dict create]
    foreach cell $cells {
        lassign $cell name master pins
        set outputs [output_pins $master]
        foreach {pin net} $pins {
            if {$pin in $outputs} {
                dict set drivers $net $name
            }
        }
        if {$master eq "sg13g2_tielo"} {
            lappend constant [dict get $pins L_LO]
        }
    }
    # buffers of a constant are constant
    set cell_by_name [dict create]
    foreach cell $cells {
        dict set cell_by_name [lindex $cell 0] $cell
    }
    set grown 1
    while {$grown} {
        set grown 0
        foreach cell $cells {
            lassign $cell name master pins
            if {[string match sg13g2_buf_* $master] && [dict get $pins A] in $constant
                && [dict get $pins X] ni $constant} {
                lappend constant [dict get $pins X]
                set grown 1
            }
        }
    }

    set live_outputs {}
    dict for {bit direction} $ports {
        if {$direction eq "output" && $bit ni $constant} {
            lappend live_outputs $bit
        }
    }

    # live cells, from the live outputs back
    set live [dict create]
    set queue {}
    foreach bit $live_outputs {
        if {[dict exists $drivers $bit]} {
            lappend queue [dict get $drivers $bit]
        }
    }
    while {[llength $queue] > 0} {
        set name [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $live $name]} {
            continue
        }
        dict set live $name 1
        lassign [dict get $cell_by_name $name] name master pins
        set outputs [output_pins $master]
        foreach {pin net} $pins {
            if {$pin ni $outputs && [dict exists $drivers $net]} {
                lappend queue [dict get $drivers $net]
            }
        }
    }
    set kept [lmap cell $cells {expr {[dict exists $live [lindex $cell 0]] ? $cell : [continue]}}]
    return [list $kept $live_outputs [expr {[llength $cells] - [llength $kept]}]]
}

# BUFFER TREES
# The nets below a driver through buffers and delay cells. Leaves are the
# nets that drive no such cell.
proc is_repeater {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}]
}

proc tree_of {iterm {leaves_only 0}} {
    set found {}
    set queue [list [iterm_net $iterm]]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set leaf 1
        foreach load [$net getITerms] {
            if {[$load isInputSignal] && [is_repeater [$load getInst]]} {
                set out [[$load getInst] findITerm X]
                if {[$out getNet] ne "NULL"} {
                    lappend queue [$out getNet]
                }
                set leaf 0
            }
        }
        if {!$leaves_only || $leaf} {
            lappend found $net
        }
    }
    return $found
}

proc fanout {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc net_center {net} {
    set sx 0.0
    set sy 0.0
    set count 0
    foreach iterm [$net getITerms] {
        lassign [iterm_location $iterm] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
        incr count
    }
    return [list [expr {$sx / $count}] [expr {$sy / $count}]]
}

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# FREE SITES
# Each row keeps the spans that cells other than fillers take. A new cell
# goes to the free span nearest its target, and the fillers under it are
# removed. Start cells never move.
proc build_occupancy {} {
    global row_spans occupied filler_masters row_height
    set block [ord::get_db_block]
    array unset row_spans
    array unset occupied
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend row_spans([$box yMin]) [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
        set row_height [$box dy]
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getName] in $filler_masters || [$master isBlock] || [$master isPad]
            || [$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
            continue
        }
        set box [$inst getBBox]
        for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
            if {[info exists row_spans($y)]} {
                lappend occupied($y) [list [$box xMin] [$box xMax]]
            }
        }
    }
    foreach y [array names occupied] {
        set occupied($y) [lsort -integer -index 0 $occupied($y)]
    }
}

# The wires of the given nets on Metal1 to Metal3, with a margin, count as
# taken. New cells beside the core_clk trunk made the router redraw trunk
# nets, which moved the launch clock of whole chains of registers.
proc keep_clear_of {nets margin} {
    global row_spans occupied row_height
    foreach code {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE} {
        set op([set ::odb::dbWireDecoder_$code]) $code
    }
    set boxes {}
    set decoder [odb::dbWireDecoder]
    foreach net $nets {
        set wire [$net getWire]
        if {$wire eq "NULL" || $wire eq ""} {
            continue
        }
        set layer {}
        set last {}
        $decoder begin $wire
        while {[set code $op([$decoder next])] ne "END_DECODE"} {
            switch $code {
                PATH - JUNCTION - SHORT - VWIRE {
                    set layer [[$decoder getLayer] getName]
                    set last {}
                }
                POINT - POINT_EXT {
                    set point [lrange [expr {$code eq "POINT" ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
                    if {$last ne {} && $layer in {Metal1 Metal2 Metal3}} {
                        lappend boxes [list [expr {min([lindex $last 0], [lindex $point 0]) - $margin}] \
                                           [expr {min([lindex $last 1], [lindex $point 1]) - $margin}] \
                                           [expr {max([lindex $last 0], [lindex $point 0]) + $margin}] \
                                           [expr {max([lindex $last 1], [lindex $point 1]) + $margin}]]
                    }
                    set last $point
                }
                VIA - TECH_VIA {
                    set via [expr {$code eq "VIA" ? [$decoder getVia] : [$decoder getTechVia]}]
                    set bottom [[$via getBottomLayer] getName]
                    set layer [expr {$layer eq $bottom ? [[$via getTopLayer] getName] : $bottom}]
                }
            }
        }
    }
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        foreach row_y [array names row_spans] {
            if {$row_y < $y2 && $row_y + $row_height > $y1} {
                lappend occupied($row_y) [list $x1 $x2]
            }
        }
    }
    foreach y [array names occupied] {
        set occupied($y) [lsort -integer -index 0 $occupied($y)]
    }
    return [llength $boxes]
}

# The nets of the core_clk tree above its leaves: trunk, chains, taps and
# the tree builder's upper levels.
proc clock_trunk {} {
    set root [[[ord::get_db_block] findInst [pad_of_port core_clk]] findITerm p2c]
    set leaves [tree_of $root 1]
    return [lmap net [tree_of $root] {expr {$net in $leaves ? [continue] : $net}}]
}

# The best free place for a cell of width width near x, y (centre, dbu),
# within radius: {cost x y orient}, or {} if there is none.
proc free_spot {width height x y radius} {
    global row_spans occupied
    set best {}
    set rows [lsort -integer [array names row_spans]]
    set candidates {}
    foreach row_y $rows {
        set dy [expr {abs($row_y + $height / 2 - $y)}]
        if {$dy <= $radius} {
            lappend candidates [list $dy $row_y]
        }
    }
    foreach candidate [lsort -integer -index 0 $candidates] {
        lassign $candidate dy row_y
        if {$best ne {} && $dy >= [lindex $best 0]} {
            break
        }
        set taken [expr {[info exists occupied($row_y)] ? $occupied($row_y) : {}}]
        foreach span $row_spans($row_y) {
            lassign $span x1 x2 orient site
            set start $x1
            foreach box [concat $taken [list [list $x2 $x2]]] {
                lassign $box b1 b2
                if {$b2 <= $start} {
                    continue
                }
                set end [expr {min($b1, $x2)}]
                if {$end - $start >= $width} {
                    set want [expr {$x - $width / 2}]
                    set want [expr {max($start, min($want, $end - $width))}]
                    set left [expr {$x1 + (($want - $x1) / $site) * $site}]
                    foreach spot [list $left [expr {$left + $site}]] {
                        if {$spot >= $start && $spot + $width <= $end} {
                            set cost [expr {abs($spot + $width / 2 - $x) + $dy}]
                            if {$cost <= $radius && ($best eq {} || $cost < [lindex $best 0])} {
                                set best [list $cost $spot $row_y $orient]
                            }
                        }
                    }
                }
                set start [expr {max($start, $b2)}]
                if {$start >= $x2} {
                    break
                }
            }
        }
    }
    return $best
}

# Where room could be made near x, y when no free span is left: the window
# of the cell's width within radius that the fewest start cells overlap,
# the nearest of those: {count x y}.
proc fewest_moves {width height x y radius} {
    global row_spans occupied
    set best {}
    foreach row_y [array names row_spans] {
        set dy [expr {abs($row_y + $height / 2 - $y)}]
        if {$dy > $radius} {
            continue
        }
        set taken [expr {[info exists occupied($row_y)] ? $occupied($row_y) : {}}]
        set reach [expr {$radius - $dy}]
        foreach span $row_spans($row_y) {
            lassign $span x1 x2 orient site
            set from [expr {max($x1, $x - $width / 2 - $reach)}]
            for {set left [expr {$x1 + (($from - $x1 + $site - 1) / $site) * $site}]} \
                {$left + $width <= min($x2, $x + $width / 2 + $reach)} {incr left $site} {
                set count 0
                foreach box $taken {
                    if {[lindex $box 0] < $left + $width && [lindex $box 1] > $left} {
                        incr count
                    }
                }
                set cost [expr {abs($left + $width / 2 - $x) + $dy}]
                if {$best eq {} || $count < [lindex $best 0]
                    || ($count == [lindex $best 0] && $cost < [lindex $best 3])} {
                    set best [list $count $left $row_y $cost]
                }
            }
        }
    }
    return [lrange $best 0 2]
}

# Fillers by row, for their removal under new cells.
proc index_fillers {} {
    global filler_masters filler_rows
    array unset filler_rows
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $filler_masters} {
            lassign [$inst getLocation] x y
            lappend filler_rows($y) $inst
        }
    }
}

# The free place for a master near x, y, or an error that says where room
# could be made.
proc find_place {master x y radius} {
    set width [$master getWidth]
    set height [$master getHeight]
    set spot [free_spot $width $height $x $y $radius]
    if {$spot ne {}} {
        return $spot
    }
    set room [fewest_moves $width $height $x $y $radius]
    set where [format "%.2f %.2f" [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    if {$room eq {}} {
        error "eco_1v1: no row within [expr {$radius / 1000.0}] um of $where for [$master getName]"
    }
    lassign $room count left row_y
    error [format "eco_1v1: no free span for %s (%.2f um) within %.0f um of %s; the fewest moves that make room: %d cells at %.2f %.2f" \
        [$master getName] [expr {$width / 1000.0}] [expr {$radius / 1000.0}] $where \
        $count [expr {$left / 1000.0}] [expr {$row_y / 1000.0}]]
}

proc take_place {inst spot} {
    global occupied filler_rows fillers_removed placed_cells
    lassign $spot cost spot_x spot_y orient
    set width [[$inst getMaster] getWidth]
    $inst setOrient $orient
    $inst setLocation $spot_x $spot_y
    $inst setPlacementStatus PLACED
    lappend occupied($spot_y) [list $spot_x [expr {$spot_x + $width}]]
    set occupied($spot_y) [lsort -integer -index 0 $occupied($spot_y)]
    if {[info exists filler_rows($spot_y)]} {
        set kept {}
        foreach filler $filler_rows($spot_y) {
            lassign [$filler getLocation] fx fy
            if {$fx < $spot_x + $width && $fx + [[$filler getMaster] getWidth] > $spot_x} {
                odb::dbInst_destroy $filler
                incr fillers_removed
            } else {
                lappend kept $filler
            }
        }
        set filler_rows($spot_y) $kept
    }
    lappend placed_cells [$inst getName]
    return $cost
}

proc place_new {inst x y radius} {
    take_place $inst [find_place [$inst getMaster] $x $y $radius]
}

# Instances and nets share one name space in the netlist that sign-off and
# the scan bench read, so a new name must be free in both.
proc new_inst {master_name name} {
    set block [ord::get_db_block]
    if {[$block findInst $name] ne "NULL" || [$block findNet $name] ne "NULL"} {
        error "eco_1v1: the name [plain_name $name] is taken"
    }
    set inst [odb::dbInst_create $block [master_of $master_name] $name]
    if {$inst eq "NULL" || $inst eq ""} {
        error "eco_1v1: cannot create [plain_name $name]"
    }
    return $inst
}

proc new_net {name} {
    set block [ord::get_db_block]
    if {[$block findNet $name] ne "NULL" || [$block findInst $name] ne "NULL"} {
        error "eco_1v1: the name [plain_name $name] is taken"
    }
    return [odb::dbNet_create $block $name]
}

# FANOUT
# New loads join the net of a driver's tree nearest to them that has room
# under the fanout limit. Loads that no net can take go under new buffers,
# at most max_fanout each, placed at their loads' centre. The prefix of the
# buffers' names is given unescaped.
proc attach_loads {nets loads prefix} {
    global patch_max_fanout patch_buffer_cell patch_radius new_buffers
    if {[llength $loads] == 0} {
        return
    }
    set center [loads_center $loads]
    set best {}
    foreach net $nets {
        set room [expr {$patch_max_fanout - [fanout $net]}]
        if {$room <= 0} {
            continue
        }
        set d [distance [net_center $net] $center]
        if {$best eq {} || $d < [lindex $best 0]} {
            set best [list $d $net $room]
        }
    }
    if {$best eq {}} {
        error "eco_1v1: no net of the tree of [[lindex $nets 0] getName] has room for [llength $loads] loads"
    }
    lassign $best d net room
    if {[llength $loads] <= $room} {
        foreach load $loads {
            $load connect $net
        }
        return
    }
    set groups [split_by_position $loads $patch_max_fanout]
    set buffers {}
    set index 0
    foreach group $groups {
        set name [db_name ${prefix}_$index]
        incr index
        set buffer [new_inst $patch_buffer_cell $name]
        set out [new_net ${name}_net]
        [$buffer findITerm X] connect $out
        foreach load $group {
            $load disconnect
            $load connect $out
        }
        lassign [loads_center $group] x y
        place_new $buffer $x $y $patch_radius
        lappend buffers [$buffer findITerm A]
        lappend new_buffers [$buffer getName]
    }
    attach_loads $nets $buffers ${prefix}_up
}

proc loads_center {loads} {
    set sx 0.0
    set sy 0.0
    foreach load $loads {
        lassign [iterm_location $load] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    return [list [expr {int($sx / [llength $loads])}] [expr {int($sy / [llength $loads])}]]
}

# Loads in groups of at most size, by position along x then y.
proc split_by_position {loads size} {
    set entries {}
    foreach load $loads {
        lassign [iterm_location $load] x y
        lappend entries [list $load $x $y]
    }
    set count [expr {([llength $entries] + $size - 1) / $size}]
    set entries [lsort -integer -index 1 $entries]
    set per [expr {([llength $entries] + $count - 1) / $count}]
    set groups {}
    for {set start 0} {$start < [llength $entries]} {incr start $per} {
        set slice [lsort -integer -index 2 [lrange $entries $start [expr {$start + $per - 1}]]]
        lappend groups [lmap entry $slice {lindex $entry 0}]
    }
    return $groups
}

# A new net over the fanout limit drives its loads through buffers. A tie
# net over the limit stops the stage.
proc split_new_net {net} {
    global patch_max_fanout
    if {[fanout $net] <= $patch_max_fanout} {
        return 0
    }
    set driver [$net getFirstOutput]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        error "eco_1v1: tie net [$net getName] drives [llength $loads] loads"
    }
    foreach load $loads {
        $load disconnect
    }
    attach_loads [list $net] $loads [plain_name [$net getName]]_fanout
    return 1
}

# The net nearest to a load with room under the fanout limit, among nets
# whose loads other than repeaters are all the same pin as this one (CLK,
# RESET_B, SCE): {distance net}, or {} if there is none.
proc nearest_leaf {nets load} {
    global patch_max_fanout
    set pin [[$load getMTerm] getName]
    set best {}
    foreach net $nets {
        if {[fanout $net] >= $patch_max_fanout} {
            continue
        }
        set alike 0
        foreach other [$net getITerms] {
            if {![$other isInputSignal] || [is_repeater [$other getInst]]} {
                continue
            }
            if {[[$other getMTerm] getName] ne $pin} {
                set alike 0
                break
            }
            set alike 1
        }
        if {!$alike} {
            continue
        }
        set d [distance [net_center $net] [iterm_location $load]]
        if {$best eq {} || $d < [lindex $best 0]} {
            set best [list $d $net]
        }
    }
    return $best
}

# SCAN
# The scan flop that follows a net in its chain, through buffers, delay
# cells and lockup latches, and whether a latch lay between.
proc next_in_chain {net} {
    set found {}
    set queue [list [list $net 0]]
    while {[llength $queue] > 0} {
        lassign [lindex $queue 0] net latched
        set queue [lrange $queue 1 end]
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            set inst [$load getInst]
            set pin [[$load getMTerm] getName]
            if {$pin eq "SCD" && [is_scan_flop $inst]} {
                lappend found [list $inst $latched]
            } elseif {[is_repeater $inst]} {
                lappend queue [list [[$inst findITerm X] getNet] $latched]
            } elseif {$pin eq "D" && [[$inst getMaster] getName] eq $::scan_lockup_cell} {
                lappend queue [list [[$inst findITerm Q] getNet] 1]
            }
        }
    }
    if {[llength $found] > 1} {
        error "eco_1v1: chain forks after [$net getName]: [lmap entry $found {[lindex $entry 0] getName}]"
    }
    return [lindex $found 0]
}

# Every chain as a list of {flop latched}, from its scan input net.
proc trace_chains {inputs} {
    set chains {}
    foreach input $inputs {
        set members {}
        set net [[ord::get_db_block] findNet $input]
        while {[set next [next_in_chain $net]] ne {}} {
            lappend members $next
            set net [[[lindex $next 0] findITerm Q] getNet]
            if {[llength $members] > 100000} {
                error "eco_1v1: chain from $input does not end"
            }
        }
        lappend chains $members
    }
    return $chains
}

proc scan_inputs {} {
    global scan_chain_count
    set inputs {}
    for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
        set pad [[ord::get_db_block] findInst [pad_of_port fail_data\[$chain\]]]
        lappend inputs [[[$pad findITerm p2c] getNet] getName]
    }
    return $inputs
}

proc domain_of {inst} {
    global flop_domains
    set name [$inst getName]
    if {![info exists flop_domains($name)]} {
        set flop_domains($name) [clock_domain $inst]
    }
    return $flop_domains($name)
}

# The places in a chain where a flop of the given domain may go: ahead of
# a member whose scan input comes straight from a flop of the same domain,
# with no lockup latch between, and not after a synchronizer's first stage,
# which may feed its second stage alone.
proc chain_slots {members domain} {
    global sync_first_stage
    set slots {}
    for {set index 1} {$index < [llength $members]} {incr index} {
        lassign [lindex $members $index] inst latched
        set previous [lindex $members $index-1 0]
        if {$latched || [string match $sync_first_stage [$previous getName]]
            || [domain_of $inst] ne $domain || [domain_of $previous] ne $domain} {
            continue
        }
        lappend slots [list $index [inst_center $inst]]
    }
    return $slots
}

proc nearest_slot {slots point} {
    set best {}
    foreach slot $slots {
        set d [distance [lindex $slot 1] $point]
        if {$best eq {} || $d < [lindex $best 0]} {
            set best [list $d [lindex $slot 0]]
        }
    }
    return $best
}

# The chains are filled shortest first until they differ by one flop at
# most, and each chain's share goes to the new flops nearest to it.
proc stitch_new_flops {flops chains} {
    set lengths [lmap chain $chains {llength $chain}]
    set domains [lsort -unique [lmap flop $flops {domain_of $flop}]]
    if {[llength $domains] != 1} {
        error "eco_1v1: new flops in several clock domains: $domains"
    }
    set slots [lmap members $chains {chain_slots $members [lindex $domains 0]}]

    set center [list 0 0]
    foreach flop $flops {
        set center [list [expr {[lindex $center 0] + [lindex [inst_center $flop] 0] / [llength $flops]}] \
                         [expr {[lindex $center 1] + [lindex [inst_center $flop] 1] / [llength $flops]}]]
    }
    set share [lrepeat [llength $chains] 0]
    set grown $lengths
    foreach flop $flops {
        set shortest [tcl::mathfunc::min {*}$grown]
        set best {}
        for {set chain 0} {$chain < [llength $chains]} {incr chain} {
            if {[lindex $grown $chain] != $shortest || [llength [lindex $slots $chain]] == 0} {
                continue
            }
            set d [lindex [nearest_slot [lindex $slots $chain] $center] 0]
            if {$best eq {} || $d < [lindex $best 0]} {
                set best [list $d $chain]
            }
        }
        if {$best eq {}} {
            error "eco_1v1: no place in the shortest chains for the new flops"
        }
        set chain [lindex $best 1]
        lset share $chain [expr {[lindex $share $chain] + 1}]
        lset grown $chain [expr {[lindex $grown $chain] + 1}]
    }

    set pairs {}
    foreach flop $flops {
        for {set chain 0} {$chain < [llength $chains]} {incr chain} {
            if {[lindex $share $chain] > 0} {
                lappend pairs [list [lindex [nearest_slot [lindex $slots $chain] [inst_center $flop]] 0] $chain $flop]
            }
        }
    }
    set assigned [dict create]
    foreach pair [lsort -integer -index 0 $pairs] {
        lassign $pair d chain flop
        if {[dict exists $assigned $flop] || [lindex $share $chain] == 0} {
            continue
        }
        dict set assigned $flop $chain
        lset share $chain [expr {[lindex $share $chain] - 1}]
    }

    # Each chain takes its new flops as one run, ordered nearest first from
    # the run's start, at the slot nearest to their centre: a far chain then
    # has two long hops, not two for each flop.
    set report {}
    set hops {}
    for {set chain 0} {$chain < [llength $chains]} {incr chain} {
        set members {}
        dict for {flop target} $assigned {
            if {$target == $chain} {
                lappend members $flop
            }
        }
        if {[llength $members] == 0} {
            continue
        }
        set center [list 0 0]
        foreach flop $members {
            lassign [inst_center $flop] x y
            set center [list [expr {[lindex $center 0] + $x / [llength $members]}] \
                             [expr {[lindex $center 1] + $y / [llength $members]}]]
        }
        lassign [nearest_slot [chain_slots [lindex $chains $chain] [domain_of [lindex $members 0]]] $center] d index
        set next [lindex $chains $chain $index 0]
        set here [inst_center [lindex $chains $chain $index-1 0]]
        set run {}
        while {[llength $members] > 0} {
            set best {}
            foreach flop $members {
                set step [distance [inst_center $flop] $here]
                if {$best eq {} || $step < [lindex $best 0]} {
                    set best [list $step $flop]
                }
            }
            set flop [lindex $best 1]
            lappend run $flop
            set members [lsearch -all -inline -not -exact $members $flop]
            set here [inst_center $flop]
        }
        set scan_in [$next findITerm SCD]
        set net [$scan_in getNet]
        $scan_in disconnect
        foreach flop $run {
            [$flop findITerm SCD] connect $net
            set net [flop_output_net $flop]
        }
        $scan_in connect $net
        lappend hops [[lindex $run 0] findITerm SCD] $scan_in
        lset chains $chain [linsert [lindex $chains $chain] $index {*}[lmap flop $run {list $flop 0}]]
        lappend report [format "chain %d: %d flops ahead of %s, %.1f um from their centre: %s" $chain [llength $run] \
            [plain_name [$next getName]] [expr {$d / 1000.0}] [join [lmap flop $run {plain_name [$flop getName]}] {, }]]
    }
    return [list $chains $report $hops]
}

# A scan hop longer than patch_scan_hop gets buffers at that spacing along
# its path, the first beside its driver, so that no driver takes the long
# wire and no wire between two gates is long enough to break the antenna
# rule. Over a macro a buffer takes the nearest free site within twice that
# spacing.
proc buffer_long_hops {hops prefix} {
    global patch_scan_hop patch_hop_cell patch_radius new_buffers
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set spacing [expr {int($patch_scan_hop * $dbu)}]
    set count 0
    foreach load $hops {
        set net [$load getNet]
        lassign [iterm_location [$net getFirstOutput]] x1 y1
        lassign [iterm_location $load] x2 y2
        set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
        if {$length <= $spacing} {
            continue
        }
        # x first, then y
        for {set along 0} {$along < $length} {incr along $spacing} {
            set dx [expr {min($along, abs($x2 - $x1))}]
            set x [expr {$x1 + ($x2 >= $x1 ? $dx : -$dx)}]
            set dy [expr {$along - $dx}]
            set y [expr {$y1 + ($y2 >= $y1 ? $dy : -$dy)}]
            set name [db_name ${prefix}scan_hop_$count]
            set buffer [new_inst $patch_hop_cell $name]
            set out [new_net ${name}_net]
            $load disconnect
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $out
            $load connect $out
            place_new $buffer $x $y [expr {max($patch_radius, 2 * $spacing)}]
            lappend new_buffers [$buffer getName]
            set net $out
            incr count
        }
    }
    return $count
}

# The chain report in the form of the placement stage's: chain, length,
# lockup latches, last flop.
proc write_chain_report {file chains} {
    set out [open $file w]
    set chain 0
    foreach members $chains {
        set lockups 0
        foreach entry $members {
            incr lockups [lindex $entry 1]
        }
        puts $out [list $chain [llength $members] $lockups [[lindex $members end 0] getName]]
        incr chain
    }
    close $out
}

# SPARES
# A group of spare cells in every tile of the grid whose rows cover enough
# of it, at the free place nearest the rows' centre in that tile. All
# inputs are tied low through tie cells of at most max_fanout loads each,
# and outputs stay open.
proc place_spares {} {
    global spare_pitch spare_min_rows spare_group spare_tie_cell patch_max_fanout spare_radius row_spans row_height
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set pitch [expr {int($spare_pitch * $dbu)}]
    set groups {}
    set columns [expr {([$core dx] + $pitch - 1) / $pitch}]
    set tiles [expr {([$core dy] + $pitch - 1) / $pitch}]
    for {set row 0} {$row < $tiles} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set x1 [expr {[$core xMin] + $column * $pitch}]
            set y1 [expr {[$core yMin] + $row * $pitch}]
            set x2 [expr {min($x1 + $pitch, [$core xMax])}]
            set y2 [expr {min($y1 + $pitch, [$core yMax])}]
            set area 0.0
            set sx 0.0
            set sy 0.0
            foreach row_y [array names row_spans] {
                if {$row_y < $y1 || $row_y >= $y2} {
                    continue
                }
                foreach span $row_spans($row_y) {
                    set a [expr {max([lindex $span 0], $x1)}]
                    set b [expr {min([lindex $span 1], $x2)}]
                    if {$b > $a} {
                        set length [expr {double($b - $a)}]
                        set area [expr {$area + $length}]
                        set sx [expr {$sx + $length * ($a + $b) / 2.0}]
                        set sy [expr {$sy + $length * $row_y}]
                    }
                }
            }
            # row length times row height against the tile's area
            set share [expr {$area * $row_height / (double($x2 - $x1) * ($y2 - $y1))}]
            if {$share < $spare_min_rows} {
                continue
            }
            set target [list [expr {int($sx / $area)}] [expr {int($sy / $area)}]]
            lappend groups [list ${column}_$row $target]
        }
    }

    # The widest cell goes first, at the free place nearest the target, and
    # the rest round it. Each tie serves the inputs nearest to each other.
    set radius [expr {int($spare_radius * $dbu)}]
    set members {}
    foreach {master count} $spare_group {
        for {set index 0} {$index < $count} {incr index} {
            lappend members [list [[master_of $master] getWidth] $master $index]
        }
    }
    set members [lsort -integer -decreasing -index 0 $members]
    set cells {}
    foreach group $groups {
        lassign $group tile target
        lassign $target x y
        set inputs {}
        foreach member $members {
            lassign $member width master index
            set short [string map {sg13g2_ {}} $master]
            set inst [new_inst $master spare_${tile}_${short}_$index]
            place_new $inst $x $y $radius
            if {$member eq [lindex $members 0]} {
                lassign [inst_center $inst] x y
            }
            lappend cells $inst
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend inputs $iterm
                }
            }
        }
        set index 0
        foreach chunk [split_by_position $inputs $patch_max_fanout] {
            set tie [new_inst $spare_tie_cell spare_${tile}_tie_$index]
            lassign [loads_center $chunk] tie_x tie_y
            place_new $tie $tie_x $tie_y $radius
            lappend cells $tie
            set net [new_net spare_${tile}_tie_${index}_net]
            [$tie findITerm L_LO] connect $net
            foreach iterm $chunk {
                $iterm connect $net
            }
            incr index
        }
    }
    return [list [llength $groups] $cells]
}

# Area and leakage of each master from the typical Liberty.
proc liberty_figures {file masters} {
    set in [open $file]
    set text [read $in]
    close $in
    regexp {leakage_power_unit\s*:\s*"?1(\w+)"?} $text -> unit
    set figures [dict create]
    foreach master $masters {
        set start [string first "cell ($master)" $text]
        if {$start < 0} {
            set start [string first "cell (\"$master\")" $text]
        }
        if {$start < 0} {
            error "eco_1v1: no cell $master in $file"
        }
        set end [string first "\n  cell (" $text [expr {$start + 1}]]
        set body [string range $text $start [expr {$end < 0 ? "end" : $end}]]
        if {![regexp {\marea\s*:\s*([0-9.eE+-]+)} $body -> area]
            || ![regexp {cell_leakage_power\s*:\s*([0-9.eE+-]+)} $body -> leakage]} {
            error "eco_1v1: no area or leakage for $master in $file"
        }
        dict set figures $master [list $area $leakage]
    }
    return [list $unit $figures]
}

# CAPTURE GATES
# D_new = D_old | (enable & bit): an AND-OR cell at each capture pin, whose
# OR input takes the old net.
proc capture_gates {map live_outputs patch_nets prefix} {
    global patch_or_cell patch_radius
    set gates {}
    dict for {bus entry} [dict get $map captures] {
        if {![dict exists $entry capture] || ![dict exists $entry enable]} {
            error "eco_1v1: $bus needs both a capture and an enable line"
        }
        lassign [dict get $entry capture] inst_pattern pin
        lassign [dict get $entry enable] enable_inst enable_pin
        set enable [find_iterm $enable_inst $enable_pin]
        set enable_loads {}
        foreach bit $live_outputs {
            if {![string match "$bus\\\[*\\\]" $bit] || ![regexp {\[(\d+)\]$} $bit -> index]} {
                continue
            }
            set capture [find_iterm [string map [list * $index] $inst_pattern] $pin]
            set old [iterm_net $capture]
            set name [db_name ${prefix}capture_or\[$index\]]
            set gate [new_inst $patch_or_cell $name]
            set out [new_net [db_name ${prefix}capture\[$index\]]]
            $capture disconnect
            $capture connect $out
            [$gate findITerm X] connect $out
            [$gate findITerm B1] connect $old
            [$gate findITerm A2] connect [dict get $patch_nets $bit]
            lassign [iterm_location $capture] x y
            place_new $gate $x $y $patch_radius
            lappend enable_loads [$gate findITerm A1]
            lappend gates [$gate getName]
        }
        attach_loads [tree_of $enable] $enable_loads ${prefix}enable
    }
    return $gates
}

# LEGALIZATION AND ROUTING
# New cells stand on free sites already; the placer only confirms it with
# every start cell locked. The nets whose pins changed are routed again with
# every other wire kept, and fillers go back into the gaps left.
proc finish_edits {snapshot name edits} {
    global report_dir antenna_rounds fill_cells placed_cells fillers_removed
    set block [ord::get_db_block]
    lassign $snapshot old_insts
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $old_insts [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set before [dict create]
    foreach cell $placed_cells {
        dict set before $cell [[$block findInst $cell] getLocation]
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set shifted 0
    dict for {cell location} $before {
        if {[[$block findInst $cell] getLocation] ne $location} {
            incr shifted
        }
    }
    puts $edits "new cells moved by the legalizer: $shifted"
    puts $edits "fillers removed under new cells: $fillers_removed"

    set changed [changed_nets $snapshot]
    puts $edits "nets whose pins or cells changed: [llength $changed], wires destroyed: [destroy_wires_of $changed]"
    global_route -end_incremental
    detailed_route -output_drc [file join $report_dir ${name}_drc.rpt] -verbose 1
    set left [repair_routed_antennas [file join $report_dir ${name}_antennas.rpt] $antenna_rounds]
    puts $edits "antenna nets left: $left"

    filler_placement -prefix FILLER_${name}_ $fill_cells
    global_connect
    check_placement
    foreach net {VDD VSS IOVDD IOVSS} {
        check_power_grid -net $net
    }
    check_supply_pins
}

# TIMING
# Worst slack and total negative slack of one corner, from the worst path
# of each group and each failing endpoint.
proc corner_figures {corner} {
    set figures {}
    foreach kind {max min} {
        set worst ""
        set total 0.0
        foreach path_end [find_timing_paths -path_delay $kind -scenes $corner -group_path_count 100000 \
                              -endpoint_path_count 1 -slack_max 0.0] {
            set total [expr {$total + [get_property $path_end slack]}]
        }
        foreach path_end [find_timing_paths -path_delay $kind -scenes $corner -group_path_count 1] {
            set slack [get_property $path_end slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
        lappend figures $worst $total
    }
    return $figures
}

# The worst setup and hold slack at the given pins in one corner. Each pin
# is asked alone, as find_timing_paths with a list of pins left some out.
proc pin_figures {pins corner} {
    set figures {}
    foreach kind {max min} {
        set worst -
        foreach name $pins {
            foreach path_end [find_timing_paths -path_delay $kind -scenes $corner -to [get_pins $name]] {
                set slack [get_property $path_end slack]
                if {$worst eq "-" || $slack < $worst} {
                    set worst $slack
                }
            }
        }
        lappend figures $worst
    }
    return $figures
}

# Delay cells ahead of each new endpoint whose hold slack at any corner is
# under the margin, as long as its setup slack leaves room for them.
proc repair_new_hold {pins margin setup_room cell max_cells prefix} {
    global patch_radius
    set master [master_of $cell]
    set added 0
    foreach name $pins {
        for {set count 0} {$count < $max_cells} {incr count} {
            set pin [get_pins $name]
            set hold [get_property $pin slack_min]
            set setup [get_property $pin slack_max]
            if {$hold eq "" || $hold >= $margin} {
                break
            }
            if {$setup < $setup_room} {
                puts "eco_1v1: $name hold [format %.3f $hold] ns, setup [format %.3f $setup] ns leaves no room for a delay cell"
                break
            }
            lassign [iterm_location [sta::sta_to_db_pin $pin]] x y
            set spot [find_place $master $x $y $patch_radius]
            set dbu [[ord::get_db_block] getDbUnitsPerMicron]
            set cell_name [db_name ${prefix}hold_$added]
            insert_buffer -buffer_cell $cell -load_pins [list $pin] \
                -location [list [expr {[lindex $spot 1] / double($dbu)}] [expr {[lindex $spot 2] / double($dbu)}]] \
                -buffer_name $cell_name -net_name ${cell_name}_net
            # insert_buffer appends a number to the name given
            set inst [[[[sta::sta_to_db_pin $pin] getNet] getFirstOutput] getInst]
            take_place $inst $spot
            puts [format "eco_1v1: delay cell %s ahead of %s (hold %.3f ns)" [$inst getName] $name $hold]
            incr added
        }
    }
    return $added
}

# The worst hold slack of each corner in a judge's report (mode corner
# setup_wns setup_tns hold_wns ...), as a dict by corner.
proc start_hold_wns {file} {
    set in [open $file]
    set header [split [gets $in] \t]
    set column [lsearch -exact $header hold_wns]
    set figures [dict create]
    while {[gets $in line] >= 0} {
        set fields [split $line \t]
        dict set figures [lindex $fields 1] [lindex $fields $column]
    }
    close $in
    if {$column < 0 || [dict size $figures] == 0} {
        error "eco_1v1: no hold figures in $file"
    }
    return $figures
}

# PICTURE
# The patched area, drawn by KLayout from a DEF as report_picture draws
# the chip: cell outlines, patch cells in red and spare cells in blue.
proc patch_picture {file prefix margin} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set markers [file rootname $file].boxes
    set out [open $markers w]
    set area {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match [db_name $prefix]* $name]} {
            set kind patch
        } elseif {[string match spare_* $name]} {
            set kind spare
        } else {
            continue
        }
        set box [$inst getBBox]
        puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        if {$kind eq "patch"} {
            if {$area eq {}} {
                set area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
            set area [list [expr {min([lindex $area 0], [$box xMin])}] [expr {min([lindex $area 1], [$box yMin])}] \
                           [expr {max([lindex $area 2], [$box xMax])}] [expr {max([lindex $area 3], [$box yMax])}]]
        }
    }
    close $out
    if {$area eq {}} {
        error "eco_1v1: no patch cell to draw"
    }
    lassign $area x1 y1 x2 y2
    set zoom [format "%.3f,%.3f,%.3f,%.3f" [expr {$x1 / double($dbu) - $margin}] [expr {$y1 / double($dbu) - $margin}] \
                  [expr {$x2 / double($dbu) + $margin}] [expr {$y2 / double($dbu) + $margin}]]
    draw_layout $file {top = view.active_cellview().cell
marks = {"patch": layout.layer(900, 0), "spare": layout.layer(901, 0)}
for line in open(boxes):
    kind, x1, y1, x2, y2 = line.split()
    scale = 1.0 / 1000 / layout.dbu
    top.shapes(marks[kind]).insert(pya.Box(*(round(int(v) * scale) for v in (x1, y1, x2, y2))))
colors = {"OUTLINE": (0x808080, 1), "Metal2": (0xc0d8ff, 0), "Metal3": (0xc8f0c8, 0), (900, 0): (0xe02020, 0),
          (901, 0): (0x2040e0, 0)}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    key = info.name if info.name in colors else (info.layer, info.datatype)
    if key in colors:
        props = pya.LayerProperties()
        props.source_layer_index = index
        props.fill_color, props.dither_pattern = colors[key][0], colors[key][1]
        props.frame_color = colors[key][0]
        view.insert_layer(view.end_layers(), props)
x1, y1, x2, y2 = (float(v) for v in zoom.split(","))
view.zoom_box(pya.DBox(x1, y1, x2, y2))
view.save_image(out, 900, 900)} [list boxes $markers zoom $zoom]
    file delete $markers
}

# STAGES
set eco_map [read_map $::env(ECO_MAP)]
set prefix [dict get $eco_map prefix]
set filler_masters $fill_cells
set corner_names [dict keys $eco_corners]

# New endpoints, as pin names for the timer: every input pin of a new flop,
# and the flop pins that the capture gates and new flops reach through
# repeaters (capture pins and the scan inputs after new flops).
proc reached_pins {net} {
    set pins {}
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
            continue
        }
        set inst [$load getInst]
        if {[is_repeater $inst]} {
            lappend pins {*}[reached_pins [[$inst findITerm X] getNet]]
        } elseif {[is_scan_flop $inst]} {
            lappend pins [$inst getName]/[[$load getMTerm] getName]
        }
    }
    return $pins
}

proc new_endpoints {prefix} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![string match [db_name $prefix]* $name]} {
            continue
        }
        if {[is_scan_flop $inst]} {
            foreach pin {D SCD SCE RESET_B} {
                lappend pins $name/$pin
            }
            foreach pin [reached_pins [[$inst findITerm Q] getNet]] {
                if {[string match */SCD $pin]} {
                    lappend pins $pin
                }
            }
        } elseif {[string match *capture_or* $name]} {
            lappend pins {*}[reached_pins [[$inst findITerm X] getNet]]
        }
    }
    return [lsort -unique $pins]
}

switch $::env(STAGE) {
    join {
        set start [file join $build_dir $::env(ECO_IN).odb]
        set out_name $::env(ECO_OUT)
        load_routing_stage $start slow
        set block [ord::get_db_block]
        set dbu [$block getDbUnitsPerMicron]
        set patch_radius [expr {int($patch_search_radius * $dbu)}]
        set snapshot [routed_snapshot]
        set start_wires [dict create]
        global_route -start_incremental
        set edits [open [file join $report_dir ${out_name}_edits.txt] w]
        fconfigure $edits -buffering line
        set fillers_removed 0
        set placed_cells {}
        set new_buffers {}

        # PATCH CELLS
        lassign [read_patch $::env(PATCH_NETLIST)] ports cells
        lassign [sweep_patch $ports $cells] cells live_outputs swept
        puts $edits "patch [dict get $eco_map module]: [llength $cells] cells kept, $swept swept"
        puts $edits "output bits that can be set: [llength $live_outputs] ([join $live_outputs { }])"

        dict for {port entry} [dict get $eco_map ports] {
            lassign $entry kind inst pin
            find_iterm $inst $pin
            if {![dict exists $ports $port] || [dict get $ports $port] ne "input"} {
                error "eco_1v1: map port $port is no input of the patch"
            }
        }

        set patch_nets [dict create]
        set port_loads [dict create]
        set insts {}
        foreach cell $cells {
            lassign $cell name master pins
            if {[info exists scan_twin($master)]} {
                set master $scan_twin($master)
            }
            set inst [new_inst $master [db_name $prefix$name]]
            lappend insts $inst
            foreach {pin net} $pins {
                set iterm [$inst findITerm $pin]
                if {[dict exists $ports $net] && [dict get $ports $net] eq "input"} {
                    dict lappend port_loads $net $iterm
                    continue
                }
                if {![dict exists $patch_nets $net]} {
                    dict set patch_nets $net [new_net [db_name $prefix$net]]
                }
                $iterm connect [dict get $patch_nets $net]
            }
        }
        dict for {port loads} $port_loads {
            if {![dict exists $eco_map ports $port]} {
                error "eco_1v1: patch input $port has [llength $loads] loads and no line in the map"
            }
        }

        # Equivalence pairs registers by name, so the patch's registers
        # should bear the names that the whole 1.1 netlist gives them.
        set in [open $::env(SYNTH_1V1)]
        set whole [read $in]
        close $in
        set registers [lmap inst $insts {expr {[is_scan_flop $inst] ? [plain_name [$inst getName]] : [continue]}}]
        set named [lmap name $registers {expr {[string first "\\$name " $whole] >= 0 ? $name : [continue]}}]
        puts $edits "patch registers named as in 9_synth_1v1.v: [llength $named] of [llength $registers]"
        unset whole

        # PLACEMENT TARGETS
        # Each new cell starts at the centre of the fixed pins that its ports
        # reach, and moves to the mean of its neighbours' places, so the patch
        # settles between its drivers and its capture flops.
        set anchors [dict create]
        dict for {port loads} $port_loads {
            lassign [dict get $eco_map ports $port] kind inst pin
            if {$kind eq "data"} {
                set location [iterm_location [find_iterm $inst $pin]]
                foreach load $loads {
                    dict lappend anchors [[$load getInst] getName] $location
                }
            }
        }
        dict for {bus entry} [dict get $eco_map captures] {
            lassign [dict get $entry capture] inst_pattern pin
            foreach bit $live_outputs {
                if {[string match "$bus\\\[*\\\]" $bit] && [regexp {\[(\d+)\]$} $bit -> index]} {
                    set net [dict get $patch_nets $bit]
                    set driver [[$net getFirstOutput] getInst]
                    dict lappend anchors [$driver getName] \
                        [iterm_location [find_iterm [string map [list * $index] $inst_pattern] $pin]]
                }
            }
        }
        set all {}
        dict for {name points} $anchors {
            lappend all {*}$points
        }
        set sx 0.0
        set sy 0.0
        foreach point $all {
            set sx [expr {$sx + [lindex $point 0]}]
            set sy [expr {$sy + [lindex $point 1]}]
        }
        set middle [list [expr {$sx / [llength $all]}] [expr {$sy / [llength $all]}]]
        set position [dict create]
        foreach inst $insts {
            dict set position [$inst getName] $middle
        }
        for {set round 0} {$round < 30} {incr round} {
            set moved [dict create]
            foreach inst $insts {
                set points [expr {[dict exists $anchors [$inst getName]] ? [dict get $anchors [$inst getName]] : {}}]
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net eq "NULL" || [$net isSpecial]} {
                        continue
                    }
                    foreach other [$net getITerms] {
                        set name [[$other getInst] getName]
                        if {$name ne [$inst getName] && [dict exists $position $name]} {
                            lappend points [dict get $position $name]
                        }
                    }
                }
                if {[llength $points] == 0} {
                    dict set moved [$inst getName] [dict get $position [$inst getName]]
                    continue
                }
                set sx 0.0
                set sy 0.0
                foreach point $points {
                    set sx [expr {$sx + [lindex $point 0]}]
                    set sy [expr {$sy + [lindex $point 1]}]
                }
                dict set moved [$inst getName] [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
            }
            set position $moved
        }

        # PLACEMENT
        build_occupancy
        puts $edits "core_clk wire boxes kept clear: [keep_clear_of [clock_trunk] [expr {int($patch_clock_keepout * $dbu)}]]"
        index_fillers
        set ordered {}
        foreach inst $insts {
            lappend ordered [list [expr {[is_scan_flop $inst] ? 0 : 1}] [$inst getName] $inst]
        }
        set displacement 0.0
        foreach entry [lsort -index 0 -integer [lsort -index 1 $ordered]] {
            set inst [lindex $entry 2]
            lassign [dict get $position [$inst getName]] x y
            set cost [place_new $inst [expr {int($x)}] [expr {int($y)}] $patch_radius]
            set displacement [expr {max($displacement, $cost / double($dbu))}]
        }
        puts $edits [format "patch placed round (%.1f, %.1f) um, farthest %.1f um from its target" \
            [expr {[lindex $middle 0] / $dbu}] [expr {[lindex $middle 1] / $dbu}] $displacement]

        # PORTS
        dict for {port loads} $port_loads {
            lassign [dict get $eco_map ports $port] kind inst pin
            set root [find_iterm $inst $pin]
            set name ${prefix}[string map {[ _ ] {}} $port]
            if {$kind eq "data"} {
                attach_loads [tree_of $root] $loads $name
                continue
            }
            # Clock and reset loads each take the nearest net of their tree
            # with room, so no buffer is added to either tree. Clock loads
            # take leaves only, to keep the skew.
            set leaves [tree_of $root [expr {$kind eq "clock"}]]
            foreach load $loads {
                set leaf [nearest_leaf $leaves $load]
                if {$leaf eq {}} {
                    error "eco_1v1: no $kind leaf with room under $inst/$pin"
                }
                lassign $leaf d net
                $load connect $net
                puts $edits [format "%s: %s on %s (%.1f um)" $kind [plain_name [iterm_name $load]] \
                    [$net getName] [expr {$d / double($dbu)}]]
            }
        }

        # CAPTURE
        set gates [capture_gates $eco_map $live_outputs $patch_nets $prefix]
        puts $edits "capture gates: [llength $gates]"

        # SCAN
        set enable_root [[$block findInst [pad_of_port scan_en]] findITerm p2c]
        set flops {}
        foreach inst $insts {
            if {[is_scan_flop $inst]} {
                lappend flops $inst
            }
        }
        set enables [tree_of $enable_root]
        foreach flop $flops {
            set load [$flop findITerm SCE]
            set leaf [nearest_leaf $enables $load]
            if {$leaf eq {}} {
                error "eco_1v1: no scan enable leaf with room for [plain_name [$flop getName]]"
            }
            $load connect [lindex $leaf 1]
        }
        set chains [trace_chains [scan_inputs]]
        set listed [open [file join $report_dir [file tail $::env(ECO_IN)]_scan_chains.txt]]
        set chain 0
        while {[gets $listed line] >= 0} {
            set length [lindex $line 1]
            if {[llength [lindex $chains $chain]] != $length} {
                error "eco_1v1: chain $chain traced with [llength [lindex $chains $chain]] flops, listed with $length"
            }
            incr chain
        }
        close $listed
        lassign [stitch_new_flops $flops $chains] chains stitched hops
        foreach line $stitched {
            puts $edits "scan: $line"
        }
        puts $edits "buffers on long scan hops: [buffer_long_hops $hops $prefix]"
        write_chain_report [file join $report_dir ${out_name}_scan_chains.txt] $chains
        puts $edits "chain lengths: [lmap members $chains {llength $members}]"

        # FANOUT OF NEW NETS
        set split 0
        dict for {name net} $patch_nets {
            incr split [split_new_net $net]
        }
        puts $edits "new nets split for fanout: $split, buffers added: [llength $new_buffers]"

        # SPARES
        lassign [place_spares] group_count spares
        set masters [lsort -unique [lmap inst $spares {[$inst getMaster] getName}]]
        lassign [liberty_figures [lindex $corner_files(typ) 0] $masters] unit figures
        set area 0.0
        set leakage 0.0
        foreach inst $spares {
            lassign [dict get $figures [[$inst getMaster] getName]] cell_area cell_leakage
            set area [expr {$area + $cell_area}]
            set leakage [expr {$leakage + $cell_leakage}]
        }
        puts $edits [format "spares: %d groups, %d cells, %.1f um2, leakage %.1f %s at typical" \
            $group_count [llength $spares] $area $leakage $unit]
        foreach master $masters {
            set count [llength [lsearch -all [lmap inst $spares {[$inst getMaster] getName}] $master]]
            lassign [dict get $figures $master] cell_area cell_leakage
            puts $edits [format "  %-20s %4d x %7.2f um2, %8.2f %s" $master $count $cell_area $cell_leakage $unit]
        }

        finish_edits $snapshot $out_name $edits

        # Spare gates and ties are dont_touch, once global_connect has given
        # them their supplies, which it skips on a dont_touch cell. The flops
        # are not, as a dont_touch flop stops the tree builder of a later run.
        foreach inst $spares {
            if {![is_scan_flop $inst]} {
                $inst setDoNotTouch 1
            }
        }
        close $edits
        save_stage $out_name
    }
    hold {
        # HOLD ON THE NEW PATHS
        # Each mode's session repairs only the new endpoints, on the
        # parasitics extracted from the routed input.
        set eco_in $::env(ECO_IN)
        set eco_out $::env(ECO_OUT)
        set mode $::env(MODE)
        load_routing_stage [file join $build_dir $eco_in.odb] $corner_names
        set block [ord::get_db_block]
        set dbu [$block getDbUnitsPerMicron]
        set patch_radius [expr {int($patch_search_radius * $dbu)}]
        set snapshot [routed_snapshot]
        global_route -start_incremental
        estimate_parasitics -placement
        foreach corner $corner_names {
            read_spef -corner $corner [file join $build_dir ${eco_in}_$corner.spef]
        }
        set edits [open [file join $report_dir ${eco_out}_edits.txt] w]
        fconfigure $edits -buffering line
        set endpoints [new_endpoints $prefix]
        puts $edits "new endpoints in $mode: [llength $endpoints]"
        foreach corner $corner_names {
            puts $edits [format "before %-5s setup %.3f hold %.3f ns" $corner {*}[pin_figures $endpoints $corner]]
        }

        build_occupancy
        keep_clear_of [clock_trunk] [expr {int($patch_clock_keepout * $dbu)}]
        index_fillers
        set fillers_removed 0
        set placed_cells {}
        set added [repair_new_hold $endpoints $patch_hold_margin $patch_hold_room $patch_hold_cell \
                       $patch_hold_cells $prefix]
        puts $edits "delay cells added: $added"

        # HOLD ON THE START'S PATHS
        # New and rerouted wires beside the core_clk trunk add to its load,
        # which moved the worst start path of shift at fast by half a
        # picosecond (eco-1v1-2: 0.0189 to 0.0184 ns). A start endpoint whose
        # hold slack at a corner is now under both the start's worst of this
        # mode and the margin gets delay cells as a new endpoint does.
        set start_hold [start_hold_wns [file join $report_dir $::env(BEFORE_NAME)_$mode.tsv]]
        set old_pins {}
        foreach corner $corner_names {
            set limit [expr {min([dict get $start_hold $corner], $patch_hold_margin)}]
            foreach path_end [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000 \
                                  -endpoint_path_count 1 -slack_max $limit] {
                set pin [get_property $path_end endpoint]
                if {[get_property $pin is_port]} {
                    error "eco_1v1: port [get_full_name $pin] in $mode at $corner has hold slack under the start's"
                }
                set name [get_full_name $pin]
                if {$name ni $endpoints && $name ni $old_pins} {
                    lappend old_pins $name
                }
            }
        }
        puts $edits "start endpoints under the start's hold: [llength $old_pins] $old_pins"
        set restored [repair_new_hold $old_pins $patch_hold_margin $patch_hold_room $patch_hold_cell \
                          $patch_hold_cells start1v1_]
        puts $edits "delay cells added on start paths: $restored"
        incr added $restored
        foreach corner $corner_names {
            puts $edits [format "after  %-5s setup %.3f hold %.3f ns (placement estimate on new nets)" $corner \
                {*}[pin_figures $endpoints $corner]]
        }

        # ELECTRICAL
        # The router redraws neighbours of the changed nets, and a long one
        # can end over a macro pin's slew limit. A miss at a macro pin that
        # the start did not have gets the 1.0 ECO's buffer beside the macro;
        # any other new miss is left to the summary, which fails on it.
        set in [open [file join $report_dir $::env(BEFORE_NAME)_${mode}_electrical.txt]]
        set start_misses [lrange [split [string trim [read $in]] \n] 1 end]
        close $in
        set slew_pins {}
        set load_pins {}
        foreach miss [electrical_misses] {
            lassign [split $miss :] kind pin
            if {$miss in $start_misses} {
                continue
            }
            puts $edits "new electrical miss: $miss"
            if {![is_macro_pin $pin]} {
                continue
            } elseif {$kind eq "max_slew"} {
                lappend slew_pins $pin
            } else {
                lappend load_pins $pin
            }
        }
        set buffered [expr {[buffer_macro_inputs $slew_pins $eco_buffer_cell]
                            + [buffer_macro_outputs $load_pins $eco_buffer_cell]}]
        lassign $snapshot old_insts
        foreach inst [$block getInsts] {
            if {![dict exists $old_insts [$inst getName]] && [string match eco_* [$inst getName]]} {
                lassign [inst_center $inst] x y
                take_place $inst [find_place [$inst getMaster] $x $y $patch_radius]
            }
        }
        puts $edits "buffers at macro pins: $buffered"
        incr added $buffered

        if {$added > 0} {
            finish_edits $snapshot $eco_out $edits
        }
        close $edits

        save_stage $eco_out
        # the chains as the join left them, under this database's name
        file copy -force [file join $report_dir ${eco_in}_scan_chains.txt] [file join $report_dir ${eco_out}_scan_chains.txt]
        write_def [file join $build_dir $eco_out.def]
        write_verilog -remove_cells $fill_cells [file join $build_dir $eco_out.v]
        report_utilization [file join $report_dir ${eco_out}_utilization.txt]
        patch_picture [file join $report_dir ${eco_out}_patch.png] $prefix 20.0
    }
    judge {
        # Every mode is judged in a session of its own on the extracted
        # parasitics, the start as well as the result.
        set eco_in $::env(ECO_IN)
        set mode $::env(MODE)
        set name $::env(REPORT_NAME)
        load_routing_stage [file join $build_dir $eco_in.odb] $corner_names
        estimate_parasitics -placement
        foreach corner $corner_names {
            read_spef -corner $corner [file join $build_dir ${eco_in}_$corner.spef]
        }
        set endpoints [new_endpoints $prefix]
        set out [open [file join $report_dir ${name}_$mode.tsv] w]
        puts $out [join {mode corner setup_wns setup_tns hold_wns hold_tns new_setup new_hold} \t]
        foreach corner $corner_names {
            set row [list $mode $corner]
            foreach figure [concat [corner_figures $corner] [pin_figures $endpoints $corner]] {
                if {$figure ne "-"} {
                    set figure [format %.3f $figure]
                }
                lappend row $figure
            }
            puts $out [join $row \t]
        }
        close $out

        # Slew and load limits at every corner, pads left out as the 1.0 ECO
        # leaves them out.
        set misses [electrical_misses]
        set out [open [file join $report_dir ${name}_${mode}_electrical.txt] w]
        puts $out "electrical misses at [join $corner_names {, }], pads left out: [llength $misses]"
        foreach miss $misses {
            puts $out $miss
        }
        close $out
        check_setup -verbose > [file join $report_dir ${name}_${mode}_check_setup.txt]
    }
    summary {
        # Before and after side by side. A figure passes when it is no worse
        # than the start's or meets the margin; the new paths must meet the
        # margins, and no slew or load miss may be added.
        set before $::env(BEFORE_NAME)
        set after $::env(REPORT_NAME)
        set out [open [file join $report_dir ${after}_timing.txt] w]
        puts $out [format "%-6s %-5s %17s %17s %17s %9s %9s" "" "" "setup WNS (ns)" "setup TNS (ns)" "hold WNS (ns)" \
            "new paths" "new paths"]
        puts $out [format "%-6s %-5s %8s %8s %8s %8s %8s %8s %9s %9s" mode corner start result start result start result \
            setup hold]
        set misses {}
        foreach mode {func mbist shift} {
            foreach side [list $before $after] {
                set in [open [file join $report_dir ${side}_$mode.tsv]]
                gets $in
                while {[gets $in line] >= 0} {
                    set rows($side,[lindex [split $line \t] 1],$mode) [split $line \t]
                }
                close $in
            }
            foreach corner $corner_names {
                lassign $rows($before,$corner,$mode) - - setup_before tns_before hold_before
                lassign $rows($after,$corner,$mode) - - setup tns hold hold_tns new_setup new_hold
                puts $out [format "%-6s %-5s %8s %8s %8s %8s %8s %8s %9s %9s" $mode $corner \
                    $setup_before $setup $tns_before $tns $hold_before $hold $new_setup $new_hold]
                if {$setup < min($setup_before, $patch_setup_margin) || $tns < $tns_before
                    || $hold < min($hold_before, $patch_hold_margin)} {
                    lappend misses "$mode $corner: the start's figures or the margins not kept"
                }
                if {($new_setup ne "-" && $new_setup < $patch_setup_margin)
                    || ($new_hold ne "-" && $new_hold < $patch_hold_margin)} {
                    lappend misses "$mode $corner: new paths under the margins"
                }
            }
        }
        foreach mode {func mbist shift} {
            foreach side [list $before $after] {
                set in [open [file join $report_dir ${side}_${mode}_electrical.txt]]
                gets $in line
                close $in
                set count($side) [lindex $line end]
            }
            puts $out "$mode: electrical misses $count($before) at the start, $count($after) in the result"
            if {$count($after) > $count($before)} {
                lappend misses "$mode: electrical misses added"
            }
        }
        foreach miss $misses {
            puts $out "FAIL $miss"
        }
        if {[llength $misses] == 0} {
            puts $out "PASS every mode and corner"
        }
        close $out
        if {[llength $misses] > 0} {
            error "eco_1v1: [llength $misses] timing misses, see ${after}_timing.txt"
        }
    }
}
