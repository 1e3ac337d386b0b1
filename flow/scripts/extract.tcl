# -----------------------------------------------------------------------------
# extract.tcl  Parasitics of a routed database, in a session of its own
# -----------------------------------------------------------------------------
#
# OpenRCX reorders the wires that it extracts and drops their patches (the
# router's RECT shapes that fill minimum areas). A database written after
# extract_parasitics in the same session has lost them, so stages that
# change and save a routed database take their parasitics from this script
# in a separate session instead. Reads EXTRACT_ODB, EXTRACT_RULES and
# THREADS; writes EXTRACT_SPEF.

set_thread_count $::env(THREADS)
read_db $::env(EXTRACT_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF).tmp
file rename -force $::env(EXTRACT_SPEF).tmp $::env(EXTRACT_SPEF)
