yosys -import

# SYNTH_TOP names a module synthesized on its own, such as an ECO's patch.
set top [expr {[info exists ::env(SYNTH_TOP)] ? $::env(SYNTH_TOP) : "ra_chip"}]
set netlist $::env(NETLIST)
set reports $::env(REPORTS)
set cell_lib $::env(SYNTH_LIB)
set dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
file mkdir $reports

# KIT CELLS AND MACROS AS BLACKBOXES
read_liberty -lib $cell_lib
foreach lib $::env(MACRO_LIBS) {
    read_liberty -lib $lib
}

# The pads' Liberty has no supply pins, but ra_chip names them, so they are
# added to the blackboxes here.
read_liberty -lib $::env(PAD_LIB)
setattr -mod -unset blackbox =sg13g2_IOPad*
foreach pin {iovdd iovss vdd vss} {
    add -inout $pin 1 =sg13g2_IOPad*
}
setattr -mod -set blackbox 1 =sg13g2_IOPad*

# RTL
read_slang --top $top {*}$::env(RTL_FILES)
hierarchy -check -top $top
setattr -set keep 1 t:RM_IHPSG13_*

# Immediate assertions are for simulation only.
yosys proc
chformal -remove

# GENERIC SYNTHESIS
# Flops are kept through the generic passes, because a merged flop leaves its
# RTL register without a partner in the sign-off comparison with the RTL. The
# attribute is dropped afterwards, so that unused flops can still be removed.
setattr -set keep 1 {t:$*dff*}
synth -top $top -flatten
setattr -unset keep {t:$_*DFF*}

# Flops are renamed after their outputs before mapping, so that equivalence
# and the scan scripts see the RTL register names.
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# MAPPING
set dont_use_args {}
foreach cell $dont_use {
    lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt

# A delay-oriented map without ABC's own buffering: repair_design buffers
# with placement in view, and ABC's buffers only hide the logic count.
set abc_script [file join [file dirname $netlist] abc.script]
set script_file [open $abc_script w]
puts $script_file "strash\ndch\nmap -B 0.9\ntopo\nstime -c\nupsize -c\ndnsize -c"
close $script_file
abc -script $abc_script -liberty $cell_lib {*}$dont_use_args -D $::env(CLOCK_PERIOD_PS)
opt_clean -purge

# CONSTANTS AND CLEAN-UP
setundef -zero
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
splitnets
opt_clean -purge
insbuf -buf sg13g2_buf_1 A X
check -assert

# REPORTS
set stat_file [file join $reports synth_stat.txt]
tee -q -o $stat_file stat -liberty $cell_lib
write_verilog -noattr -noexpr -nohex -nodec $netlist

# LOGIC CELL COUNT
set counts [dict create logic 0 buffer 0 tie 0 flop 0 pad 0 macro 0]
set stat [open $stat_file]
foreach line [split [read $stat] \n] {
    if {![regexp {^\s+(\d+)\s+\S*\s+(sg13g2_\S+|RM_\S+)$} $line -> count cell]} {
        continue
    }
    switch -glob $cell {
        sg13g2_IOPad* { set kind pad }
        RM_*          { set kind macro }
        sg13g2_buf_*  { set kind buffer }
        sg13g2_tie*   { set kind tie }
        sg13g2_*df*   { set kind flop }
        default       { set kind logic }
    }
    dict incr counts $kind $count
}
close $stat
set summary [open [file join $reports synth_cells.txt] w]
puts $summary "logic_cells [expr {[dict get $counts logic] + [dict get $counts flop]}]"
dict for {kind count} $counts {
    puts $summary "$kind $count"
}
close $summary
