# Parasitics of a routed database, extracted in a session of their own
source flow/lib.tcl

# Extraction drops the router's patches from the wires in memory, so the database it reads
# is never written or routed on afterwards.
read_db $::env(DATABASE)
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules

# The extraction rules are nominal. Sign-off takes their capacitance times 1.12 at the slow
# corner and 0.88 at the fast one, and so does each SPEF written here. Each adjust_rc scales
# the extracted values, not the last adjusted ones: after 1.12, a factor of 0.786 took a net
# of 3.646 fF to 2.865 fF, not to 3.208.
set prefix $::env(SPEF_PREFIX)
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef ${prefix}_slow.spef
adjust_rc -cc_factor 0.88 -gndc_factor 0.88
write_spef ${prefix}_fast.spef
