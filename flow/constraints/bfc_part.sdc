# bfc_part constraints (ps, fF)

# Sign-off sets SIGNOFF_MODE to func or shift. The flow sets neither and gets
# the functional clock with scan_en free, so that shift paths are repaired
# for hold along with the functional ones.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift}} {
    error "bfc_part.sdc: unknown mode $mode"
}

# Clock, gated at the top's root
if {$mode eq "shift"} {
    set clk_period 5000
} else {
    set clk_period 909
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Flow-only hold margin at the SRAMs. Their pins sit on the left edge on M4,
# and detailed routing took 21 ps of hold from a write-data input that global
# route had left at +20 ps (run 07). Sign-off's modes do not get this margin.
if {$mode eq "flow"} {
    foreach sram [get_cells -hierarchical -filter "ref_name == fakeram_256x128"] {
        set_clock_uncertainty -hold 20 [get_pins [get_full_name $sram]/clk]
    }
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The fakeram view exists only at the typical corner, so its arcs carry twice
# the usual derate (218 ps clock to output becomes 240 ps late).
set typical_only [get_lib_cells */fakeram_256x128]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only

# Test pin by mode
if {$mode eq "func"} {
    # Functional operation holds scan_en low.
    set_case_analysis 0 [get_ports scan_en]
}
if {$mode eq "shift"} {
    # Shift holds scan_en high, so every flop takes its scan input and the
    # inner clock gates are forced open.
    set_case_analysis 1 [get_ports scan_en]
}

# Drivers and loads of the top's spine
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_load 10 [all_inputs]

# Port delays count from the mean clock arrival at our registers
source /opt/signoff/sdc.tcl
set clk_arrival [at_mean_arrival clk]

# Link budget
# Every link is registered at both ends, with a spine stage in the top where
# the distance needs one, so one period is shared between the two sides. The
# top keeps 450 ps for its flop, that flop's offset from the mean (up to 45 ps)
# and the wire to our pin. We keep 459 ps, less 30 ps of uncertainty, for the
# pin to flop or flop to pin path, which stays near the spine-facing edge.
set link_budget 450

# Ingress link and credit return
set_input_delay {*}$clk_arrival -max $link_budget [get_ports {lnk_valid lnk_data* lnk_user* lnk_mark}]
set_input_delay {*}$clk_arrival -min 0 [get_ports {lnk_valid lnk_data* lnk_user* lnk_mark}]
set_output_delay {*}$clk_arrival -max $link_budget [get_ports lnk_credit]
set_output_delay {*}$clk_arrival -min 0 [get_ports lnk_credit]

# Weight writes
set_input_delay {*}$clk_arrival -max $link_budget [get_ports {wgt_valid wgt_addr* wgt_data*}]
set_input_delay {*}$clk_arrival -min 0 [get_ports {wgt_valid wgt_addr* wgt_data*}]

# Bank state
set_output_delay {*}$clk_arrival -max $link_budget [get_ports {bank_active bank_valid}]
set_output_delay {*}$clk_arrival -min 0 [get_ports {bank_active bank_valid}]

# Egress link
set_output_delay {*}$clk_arrival -max $link_budget [get_ports {out_valid out_data* out_user* out_last}]
set_output_delay {*}$clk_arrival -min 0 [get_ports {out_valid out_data* out_user* out_last}]
set_input_delay {*}$clk_arrival -max $link_budget [get_ports out_credit]
set_input_delay {*}$clk_arrival -min 0 [get_ports out_credit]

# Control, reset and busy
set_input_delay {*}$clk_arrival -max $link_budget [get_ports {rst_n ctl_shift*}]
set_input_delay {*}$clk_arrival -min 0 [get_ports {rst_n ctl_shift*}]
set_output_delay {*}$clk_arrival -max $link_budget [get_ports busy]
set_output_delay {*}$clk_arrival -min 0 [get_ports busy]

# Scan
# In shift the top's side holds the tester's 1000 ps and up to about 300 um
# of wire from the south edge, so it gets half the period.
if {$mode eq "shift"} {
    set scan_budget 2500
} else {
    set scan_budget $link_budget
}
set_input_delay {*}$clk_arrival -max $scan_budget [get_ports {scan_in* scan_en}]
set_input_delay {*}$clk_arrival -min 0 [get_ports {scan_in* scan_en}]
set_output_delay {*}$clk_arrival -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$clk_arrival -min 0 [get_ports scan_out*]
