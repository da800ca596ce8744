# Top ECO, one round: timing and edits on the routed database (eco_top.sh)

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TOP_ECO_ODB) 5_route.sdc
set eco_round $::env(TOP_ECO_ROUND)

# The platform bars the HB delay cells (its DONT_USE takes every *xp* cell).
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]

# Margins, in ps. Setup and hold are judged against the same SDC as sign-off
# (its uncertainty included), so a few ps cover the extraction of the nets
# that an edit makes before they are routed.
set eco_setup_margin 5.0
set eco_hold_margin 8.0
# Input port paths keep more hold. Sign-off counts the top's port delays
# from the mean clock arrival at the top's own registers; flat timing, with
# the partitions' registers counted too, finds that mean 9.4 ps earlier at FF
# (run 42: s_axis_ant_tdata[24] -> u_ing_steer/in_beat_q[24], +7.6 ps of hold
# in sign-off, -1.8 ps flat). 12 ps more keeps both readings positive. These
# paths have over 300 ps of setup slack.
set eco_port_hold_margin 20.0
# A delay cell must leave this much setup slack at its pin, estimated before
# its new net is routed. Run 17 took a second HB1xp67 in front of
# u_gs_unit/_10832_/B at 17.1 ps by this estimate, and sign-off read -3.1 ps
# at u_gs_unit/u_work/u_macro/wd_in[114] behind it: the new nets' wires and
# the moved cells cost about 20 ps there.
set eco_hold_setup_floor 25.0
# Delay cells for one endpoint in one round. Run 17 gave srs_ready four
# HB4xp67, each in front of another input of the cone into it, and each
# gained 3 to 6 ps (-36.8 to -23.0 ps); sign-off read -12.9 ps.
set eco_hold_steps 8
# Slew: the cell libraries' limit is 320 ps; a pin over 90% of it is repaired.
set eco_slew_limit 288.0

set eco_spef $::env(RESULTS_DIR)/$::env(TOP_ECO_SPEF)
if { ![file exists $eco_spef] } {
  utl::error FLW 983 "ECO: there is no $eco_spef to time $::env(TOP_ECO_ODB) with."
}

# Flow mode (scan_en and test_mode free, so shift paths count too) at the
# slow, typical and fast corners. The parasitics come from extract_top.tcl,
# since extraction here would drop the router's patches from the wires that
# the round keeps (run 16).
# The parasitics are read as sign-off reads them: before the SDC, whose port
# delays count from the clock pin nearest the mean extracted arrival, and
# again after it, since once the SDC has asked for an arrival the timer
# keeps each net's reduced model, which its later set_load does not reach.
# Each read is once for each corner, since the others would otherwise keep
# no parasitics. With the SDC first, the rounds counted the port delays from
# the pin that the estimate at the tree had chosen, and passed input port
# registers that sign-off failed by 12.1 ps of hold at FF (run 37).
proc eco_read_spef {} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::eco_spef
  }
}
proc eco_time {} {
  eco_read_spef
  set ::clock_tree_built 1
  source $::env(TOP_SDC_FILE)
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_gated_clk_checks_enabled 1
  eco_read_spef
}

proc eco_summary { label } {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set slews [llength [eco_slew_pins]]
  set clock_over 0
  set clock_worst 0.0
  foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if { $iterm == "NULL" || [[[$iterm getInst] getMaster] isBlock] } {
      continue
    }
    set slew [eco_clock_pin_slew $pin]
    set clock_worst [expr { max($clock_worst, $slew) }]
    if { $slew > $::eco_clock_pin_limit } {
      incr clock_over
    }
  }
  utl::info FLW 970 [format "ECO %s: worst setup %.1f ps, worst hold %.1f ps, %d pins over %.0f ps of slew;\
 clock pins at TT up to %.1f ps, %d over %.0f ps." $label $setup $hold $slews $::eco_slew_limit $clock_worst $clock_over \
    $::eco_clock_pin_limit]
  return [list $setup $hold $slews]
}

