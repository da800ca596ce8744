# Clock arrivals at the partitions, the root gates and the port registers

source /opt/signoff/sdc.tcl

proc top_arrival { pin } {
  set vertex [lindex [$pin vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise 1]
  if { ![dict exists $times clk] } {
    return {}
  }
  return [dict get $times clk]
}

proc top_clock_pin { inst } {
  foreach pin [get_pins -quiet -of_objects $inst] {
    if { [get_property $pin is_clock] && [get_property $pin direction] eq "input" } {
      return $pin
    }
  }
  return {}
}

# Port registers: every register that a data port reaches or that reaches one,
# as a dict of names and instances. The resets are asynchronous and have no
# port budget, and through the test-mode bypass rst_n reaches every register.
proc top_port_registers { } {
  set inputs {}
  foreach port [all_inputs] {
    if { [get_name $port] ni {clk cfg_clk scan_en test_mode rst_n cfg_rst_n} } {
      lappend inputs $port
    }
  }
  set ends [get_fanout -from $inputs -flat -endpoints_only -only_cells]
  set starts [get_fanin -to [all_outputs] -flat -startpoints_only -only_cells]
  set registers_by_name {}
  foreach inst [all_registers -cells] {
    dict set registers_by_name [get_full_name $inst] 1
  }
  set port_registers {}
  foreach inst [concat $ends $starts] {
    if { [dict exists $registers_by_name [get_full_name $inst]] && ![get_property $inst is_macro] } {
      dict set port_registers [get_full_name $inst] $inst
    }
  }
  return $port_registers
}

proc top_report_clocks { file_name } {
  lassign [::clock_arrival::measure clk] name registers means
  if { ![dict size $means] } {
    utl::error FLW 930 "Clock clk has no propagated arrivals to report."
  }
  set corners [dict keys $means]
  set ps 1e12
  set out [open $file_name w]

  # Registers
  puts $out [format "%-44s %s" "clk registers" [join [lmap corner $corners { format "%10s" $corner }]]]
  set line [format "%-44s" "  mean arrival (ps)"]
  foreach corner $corners {
    append line [format " %10.1f" [expr { [dict get $means $corner] * $ps }]]
  }
  puts $out $line
  foreach side {min max} {
    set line [format "%-44s" "  $side arrival (ps)"]
    foreach corner $corners {
      set values {}
      dict for {pin times} $registers {
        lappend values [dict get $times $corner]
      }
      append line [format " %10.1f" [expr { [tcl::mathfunc::$side {*}$values] * $ps }]]
    }
    puts $out $line
  }
  puts $out "  registers [dict size $registers]"
  puts $out ""

  # Partition clock pins, with each copy's internal insertion from its views
  puts $out "partition clock pins, arrival and offset from the mean (ps)"
  foreach inst [get_cells -quiet u_part*] {
    set pin [get_pins [get_full_name $inst]/clk]
    set times [top_arrival $pin]
    set line [format "  %-42s" [get_full_name $pin]]
    foreach corner $corners {
      set time [dict get $times $corner]
      append line [format " %10.1f %+8.1f" [expr { $time * $ps }] \
        [expr { ($time - [dict get $means $corner]) * $ps }]]
    }
    puts $out $line
  }
  puts $out ""

  # Root gates and their enable flops
  puts $out "root branch, arrival and offset from the mean (ps)"
  # The gates and their enable flops are the leaf cells of root_gate whose
  # clock pin the clock reaches; its hold buffers and inverter are left out.
  set root_pins {}
  foreach inst [get_cells -quiet -hierarchical *root_gate*] {
    if { [get_property $inst is_hierarchical] } {
      continue
    }
    set pin [top_clock_pin $inst]
    if { $pin ne "" } {
      lappend root_pins $pin
    }
  }
  if { [llength $root_pins] != 8 } {
    utl::error FLW 933 "Found [llength $root_pins] root gate and enable flop clock pins, expected 8."
  }
  foreach pin $root_pins {
    set times [top_arrival $pin]
    set line [format "  %-42s" [get_full_name $pin]]
    foreach corner $corners {
      set time [dict get $times $corner]
      append line [format " %10.1f %+8.1f" [expr { $time * $ps }] \
        [expr { ($time - [dict get $means $corner]) * $ps }]]
    }
    puts $out $line
  }
  puts $out ""

  # SRAM clock pins
  puts $out "SRAM clock pins, arrival and offset from the mean (ps)"
  foreach inst [get_cells -quiet -hierarchical *u_macro] {
    set pin [get_pins [get_full_name $inst]/clk]
    set times [top_arrival $pin]
    set line [format "  %-42s" [get_full_name $pin]]
    foreach corner $corners {
      if { ![dict exists $times $corner] } {
        append line "   unclocked"
        continue
      }
      set time [dict get $times $corner]
      append line [format " %10.1f %+8.1f" [expr { $time * $ps }] \
        [expr { ($time - [dict get $means $corner]) * $ps }]]
    }
    puts $out $line
  }
  puts $out ""

  set port_registers [top_port_registers]
  set worst {}
  set offsets {}
  dict for {name inst} $port_registers {
    set pin [top_clock_pin $inst]
    if { $pin eq "" } {
      continue
    }
    set times [top_arrival $pin]
    if { ![dict size $times] } {
      continue
    }
    foreach corner $corners {
      set offset [expr { ([dict get $times $corner] - [dict get $means $corner]) * $ps }]
      dict lappend offsets $corner $offset
      if { ![dict exists $worst $corner] || abs($offset) > abs([lindex [dict get $worst $corner] 0]) } {
        dict set worst $corner [list $offset $name]
      }
    }
  }
  puts $out "port registers: [dict size $port_registers]"
  foreach corner $corners {
    set values [dict get $offsets $corner]
    puts $out [format "  %-8s offset from the mean %+.1f to %+.1f ps, worst %s" $corner \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [lindex [dict get $worst $corner] 1]]
  }
  close $out
  puts [exec cat $file_name]
}
