# OUTPUT
# The route stage and each ECO write final.* anew.
proc write_routed {stage} {
  foreach name [list $stage final] {
    write_db $::out/$name.odb
    write_def $::out/$name.def
  }
  write_verilog $::out/final.v
  write_sdc $::out/final.sdc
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
