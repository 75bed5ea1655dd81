# Parasitics of the routed database before the clock ECO

# Extraction runs in a session of its own, because it rewrites how the wires are stored and a
# database written after it has lost the router's patches.
read_db $::env(HTV_ECO_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(HTV_ECO_SPEF)
