# ==========================================================================
# crossings.tcl : nets across the east rule column, from the guides
# ==========================================================================

# Run on the database after global route (CROSSINGS_ODB), or sourced where
# it is loaded. A net crosses when its driver and one of its loads lie on
# opposite sides of the column's x span. It crosses over the column when its
# guides within the SRAMs' y span cover the x span, and goes around it
# otherwise. Each crossing net is named by the registers, SRAM pins or
# ports at its ends, looked up through buffers and inverters. The report is
# PROJECT_BUILD/reports/CROSSINGS_STAGE_crossings.txt.
if { [info exists ::env(CROSSINGS_ODB)] } {
  if { ![file exists $::env(CROSSINGS_ODB)] } {
    error "crossings: $::env(CROSSINGS_ODB) is missing"
  }
  read_db $::env(CROSSINGS_ODB)
}
if { [ord::get_db_block] eq "NULL" } {
  error "crossings: no design is loaded"
}
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set report_path $::env(PROJECT_BUILD)/reports/$::env(CROSSINGS_STAGE)_crossings.txt
file delete $report_path

proc plain_name { name } {
  return [string map {\\ ""} $name]
}

proc center_x { box } {
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# --------------------------------------------------------------------------
# East rule column
# --------------------------------------------------------------------------

# Rule SRAMs are grouped into columns by their west edge. The east rule
# column is the eastmost one that does not share its x span with the action
# SRAM, whose column holds the seventh rule SRAM.
set action ""
set columns {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set name [plain_name [$inst getName]]
  if { $name eq "u_action.u_sram.u_macro" } {
    set action $inst
  } elseif { [string match "u_rule_array.g_sram*.u_sram.u_macro" $name] } {
    dict lappend columns [[$inst getBBox] xMin] $inst
  }
}
if { $action eq "" || ![dict size $columns] } {
  error "crossings: the action SRAM or the rule SRAMs are missing"
}
set action_box [$action getBBox]
set column {}
foreach west [lsort -integer -decreasing [dict keys $columns]] {
  set box [[lindex [dict get $columns $west] 0] getBBox]
  if { [$box xMax] <= [$action_box xMin] || [$box xMin] >= [$action_box xMax] } {
    set column [dict get $columns $west]
    break
  }
}
if { [llength $column] < 2 } {
  error "crossings: no column of rule SRAMs apart from the action SRAM's"
}
set column_west [tcl::mathfunc::min {*}[lmap inst $column { [$inst getBBox] xMin }]]
set column_east [tcl::mathfunc::max {*}[lmap inst $column { [$inst getBBox] xMax }]]
set column_south [tcl::mathfunc::min {*}[lmap inst $column { [$inst getBBox] yMin }]]
set column_north [tcl::mathfunc::max {*}[lmap inst $column { [$inst getBBox] yMax }]]
set column_boxes [lmap inst $column { $inst getBBox }]

# --------------------------------------------------------------------------
# Ends of a net through buffers and inverters
# --------------------------------------------------------------------------

# A cell with one signal input and one output that is neither a register
# nor a macro is passed through, so that a repeated net is named by the
# same ends as the net it repeats.
proc repeater_pins { inst } {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master isSequential] } {
    return {}
  }
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND} } {
      continue
    }
    if { [$iterm isInputSignal] } {
      lappend inputs $iterm
    } elseif { [$iterm isOutputSignal] } {
      lappend outputs $iterm
    }
  }
  if { [llength $inputs] != 1 || [llength $outputs] != 1 } {
    return {}
  }
  return [list [lindex $inputs 0] [lindex $outputs 0]]
}

