source [file join [file dirname [info script]] setup.tcl]

# The clock tree stage is not written yet. Its plan: a trunk from the core_clk
# pad to the die centre, a tree of fanout 8 at most below it, and the SRAM
# clock pins one stage above their registers (about 0.2 ns early).
error "clock tree stage not implemented; placement ends at 3_3_place.odb"
