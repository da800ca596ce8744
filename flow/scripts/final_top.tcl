# Threshold swaps on the routed top, found by timing (PRE_FINAL_REPORT_TCL)

# Margins, in ps. Sign-off extracts and times this same database with the
# same rules, and on run 18's database it read what this step reads, to
# 0.01 ps. So the margins only keep a swap from ending on the limit, and run
# 19's signed-off top (setup +3.7 ps, hold +7.1 ps) passes unchanged.
set ::final_setup_margin 2.0
set ::final_hold_margin 5.0
# Beyond the limit, the top aims at 10 ps of setup at sign-off, so the search
# goes on to 12 ps here, for at most four swaps (each search of a path's
# moves times the top some 80 times, about five minutes). On run 33's
# database, which sign-off read at +8.3 ps, one swap took setup to +16.5 ps
# and hold from 7.9 to 6.3 ps: the Gram-Schmidt memory's clock delay buffer
# from LVT to RVT, which clocks the memory later.
set ::final_setup_aim 12.0
set ::final_aim_swaps 4
set ::final_aim_count 0
# Sign-off allows port registers 5% of the 909 ps period from the mean, and
# 60 ps of slew at flop and latch clock pins at TT. A slower flavor slows its
# output edge, so a swap may not take a clock pin over 55 ps at TT or a data
# pin over the ECO's 288 ps, unless the pin was over that already.
set ::final_port_limit 45.0
set ::final_clock_slew_limit 55.0
set ::final_data_slew_limit 288.0
# Data pins over 305 ps of slew at any corner, 15 ps short of sign-off's
# 320, are repaired by a faster flavor of their driver or of a cell in front
# of it. Run 35's ECO revision gave the scan enable nets new loads and read
# 335 ps at u_srs_store/_4979_/SE at FF, where the base had read 285 ps.
set ::final_slew_repair 305.0
# The ECO revision keeps the base's clock tree, which its sign-off holds
# frozen: with TOP_FINAL_KEEP_CLOCKS set, only data cells swap, and port
# register offsets are reported, not repaired.
set ::final_keep_clocks [expr { [info exists ::env(TOP_FINAL_KEEP_CLOCKS)] && $::env(TOP_FINAL_KEEP_CLOCKS) }]
set ::final_min_gain 0.1
set ::final_max_swaps 40

set ::final_block [ord::get_db_block]
set ::final_db [ord::get_db]
set ::final_speeds {R 0 L 1 SL 2}