proc pin_name { iterm } {
  return "[plain_name [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

proc source_of { net depth } {
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } {
      return [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    set pins [repeater_pins [$iterm getInst]]
    if { [llength $pins] && $depth < 40 } {
      return [source_of [[lindex $pins 0] getNet] [expr {$depth + 1}]]
    }
    return [pin_name $iterm]
  }
  return ""
}

proc sinks_of { net depth } {
  set sinks {}
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "OUTPUT" } {
      lappend sinks [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set pins [repeater_pins [$iterm getInst]]
    if { [llength $pins] && $depth < 40 && [[lindex $pins 1] getNet] ne "NULL" } {
      lappend sinks {*}[sinks_of [[lindex $pins 1] getNet] [expr {$depth + 1}]]
    } else {
      lappend sinks [pin_name $iterm]
    }
  }
  return $sinks
}

# --------------------------------------------------------------------------
# Groups
# --------------------------------------------------------------------------

# Tried in order: group, source patterns and sink patterns, either matching
# any when empty, and one sink is enough. Bit 44 of the east key register is
# the fragment flag, bits 42 and 43 are the masks and the rest codewords.
set groups {
  {fragment   {}                                   {{east_key\[44\]*}}}
  {fragment   {{east_key\[44\]*}}                  {}}
  {key        {}                                   {east_key*}}
  {key        {east_key*}                          {}}
  {address    {}                                   {{u_rule_array.g_sram\[6\].u_sram.u_macro/addr_in*}}}
  {write_data {}                                   {{u_rule_array.g_sram\[6\].u_sram.u_macro/wd_in*}}}
  {enables    {}                                   {{u_rule_array.g_sram\[6\].u_sram.u_macro/[cw]e_in} {u_rule_array.g_sram\[6\].*/ENA}}}
  {select     {}                                   {g_east.read_r9* g_east.quarter_r9* g_east.u_read_gate*}}
  {contenders {{u_priority.g_level1\[1[23]\].*}}   {}}
  {level_one  {u_priority.g_level1*}               {}}
  {rule_data  {u_rule_array.g_sram*.row*}          {}}
  {east_read  {east_read_data*}                    {}}
  {control    {frag_rule*}                         {}}
  {winner     {u_priority.hit* u_priority.candidate* u_priority.action_index*} {}}
  {band_read  {}                                   {u_slot_c10.config_out*}}
  {scan       {scan_*}                             {}}
  {scan       {}                                   {*/SI */SE scan_out*}}
  {reset      {u_reset_tree.*}                     {}}
}
set group_text {
  fragment   {fragment flag, into or out of the east key register}
  key        {key codewords and update and replace masks, into or out of the east key register}
  address    {bucket and row address into the seventh rule SRAM}
  write_data {write data into the seventh rule SRAM}
  enables    {write, chip and clock gate enables of the seventh rule SRAM}
  select     {read select of candidates 24 to 27, R8 to R9 east}
  contenders {the east subtree's two contenders into P11}
  level_one  {the band's level-one contenders into P11}
  rule_data  {rule data registers into the comparators}
  east_read  {read-back of candidates 24 to 27 into the P11 configuration field}
  control    {control bit 3 to the east comparators}
  winner     {the P12 winner into A13}
  band_read  {read-back into the C10 configuration field}
  scan       {scan enable and chains}
  reset      {reset leaves}
  other      {none of the above}
}

proc matches_any { patterns names } {
  if { ![llength $patterns] } {
    return 1
  }
  foreach name $names {
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        return 1
      }
    }
  }
  return 0
}

proc group_of { groups source sinks } {
  foreach rule $groups {
    lassign $rule name sources ends
    if { [matches_any $sources [list $source]] && [matches_any $ends $sinks] } {
      return $name
    }
  }
  return other
}

# --------------------------------------------------------------------------
# Crossing nets
# --------------------------------------------------------------------------

proc side { x } {
  global column_west column_east
  if { $x < $column_west } {
    return west
  }
  if { $x > $column_east } {
    return east
  }
  return inside
}

foreach {name text} $group_text {
  foreach key {west_east east_west over around gap} {
    set tally($name,$key) 0
  }
  set layers($name) {}
}
set other_sources {}
set other_sinks {}
set clock_nets 0
set crossing 0
set unguided {}
set width [expr {$column_east - $column_west}]

foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set driver_side ""
  set load_sides {}
  foreach bterm [$net getBTerms] {
    set where [side [center_x [$bterm getBBox]]]
    if { [$bterm getIoType] eq "INPUT" } {
      set driver_side $where
    } else {
      lappend load_sides $where
    }
  }
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} } {
      continue
    }
    set where [side [center_x [$iterm getBBox]]]
    if { [$iterm isOutputSignal] } {
      set driver_side $where
    } elseif { [$iterm isInputSignal] } {
      lappend load_sides $where
    }
  }
  if { $driver_side eq "west" && "east" in $load_sides } {
    set way west_east
  } elseif { $driver_side eq "east" && "west" in $load_sides } {
    set way east_west
  } else {
    continue
  }
  if { [$net getSigType] eq "CLOCK" } {
    incr clock_nets
    continue
  }
  incr crossing

  # Guides within the SRAMs' y span, clipped to the column's x span
  set guides [$net getGuides]
  if { ![llength $guides] } {
    lappend unguided [plain_name [$net getName]]
    continue
  }
  set spans {}
  set net_layers {}
  set over_macro 0
  foreach guide $guides {
    set box [$guide getBox]
    if { [$box yMax] <= $column_south || [$box yMin] >= $column_north } {
      continue
    }
    set west [expr {max([$box xMin], $column_west)}]
    set east [expr {min([$box xMax], $column_east)}]
    if { $east <= $west } {
      continue
    }
    lappend spans [list $west $east]
    if { $east - $west >= $width / 4 } {
      set layer [[$guide getLayer] getName]
      if { $layer ni $net_layers } {
        lappend net_layers $layer
      }
      foreach macro $column_boxes {
        if { [$box yMax] > [$macro yMin] && [$box yMin] < [$macro yMax] } {
          set over_macro 1
        }
      }
    }
  }
  set covered 0
  set reach $column_west
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span west east
    if { $east > $reach } {
      set covered [expr {$covered + $east - max($west, $reach)}]
      set reach $east
    }
  }

  set source [source_of $net 0]
  set sinks [sinks_of $net 0]
  set name [group_of $groups $source $sinks]
  incr tally($name,$way)
  if { $name eq "other" } {
    dict incr other_sources [regsub -all {\[[0-9]+\]} $source {[*]}]
    foreach sink [lsort -unique [lmap sink $sinks { regsub -all {\[[0-9]+\]} $sink {[*]} }]] {
      dict incr other_sinks $sink
    }
  }
  if { $covered >= 0.9 * $width } {
    incr tally($name,over)
    if { !$over_macro } {
      incr tally($name,gap)
    }
    foreach layer $net_layers {
      dict incr layers($name) $layer
    }
  } else {
    incr tally($name,around)
  }
}
if { [llength $unguided] } {
  error "crossings: [llength $unguided] crossing nets have no guides, such as [lrange $unguided 0 4]"
}

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

