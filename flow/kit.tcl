# Kit views and checks shared by the OpenROAD stages

set build $::env(BUILD)
set top rdoq

proc read_kit_lefs {} {
  foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
}

# Slow corner only unless CORNERS names more (ss ff). The SRAM models are
# typical only and stand in every corner.
proc read_kit_libs {} {
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "ss"}]
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set libs [concat $::env(LIBS_[string toupper $corner]) $::env(MACRO_LIBS)]
    foreach lib $libs {
      if {[llength $corners] > 1} {
        read_liberty -corner $corner $lib
      } else {
        read_liberty $lib
      }
    }
  }
}

# A constraint that matches nothing stops the stage. OpenSTA only warns, so
# its warning is caught while the file is read.
proc read_constraints {sdc} {
  rename ::sta::sta_warn ::sta::sta_warn_kit
  proc ::sta::sta_warn {id message} {
    ::sta::sta_warn_kit $id $message
    if {[string match "*not found*" $message]} {
      error "constraint matches nothing: $message"
    }
  }
  set failed [catch {read_sdc $sdc} result]
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_kit ::sta::sta_warn
  if {$failed} {
    error "$sdc: $result"
  }
}

# Every endpoint must be timed and every register clocked.
proc check_constraints {} {
  set problems [sta::check_timing_cmd 0 0 0 1 1 0 0]
  foreach problem $problems {
    puts "[lindex $problem 0]"
    foreach object [lrange $problem 1 20] {
      puts "  $object"
    }
  }
  if {[llength $problems]} {
    error "constraints leave [llength $problems] kinds of timing unchecked"
  }
}

# Every supply pin must sit on a net of its own kind.
proc check_supplies {} {
  set loose 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr loose
        if {$loose <= 20} {
          puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$loose} {
    error "$loose supply pins are not on their net"
  }
}

proc load_stage {database} {
  read_kit_libs
  read_db $::build/$database
  set_dont_use $::env(DONT_USE)
  read_constraints constraints/func.sdc
  source $::env(PLATFORM_DIR)/setRC.tcl
}

proc save_stage {database} {
  write_db $::build/$database
}
