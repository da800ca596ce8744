# Standard-cell power of bfc_top with its four partitions over one activity window, at the typical corner
# Run by idle_power.py, which sets the POWER_* variables.

set reports $::env(POWER_REPORTS)
file mkdir $reports
sta::set_thread_count 2

# Cells and macros at the typical corner
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach library [glob $nldm/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_TT_nldm_*.lib.gz] {
        read_liberty $library
    }
    read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}
read_liberty $nldm/fakeram_256x128.lib
read_liberty $nldm/fakeram7_64x256.lib

# Both levels as one design
read_verilog $::env(POWER_PART_V)
read_verilog $::env(POWER_TOP_V)
link_design -no_black_boxes bfc_top
read_spef $::env(POWER_TOP_SPEF)
foreach instance {u_part0 u_part1 u_part2 u_part3} {
    read_spef -path $instance $::env(POWER_PART_SPEF)
}

# OpenSTA gives every pin of a clock network two transitions a cycle and
# ignores the activity set there, which would count a partition behind a shut
# root gate as clocked. The session therefore has one virtual clock of the
# clk period and no constraints, and every pin takes its simulated activity.
create_clock -name activity_reference -period $::env(POWER_PERIOD_PS)

# Activity of the window, pin by pin
set missing 0
set annotated 0
proc pin_activity {name density duty} {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        incr ::missing
        if {$::missing <= 5} {
            puts "idle_power: no pin $name"
        }
        return
    }
    sta::set_power_pin_activity $pin $density $duty
    incr ::annotated
}
proc port_activity {name density duty} {
    set port [get_ports -quiet $name]
    if {[llength $port] == 1} {
        sta::set_power_pin_activity [sta::get_port_pin $port] $density $duty
    }
}
source $::env(POWER_ACTIVITY)
puts "idle_power: $missing of [expr {$missing + $annotated}] pins of the activity are not in the netlist"
report_activity_annotation > $reports/activity.rpt

# Power of the whole design and of its macros
report_power -format json > $reports/power.json
set macros [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
puts "idle_power: [llength $macros] macros"
if {[llength $macros] > 0} {
    report_power -instances $macros -format json > $reports/macros.json
} else {
    set handle [open $reports/macros.json w]
    puts $handle {[]}
    close $handle
}
