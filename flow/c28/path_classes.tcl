# ==========================================================================
# path_classes.tcl : 28-candidate derivative's setup paths at SS by class
# ==========================================================================

# The power-recovered slice's script sorts and writes the paths. This file
# gives it the derivative's classes, which split the rule data, the
# read-back and the subtree's crossing into P11 between the band and the
# candidates beside the seventh rule SRAM, and a line for each rule SRAM.

# Classes in the order in which they are written
set path_class_table {
  gate_enable {into an SRAM clock gate's enable}
  ports       {input or output port}
  address     {bucket and row address into a rule SRAM}
  sram_row    {rule SRAM output into the R9 rule data registers}
  band_data   {rule data into C10 level one, candidates 0 to 23 (g_level1[0..11])}
  east_data   {rule data into C10 level one beside the seventh SRAM, candidates 24 to 27 (g_level1[12..13])}
  east_p11    {the east subtree's contenders into P11 (g_level1[12..13] to g_level3)}
  band_read   {read-back into the C10 configuration field}
  east_read   {read-back of candidates 24 to 27: east read register at C10 and P11 configuration field}
  key_t1      {into the T1 slot from the key or the port tables}
  trie        {into a trie SRAM or a trie register (trie address and walk)}
  tree        {into a winner tree stage, the priority registers or a slot register from R8 on}
  rule_write  {into a rule SRAM's write data or enables}
  other       {none of the above}
}

# Rules in the order in which they are tried: class, startpoint patterns and
# endpoint patterns, an empty list matching any. A pattern with brackets is
# braced and its brackets escaped, since string match takes them for a set.
set path_class_rules {
  {gate_enable {}                            {*u_sram_gate.u_cell/ENA}}
  {ports       {key_* rst_n scan_*}          {}}
  {ports       {}                            {res_* scan_out*}}
  {address     {}                            {u_rule_array.g_sram*.u_sram.u_macro/addr_in*}}
  {sram_row    {}                            {u_rule_array.g_sram*.row*}}
  {east_p11    {{u_priority.g_level1\[1[23]\].*}} {u_priority.g_level3*}}
  {east_data   {}                            {{u_priority.g_level1\[1[23]\].*}}}
  {band_data   {}                            {u_priority.g_level1*}}
  {east_read   {}                            {east_read_data* {g_tree_stage\[11\].u_slot.config_out*}}}
  {band_read   {}                            {u_slot_c10.config_out*}}
  {key_t1      {}                            {u_slot_t1.*}}
  {trie        {}                            {u_source_trie.* u_destination_trie.* g_trie_stage*}}
  {tree        {}                            {u_priority.* g_tree_stage* u_slot_c10.* u_slot_r* east_key* g_east.*}}
  {rule_write  {}                            {u_rule_array.*u_macro*}}
}

# Seven rule SRAMs, and 14 SRAM gates whose enables need 25 ps of slack
set per_instance {}
foreach class {address sram_row} pins {u_sram.u_macro/addr_in* row*/D} {
  for {set sram 0} {$sram < 7} {incr sram} {
    lappend per_instance [list $class "u_rule_array.g_sram\[$sram\]" "u_rule_array.g_sram\[$sram\].$pins"]
  }
}
set gate_count 14
set gate_floor 25

source [file join [file dirname [info script]] .. lp path_classes.tcl]
