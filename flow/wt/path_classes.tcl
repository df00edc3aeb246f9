# ==========================================================================
# path_classes.tcl : wide-trie derivative's setup paths at SS by class
# ==========================================================================

# The power-recovered slice's script sorts and writes the paths. This file
# gives it the derivative's classes, which follow each trie level from its
# SRAM output to the next level's address and the level 3 code into T7, and
# a line for each trie SRAM, each code register and each rule SRAM.

# Classes in the order in which they are written
set path_class_table {
  gate_enable {into an SRAM clock gate's enable}
  ports       {input or output port}
  t7_code     {into the T7 code register of either translator}
  trie_read   {into a level's match bits, codes or walk bit, or from a trie SRAM output into its translator}
  child_index {into the address of a level 2 or level 3 trie SRAM}
  trie_write  {into a trie SRAM's write data or write enable}
  address     {bucket and row address into a rule SRAM}
  sram_out    {from a rule or action SRAM output, or a trie SRAM output leaving its translator}
  rule_data   {into the first priority level: rule data through the comparators and fragment gates}
  readback    {into the C10 configuration field (read-back)}
  key_t1      {into the T1 slot from the key or the port tables}
  trie        {into another trie SRAM pin or trie register}
  tree        {into a winner tree stage, the priority registers or a slot register from R8 on}
  rule_sram   {into a rule SRAM's write data or enables}
  other       {none of the above}
}

# Rules in the order in which they are tried: class, startpoint patterns and
# endpoint patterns, an empty list matching any. A pattern with brackets is
# braced and its brackets escaped, since string match takes them for a set.
set path_class_rules {
  {gate_enable {}                            {*u_sram_gate.u_cell/ENA}}
  {ports       {key_* rst_n scan_*}          {}}
  {ports       {}                            {res_* scan_out*}}
  {t7_code     {}                            {u_source_trie.code* u_destination_trie.code*}}
  {trie_read   {}                            {*_trie.g_level*.u_row.*held_* *_trie.g_level*.g_descend.walk_next*}}
  {trie_read   {*_trie.g_level*.u_macro/*}   {u_source_trie.* u_destination_trie.*}}
  {child_index {}                            {{*_trie.g_level\[[12]\].u_sram.u_macro/addr_in*}}}
  {trie_write  {}                            {*_trie.g_level*.u_macro/wd_in* *_trie.g_level*.u_macro/we_in*}}
  {address     {}                            {u_rule_array.g_sram*.u_sram.u_macro/addr_in*}}
  {sram_out    {*u_macro/*}                  {}}
  {rule_data   {}                            {u_priority.g_level1*}}
  {readback    {}                            {u_slot_c10.config_out*}}
  {key_t1      {}                            {u_slot_t1.*}}
  {trie        {}                            {u_source_trie.* u_destination_trie.* g_trie_stage*}}
  {tree        {}                            {u_priority.* g_tree_stage* u_slot_c10.* u_slot_r*}}
  {rule_sram   {}                            {u_rule_array.*u_macro*}}
}

# --------------------------------------------------------------------------
# Lines by instance, at any slack
# --------------------------------------------------------------------------

set per_instance {}

# Match bits, codes and walk bit of every level, registered beside its
# entry from the read stage's compares
foreach translator {source destination} {
  for {set level 0} {$level < 3} {incr level} {
    set prefix "u_${translator}_trie.g_level\[$level\]"
    set pins [list "$prefix.g_wide_row.u_row.*held_*/D"]
    if { $level < 2 } {
      lappend pins "$prefix.g_descend.walk_next*/D"
    }
    lappend per_instance [list trie_read "$translator level [expr {$level + 1}]" $pins]
  }
}

# Child index into levels 2 and 3
foreach translator {source destination} {
  foreach level {1 2} {
    lappend per_instance [list child_index "$translator level [expr {$level + 1}]" \
      "u_${translator}_trie.g_level\[$level\].u_sram.u_macro/addr_in*"]
  }
}

# Level 3 codes into T7, which must keep at least pce_lp's worst slack
foreach translator {source destination} {
  lappend per_instance [list t7_code "$translator code" "u_${translator}_trie.code*/D"]
}

# Rows from the staging registers into the trie SRAMs
foreach translator {source destination} {
  for {set level 0} {$level < 3} {incr level} {
    set prefix "u_${translator}_trie.g_level\[$level\].u_sram.u_macro"
    lappend per_instance [list trie_write "$translator level [expr {$level + 1}]" \
      [list "$prefix/wd_in*" "$prefix/we_in"]]
  }
}

# Bucket and row address into the six rule SRAMs
for {set sram 0} {$sram < 6} {incr sram} {
  lappend per_instance [list address "u_rule_array.g_sram\[$sram\]" \
    "u_rule_array.g_sram\[$sram\].u_sram.u_macro/addr_in*"]
}

# Thirteen SRAM gates, whose enables need 25 ps of slack
set gate_count 13
set gate_floor 25

source [file join [file dirname [info script]] .. lp path_classes.tcl]
