# Register files in one row along the south edge

set block [ord::get_db_block]

# Find the memories by master and sort the tables by role and tap
set delay {}
set shadow {}
set live {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master == "fakeregfile_128x64"} {
    lappend delay $name
  } elseif {$master == "fakeregfile_64x64" && [string match *shadow* $name]} {
    lappend shadow $name
  } elseif {$master == "fakeregfile_64x64" && [string match *live* $name]} {
    lappend live $name
  }
}
set roles [dict create delay [lindex $delay 0]]
set tap 0
foreach name [lsort -dictionary $shadow] {
  dict set roles shadow$tap $name
  incr tap
}
set tap 0
foreach name [lsort -dictionary $live] {
  dict set roles live$tap $name
  incr tap
}

# Place each in its slot, R0 with the pins to the west, MY with them to the east
set y $::env(FLOORPLAN_MACRO_Y)
foreach slot $::env(FLOORPLAN_MACROS) {
  lassign [split $slot :] role orientation x
  if {![dict exists $roles $role] || [dict get $roles $role] == ""} {
    error "no register file found for $role"
  }
  set name [dict get $roles $role]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  puts "macros: $role $name $orientation at $x $y"
}
