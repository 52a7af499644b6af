# Sign-off modes as timing scenes

# Time each mode at both corners from its own constraints; the first mode takes the place of the flow's constraints
foreach mode $::env(REPAIR_MODES) {
  set_mode $mode
  define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIB_FILES)
  define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIB_FILES)
  read_sdc -mode $mode $::env(REPAIR_SDC_DIR)/$::env(DESIGN_NAME)_$mode.sdc
  set_propagated_clock [all_clocks]
}
set_mode [lindex $::env(REPAIR_MODES) 0]
puts "modes: $::env(REPAIR_MODES) at the slow and fast corners"
