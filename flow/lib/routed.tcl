# OUTPUT
# Only a level's last stage writes final.*. Written by every stage, final.*
# was left from the route stage whenever a rerun of routing came out the same
# and the ECO stages were not redone.
proc write_routed {stage last} {
  write_db $::out/$stage.odb
  write_def $::out/$stage.def
  if {$last} {
    write_db $::out/final.odb
    write_def $::out/final.def
    write_verilog $::out/final.v
    write_sdc $::out/final.sdc
  }
}

# EXTRACTION
# Extraction drops the router's patches, so the database and DEF must be
# written before it.
proc extract_routed {spef} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
}
