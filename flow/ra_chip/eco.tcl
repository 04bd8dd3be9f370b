source [file join [file dirname [info script]] setup.tcl]

# No ECO has been written yet. The power-virus ECO will work on the frozen
# database and add TopMetal straps, vias and clock buffers only.
error "no ECO stage yet"