# The SPEF comes from extract_top.tcl, run by top-final in a session of its
# own: an extraction here would drop the router's patches before the final
# database is written (run 16).
set spef $::env(RESULTS_DIR)/6_1_fill.spef
if { ![file exists $spef] } {
  utl::error FLW 990 "Threshold swaps: there is no $spef to time 6_1_fill.odb with."
}
# The parasitics go in ahead of the SDC, whose port delays count from the
# clock pin nearest the mean arrival: ranked on unextracted arrivals, that
# pin was another than sign-off's, and run 37's input port registers read
# +6.1 ps of hold here and -12.1 ps in sign-off. They are read again after
# it, as sign-off does, since once the SDC has asked for an arrival the
# timer keeps each net's reduced model, which its later set_load does not
# reach.
proc final_read_spef { spef } {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
final_read_spef $spef
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
sta::set_analysis_type_cmd on_chip_variation
sta::set_gated_clk_checks_enabled 1
final_read_spef $spef

# scan_en and test_mode are held constant in both sign-off modes. Their
# paths stay out of the search, and are timed again after it.
set test_ports [get_ports {scan_en test_mode}]
set_false_path -from $test_ports

source [file join [file dirname [info script]] clock_report_top.tcl]
set ::final_port_registers [top_port_registers]
set ::final_clock_pins {}
foreach pin [sta::all_registers -clock_pins] {
  if { ![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock] } {
    lappend ::final_clock_pins $pin
  }
}
if { "typ" ni $::env(CORNERS) } {
  utl::error FLW 991 "Threshold swaps: the typical corner is not loaded (CORNERS is $::env(CORNERS))."
}
set ::final_typical [sta::find_scene typ]

# Worst setup and hold (ps) and, where clock cells change, the port
# register furthest from the mean and the worst clock pin slew at TT
proc final_state { {clocked 1} } {
  set state [dict create setup [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    hold [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  if { $clocked } {
    dict set state port [final_port_offset]
    dict set state clock_slew [final_clock_slew]
  }
  return $state
}

proc final_clock_slew {} {
  set worst 0.0
  foreach pin $::final_clock_pins {
    foreach vertex [$pin vertices] {
      foreach edge {rise fall} {
        set worst [expr { max($worst, [$vertex slew_scenes_string $edge $::final_typical max false 3]) }]
      }
    }
  }
  return $worst
}

# The standard cell data pin with the worst slew over the corners, as
# {slew pin}, with the slew in ps. Pins of the partitions and memories are
# left out: on run 37's top a partition's weight input read 338.7 ps here,
# and sign-off's slew check read 278.6 ps as the worst, so sign-off does not
# hold those pins to 320 ps.
proc final_worst_data_slew {} {
  set worst 0.0
  set worst_pin ""
  foreach pin [get_pins -hierarchical *] {
    set slew [get_property $pin slew_max]
    if { $slew eq "" || $slew <= $worst || [get_property $pin is_clock] } {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if { $iterm == "NULL" || [[[$iterm getInst] getMaster] isBlock] } {
      continue
    }
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] ni {POWER GROUND CLOCK} } {
      set worst $slew
      set worst_pin $pin
    }
  }
  return [list $worst $worst_pin]
}

# Worst slew at the pins that the cells of a move drive (ps)
proc final_output_slew { move } {
  set worst 0.0
  foreach pair $move {
    foreach iterm [[lindex $pair 0] getITerms] {
      if { ![$iterm isOutputSignal] || [$iterm getNet] == "NULL" } {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        set pin [sta::find_pin [[$load getInst] getName]/[[$load getMTerm] getName]]
        set slew [get_property $pin slew_max]
        if { $slew ne "" } {
          set worst [expr { max($worst, $slew) }]
        }
      }
    }
  }
  return $worst
}

# Largest offset from the mean clock arrival over the port registers and
# corners (ps), with the register
proc final_port_offset {} {
  lassign [::clock_arrival::measure clk] name registers means
  set worst 0.0
  set worst_name ""
  dict for {name inst} $::final_port_registers {
    set pin [top_clock_pin $inst]
    if { $pin eq "" } {
      continue
    }
    dict for {corner time} [top_arrival $pin] {
      set offset [expr { abs($time - [dict get $means $corner]) * 1e12 }]
      if { $offset > $worst } {
        set worst $offset
        set worst_name $name
      }
    }
  }
  return [list $worst $worst_name]
}

proc final_register_offset { name } {
  lassign [::clock_arrival::measure clk] - registers means
  set worst 0.0
  dict for {corner time} [top_arrival [top_clock_pin [dict get $::final_port_registers $name]]] {
    set worst [expr { max($worst, abs($time - [dict get $means $corner]) * 1e12) }]
  }
  return $worst
}

# Other flavors of a cell with the same footprint, as {master speed} pairs
proc final_flavors { inst } {
  set master [$inst getMaster]
  if { ![regexp {^(.+)_ASAP7_75t_(SL|L|R)$} [$master getName] -> base own] } {
    return {}
  }
  set flavors {}
  dict for {vt speed} $::final_speeds {
    set name ${base}_ASAP7_75t_$vt
    set other [$::final_db findMaster $name]
    if { $vt eq $own || $other == "NULL" || [llength [get_lib_cells -quiet */$name]] == 0 } {
      continue
    }
    if { [$other getWidth] != [$master getWidth] || [$other getHeight] != [$master getHeight] } {
      continue
    }
    lappend flavors [list $name $speed]
  }
  return $flavors
}

proc final_speed { inst } {
  if { ![regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> vt] } {
    return -1
  }
  return [dict get $::final_speeds $vt]
}

proc final_is_clock_cell { inst } {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    return 1
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] eq "CLOCK" } {
      return 1
    }
  }
  return 0
}

