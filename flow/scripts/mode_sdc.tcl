# One sign-off mode's constraints on the routed top, written out for the hand-off

source [file join [file dirname [info script]] load_routed.tcl]
write_sdc -no_timestamp $::env(HANDOFF_DIR)/$::env(DESIGN_NAME)_$::env(SIGNOFF_MODE).sdc
