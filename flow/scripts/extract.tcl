# Extraction of a routed database in an OpenROAD run of its own
#
# The extractor rewrites the order of every routed wire in the database that
# it reads. The detailed router then reads some rewritten wires wrongly
# (DRT-1010, non-orthogonal wire, at SRAM pins and ports), so the ECO stage
# extracts in a separate run and reads the SPEF, and routes on the wires as
# the router wrote them.
source flow/scripts/common.tcl
read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
