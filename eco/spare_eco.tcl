# ==========================================================================
# spare_eco.tcl : fragment-rule change on the base's spares
# ==========================================================================

# Metal-only: no cell is added, moved or resized. The assigned spares are
# taken off their ties and wired in, and only the touched nets are routed
# again, on the signal layers.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)
read_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
source $::env(LAYER_PARASITICS_FILE)
source $::env(FASTROUTE_TCL)
set_propagated_clock [all_clocks]

source $::env(ECO_PLAN)

set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Names
# --------------------------------------------------------------------------

proc escaped { name } {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst { name } {
  foreach form [list $name [escaped $name]] {
    set inst [[ord::get_db_block] findInst $form]
    if { $inst ne "NULL" } {
      return $inst
    }
  }
  error "spare_eco: the base has no cell $name"
}

proc find_net { name } {
  foreach form [list $name [escaped $name]] {
    set net [[ord::get_db_block] findNet $form]
    if { $net ne "NULL" } {
      return $net
    }
  }
  error "spare_eco: the base has no net $name"
}

# Nets named by the plan. Base nets are looked up before any edit.
set nets [dict create]
proc resolve { spec } {
  set spec [list {*}$spec]
  if { [dict exists $::nets $spec] } {
    return [dict get $::nets $spec]
  }
  lassign $spec kind first second
  switch $kind {
    pin {
      set iterm [[find_inst $first] findITerm $second]
      if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
        error "spare_eco: $first/$second is not connected"
      }
      set net [$iterm getNet]
    }
    net  { set net [find_net $first] }
    port { set net [[[ord::get_db_block] findBTerm $first] getNet] }
    new  {
      set net [odb::dbNet_create [ord::get_db_block] [escaped $first]]
      if { $net eq "NULL" } {
        error "spare_eco: net $first exists already"
      }
    }
    default { error "spare_eco: net $spec of unknown kind" }
  }
  dict set ::nets $spec $net
  return $net
}

foreach {spare pins} $spare_connections {
  foreach {pin spec} $pins {
    if { [lindex $spec 0] ne "new" } {
      resolve $spec
    }
  }
}
foreach {register spec} $spare_changed {
  resolve $spec
}

# --------------------------------------------------------------------------
# Start of the incremental route
# --------------------------------------------------------------------------

global_route -start_incremental

set base_cells [llength [$block getInsts]]
set touched {}
set held {}
proc release { object } {
  if { [$object isDoNotTouch] } {
    $object setDoNotTouch 0
    lappend ::held $object
  }
}

# --------------------------------------------------------------------------
# Spares
# --------------------------------------------------------------------------

# A used spare leaves its tie. Ties whose loads are all gone keep their
# place and drive nothing.
foreach {spare pins} $spare_connections {
  set inst [find_inst $spare]
  release $inst
  foreach {pin spec} $pins {
    set iterm [$inst findITerm $pin]
    if { $iterm eq "NULL" } {
      error "spare_eco: $spare has no pin $pin"
    }
    set old [$iterm getNet]
    if { $old ne "NULL" } {
      release $old
      lappend touched $old
      $iterm disconnect
    }
    set net [resolve $spec]
    release $net
    $iterm connect $net
    lappend touched $net
  }
}

# Each gate pair's output takes the loads of its match net
foreach {match inverter kept} $spare_gates {
  set from [find_net $match]
  set to [resolve [list new $kept]]
  release $from
  set moved 0
  foreach iterm [$from getITerms] {
    if { [$iterm isInputSignal] && ![string match spare_* [[$iterm getInst] getName]] } {
      $iterm disconnect
      $iterm connect $to
      incr moved
    }
  }
  if { $moved == 0 } {
    error "spare_eco: $match has no loads to take"
  }
  lappend touched $from $to
}

# The changed registers take their new data inputs
foreach {register spec} $spare_changed {
  set inst [find_inst $register]
  set iterm [$inst findITerm D]
  set old [$iterm getNet]
  $iterm disconnect
  set net [resolve $spec]
  $iterm connect $net
  lappend touched $old $net
}

# --------------------------------------------------------------------------
# Routing of the touched nets
# --------------------------------------------------------------------------

set touched [lsort -unique $touched]
foreach net $touched {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -or_seed $::env(OR_SEED) -verbose 1

global_connect
foreach object $held {
  $object setDoNotTouch 1
}

# --------------------------------------------------------------------------
# Summary
# --------------------------------------------------------------------------

set cells [llength [$block getInsts]]
if { $cells != $base_cells } {
  error "spare_eco: the change left $cells cells, where the base has $base_cells"
}
puts "spare_eco: [expr {[llength $spare_connections] / 2}] spares wired in, [llength $touched] nets routed again"
puts "spare_eco: [expr {[llength $spare_gates] / 3}] matches gated, register $spare_register, changed registers [dict keys $spare_changed]"
write_db $::env(RESULTS_DIR)/6_1_fill.odb
