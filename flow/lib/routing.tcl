proc load_routing_stage {odb} {
    global dont_use_cells signal_layers grt_layer_adjustment sdc_func
    set ::clock_tree_built 1
    load_stage $odb
    set_propagated_clock [all_clocks]
    hold_ports_apart
    set_dont_use $dont_use_cells
    set_routing_layers -signal $signal_layers -clock $signal_layers
    foreach {layer adjustment} $grt_layer_adjustment {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}
