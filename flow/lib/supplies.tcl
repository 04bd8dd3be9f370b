# Every supply pin of every instance, pads and macros included, must sit on
# a supply net of its own kind.
proc check_supply_pins {} {
    set faults {}
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set kind [[$iterm getMTerm] getSigType]
            if {$kind ni {POWER GROUND}} {
                continue
            }
            incr count
            set net [$iterm getNet]
            if {$net eq "NULL" || $net eq ""} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName] unconnected"
            } elseif {[$net getSigType] ne $kind} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName] on [$net getName]"
            }
        }
    }
    if {[llength $faults] > 0} {
        error "[llength $faults] supply pins wrong, first: [join [lrange $faults 0 9] {; }]"
    }
    puts "supply pins connected: $count"
}