# Data pins whose slew at any corner is over the ECO's limit
proc eco_slew_pins {} {
  set pins {}
  foreach pin [get_pins -hierarchical *] {
    set slew [get_property $pin slew_max]
    if { $slew ne "" && $slew > $::eco_slew_limit && ![get_property $pin is_clock] } {
      set net [[sta::sta_to_db_pin $pin] getNet]
      if { $net != "NULL" && [$net getSigType] ni {POWER GROUND CLOCK} } {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# The worst slew over the pins of a net
proc eco_net_slew { net } {
  set worst 0.0
  foreach pin [eco_net_pins $net] {
    set worst [expr { max($worst, [get_property $pin slew_max]) }]
  }
  return $worst
}

# The pins of a net, for the timer
proc eco_net_pins { net } {
  lmap iterm [$net getITerms] { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
}

# Cells edited in this round; their nets are routed again, as are the nets
# that lost a pin.
set eco_touched {}
set eco_touched_nets {}
proc eco_touch { inst } {
  dict set ::eco_touched $inst 1
}

# Sizes of one function, smallest first, from the same Vt library
proc eco_stronger { inst } {
  set master [[$inst getMaster] getName]
  if { ![regexp {^([A-Za-z0-9]+?)x([0-9p]+)(f?)_ASAP7_75t_([A-Z]+)$} $master -> family size fast vt] } {
    return {}
  }
  set sizes {}
  foreach cell [get_lib_cells */${family}x*_ASAP7_75t_$vt] {
    set name [get_name $cell]
    if { [regexp "^${family}x(\[0-9p\]+)(f?)_ASAP7_75t_$vt\$" $name -> other] } {
      set value [string map {p .} $other]
      if { $value > [string map {p .} $size] } {
        lappend sizes [list $value $name]
      }
    }
  }
  return [lmap entry [lsort -real -index 0 $sizes] { lindex $entry 1 }]
}

# Register clock pins: sign-off holds each flop and latch clock pin to 60 ps
# of slew at TT. The rounds aim at 54 ps there (90%).
set eco_clock_pin_limit 54.0
proc eco_clock_pin_slew { pin } {
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set worst [expr { max($worst, [$vertex slew_scenes_string $edge $::eco_typical max false 3]) }]
    }
  }
  return $worst
}

# The register clock pins (partitions and memories aside) on a net, as
# {pin slew-at-TT} pairs
proc eco_clock_sinks { net } {
  set sinks {}
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] ne "INPUT" || [[[$iterm getInst] getMaster] isBlock] } {
      continue
    }
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if { [get_property $pin is_clock] && [get_property $pin is_register_clock] } {
      lappend sinks [list $pin [eco_clock_pin_slew $pin]]
    }
  }
  return $sinks
}

proc eco_worst_clock_sink { net } {
  set worst 0.0
  foreach sink [eco_clock_sinks $net] {
    set worst [expr { max($worst, [lindex $sink 1]) }]
  }
  return $worst
}

# Sizes of a cell up from its own, one step at a time within its kind and
# threshold, judged by a measure of its net (a command given the net): the
# size with the least, as {master value}. The search stops at the first
# size within the limit, and leaves the cell at the last size tried.
proc eco_best_size { inst measure net limit } {
  set best [[$inst getMaster] getName]
  set best_value [{*}$measure $net]
  foreach master [eco_stronger $inst] {
    replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$master] 0]
    set value [{*}$measure $net]
    if { $value < $best_value } {
      set best $master
      set best_value $value
    }
    if { $value <= $limit } {
      break
    }
  }
  return [list $best $best_value]
}

# 1. Port registers' own clock buffers stand beside the buffer they copy,
# which can be over 100 um from their registers when no on-time leaf is
# near them (grt_top.tcl). A buffer with one register moves to the midpoint
# between its driver and that register when it stands over 40 um from it,
# which halves each wire. A buffer with several registers, which stands
# beside the egress merge's gated trees for most of them, moves so only
# where one of its clock pins is over the limit at TT; it then goes to the
# midpoint between its driver and its registers' centre, and only where no
# larger size in place meets the limit.
proc eco_port_clocks {} {
  set moved 0
  foreach inst [$::block getInsts] {
    if { ![string match clkbuf_port_* [$inst getName]] } {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    set input [[$inst findITerm A] getNet]
    set sinks [lmap iterm [$output getITerms] { expr { [$iterm getIoType] eq "INPUT" ? $iterm : [continue] } }]
    set driver [$input getFirstOutput]
    if { [llength $sinks] == 0 || $driver == "NULL" } {
      continue
    }
    set sink_x 0
    set sink_y 0
    foreach sink $sinks {
      lassign [[$sink getInst] getLocation] one_x one_y
      incr sink_x $one_x
      incr sink_y $one_y
    }
    set sink_x [expr { $sink_x / [llength $sinks] }]
    set sink_y [expr { $sink_y / [llength $sinks] }]
    lassign [[$driver getInst] getLocation] driver_x driver_y
    lassign [$inst getLocation] x y
    set distance [expr { (abs($sink_x - $x) + abs($sink_y - $y)) / double($::units) }]
    if { $distance <= 40.0 } {
      continue
    }
    if { [llength $sinks] > 1 } {
      set slew [eco_worst_clock_sink $output]
      if { $slew <= $::eco_clock_pin_limit } {
        continue
      }
      # Where a larger size meets the limit in place, eco_clock_slew gives
      # it that size, and the registers keep their clock wire.
      set from [[$inst getMaster] getName]
      set fits 0
      foreach master [eco_stronger $inst] {
        replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$master] 0]
        if { [eco_worst_clock_sink $output] <= $::eco_clock_pin_limit } {
          set fits 1
          break
        }
      }
      replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$from] 0]
      if { $fits } {
        continue
      }
      utl::info FLW 1040 [format "Clock buffer %s drives %d registers, %.1f um from their centre, %.1f ps at TT." \
        [$inst getName] [llength $sinks] $distance $slew]
    }
    set mid_x [expr { ($sink_x + $driver_x) / 2 }]
    set mid_y [expr { ($sink_y + $driver_y) / 2 }]
    $inst setLocation $mid_x $mid_y
    eco_touch $inst
    incr moved
    utl::info FLW 971 [format "Clock buffer %s, %.1f um from its registers' centre, moved to %.1f %.1f." [$inst getName] \
      $distance [expr { $mid_x / double($::units) }] [expr { $mid_y / double($::units) }]]
  }
  return $moved
}

