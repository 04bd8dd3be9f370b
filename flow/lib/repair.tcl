# SLOW GATES
# On the worst path to each endpoint under the margin, a gate or register
# whose output edge is slower than slew_limit drives a long net: it gets a
# buffer beside it that takes the whole net. Buffers, delay cells and
# pads and macros are left as they are.
proc buffer_slow_gates {margin slew_limit cell} {
    set block [ord::get_db_block]
    set drivers [dict create]
    foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 \
                          -endpoint_path_count 1 -slack_max $margin -corner slow] {
        foreach pin [[$path_end path] pins] {
            if {[get_property $pin direction] ne "output"} {
                continue
            }
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "NULL" || $iterm eq ""} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock] || [$master isPad] || [string match sg13g2_buf_* [$master getName]]
                || [string match sg13g2_dlygate* [$master getName]]} {
                continue
            }
            if {[get_property $pin slew_max] > $slew_limit} {
                dict set drivers [get_full_name $pin] $iterm
            }
        }
    }
    dict for {name iterm} $drivers {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
        puts "eco: buffer after $name ([format %.3f [get_property [get_pins $name] slew_max]] ns)"
        insert_buffer -buffer_cell $cell -net [[$iterm getNet] getName] -location [list $x $y] \
            -buffer_name eco_setup -net_name eco_setup_net
    }
    return [dict size $drivers]
}
