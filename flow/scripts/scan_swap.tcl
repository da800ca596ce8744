# Scan flop swap, run after floorplan

set block [ord::get_db_block]
set db [ord::get_db]

set scan_port [$block findBTerm scan_en]
if { $scan_port == "NULL" } {
  utl::error FLW 901 "Scan swap: [$block getName] has no scan_en port."
}
set scan_net [$scan_port getNet]

# Flops that have no scan twin stop the flow here.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [regexp {^(DFFHQx|DFFL|DFFASR|DHL|DLL)} $master] } {
    utl::error FLW 902 "Scan swap: [$inst getName] is a $master, which has no scan twin."
  }
}

# DFFHQNx<n> becomes SDFHx<n> of the same Vt
set flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt] } {
    continue
  }
  set name [$inst getName]
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if { $twin == "NULL" } {
    utl::error FLW 903 "Scan swap: SDFHx${drive}_ASAP7_75t_$vt is not loaded."
  }

  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  if { [dict get $nets QN] == "NULL" } {
    dict set nets QN [odb::dbNet_create $block ${name}_qn]
  }

  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach pin {CLK D QN} {
    if { [dict get $nets $pin] != "NULL" } {
      [$scan_flop findITerm $pin] connect [dict get $nets $pin]
    }
  }
  [$scan_flop findITerm SE] connect $scan_net

  # SI takes the flop's own QN until the chains are stitched after global placement.
  # This adds no tie cells and does not pull flops together in placement.
  [$scan_flop findITerm SI] connect [dict get $nets QN]
  incr flops
}

# Inferred clock gates came with SE tied low: their test enable is scan_en as well.
set gates 0
set ties {}
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set enable [$inst findITerm SE]
  set net [$enable getNet]
  if { $net == "NULL" } {
    $enable connect $scan_net
    incr gates
    continue
  }
  foreach driver [$net getITerms] {
    if { [$driver isOutputSignal] && [string match TIELO* [[[$driver getInst] getMaster] getName]] } {
      $enable disconnect
      $enable connect $scan_net
      lappend ties [$driver getInst]
      incr gates
      break
    }
  }
}

# Tie cells left without a load
set removed 0
foreach tie [lsort -unique $ties] {
  set net [[$tie findITerm L] getNet]
  if { $net != "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 } {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
    incr removed
  }
}

utl::info FLW 904 "Scan swap: $flops flops to SDFH, $gates clock gates on scan_en, $removed tie cells removed."