# 1b. A port register's own clock buffer copies a leaf buffer's size, and
# after the move above it still drove 71 um of wire to
# u_clk_ctrl/u_rst_sync/q, whose clock pin sign-off read at 78.2 ps of slew
# at TT against 60 (run 32). Each such buffer whose register's clock pin is
# over 54 ps (90% of the limit) at any loaded corner goes up in size, one
# step at a time, until the pin is within it.
set eco_clock_slew_limit 54.0
set eco_clkrep_count 0
proc eco_port_clock_slew {} {
  set resized 0
  foreach inst [$::block getInsts] {
    if { ![string match clkbuf_port_* [$inst getName]] } {
      continue
    }
    set sinks [lmap iterm [[[$inst findITerm Y] getNet] getITerms] {
      expr { [$iterm getIoType] eq "INPUT" ? $iterm : [continue] } }]
    if { [llength $sinks] != 1 || [[[lindex $sinks 0] getMTerm] getName] ne "CLK" } {
      continue
    }
    set sink [lindex $sinks 0]
    set pin [get_pins "[[$sink getInst] getName]/[[$sink getMTerm] getName]"]
    set from [[$inst getMaster] getName]
    set slew [get_property $pin slew_max]
    foreach master [eco_stronger $inst] {
      if { $slew <= $::eco_clock_slew_limit } {
        break
      }
      replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$master] 0]
      set slew [get_property $pin slew_max]
    }
    # Where the wire, not the buffer, makes the slew, a copy of the
    # buffer beside the register drives its pin.
    if { $slew > $::eco_clock_slew_limit } {
      replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$from] 0]
      set name eco_clkrep_${::eco_round}_[incr ::eco_clkrep_count]
      set repeater [odb::dbInst_create $::block [$inst getMaster] $name]
      set net [odb::dbNet_create $::block ${name}_net]
      $net setSigType CLOCK
      set old_net [$sink getNet]
      $sink disconnect
      $sink connect $net
      [$repeater findITerm A] connect $old_net
      [$repeater findITerm Y] connect $net
      $repeater setLocation {*}[[$sink getInst] getLocation]
      $repeater setPlacementStatus PLACED
      eco_touch $repeater
      eco_touch [$sink getInst]
      dict set ::eco_touched_nets $old_net 1
      utl::info FLW 1037 [format "Port clock buffer %s: %.1f ps at %s, a copy %s now drives it." [$inst getName] \
        $slew [get_full_name $pin] $name]
      incr resized
    }
    if { [[$inst getMaster] getName] ne $from } {
      eco_touch $inst
      incr resized
      utl::info FLW 1035 [format "Port clock buffer %s %s -> %s, slew at %s %.1f ps." [$inst getName] $from \
        [[$inst getMaster] getName] [get_full_name $pin] $slew]
    }
  }
  return $resized
}

# 1c. Any register clock pin still over the limit at TT: the clock buffer
# that drives it goes up in size, one step at a time, while that lowers the
# worst clock pin on its net. Where the wire, not the buffer, makes the
# slew, the buffer keeps its size and a copy of it at the centre of the pins
# over the limit drives them. A net whose driver moved in this round waits
# for the next, whose extraction has the new wires.
set eco_clock_copy_count 0
proc eco_clock_slew {} {
  set nets {}
  foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if { $iterm == "NULL" || [[[$iterm getInst] getMaster] isBlock] || [$iterm getNet] == "NULL" } {
      continue
    }
    if { [eco_clock_pin_slew $pin] > $::eco_clock_pin_limit } {
      dict set nets [$iterm getNet] 1
    }
  }
  set edited 0
  foreach net [dict keys $nets] {
    # An edit on a net above may have brought this one within the limit.
    set before [eco_worst_clock_sink $net]
    if { $before <= $::eco_clock_pin_limit } {
      continue
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || ![regexp {^BUFx} [[[$driver getInst] getMaster] getName]] } {
      utl::warn FLW 1042 [format "Clock net %s: %.1f ps at TT, and its driver is no buffer." [$net getName] $before]
      continue
    }
    set inst [$driver getInst]
    if { [dict exists $::eco_touched $inst] } {
      utl::info FLW 1043 [format "Clock net %s: %.1f ps at TT; %s moved in this round, so the next one judges it." \
        [$net getName] $before [$inst getName]]
      continue
    }
    set from [[$inst getMaster] getName]
    lassign [eco_best_size $inst eco_worst_clock_sink $net $::eco_clock_pin_limit] best best_slew
    if { $best_slew > $::eco_clock_pin_limit } {
      replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$from] 0]
      set over {}
      set sum_x 0
      set sum_y 0
      foreach sink [eco_clock_sinks $net] {
        lassign $sink pin slew
        if { $slew > $::eco_clock_pin_limit } {
          set iterm [sta::sta_to_db_pin $pin]
          lappend over $iterm
          lassign [[$iterm getInst] getLocation] x y
          incr sum_x $x
          incr sum_y $y
        }
      }
      set name eco_clkcopy_${::eco_round}_[incr ::eco_clock_copy_count]
      set copy [odb::dbInst_create $::block [$inst getMaster] $name]
      set copy_net [odb::dbNet_create $::block ${name}_net]
      $copy_net setSigType CLOCK
      foreach iterm $over {
        $iterm disconnect
        $iterm connect $copy_net
        eco_touch [$iterm getInst]
      }
      [$copy findITerm A] connect $net
      [$copy findITerm Y] connect $copy_net
      $copy setLocation [expr { $sum_x / [llength $over] }] [expr { $sum_y / [llength $over] }]
      $copy setPlacementStatus PLACED
      eco_touch $copy
      dict set ::eco_touched_nets $net 1
      utl::info FLW 1041 [format "Clock net %s: %.1f ps at TT; a copy %s of %s now drives its %d pins over %.0f ps." \
        [$net getName] $before $name [$inst getName] [llength $over] $::eco_clock_pin_limit]
      incr edited
      continue
    }
    if { [[$inst getMaster] getName] ne $best } {
      replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$best] 0]
    }
    if { $best ne $from } {
      eco_touch $inst
      incr edited
      utl::info FLW 1041 [format "Clock net %s: %.1f ps at TT; %s %s -> %s, %.1f ps." [$net getName] $before \
        [$inst getName] $from $best $best_slew]
    }
  }
  return $edited
}

