# Ports of one name, in bit order
proc ports_named {names} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach base $names {
      if {[regexp "^${base}(\\\[\[0-9\]+\\\])?\$" $name]} { lappend found $name }
    }
  }
  if {![llength $found]} { utl::error FLW 920 "No port matches $names." }
  return [lsort -dictionary $found]
}
