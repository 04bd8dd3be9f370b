# Scan inputs of two neighbours in chain 3 swapped
# The pair is the first from flop 400 on whose clocks come from two leaf
# buffers, so the fault lies behind the clock tree on both sides.
set block [ord::get_db_block]

proc is_buffer {inst} {
    return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

# Resizing puts fanout buffers between some chain neighbours, so the next
# scan input is searched through up to eight buffers.
proc next_scan_input {net depth} {
    foreach iterm [$net getITerms] {
        set pin [[$iterm getMTerm] getName]
        set master [[[$iterm getInst] getMaster] getName]
        if {$pin eq "SCD" || ($pin eq "D" && [string match sg13g2_dl* $master])} {
            return $iterm
        }
    }
    if {$depth == 0} {
        return ""
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [is_buffer $inst]} {
            set found [next_scan_input [[$inst findITerm X] getNet] [expr {$depth - 1}]]
            if {$found ne ""} {
                return $found
            }
        }
    }
    return ""
}

proc clock_driver {inst} {
    foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# WALK CHAIN 3
set net [[[$block findInst u_pad_fail_data_3] findITerm p2c] getNet]
set position 0
set previous ""
set pair {}
while {[llength $pair] == 0} {
    set scan_input [next_scan_input $net 8]
    if {$scan_input eq ""} {
        error "chain 3 ends after $position flops without a pair on two leaf buffers"
    }
    set inst [$scan_input getInst]
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        incr position
        if {$position > 400 && $previous ne ""} {
            set first [clock_driver [$previous getInst]]
            set second [clock_driver $inst]
            if {$first ne $second && [string match clkbuf_leaf* [$first getName]]
                && [string match clkbuf_leaf* [$second getName]]} {
                set pair [list $previous $scan_input]
            }
        }
        set previous $scan_input
    } else {
        set previous ""
    }
    set net [[$inst findITerm Q] getNet]
}

# SWAP
lassign $pair first second
set first_net [$first getNet]
set second_net [$second getNet]
puts "swapped: scan inputs of [[$first getInst] getName] ([$first_net getName]) and\
      [[$second getInst] getName] ([$second_net getName]), flops [expr {$position - 1}] and $position"
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