set out [open $report_path w]
puts $out "Nets across the east rule column, from the global route's guides"
puts $out ""
puts $out [format "column   %s" [lmap inst $column { plain_name [$inst getName] }]]
puts $out [format "x span   %.2f to %.2f um" [expr {$column_west / $unit}] [expr {$column_east / $unit}]]
puts $out [format "y span   %.2f to %.2f um" [expr {$column_south / $unit}] [expr {$column_north / $unit}]]
puts $out ""
puts $out "A net crosses over the column when its guides within the y span cover 90% of the x span, and"
puts $out "around it otherwise. Gap counts those over the column that pass between its SRAMs. Layers count"
puts $out "the nets over the column with a guide on the layer across a quarter of the x span or more."
puts $out ""
puts $out [format "%-10s %9s %9s %6s %6s %6s  %s" group "west-east" "east-west" over around gap layers]
set totals {0 0 0 0 0}
foreach {name text} $group_text {
  set counts [lmap key {west_east east_west over around gap} { set tally($name,$key) }]
  set totals [lmap total $totals count $counts { expr {$total + $count} }]
  set used [join [lmap {layer count} [lsort -stride 2 -index 0 $layers($name)] { format "%s %d" $layer $count }] ", "]
  puts $out [format "%-10s %9d %9d %6d %6d %6d  %s" $name {*}$counts $used]
}
puts $out [format "%-10s %9d %9d %6d %6d %6d" total {*}$totals]
puts $out ""
puts $out "Clock nets across the column, not counted above: $clock_nets"
puts $out ""
puts $out "Sources of the nets in other, the most frequent first:"
foreach {source count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $other_sources] 0 39] {
  puts $out [format "  %5d  %s" $count $source]
}
puts $out ""
puts $out "Sinks of the nets in other, by the number of nets that reach them:"
foreach {sink count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $other_sinks] 0 39] {
  puts $out [format "  %5d  %s" $count $sink]
}
puts $out ""
puts $out "groups:"
foreach {name text} $group_text {
  puts $out [format "  %-10s %s" $name $text]
}
close $out
puts "crossings: $crossing signal nets across the east rule column, report $report_path"
