# Threshold swaps on the routed top, before the final database is written
#
# Sourced by the stock final report (PRE_FINAL_REPORT_TCL) on 6_1_fill.odb.
# Each entry swaps one cell for the same cell in another threshold flavor.
# The flavors of one cell share their footprint and pin shapes, so the
# routing stands as it is; only the final database, netlist and GDS change.
# Every ECO round reroutes the whole top and moves each path's wires by a few
# ps, so the last fixes are made here, where nothing is routed again.
#
# The entries come from run 18 (the ECO stage at a2ca806), timed with
# sign-off's own timing scripts and parasitics on its routed top, with the
# swaps made by replace_cell:
#
# - Gram-Schmidt gate clones 10, 13 and 14 missed setup at their enables by
#   7.6 to 8.3 ps at SS, from u_gs_unit/load_group_q[1] through eleven
#   levels of gates, already SLVT. The gates are RVT, whose enable setup time
#   in the slow Liberty is 57 ps at small slews, against 34 ps in SLVT:
#   swapped, the enables had 20.5 to 22.5 ps. A faster gate also clocks its
#   whole branch earlier, which alone took hold at SS from 26.4 to 7.7 ps and
#   left u_gs_unit/u_pack/_6383_/ENA at -1.8 ps; the two LVT buffers behind
#   each gate go to RVT to give that back (worst setup +3.7 ps at SS, hold
#   17.6 ps at SS, 14.0 at TT, 7.1 at FF, as before the swaps).
# - The leaf clknet_leaf_51_clk_regs took u_gs_unit/local_rst_n in the ECO's
#   first round, and with it the port register u_srs_store/port_valid went to
#   45.74 ps after the mean clock arrival at SS, against sign-off's 45.45.
#   Its LVT buffer goes to SLVT: 9.3 ps earlier at SS.
#
# A name missing from the database, or a cell not of the expected master,
# stops the step: the list is for this route only.

set final_swaps {
  u_gs_unit_u_core_gate_u_icg_clone_10 ICGx1_ASAP7_75t_R ICGx1_ASAP7_75t_SL
  u_gs_unit_u_core_gate_u_icg_clone_13 ICGx1_ASAP7_75t_R ICGx1_ASAP7_75t_SL
  u_gs_unit_u_core_gate_u_icg_clone_14 ICGx1_ASAP7_75t_R ICGx1_ASAP7_75t_SL
  delaybuf_22_clk BUFx12_ASAP7_75t_L BUFx12_ASAP7_75t_R
  clkbuf_0_u_gs_unit_u_core_gate_u_icg_clone_10_gclk BUFx12_ASAP7_75t_L BUFx12_ASAP7_75t_R
  delaybuf_0_clk BUFx12_ASAP7_75t_L BUFx12_ASAP7_75t_R
  clkbuf_0_u_gs_unit_u_core_gate_u_icg_clone_13_gclk BUFx12_ASAP7_75t_L BUFx12_ASAP7_75t_R
  delaybuf_58_clk BUFx12_ASAP7_75t_L BUFx12_ASAP7_75t_R
  clkbuf_0_u_gs_unit_u_core_gate_u_icg_clone_14_gclk BUFx12_ASAP7_75t_L BUFx12_ASAP7_75t_R
  clkbuf_leaf_51_clk_regs BUFx12_ASAP7_75t_L BUFx12_ASAP7_75t_SL
}

set final_block [ord::get_db_block]
set final_db [ord::get_db]
foreach {name from to} $final_swaps {
  set inst [$final_block findInst $name]
  if { $inst == "NULL" } {
    utl::error FLW 990 "Threshold swap: $name is not in this database."
  }
  set master [$inst getMaster]
  if { [$master getName] ne $from } {
    utl::error FLW 991 "Threshold swap: $name is [$master getName], not $from."
  }
  set target [$final_db findMaster $to]
  if { $target == "NULL" } {
    utl::error FLW 992 "Threshold swap: no master $to."
  }
  if { [$target getWidth] != [$master getWidth] || [$target getHeight] != [$master getHeight] } {
    utl::error FLW 993 "Threshold swap: $to and $from differ in size."
  }
  replace_cell [get_cells $name] [lindex [get_lib_cells */$to] 0]
  if { [[$inst getMaster] getName] ne $to } {
    utl::error FLW 994 "Threshold swap: $name did not take $to."
  }
  utl::info FLW 995 "Threshold swap: $name $from -> $to."
}