# Run 18's route also moved one launch register, u_gs_unit/local_rst_n, to
# an earlier leaf by name, for the Gram-Schmidt gate enables that the RTL
# of 401d3bb now decides a cycle early from a flop of their own (run 26:
# +228.9 ps at that flop). The named move stopped the first clean build of
# that RTL (run 30), whose route has other leaf names, and is gone.

# 2a. Hold cells on the failing setup paths, made smaller where hold keeps
# its margin. The tree stage's hold repair puts a delay cell at a driver and
# moves onto it every load that a short path runs through, so long paths
# through the same loads pay its delay too: on run 31's tree stage an
# HB4xp67 (138 ps at SS) at u_srs_store/group_full[7] lay on the path to a
# Gram-Schmidt gate enable that missed setup by 24.9 ps, and the SRS
# memory's address path held three of them. Moving such loads back to the
# driver was no cure there, since each of them has a short path too. An
# HB4xp67 is about 39 ps at FF but three to four times that at SS, so a
# smaller cell gives back more setup than it takes from hold. Each hold
# cell on the worst setup paths goes one size down at a time while every
# load's hold slack, read after the swap, keeps the margin; a swap that
# breaks it is undone.
# The hold margin that an endpoint's worst path must keep: more where that
# path starts at an input port.
proc eco_hold_margin_at { pin } {
  set path [lindex [find_timing_paths -to $pin -path_delay min] 0]
  if { $path ne "" } {
    set start [get_property $path startpoint]
    if { [get_property $start is_port] && [get_full_name $start] ni {scan_en test_mode} } {
      return $::eco_port_hold_margin
    }
  }
  return $::eco_hold_margin
}

# The largest margin among a cell's loads
proc eco_loads_hold_margin { loads } {
  set margin $::eco_hold_margin
  foreach load $loads {
    set margin [expr { max($margin, [eco_hold_margin_at [get_pins $load]]) }]
  }
  return $margin
}

