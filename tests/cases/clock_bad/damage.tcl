# Four delay cells ahead of one register's clock pin, so the skew limit fails.
set pin {u_core.u_regs.budget\[0\]_reg/CLK}
foreach index {0 1 2 3} {
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins $pin] \
        -buffer_name clock_damage_$index -net_name clock_damage_$index
}
