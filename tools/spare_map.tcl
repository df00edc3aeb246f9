# ==========================================================================
# spare_map.tcl : gatesyn mapping of the fragment logic onto spare types
# ==========================================================================

# Words: the module file, the netlist to write and the spare masters. The
# slow corner's libraries come from the layout flow's settings.
lassign $argv module netlist
set masters [lrange $argv 2 end]

set_thread_count 1

read_liberty {*}$::env(SLOW_LIB_FILES)
set barred {}
foreach cell [get_lib_cells */*] {
  if { [get_name $cell] ni $masters } {
    lappend barred [get_name $cell]
  }
}
set_dont_use $barred

read_rtl -top fragment_logic $module
synthesize -goal area
report_cell_usage
write_netlist $netlist