proc eco_trim_hold {} {
  if { [sta::time_sta_ui [sta::worst_slack_cmd max]] >= $::eco_setup_margin } {
    return 0
  }
  # The paths are read in full before any swap, since a swap frees them.
  set candidates {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 400 -endpoint_path_count 1 \
                      -slack_max $::eco_setup_margin] {
    foreach pin [[$path_end path] pins] {
      set cells [get_cells -quiet -of_objects $pin]
      if { [llength $cells] == 1 && [string match HB* [get_property $cells ref_name]] } {
        dict set candidates [get_full_name $cells] 1
      }
    }
  }
  set trimmed 0
  set removed 0
  set undone 0
  foreach name [dict keys $candidates] {
    set inst [$::block findInst $name]
    if { $inst != "NULL" } {
      set output [$inst getFirstOutput]
      if { $output == "NULL" || [$output getNet] == "NULL" } {
        continue
      }
      set loads [lmap load [eco_net_pins [$output getNet]] {
        expr { [get_property $load direction] eq "input" ? [get_full_name $load] : [continue] } }]
      # The last rung is a plain BUFx2 of the same threshold, about 10 ps
      # at FF where an HB1xp67 driving a memory's input wire took 41, and
      # 118 at SS (run 32's route).
      set changed 0
      while { [regexp {^HB([1-4])xp67_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> size vt] } {
        set master [$inst getMaster]
        if { $size == 1 } {
          set smaller BUFx2_ASAP7_75t_$vt
        } else {
          set smaller HB[expr { $size - 1 }]xp67_ASAP7_75t_$vt
        }
        $inst swapMaster [[ord::get_db] findMaster $smaller]
        set worst INF
        foreach load $loads {
          set slack [get_property [get_pins $load] slack_min]
          if { $slack ne "INF" && ($worst eq "INF" || $slack < $worst) } {
            set worst $slack
          }
        }
        if { $worst ne "INF" && $worst < [eco_loads_hold_margin $loads] } {
          $inst swapMaster $master
          incr undone
          break
        }
        set changed 1
      }
      # The cell goes altogether when its loads keep the margin without its
      # fast-corner delay and 5 ps for the wire that replaces it.
      if { [regexp {^(HB1xp67|BUFx2)_} [[$inst getMaster] getName]] } {
        set worst INF
        foreach load $loads {
          set slack [get_property [get_pins $load] slack_min]
          if { $slack ne "INF" && ($worst eq "INF" || $slack < $worst) } {
            set worst $slack
          }
        }
        set delay ""
        foreach edge {rise fall} {
          set from [get_property [get_pins $name/A] arrival_min_$edge]
          set to [get_property [get_pins $name/Y] arrival_min_$edge]
          if { [string is double -strict $from] && [string is double -strict $to]
               && ($delay eq "" || $to - $from > $delay) } {
            set delay [expr { $to - $from }]
          }
        }
        if { $worst ne "INF" && $delay ne "" && $worst - $delay >= [eco_loads_hold_margin $loads] + 5.0 } {
          foreach load $loads {
            eco_touch [[sta::sta_to_db_pin [get_pins $load]] getInst]
          }
          eco_unbuffer $inst
          incr removed
          continue
        }
      }
      if { $changed } {
        eco_touch $inst
        incr trimmed
      }
    }
  }
  utl::info FLW 1034 "Hold cells on failing setup paths: $trimmed made smaller or faster, $removed removed, $undone last steps undone."
  return [expr { $trimmed + $removed }]
}

# 2. Setup by sizing, threshold and pin swaps, with no new cells. With
# buffering allowed, repair_timing on the routed top stopped with RSZ-0074
# (no tree from the global routes of u_gs_unit/net5935, run 18).
proc eco_setup {} {
  if { [sta::time_sta_ui [sta::worst_slack_cmd max]] >= $::eco_setup_margin } {
    return 0
  }
  set before [dict create]
  foreach inst [$::block getInsts] {
    dict set before $inst [eco_connections $inst]
  }
  repair_timing -setup -setup_margin $::eco_setup_margin -skip_buffering -skip_gate_cloning \
    -skip_buffer_removal
  set resized 0
  set swapped 0
  set added 0
  foreach inst [$::block getInsts] {
    if { ![dict exists $before $inst] } {
      eco_touch $inst
      incr added
      continue
    }
    lassign [dict get $before $inst] master nets
    lassign [eco_connections $inst] master_after nets_after
    if { $master_after ne $master } {
      eco_touch $inst
      incr resized
    } elseif { $nets_after ne $nets } {
      eco_touch $inst
      incr swapped
    }
  }
  utl::info FLW 972 "Setup: $resized cells resized, $swapped with pins swapped, $added buffers added."
  return [expr { $resized + $swapped + $added }]
}

# A cell's master and the nets on its pins. Other wires stay in place,
# so a pin swap, which keeps the master, must be found too.
proc eco_connections { inst } {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [expr { $net == "NULL" ? "" : [$net getId] }]
  }
  return [list [[$inst getMaster] getName] $nets]
}

# 3. Slew: a driver over the limit takes the next size up of its own kind
# until every pin of its net is within it. The weight nets from u_wgt_tx
# reach all four partitions (about 400 um) on an INVx2 or INVx3.
# A net whose driver has no larger size with less slew is split: a BUFx12f
# at the centre of the farther half of its loads drives that half. In run
# 32 one scan enable net of the merge, on a BUFx24, reached 347.5 ps in the
# flow and 347.5 ps at FF in sign-off (limit 320). Only nets of the
# scan_en port's buffer tree, which sign-off times in shift alone, or nets
# whose loads all keep 100 ps of setup, are split, since the buffer delays
# the farther half.
set eco_split_count 0
proc eco_from_port { net port } {
  for { set depth 0 } { $depth < 32 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getName] eq $port } {
        return 1
      }
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]] } {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if { $net == "NULL" } {
      return 0
    }
  }
  return 0
}

