# Flat timing of bfc_top with the four bfc_part copies as netlists, one mode and one corner per session
# Run by flat_timing.sh, which sets the FLAT_* variables.

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set reports $::env(FLAT_REPORTS)
set partitions {u_part0 u_part1 u_part2 u_part3}
file mkdir $reports

sta::set_thread_count $::env(FLAT_THREADS)

# Cells and macros of this corner
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {LVT RVT SLVT} {
    lappend libraries {*}[glob $nldm/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_${corner}_nldm_*.lib.gz]
    lappend libraries {*}[glob $nldm/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
}
lappend libraries $nldm/fakeram_256x128.lib $nldm/fakeram7_64x256.lib
foreach library $libraries {
    read_liberty $library
}

# Both levels linked as one design
# No black boxes are allowed, so a partition without its netlist stops the run
# instead of leaving its paths out.
read_verilog $::env(FLAT_PART_V)
read_verilog $::env(FLAT_TOP_V)
link_design -no_black_boxes bfc_top

foreach instance $partitions {
    set inside [llength [get_cells $instance/*]]
    if {$inside == 0} {
        puts "FAIL flat_timing $mode $corner: $instance has no cells of its own"
        exit 1
    }
}

# Parasitics of each level
read_spef $::env(FLAT_TOP_SPEF)
foreach instance $partitions {
    read_spef -path $instance $::env(FLAT_PART_SPEF)
}

# Constraints of the top, with propagated clocks through the partitions' trees
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)

# Every driver with a load must carry parasitics, or the figures would be
# optimistic. Unread inputs and unused macro outputs have no wire to extract.
report_parasitic_annotation -report_unannotated > $reports/parasitics.rpt
set handle [open $reports/parasitics.rpt]
set annotation [split [read $handle] "\n"]
close $handle
if {![regexp {Found (\d+) unannotated drivers} [lindex $annotation 0] -> listed]} {
    puts "FAIL flat_timing $mode $corner: no parasitic annotation summary"
    exit 1
}
set unannotated {}
foreach line [lrange $annotation 1 $listed] {
    set name [string trim $line]
    if {[llength [get_ports -quiet $name]] > 0} {
        set net [get_nets -quiet $name]
    } else {
        set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $net] == 0 || [llength $loads] > 0} {
        lappend unannotated $name
    }
}

# Slack by check
set failed 0
foreach {check side} {setup max hold min} {
    set worst [expr {[sta::worst_slack_cmd $side] * 1e12}]
    set total [expr {[sta::total_negative_slack_cmd $side] * 1e12}]
    if {$worst > 1e9} {
        puts "FAIL flat_timing $mode $corner $check: no constrained path"
        exit 1
    }
    set verdict [expr {$worst < 0 ? "FAIL" : "ok"}]
    puts [format "%-4s flat_timing %-5s %-2s %-5s WNS %8.1f ps  TNS %10.1f ps" \
        $verdict $mode $corner $check $worst $total]
    if {$worst < 0} {
        set failed 1
    }
    report_checks -path_delay $side -group_path_count 10 -format full_clock_expanded \
        -fields {slew capacitance fanout} -digits 3 > $reports/$check.rpt
}

puts "note flat_timing $mode $corner: [expr {$listed - [llength $unannotated]}] drivers without a load and without parasitics"
if {[llength $unannotated] > 0} {
    puts "FAIL flat_timing $mode $corner: [llength $unannotated] loaded drivers without parasitics, e.g. [lrange $unannotated 0 4]"
    set failed 1
}
exit $failed
