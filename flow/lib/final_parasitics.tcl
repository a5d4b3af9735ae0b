# ============================================================================
# final_parasitics.tcl : parasitics of the routed database for the ECO
# ============================================================================

# Extraction drops the router's patches from the database in memory, so the
# ECO's parasitics are extracted in a session of their own, which writes no
# database. The nets are first renamed apart from the instances, as the
# final stage renames them before it reads this SPEF, so that the reader
# finds the pins of every net, the clock leaf nets included.

source flow/lib/common.tcl
source flow/lib/net_names.tcl

load_stage route
puts "final_parasitics: [rename_nets_apart_from_instances] nets renamed apart from instances"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/final_eco.spef.tmp
file rename -force $build/final_eco.spef.tmp $build/final_eco.spef
