# A forwarded clock's output port is its generated clock's source and has no
# output delay of its own, so it is left out here. Its data ports are timed
# against it.
proc check_unconstrained {} {
    tee -variable ::setup_messages {check_setup -verbose -unconstrained_endpoints}
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set endpoints {}
    set listing 0
    foreach line [split $::setup_messages \n] {
        if {[regexp {unconstrained endpoint} $line]} {
            set listing 1
        } elseif {$listing && [regexp {^\s+(\S+)$} $line -> name]} {
            if {$name ni $clock_ports} {
                lappend endpoints $name
            }
        } else {
            set listing 0
        }
    }
    if {[llength $endpoints] > 0} {
        error "unconstrained endpoints: [join $endpoints {, }]"
    }
}

# Setup is worst at the slow corner, so the worst over both corners is the
# slow corner's figure.
proc report_timing_summary {file} {
    tee -file $file {report_worst_slack -max -digits 3}
    tee -file $file -append {report_tns -max -digits 3}
    tee -file $file -append {report_worst_slack -min -digits 3}
    report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 > [file rootname $file]_paths.txt
}

# Pads, bond pads, I/O fillers and the core's filler cells are left out.
proc report_utilization {file} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cells 0.0
    set macros 0.0
    set count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isPad] || [$master getType] eq "CORNER" || [string match sg13g2_Filler* [$master getName]] ||
            [string match sg13g2_fill_* [$master getName]] ||
            [string match bondpad* [$master getName]]} {
            continue
        }
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } else {
            set cells [expr {$cells + $area}]
            incr count
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set out [open $file w]
    puts $out [format "standard_cells %d" $count]
    puts $out [format "cell_area_um2 %.0f" $cells]
    puts $out [format "macro_area_um2 %.0f" $macros]
    puts $out [format "core_area_um2 %.0f" $core_area]
    puts $out [format "utilization_pct %.1f" [expr {100.0 * ($cells + $macros) / $core_area}]]
    close $out
}

# The picture is drawn by KLayout from a DEF, because save_image needs a
# display on this build of OpenROAD.
# Draws the current block with KLayout into the PNG file. The script that
# KLayout runs is a common head, which loads a DEF of the block with every
# LEF and keeps the cell outlines, and the given body, which chooses the
# layers and the view and saves the image to out. Each pair of vars is one
# more -rd name=value of the run.
proc draw_layout {file body {vars {}}} {
    global tech_lef cell_lefs macro_masters
    set def [file rootname $file].def
    write_def $def
    set lefs [concat [list $tech_lef] $cell_lefs]
    foreach master $macro_masters {
        lappend lefs [macro_view $master lef]
    }
    set script [file rootname $file].lym.py
    set out [open $script w]
    puts $out {import pya
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE (999/0)"
view = pya.LayoutView()
view.load_layout(deffile, options, True)
view.max_hier()
layout = view.active_cellview().layout()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.clear_layers()
}
    puts $out $body
    close $out
    set defines {}
    foreach {name value} $vars {
        lappend defines -rd $name=$value
    }
    exec klayout -zz -rd deffile=$def -rd lefs=[join $lefs " "] -rd out=$file {*}$defines -r $script
    file delete $def $script
}

# The whole die: cell outlines and the Metal5 grid.
proc report_picture {file} {
    draw_layout $file {colors = {"OUTLINE": 0x404040, "Metal5": 0x80b0ff}
for index in layout.layer_indexes():
    name = layout.get_info(index).name
    if name in colors:
        props = pya.LayerProperties()
        props.source_layer_index = index
        props.fill_color = colors[name]
        props.frame_color = colors[name]
        props.dither_pattern = 1 if name == "OUTLINE" else 0
        view.insert_layer(view.end_layers(), props)
view.zoom_fit()
view.save_image(out, 900, 900)}
}

proc report_stage {name} {
    global report_dir
    estimate_parasitics -placement
    report_timing_summary [file join $report_dir ${name}_timing.txt]
    report_utilization [file join $report_dir ${name}_utilization.txt]
    report_picture [file join $report_dir ${name}.png]
}
