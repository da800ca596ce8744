# bfc_top constraints (ps, fF)

# Sign-off sets SIGNOFF_MODE to func or shift. The flow sets neither and gets
# the functional clocks with scan_en and test_mode free, so that shift paths
# are repaired for hold along with the functional ones.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift}} {
    error "bfc_top.sdc: unknown mode $mode"
}

# Clocks
if {$mode eq "shift"} {
    set clk_period 5000
    set cfg_period 5000
} else {
    set clk_period 909
    set cfg_period 10000
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The fakeram views exist only at the typical corner, so their arcs carry
# twice the usual derate (218 ps clock to output becomes 240 ps late).
set typical_only [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only

# Test pins by mode
if {$mode eq "func"} {
    # Functional operation holds both test pins low.
    set_case_analysis 0 [get_ports {scan_en test_mode}]
}
if {$mode eq "shift"} {
    # Shift holds both high. Every flop takes its scan input, clock gates are
    # forced open and the reset synchronizers are bypassed.
    set_case_analysis 1 [get_ports {scan_en test_mode}]
}

# Board drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_load 10 [all_inputs]

# Port delays count from the mean clock arrival at our registers
source /opt/signoff/sdc.tcl
set clk_arrival [at_mean_arrival clk]
set cfg_arrival [at_mean_arrival cfg_clk]

# Antenna ingress, clk
set ingress_inputs [get_ports {s_axis_ant_tdata* s_axis_ant_tuser* s_axis_ant_tvalid s_axis_ant_tlast}]
set_input_delay {*}$clk_arrival -max 410 $ingress_inputs
set_input_delay {*}$clk_arrival -min 0 $ingress_inputs
set_output_delay {*}$clk_arrival -max 410 [get_ports s_axis_ant_tready]
set_output_delay {*}$clk_arrival -min 0 [get_ports s_axis_ant_tready]

# Layer egress, clk
set egress_outputs [get_ports {m_axis_lyr_tdata* m_axis_lyr_tuser* m_axis_lyr_tvalid m_axis_lyr_tlast}]
set_output_delay {*}$clk_arrival -max 410 $egress_outputs
set_output_delay {*}$clk_arrival -min 0 $egress_outputs
set_input_delay {*}$clk_arrival -max 410 [get_ports m_axis_lyr_tready]
set_input_delay {*}$clk_arrival -min 0 [get_ports m_axis_lyr_tready]

# SRS estimates, clk
set srs_inputs [get_ports {srs_data* srs_valid}]
set_input_delay {*}$clk_arrival -max 450 $srs_inputs
set_input_delay {*}$clk_arrival -min 0 $srs_inputs
set_output_delay {*}$clk_arrival -max 450 [get_ports srs_ready]
set_output_delay {*}$clk_arrival -min 0 [get_ports srs_ready]

# Slot strobe, clk
set_input_delay {*}$clk_arrival -max 450 [get_ports slot_strobe]
set_input_delay {*}$clk_arrival -min 0 [get_ports slot_strobe]

# Register port, cfg_clk
set register_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$cfg_arrival -max 4000 $register_inputs
set_input_delay {*}$cfg_arrival -min 0 $register_inputs
set_output_delay {*}$cfg_arrival -max 4000 $register_outputs
set_output_delay {*}$cfg_arrival -min 0 $register_outputs

# Scan, chains 0 to 19 on clk and chain 20 on cfg_clk
# The tester gets a fifth of the shift period on each side. In functional
# operation the scan ports carry nothing, so they get a token 100 ps.
if {$mode eq "shift"} {
    set scan_budget 1000
} else {
    set scan_budget 100
}
set clk_scan_inputs {}
set clk_scan_outputs {}
for {set chain 0} {$chain < 20} {incr chain} {
    lappend clk_scan_inputs [get_ports "scan_in\[$chain\]"]
    lappend clk_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$clk_arrival -max $scan_budget $clk_scan_inputs
set_input_delay {*}$clk_arrival -min 0 $clk_scan_inputs
set_output_delay {*}$clk_arrival -max $scan_budget $clk_scan_outputs
set_output_delay {*}$clk_arrival -min 0 $clk_scan_outputs
set_input_delay {*}$cfg_arrival -max $scan_budget [get_ports {scan_in[20]}]
set_input_delay {*}$cfg_arrival -min 0 [get_ports {scan_in[20]}]
set_output_delay {*}$cfg_arrival -max $scan_budget [get_ports {scan_out[20]}]
set_output_delay {*}$cfg_arrival -min 0 [get_ports {scan_out[20]}]

# Test pins, clk
# They are static in both sign-off modes. The flow times them as ordinary
# inputs so that their fanout trees stay reasonable.
set_input_delay {*}$clk_arrival -max 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$clk_arrival -min 0 [get_ports {scan_en test_mode}]

# Root gate enables
# The flops that drive the root gates' enables are clocked on the root branch,
# ahead of the leaves, and end scan chain 19 behind a lock-up latch. Their
# shift input is a half-cycle transfer from a leaf, which the flow would time
# at the functional period with scan_en free and repair without end. Sign-off
# times it in shift at 5 ns. In func the transfer never happens, since
# scan_en is held low, and the exception is set only where the case analysis
# above holds the flop's SE at 0, which stands as its proof.
if {$mode in {flow func}} {
    foreach gate [get_cells -quiet -hierarchical *root_gate*] {
        set enable [get_pins -quiet [get_full_name $gate]/ENA]
        if {[llength $enable] == 0} {
            continue
        }
        foreach flop [get_fanin -to $enable -flat -startpoints_only -only_cells] {
            set scan_input [get_pins -quiet [get_full_name $flop]/SI]
            if {[llength $scan_input] == 0} {
                continue
            }
            if {$mode eq "func" && [sta::pin_sim_logic_value [get_pins [get_full_name $flop]/SE]] ne "0"} {
                error "bfc_top.sdc: SE of [get_full_name $flop] is not held at 0 in func"
            }
            set_false_path -setup -to $scan_input ;# shift-only transfer, timed by sign-off at 5 ns
        }
    }
}

# Crossings between clk and cfg_clk
# The clocks are asynchronous. Register address and write data are held in
# cfg_clk flops while the synchronized request travels, and read data in clk
# flops while the acknowledge travels. We bound each direction to one clk
# period, well inside the two-flop synchronizer latency, and drop hold.
set_max_delay -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk] 909
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk] ;# no hold across asynchronous clocks

# Same bound for read data and acknowledge, clk to cfg_clk
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk] 909
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk] ;# no hold across asynchronous clocks

# Resets
# They are asynchronous and have no budget of their own, so their input delay
# counts from the clock edge and not from the mean register arrival, which
# would otherwise eat the one-period bound below.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock cfg_clk 0 [get_ports cfg_rst_n]

# rst_n and cfg_rst_n are asserted asynchronously and released through
# sync_2ff in their own domains (straight through in shift). The pin to
# first stage path is bounded to one clk period and has no hold check.
set_max_delay -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}] 909
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}] ;# asynchronous pins have no hold check
