# MODE
# Memory BIST at the full core clock. The tester holds bist_mode high for the
# whole run, so its synchronizer input is taken as a constant here.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports bist_mode]

source [file join [file dirname [info script]] ra_chip_mission.sdc]
