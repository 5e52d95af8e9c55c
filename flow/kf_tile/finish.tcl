source flow/kf_tile/settings.tcl
source flow/kf_tile/settings_backend.tcl
source flow/common/strict_log.tcl
source flow/common/checks.tcl
source flow/kf_tile/band_check.tcl
set_thread_count $threads
source flow/common/libraries.tcl

read_db $build/5_route.odb
set ::clock_tree_built 1
foreach sdc $sdc_func {
  read_sdc_strict $sdc
}

# FILL
# Plain fillers only: decap cells placed after routing can break spacing to the wires.
# Each Vt has its own fillers, since a gap takes the implant of the cells beside it: the
# settings' LVT fillers and their SLVT twins.
filler_placement [concat $fillers {FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}]
check_placement -verbose
global_connect

# CHECKS
check_supplies final
check_macros final {R0}
check_band final

write_db $build/6_final.odb
write_def $build/6_final.def

# NETLIST
# Fillers and taps have no logic, so the netlist leaves them out.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog $build/6_final.v -remove_cells $physical

# EXTRACTION
# The database and DEF are written first, because extraction drops the router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner [dict keys $corners] {
  read_spef -corner $corner $build/6_final.spef
}

# REPORTS
source flow/common/report.tcl
report_stage final $build/reports [dict keys $corners]