proc eco_split { inst dnet } {
  set loads {}
  set all_slack 1
  foreach iterm [$dnet getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set slack [get_property $pin slack_max]
    if { $slack ne "INF" && $slack < 100.0 } {
      set all_slack 0
    }
    lassign [[$iterm getInst] getLocation] x y
    lappend loads [list $iterm $pin $x $y]
  }
  if { [llength $loads] < 4 || [$dnet getBTermCount] > 0 || (!$all_slack && ![eco_from_port $dnet scan_en]) } {
    return 0
  }
  lassign [$inst getLocation] driver_x driver_y
  set ranked [lsort -integer -index 0 [lmap entry $loads {
    lassign $entry iterm pin x y
    list [expr { abs($x - $driver_x) + abs($y - $driver_y) }] $iterm $pin $x $y
  }]]
  set far [lrange $ranked [expr { [llength $ranked] / 2 }] end]
  set sum_x 0
  set sum_y 0
  foreach entry $far {
    incr sum_x [lindex $entry 3]
    incr sum_y [lindex $entry 4]
  }
  set name eco_split_${::eco_round}_$::eco_split_count
  incr ::eco_split_count
  set pins [lmap entry $far { lindex $entry 2 }]
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -net [$dnet getName] -load_pins $pins \
    -buffer_name $name -net_name ${name}_net
  set first [lindex $far 0 1]
  set buffer [[[$first getNet] getFirstOutput] getInst]
  # The centre of loads on partition pins can fall on a macro or in a
  # channel without rows; the buffer then starts at the driver.
  set x [expr { $sum_x / [llength $far] }]
  set y [expr { $sum_y / [llength $far] }]
  set boxes [lmap blockage [$::block getBlockages] { $blockage getBBox }]
  foreach other [$::block getInsts] {
    if { [[$other getMaster] isBlock] } {
      lappend boxes [$other getBBox]
    }
  }
  foreach box $boxes {
    if { $x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax] } {
      set x $driver_x
      set y $driver_y
      break
    }
  }
  $buffer setLocation $x $y
  eco_touch $buffer
  eco_touch $inst
  foreach entry $far {
    eco_touch [[lindex $entry 1] getInst]
  }
  utl::info FLW 1036 [format "Slew: %s %s drives %d loads, the farther %d now behind %s." [$inst getName] \
    [[$inst getMaster] getName] [llength $loads] [llength $far] [$buffer getName]]
  return 1
}

# 3a. Input ports. The SDC drives each input through a BUFx2, which over
# some 100 um of wire leaves about 300 to 330 ps of slew at SS (limit 320):
# the west and east ports reach the spine through the channels between the
# partitions, and placement puts each port's buffer beside its loads in the
# spine, at the far end of that wire. Such a net has no driver in the design
# to size, so eco_slew passes it by. A port net with a pin over the ECO's
# limit whose one load is a buffer has that buffer moved to the port's pin
# and made two sizes larger, so that it drives the long wire instead; a port
# net with other loads gets a new buffer at its pin. Either way the port
# paths get faster, and the hold step after this one keeps their margin.
set eco_port_buffer_count 0
proc eco_port_slew_nets {} {
  set nets {}
  foreach pin [eco_slew_pins] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if { [$net getFirstOutput] != "NULL" } {
      continue
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        dict set nets $net [list $bterm $pin]
      }
    }
  }
  return $nets
}

# A legal-ish point for a cell at a port's pin: the pin's centre, inside
# the core; detailed placement takes it to the nearest free site.
proc eco_point_at_port { bterm master } {
  set box [$bterm getBBox]
  set core [$::block getCoreArea]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set x [expr { min(max($x, [$core xMin]), [$core xMax] - [$master getWidth]) }]
  set y [expr { min(max($y, [$core yMin]), [$core yMax] - [$master getHeight]) }]
  return [list $x $y]
}

proc eco_port_slew {} {
  set edited 0
  dict for {net entry} [eco_port_slew_nets] {
    lassign $entry bterm pin
    set port [$bterm getName]
    set slew [get_property $pin slew_max]
    set loads [lmap iterm [$net getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }]
    set buffer [[lindex $loads 0] getInst]
    if { [llength $loads] == 1 && [regexp {^BUFx} [[$buffer getMaster] getName]] } {
      set from [[$buffer getMaster] getName]
      # The libraries of all three corners name each size, once each.
      set sizes {}
      foreach size [eco_stronger $buffer] {
        if { $size ni $sizes } {
          lappend sizes $size
        }
      }
      if { [llength $sizes] > 0 } {
        set to [lindex $sizes [expr { min(1, [llength $sizes] - 1) }]]
        replace_cell [get_cells [$buffer getName]] [lindex [get_lib_cells */$to] 0]
      }
      lassign [$buffer getLocation] old_x old_y
      $buffer setLocation {*}[eco_point_at_port $bterm [$buffer getMaster]]
      eco_touch $buffer
      dict set ::eco_touched_nets $net 1
      utl::info FLW 1038 [format "Port %s: %.1f ps at %s; %s %s -> %s moved %.1f um to its pin." $port $slew \
        [get_full_name $pin] [$buffer getName] $from [[$buffer getMaster] getName] \
        [expr { (abs([lindex [$buffer getLocation] 0] - $old_x) + abs([lindex [$buffer getLocation] 1] - $old_y)) / double($::units) }]]
    } else {
      set name eco_port_buf_${::eco_round}_[incr ::eco_port_buffer_count]
      set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [$net getName] -buffer_name $name -net_name ${name}_net
      set added [[[lindex $loads 0] getNet] getFirstOutput]
      if { $added == "NULL" } {
        utl::warn FLW 1039 [format "Port %s: %.1f ps at %s, and no buffer could be put at its pin." $port $slew \
          [get_full_name $pin]]
        continue
      }
      set buffer [$added getInst]
      $buffer setLocation {*}[eco_point_at_port $bterm $master]
      $buffer setPlacementStatus PLACED
      eco_touch $buffer
      foreach load $loads {
        eco_touch [$load getInst]
      }
      dict set ::eco_touched_nets $net 1
      utl::info FLW 1038 [format "Port %s: %.1f ps at %s; new %s at its pin drives its %d loads." $port $slew \
        [get_full_name $pin] [$buffer getName] [llength $loads]]
    }
    incr edited
  }
  return $edited
}

