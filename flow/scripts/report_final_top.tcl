# Clock arrivals of the routed top at both corners

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set spef $::env(RESULTS_DIR)/6_final.spef
if { ![file exists $spef] } {
  utl::error FLW 933 "There is no $spef to time the routed top with."
}

# One SPEF serves both corners, read once for each so that neither keeps the estimate.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] clock_report_top.tcl]
top_report_clocks $::env(REPORTS_DIR)/final_clock_arrivals.rpt

# Port registers beyond 45 ps of the mean at either corner
lassign [::clock_arrival::measure clk] name registers means
set beyond {}
dict for {name inst} [top_port_registers] {
  set times [top_arrival [top_clock_pin $inst]]
  if { ![dict size $times] } {
    continue
  }
  set worst 0.0
  dict for {corner time} $times {
    set offset [expr { ($time - [dict get $means $corner]) * 1e12 }]
    if { abs($offset) > abs($worst) } {
      set worst $offset
    }
  }
  if { abs($worst) > 45.0 } {
    lappend beyond [list $worst $name]
  }
}
set out [open $::env(REPORTS_DIR)/final_clock_arrivals.rpt a]
puts $out ""
puts $out "port registers beyond 45 ps of the mean: [llength $beyond]"
foreach entry [lsort -real -index 0 $beyond] {
  puts $out [format "  %+8.1f  %s" {*}$entry]
}
close $out
