# Tcl variables that the constraints read ahead of their defaults, from the
# environment's SDC_VARS (name and value pairs), so that an implementation at
# another clock gives its periods; without SDC_VARS nothing is set
if {[info exists ::env(SDC_VARS)]} {
  foreach {name value} $::env(SDC_VARS) {
    set ::$name $value
  }
}
