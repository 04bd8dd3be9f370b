# MODE
# Mission mode with the memory BIST idle. test_mode and scan_en are low in
# normal operation, which removes every scan path and test clock.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports bist_mode]

source [file join [file dirname [info script]] ra_chip_mission.sdc]