proc eco_slew {} {
  set drivers {}
  foreach pin [eco_slew_pins] {
    set dnet [[sta::sta_to_db_pin $pin] getNet]
    set driver [$dnet getFirstOutput]
    if { $driver != "NULL" } {
      dict set drivers [$driver getInst] $dnet
    }
  }
  set resized 0
  dict for {inst dnet} $drivers {
    set from [[$inst getMaster] getName]
    lassign [eco_best_size $inst eco_net_slew $dnet $::eco_slew_limit] best best_slew
    # With no size within the limit, the one with the least slew stays.
    if { [[$inst getMaster] getName] ne $best } {
      replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$best] 0]
    }
    if { $best eq $from } {
      if { $best_slew > $::eco_slew_limit && [eco_split $inst $dnet] } {
        incr resized
        continue
      }
      utl::warn FLW 974 [format "Slew: %s %s has no larger size with less slew, %.1f ps." [$inst getName] $from $best_slew]
      continue
    }
    eco_touch $inst
    incr resized
    utl::info FLW 973 [format "Slew: %s %s -> %s, worst pin %.1f ps." [$inst getName] $from $best $best_slew]
  }
  return $resized
}

# 4. Hold: delay cells in front of the last pin of the worst short path that
# leaves setup room for them. Run 15 put them at the endpoint alone and left
# srs_ready, whose own setup slack was 20 ps, although the pin two gates
# back had 720 ps. Each cell is the smallest that covers the shortfall at
# the fast corner, where it gains least. Gains at the fast corner and setup
# costs at the slow one, in ps, as measured on run 15's routed layout before
# u_srs_store/_4898_/A1 with early and late derates (hold gains of 11, 18, 26
# and 35 ps at FF, 23, 37, 54 and 71 at SS); the cost adds the late derate
# and a tenth.
set eco_hold_cells {
  HB1xp67_ASAP7_75t_R 11 30
  HB2xp67_ASAP7_75t_R 18 45
  HB3xp67_ASAP7_75t_R 26 65
  HB4xp67_ASAP7_75t_R 35 85
}
set eco_hold_count 0

# Take a delay cell out again: its load goes back on the cell's input net.
proc eco_unbuffer { buffer } {
  set name [$buffer getName]
  set input [get_full_name [get_nets -of_objects [get_pins $name/A]]]
  set output [get_nets -of_objects [get_pins $name/Y]]
  set loads [lmap pin [get_pins -of_objects $output] { expr { [get_property $pin direction] eq "input" ? $pin : [continue] } }]
  foreach load $loads {
    disconnect_pin [get_full_name $output] $load
    connect_pin $input $load
  }
  delete_instance $name
  delete_net [get_full_name $output]
}

