# Extraction of a routed top database into a SPEF, in a session of its own

read_db $::env(RESULTS_DIR)/$::env(TOP_EXTRACT_ODB)
set tech [ord::get_db_tech]

# Cut resistances in ohms a cut, as sign-off's extraction sets them
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}

# extract_parasitics drops the router's patches from the database in memory
# (run 16), so this session never writes it, and no session that writes a
# routed database extracts.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(TOP_EXTRACT_SPEF)
utl::info FLW 963 "Extracted $::env(TOP_EXTRACT_ODB) into $::env(TOP_EXTRACT_SPEF)."
