# EXTRACTION OF A ROUTED DATABASE, IN A SESSION OF ITS OWN
# Extraction re-encodes the wires that it reads and drops the router's patch shapes, so a stage that
# edits and writes the database reads its parasitics from this session's file instead. ASAP7 has
# one set of extraction rules, so one file serves both corners.
read_db $::env(ECO_ODB_IN)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ECO_RULES)
write_spef $::env(ECO_SPEF)
