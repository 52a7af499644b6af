# DEF and netlist of a laypnr database

# Write both beside the database, which OpenROAD and the sign-off command cannot read
set base [file rootname $::env(LAYOUT_OUT)]
write_def $base.def
write_verilog $base.v
puts "write_def: $base.def and $base.v"