# Cells of the clock tree above a clock pin, nearest first. A clock gate is
# followed through its clock input, anything else through its only input.
proc final_clock_path { iterm } {
  set cells {}
  for { set level 0 } { $level < 40 } { incr level } {
    set net [$iterm getNet]
    if { $net == "NULL" } {
      break
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      break
    }
    set inst [$driver getInst]
    if { [[$inst getMaster] isBlock] } {
      break
    }
    lappend cells $inst
    set next {}
    foreach input [$inst getITerms] {
      if { [$input isInputSignal] && [$input getNet] != "NULL" } {
        if { [[$input getMTerm] getName] eq "CLK" } {
          set next $input
          break
        }
        lappend next $input
      }
    }
    if { [llength $next] != 1 } {
      break
    }
    set iterm $next
  }
  return $cells
}

proc final_clock_iterm { inst } {
  set pin [top_clock_pin [sta::find_instance [$inst getName]]]
  if { $pin eq "" } {
    return ""
  }
  return [sta::sta_to_db_pin $pin]
}

# Clock cells on one side of a path only
proc final_branch_cells { launch capture } {
  set launch_path [expr { $launch eq "" ? {} : [final_clock_path $launch] }]
  set capture_path [expr { $capture eq "" ? {} : [final_clock_path $capture] }]
  set cells {}
  foreach inst [concat $launch_path $capture_path] {
    if { ($inst in $launch_path) != ($inst in $capture_path) } {
      lappend cells $inst
    }
  }
  return $cells
}

# Moves, each a list of {instance master} pairs: the cells of the worst
# path to the target, and the clock cells on its launch or capture side
# alone, each in every other flavor. Data cells go only the way that can
# help (faster for setup, slower for hold). A clock cell made faster is
# also tried with the buffers it drives one step slower, which keeps its
# branch's arrival while its own arcs get faster (run 19: Gram-Schmidt gate
# clones to SLVT, the two LVT buffers behind each to RVT).
proc final_moves { kind target } {
  set data {}
  set clock {}
  if { $kind eq "port" } {
    set clock [final_clock_path [final_clock_iterm [sta::sta_to_db_inst [sta::find_instance $target]]]]
  } elseif { $kind ne "slew" } {
    set side [expr { $kind eq "setup" ? "max" : "min" }]
    set path [lindex [find_timing_paths -to $target -path_delay $side] 0]
    set start [sta::sta_to_db_pin [get_property $path startpoint]]
    set end [sta::sta_to_db_pin $target]
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if { [get_property $pin is_port] } {
        continue
      }
      set inst [[sta::sta_to_db_pin $pin] getInst]
      if { ![[$inst getMaster] isBlock] && $inst ni $data } {
        lappend data $inst
      }
    }
    set launch [expr { $start eq "NULL" ? "" : [final_clock_iterm [$start getInst]] }]
    set capture [expr { $end eq "NULL" ? "" : [final_clock_iterm [$end getInst]] }]
    # A clock gate's enable is captured at its own clock pin.
    if { $end ne "NULL" && [string match ICG* [[[$end getInst] getMaster] getName]] } {
      set capture [[$end getInst] findITerm CLK]
    }
    set clock [final_branch_cells $launch $capture]
  }

  if { $kind eq "slew" } {
    # The driver of the pin's net, and the drivers of that cell's inputs
    set driver [[[sta::sta_to_db_pin $target] getNet] getFirstOutput]
    if { $driver != "NULL" } {
      set inst [$driver getInst]
      lappend data $inst
      foreach input [$inst getITerms] {
        if { [$input isInputSignal] && [$input getNet] != "NULL" && [[$input getNet] getFirstOutput] != "NULL" } {
          set before [[[$input getNet] getFirstOutput] getInst]
          if { ![[$before getMaster] isBlock] && $before ni $data } {
            lappend data $before
          }
        }
      }
    }
  }
  if { $::final_keep_clocks } {
    set clock {}
  }

  set moves {}
  foreach inst $data {
    if { [final_is_clock_cell $inst] } {
      if { $inst ni $clock && !$::final_keep_clocks } {
        lappend clock $inst
      }
      continue
    }
    set speed [final_speed $inst]
    foreach flavor [final_flavors $inst] {
      lassign $flavor master other
      if { ($kind in {setup slew} && $other > $speed) || ($kind eq "hold" && $other < $speed) } {
        lappend moves [list [list $inst $master]]
      }
    }
  }
  foreach inst $clock {
    set speed [final_speed $inst]
    foreach flavor [final_flavors $inst] {
      lassign $flavor master other
      lappend moves [list [list $inst $master]]
      if { $other <= $speed } {
        continue
      }
      set behind {}
      set output [lindex [lmap iterm [$inst getITerms] { expr { [$iterm isOutputSignal] ? $iterm : [continue] } }] 0]
      if { $output eq "" || [$output getNet] == "NULL" } {
        continue
      }
      foreach load [[$output getNet] getITerms] {
        set cell [$load getInst]
        if { [$load isInputSignal] && [final_is_clock_cell $cell] && ![string match ICG* [[$cell getMaster] getName]] } {
          set slower {}
          foreach candidate [final_flavors $cell] {
            if { [lindex $candidate 1] == [final_speed $cell] - 1 } {
              set slower [lindex $candidate 0]
            }
          }
          if { $slower eq "" } {
            set behind {}
            break
          }
          lappend behind [list $cell $slower]
        }
      }
      if { [llength $behind] > 0 && [llength $behind] <= 4 } {
        lappend moves [concat [list [list $inst $master]] $behind]
      }
    }
  }
  return $moves
}

