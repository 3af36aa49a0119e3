# EXTRACTION IN A SESSION OF ITS OWN
# Extraction rewrites the wires it reads: the router's patches are dropped and
# its jogs to off-grid macro and pad pins come back as non-orthogonal
# segments, on which a later detailed route stops (DRT-1010 in run 18). A
# stage that routes again therefore reads SPEFs written here, by a session
# that is then thrown away. EXTRACT_DB names the database, EXTRACT_SPEF the
# SPEF's path without its ending; the corners' copies get _slow and _fast.
source flow/setup.tcl
source flow/extraction.tcl
read_db $::env(EXTRACT_DB)
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_corner_spefs $::env(EXTRACT_SPEF)
