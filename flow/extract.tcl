# Parasitics of a routed database, extracted in a session of their own
source flow/lib.tcl

# Extraction drops the router's patches from the wires in memory, so the database it reads
# is never written or routed on afterwards.
read_db $::env(DATABASE)
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $::env(SPEF)
