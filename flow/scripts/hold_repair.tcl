# Hold repair by delay cells in front of each short input, after global route

# Every register, latch, clock gate or macro input short of the margin gets
# the smallest HB cell whose delay covers its shortfall, or the largest and
# another pass. Delays are the fast corner's for a scan link's load and slew
# (Liberty, 1 fF and 20 ps) less 3 ps for the wire and slew that the cell
# changes. A pin is left, and listed, when its setup slack would not keep
# 3.0 times that delay, for the cell at the slow corner, and 30 ps for the
# new wires.
# Macro inputs get a larger margin, since the global route's estimate of
# their long M4 wires missed by up to 19 ps where other inputs missed by 12
# (run 25). Called inside global_route -start_incremental, which it leaves
# open.
proc repair_hold_inputs { margin macro_margin prefix } {
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
  set cells {HB1xp67_ASAP7_75t_R 15.0 HB2xp67_ASAP7_75t_R 23.0 HB3xp67_ASAP7_75t_R 31.0 HB4xp67_ASAP7_75t_R 39.0}

  set pins {}
  foreach cell [concat [all_registers -cells] [get_cells -hierarchical -filter "ref_name =~ ICG*"]] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if { ![get_property $pin is_clock] && [lindex [split [get_full_name $pin] /] end] ni {SE CLK clk} } {
        lappend pins [list $pin $margin]
      }
    }
  }
  foreach cell [get_cells -hierarchical -filter "ref_name =~ fakeram*"] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if { ![get_property $pin is_clock] && [lindex [split [get_full_name $pin] /] end] ni {clk} } {
        lappend pins [list $pin $macro_margin]
      }
    }
  }

  # Each pass reads every slack before it edits anything, since a slack read
  # after an edit makes the timer catch up first, which took most of an hour
  # at the top (run 27).
  set inserted 0
  for { set pass 1 } { $pass <= 4 } { incr pass } {
    set short {}
    set left 0
    foreach entry $pins {
      lassign $entry pin pin_margin
      set hold [get_property $pin slack_min]
      if { $hold eq "INF" || $hold >= $pin_margin } {
        continue
      }
      foreach {master delay} $cells {
        if { $delay >= $pin_margin - $hold } {
          break
        }
      }
      set setup [get_property $pin slack_max]
      if { $setup ne "INF" && $setup < 3.0 * $delay + 30.0 } {
        utl::warn FLW 965 [format "Hold at %s: %.1f ps, setup %.1f ps, no room for %s." \
          [get_full_name $pin] $hold $setup $master]
        incr left
        continue
      }
      lappend short [list $pin $master]
    }
    foreach entry $short {
      lassign $entry pin master
      insert_buffer -buffer_cell $master -load_pins $pin \
        -buffer_name ${prefix}_$inserted -net_name ${prefix}_${inserted}_net
      incr inserted
    }
    utl::info FLW 966 "Hold pass $pass: [expr { [llength $short] + $left }] pins under their margin, $left left without setup room."
    if { [llength $short] == 0 } {
      break
    }
    detailed_placement
    global_route -end_incremental
    global_route -start_incremental
    estimate_parasitics -global_routing
  }
  utl::info FLW 967 "Hold at global route: $inserted delay cells."
}
