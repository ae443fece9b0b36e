# SIGN-OFF EXTRACTION
# The router's own extraction reads 2 to 8% more capacitance on signal nets
# than sign-off's, which cost 9.8 ps of setup on run 011's worst path. The
# routed block is therefore written as DEF and extracted by the open timer
# with flow/views_extract.tcl, as sign-off extracts it.
proc signoff_extract {name} {
  global design_dir
  set base [file normalize $design_dir/eco/$name]
  file mkdir [file dirname $base]
  write_def $base.def
  set ::env(VIEWS_DEF) $base.def
  set ::env(VIEWS_SPEF) $base.spef
  if {[catch {exec {*}$::env(EXTRACT) flow/views_extract.tcl > $base.extract.log 2>@1} message]} {
    error "extraction of $name failed, see $base.extract.log: $message"
  }
  if {![file exists $base.spef] || [file size $base.spef] == 0} {
    error "extraction of $name wrote no parasitics"
  }
  file delete $base.def
  return $base.spef
}
