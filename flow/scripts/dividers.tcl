# Divider registers of the clock unit
# The database escapes the hierarchy's slashes, so names are matched without
# their backslashes.

proc divider_registers {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $::env(DIVIDER_REGISTERS) {
      if {[string match $pattern $name] && ![string match $::env(DIVIDER_PHASE_REGISTERS) $name]} {
        lappend found $inst
        break
      }
    }
  }
  if {[llength $found] == 0} {
    error "no instance matches DIVIDER_REGISTERS"
  }
  return $found
}
