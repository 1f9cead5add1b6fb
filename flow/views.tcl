# Hand-off views of the final layout, one kind per session (VIEW = common, func, shift, ports_ss, ports_ff, ss or ff)
source flow/kit.tcl
source flow/rvt.tcl

set view $::env(VIEW)
set views $build/views
file mkdir $views
set ::clock_tree_built 1

# Abstract, netlist and parasitics, at the slow corner
if {$view eq "common"} {
  set ::env(CORNERS) ss
  read_kit_libs
  read_rvt_libs
  read_db $build/final.odb
  source $::env(PLATFORM_DIR)/setRC.tcl
  write_abstract_lef -bloat_occupied_layers $views/$top.lef
  write_verilog -remove_cells [concat {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL TAPCELL_ASAP7_75t_L} $rvt_fillers] $views/$top.v
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $views/$top.spef
  exit
}

# Constraints of one mode, with the port budgets fixed to this layout's
# mean clock arrival at the slow corner
if {$view in {func shift}} {
  set ::env(CORNERS) ss
  read_kit_libs
  read_rvt_libs
  read_db $build/final.odb
  read_spef $views/$top.spef
  read_constraints constraints/$view.sdc
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $views/${top}_$view.sdc
  exit
}

# Flat timing of every port at one corner, which the models are
# tabulated around and checked against
if {[regexp {^ports_(ss|ff)$} $view -> corner]} {
  source flow/port_timing.tcl
  exit
}

# Early and late Liberty at one corner. Only that corner is loaded, because
# with several the fast corner's arcs get the slow delays.
if {$view ni {ss ff}} {
  error "VIEW must be common, func, shift, ports_ss, ports_ff, ss or ff, not $view"
}
set corner $view
source flow/timing_model.tcl