proc eco_hold {} {
  set paths [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $::eco_port_hold_margin]
  # scan_en and test_mode are static in both sign-off modes; the flow times
  # them only to keep their fanout trees in shape.
  set endpoints {}
  foreach path $paths {
    if { [get_full_name [get_property $path startpoint]] in {scan_en test_mode} } {
      continue
    }
    set start [get_property $path startpoint]
    set margin [expr { [get_property $start is_port] ? $::eco_port_hold_margin : $::eco_hold_margin }]
    if { [get_property $path slack] < $margin } {
      lappend endpoints [get_property $path endpoint]
    }
  }
  set cells 0
  set left 0
  foreach endpoint $endpoints {
    for { set step 0 } { $step < $::eco_hold_steps } { incr step } {
      set path [lindex [find_timing_paths -to $endpoint -path_delay min] 0]
      set slack [get_property $path slack]
      set start [get_property $path startpoint]
      set margin [expr { [get_property $start is_port] ? $::eco_port_hold_margin : $::eco_hold_margin }]
      if { $slack >= $margin || [get_full_name $start] in {scan_en test_mode} } {
        break
      }
      set need [expr { $margin - $slack }]
      set choice {}
      foreach {cell gain cost} $::eco_hold_cells {
        set choice [list $cell $cost]
        if { $gain >= $need } {
          break
        }
      }
      lassign $choice cell cost
      # The cell goes in front of the pin nearest the endpoint where setup
      # still holds with it in place. Its delay depends on what it drives:
      # an HB1xp67 takes about 94 ps at SS in front of an SRAM input (5 fF),
      # three times its cost in front of a gate. So each pin is tried in
      # place, and the cell taken out again where setup fails.
      set placed 0
      foreach point [lreverse [get_property $path points]] {
        set pin [get_property $point pin]
        if { [get_property $pin direction] ne "input" || [get_property $pin is_port] } {
          continue
        }
        set setup [get_property $pin slack_max]
        if { $setup ne "INF" && $setup < $cost + $::eco_hold_setup_floor } {
          continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        if { [[$iterm getNet] getSigType] eq "CLOCK" } {
          continue
        }
        set name eco_hold_${::eco_round}_$::eco_hold_count
        insert_buffer -buffer_cell $cell -net [get_full_name [get_nets -of_objects $pin]] -load_pins $pin \
          -buffer_name $name -net_name ${name}_net
        incr ::eco_hold_count
        # insert_buffer puts the hierarchy in front of the name and a number
        # after it, so the new cell is found as the pin's driver.
        set buffer [[[$iterm getNet] getFirstOutput] getInst]
        set setup [get_property $pin slack_max]
        if { $setup ne "INF" && $setup < $::eco_hold_setup_floor } {
          eco_unbuffer $buffer
          continue
        }
        eco_touch $buffer
        eco_touch [$iterm getInst]
        incr cells
        set placed 1
        utl::info FLW 976 [format "Hold at %s: %.1f ps, %s before %s, setup there %.1f ps." \
          [get_full_name $endpoint] $slack $cell [get_full_name $pin] $setup]
        break
      }
      if { !$placed } {
        utl::warn FLW 975 [format "Hold at %s: %.1f ps, and no pin of its path keeps setup with %s in front." \
          [get_full_name $endpoint] $slack $cell]
        incr left
        break
      }
    }
  }
  utl::info FLW 977 "Hold: [llength $endpoints] endpoints under $::eco_hold_margin ps (input port paths $::eco_port_hold_margin ps), $cells delay cells, $left left."
  return $cells
}

# Legalize the new and changed cells alone, then take the wires off every
# net whose pins changed or moved, and bring their global routes up to date.
# The other wires stay for the detailed router to route around.
proc eco_unroute {} {
  set locked {}
  foreach inst [$::block getInsts] {
    if { ![dict exists $::eco_touched $inst] && [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  global_connect
  set nets {}
  dict for {inst -} $::eco_touched {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} } {
        dict set nets $net 1
      }
    }
  }
  dict for {net -} $::eco_touched_nets {
    dict set nets $net 1
  }
  dict for {net -} $nets {
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_$::eco_round.rpt
  set open 0
  foreach net [$::block getNets] {
    if { [$net getSigType] ni {POWER GROUND} && [$net getWire] == "NULL" && [$net getITermCount] + [$net getBTermCount] > 1 } {
      incr open
    }
  }
  utl::info FLW 978 "[dict size $::eco_touched] cells moved or changed, on [dict size $nets] nets; $open nets are left without wires."
}

# Timing between the steps. This also brings the timer up to date after the
# edits: in one trial without it, the worst setup read -938.8 ps after the
# hold step and -3.1 ps with it.
proc eco_note { label } {
  utl::info FLW 979 [format "ECO, %s: worst setup %.1f ps, worst hold %.1f ps." $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

eco_time
if { "typ" ni $::env(CORNERS) } {
  utl::error FLW 1044 "ECO: the typical corner, where sign-off judges clock slew, is not loaded (CORNERS is $::env(CORNERS))."
}
set eco_typical [sta::find_scene typ]
eco_summary "round $eco_round, start"
set eco_touched {}
set eco_touched_nets {}
remove_fillers
global_route -start_incremental
set edits 0
if { $eco_round == 1 } {
  incr edits [eco_port_clocks]
}
incr edits [eco_trim_hold]
eco_note "after hold cell trim"
incr edits [eco_setup]
eco_note "after setup"
incr edits [eco_port_clock_slew]
incr edits [eco_clock_slew]
incr edits [eco_port_slew]
incr edits [eco_slew]
eco_note "after slew"
incr edits [eco_hold]
eco_note "after hold"
if { [info exists ::env(TOP_ECO_DRY)] } {
  eco_summary "dry round, new nets unextracted"
  set vertex [sta::worst_slack_vertex max]
  catch { puts "worst vertex [get_full_name [$vertex pin]]" }
  catch { report_checks -through [$vertex pin] -path_delay max -digits 1 -fields {slew cap} }
  report_worst_slack -max -digits 1
  report_check_types -max_delay -violators -format end -max_count 5
  report_check_types -clock_gating_setup -violators -max_count 5
  report_checks -path_delay max -fields {slew cap fanout} -digits 1 -group_path_count 3
  report_checks -path_delay min -fields {slew cap fanout} -digits 1
  exit
}

# A round with nothing to do writes nothing, and the database that came in
# is the stage's result. Otherwise eco_route_top.tcl routes the nets that
# have lost their wires.
if { $edits == 0 } {
  utl::info FLW 984 "ECO round $eco_round: nothing to do."
  exit
}
eco_unroute
write_db $::env(RESULTS_DIR)/$::env(TOP_ECO_EDIT)
