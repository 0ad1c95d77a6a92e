# A make variable overrides the default
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# The platform's view of a cell or macro, else the kit's own
proc find_view {folders pattern} {
  foreach folder $folders {
    set found [glob -nocomplain $folder/$pattern]
    if {[llength $found] == 1} {
      return [lindex $found 0]
    }
  }
  error "no single view matches $pattern in $folders"
}
