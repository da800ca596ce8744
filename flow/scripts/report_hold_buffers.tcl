# Delay and worst hold slack of each hold buffer on the routed partition, at one corner

source [file join [file dirname [info script]] load_routed.tcl]

# One line a buffer: name, master, rise delay and worst hold slack in ps, scan input or not
set report [open $::env(REPORTS_DIR)/hold_buffers_$::env(SIGNOFF_MODE).tsv w]
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![string match hold* [lindex [split $name /] end]] } {
    continue
  }
  set input [get_pins $name/A]
  set output [get_pins $name/Y]
  set scan 0
  foreach load [[[$inst findITerm Y] getNet] getITerms] {
    if { [[$load getMTerm] getName] == "SI" } {
      set scan 1
    }
  }
  # A buffer on no timed path has infinite arrivals and slack, written as NA.
  set rise_in [get_property $input arrival_min_rise]
  set rise_out [get_property $output arrival_min_rise]
  set slack [get_property $output slack_min]
  if { [catch { format "%.2f\t%.2f" [expr { $rise_out - $rise_in }] $slack } figures] } {
    set figures "NA\tNA"
  }
  puts $report [format "%s\t%s\t%s\t%d" $name [[$inst getMaster] getName] $figures $scan]
}
close $report

# The same buffers a size smaller, on a sample
set sample 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![string match hold* [lindex [split $name /] end]] || [[$inst getMaster] getName] != "HB4xp67_ASAP7_75t_R" } {
    continue
  }
  set slack [get_property [get_pins $name/Y] slack_min]
  replace_cell [get_cells $name] [lindex [get_lib_cells */HB1xp67_ASAP7_75t_R] 0]
  puts [format "hold buffer %s: HB4xp67 %.2f ps, HB1xp67 %.2f ps" $name $slack \
    [get_property [get_pins $name/Y] slack_min]]
  replace_cell [get_cells $name] [lindex [get_lib_cells */HB4xp67_ASAP7_75t_R] 0]
  if { [incr sample] == 20 } {
    break
  }
}
