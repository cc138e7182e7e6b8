# ==============================================================================
# routed.tcl            Parasitics of a routed database
# ==============================================================================

# extract_parasitics drops the router's patches from the database it works
# on, so the parasitics come from a session of their own (flow/extract.tcl)
# whose database is never written.
proc extract_in_own_session { database spef } {
  exec env EXTRACT_DB=$database EXTRACT_SPEF=$spef openroad -no_init -exit flow/extract.tcl >@ stdout 2>@ stderr
}
