# Library attributes of the kit's Liberty at one corner that a model of the
# block must repeat: operating point, delay and slew thresholds
proc kit_lib_header {corner} {
  set lib [lindex [lsearch -all -inline $::env(LIBS_[string toupper $corner]) *INVBUF_LVT*] 0]
  set channel [open $lib rb]
  set text [read $channel]
  close $channel
  if {[string match *.gz $lib]} {
    set text [zlib gunzip $text]
  }
  set header {}
  foreach edge {rise fall} {
    foreach kind {input_threshold_pct output_threshold_pct slew_lower_threshold_pct slew_upper_threshold_pct} {
      lappend attributes ${kind}_$edge
    }
  }
  foreach attribute [concat $attributes slew_derate_from_library nom_process nom_temperature nom_voltage] {
    if {![regexp "\\m$attribute\\s*:\\s*(\[0-9.eE+-\]+)" $text -> value]} {
      error "$lib has no $attribute"
    }
    dict set header $attribute $value
  }
  return $header
}

