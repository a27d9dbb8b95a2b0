# Extracted parasitics of a routed level
source flow/lib/flow.tcl
read_db $::env(DATABASE)

# The kit's rules hold one process corner, so one file serves every timing corner.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(SPEF)
puts "handoff: $::env(SPEF)"