proc final_swap { pairs } {
  set undo {}
  foreach pair $pairs {
    lassign $pair inst master
    set from [[$inst getMaster] getName]
    if { ![replace_cell [sta::find_instance [$inst getName]] [lindex [get_lib_cells */$master] 0]]
         || [[$inst getMaster] getName] ne $master } {
      utl::error FLW 993 "Threshold swap: [$inst getName] did not take $master."
    }
    lappend undo [list $inst $from]
  }
  return [lreverse $undo]
}

proc final_target_value { kind target } {
  switch $kind {
    setup { return [get_property $target slack_max] }
    hold { return [get_property $target slack_min] }
    port { return [expr { -[final_register_offset $target] }] }
    slew { return [expr { -[get_property $target slew_max] }] }
  }
}

proc final_describe { swaps } {
  join [lmap swap $swaps { format "%s %s -> %s" {*}$swap }] ", "
}

# One repair: of the moves that help the worst miss of this kind, the one
# that leaves the check's worst slack best
proc final_repair { kind target label before } {
  set target_before [final_target_value $kind $target]
  set best {}
  set tried 0
  foreach move [final_moves $kind $target] {
    set clocked 0
    foreach pair $move {
      set clocked [expr { $clocked || [final_is_clock_cell [lindex $pair 0]] }]
    }
    set slew_before [final_output_slew $move]
    set undo [final_swap $move]
    incr tried
    set after [final_state $clocked]
    set target_after [final_target_value $kind $target]
    set slew_after [final_output_slew $move]
    final_swap $undo
    if { !$clocked } {
      dict set after port [dict get $before port]
      dict set after clock_slew [dict get $before clock_slew]
    }

    # The target must gain, its own check must get no worse anywhere, and
    # the other checks must stay within their limits or get no worse.
    if { $target_after < $target_before + $::final_min_gain } {
      continue
    }
    set fits 1
    foreach {check limit} [list setup $::final_setup_margin hold $::final_hold_margin] {
      set old [dict get $before $check]
      set new [dict get $after $check]
      if { ($check eq $kind && $new < $old) || ($check ne $kind && $new < min($old, $limit)) } {
        set fits 0
      }
    }
    set old_port [lindex [dict get $before port] 0]
    set new_port [lindex [dict get $after port] 0]
    if { $new_port > max($old_port, $::final_port_limit) || ($kind eq "port" && $new_port > $old_port) } {
      set fits 0
    }
    if { [dict get $after clock_slew] > max([dict get $before clock_slew], $::final_clock_slew_limit)
         || $slew_after > max($slew_before, $::final_data_slew_limit) } {
      set fits 0
    }
    if { !$fits } {
      continue
    }
    switch $kind {
      port { set worst [expr { -$new_port }] }
      slew { set worst $target_after }
      default { set worst [dict get $after $kind] }
    }
    if { $best eq "" || $worst > [lindex $best 0] || ($worst == [lindex $best 0] && $target_after > [lindex $best 1]) } {
      set best [list $worst $target_after $move $after]
    }
  }
  if { $best eq "" } {
    utl::warn FLW 996 [format "Threshold swaps: none of %d helps %s at %s (%.1f ps)." $tried $kind $label $target_before]
    return 0
  }

  lassign $best - target_after move after
  set swaps {}
  foreach pair $move undone [lreverse [final_swap $move]] {
    lappend swaps [list [[lindex $pair 0] getName] [lindex $undone 1] [lindex $pair 1]]
  }
  lappend ::final_swaps {*}$swaps
  utl::info FLW 997 [format "Threshold swap for %s at %s: %s. There %.1f -> %.1f ps, worst setup %.1f -> %.1f ps,\
 hold %.1f -> %.1f ps, port register %.1f -> %.1f ps from the mean, clock pin slew at TT %.1f -> %.1f ps (%d tried)." $kind $label \
    [final_describe $swaps] $target_before $target_after [dict get $before setup] [dict get $after setup] \
    [dict get $before hold] [dict get $after hold] [lindex [dict get $before port] 0] [lindex [dict get $after port] 0] \
    [dict get $before clock_slew] [dict get $after clock_slew] $tried]
  return 1
}

