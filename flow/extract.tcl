# ============================================================================
# extract.tcl    OpenRCX extraction of a routed database at one corner
# ============================================================================

# The session only reads the database. Extraction rewrites the router's wires
# and drops its patches, so a database written after it loses them.
read_db $::env(EXTRACT_DB)

# Via resistance in ohms for each cut layer, as sign-off sets it. The kit's
# technology LEF gives the cuts none.
foreach {layer ohms} $::env(EXTRACT_VIA_OHMS) {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
