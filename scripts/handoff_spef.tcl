# Parasitics of a final layout

# Extract with the platform's rules
read_db $::env(HANDOFF_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)

# Write the file
write_spef $::env(HANDOFF_OUT)
puts "handoff_spef: [file tail $::env(HANDOFF_OUT)] from [file tail $::env(HANDOFF_ODB)]"