proc final_misses { state { aim 1 } } {
  set misses {}
  set setup [dict get $state setup]
  if { $setup < $::final_setup_margin
       || ($aim && $setup < $::final_setup_aim && $::final_aim_count < $::final_aim_swaps) } {
    lappend misses setup
  }
  if { [dict get $state hold] < $::final_hold_margin } {
    lappend misses hold
  }
  if { [lindex [dict get $state port] 0] > $::final_port_limit } {
    lappend misses port
  }
  if { [dict exists $state slew] && [lindex [dict get $state slew] 0] > $::final_slew_repair } {
    lappend misses slew
  }
  return $misses
}

proc final_format { state } {
  set text [format "setup %.1f ps, hold %.1f ps, port register %s %.1f ps from the mean, clock pin slew at TT %.1f ps" \
    [dict get $state setup] [dict get $state hold] [lindex [dict get $state port] 1] [lindex [dict get $state port] 0] \
    [dict get $state clock_slew]]
  if { [dict exists $state slew] } {
    lassign [dict get $state slew] slew pin
    append text [format ", data slew %.1f ps at %s" $slew [expr { $pin eq "" ? "no pin" : [get_full_name $pin] }]]
  }
  return $text
}

# The search's state: the checks of final_state and the worst data slew
proc final_search_state {} {
  set state [final_state]
  dict set state slew [final_worst_data_slew]
  return $state
}

# Search: the worst miss of setup, then of hold, then of the port registers
set ::final_swaps {}
set start [final_search_state]
utl::info FLW 994 "Threshold swaps, start: [final_format $start]."
set stuck {}
set given_up {}
set failures [dict create]
set state $start
for { set count 0 } { $count < $::final_max_swaps } { incr count } {
  set kind ""
  foreach miss [final_misses $state] {
    if { $miss ni $stuck } {
      set kind $miss
      break
    }
  }
  if { $kind eq "" } {
    break
  }
  switch $kind {
    setup {
      if { [dict get $state setup] >= $::final_setup_margin } {
        incr ::final_aim_count
      }
      set target [[sta::worst_slack_vertex max] pin]
      set label [get_full_name $target]
    }
    hold {
      set target [[sta::worst_slack_vertex min] pin]
      set label [get_full_name $target]
    }
    port {
      set target [lindex [dict get $state port] 1]
      set label $target
    }
    slew {
      set target [lindex [dict get $state slew] 1]
      set label [get_full_name $target]
    }
  }
  # A kind with no helping move is tried once more after a move of another
  # kind, which changes the timing that its moves are judged by. Run 40's
  # search gave up on setup at the merge's gate enable (-4.1 ps) before its
  # three port register moves and did not look again, and sign-off read
  # -0.8 ps there. A second search without a move ends that kind, since
  # each search times the top some 40 to 80 times.
  if { [final_repair $kind $target $label $state] } {
    set stuck $given_up
  } else {
    lappend stuck $kind
    if { [dict exists $failures $kind] } {
      lappend given_up $kind
    }
    dict incr failures $kind
  }
  set state [final_search_state]
}

if { [llength $::final_swaps] == 0 } {
  utl::info FLW 995 "Threshold swaps: none made, the database stays as it came."
} else {
  utl::info FLW 998 "Threshold swaps: [llength $::final_swaps] cells. End: [final_format $state]."
}
set left [final_misses $state 0]
if { [llength $left] > 0 } {
  utl::warn FLW 999 "Threshold swaps leave misses of [join $left {, }]: [final_format $state]."
}
unset_path_exceptions -from $test_ports
