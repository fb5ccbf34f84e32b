# PLATFORM VIAS
# OpenRCX takes each via's resistance from the technology in the database, and
# set_layer_rc -via writes it there. The fitted tables scale the vias for the estimates
# only, so the platform's values are put back before every extraction and before a final
# database is written. bank_v, whose database carried the scaled vias, extracted about
# three times the via resistance of the platform.
proc restore_platform_vias {} {
  set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "build/platform/asap7"}]
  set path [file join $platform_dir setRC.tcl]
  set count 0
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*set_layer_rc\s+-via\s} $line]} {
      uplevel #0 $line
      incr count
    }
  }
  close $file
  if {$count == 0} {
    puts "platform_vias: no via resistance found in $path"
    exit 1
  }
}
restore_platform_vias
