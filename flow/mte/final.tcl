# Top final database

source flow/common/stage.tcl
source flow/mte/back.tcl
set_thread_count 4

read_db build/mte/route/5_3_eco.odb
read_top_corner SS
set ::clock_tree_built 1
read_constraints constraints/mte_func.sdc
set_flow_defaults

# Join every supply pin, fill and taps included
check_supplies
check_legal

# Take the doubled path out of the SRAM clock padding's names
# Up to commit 59fb1b6, cts_repair.tcl named each padding buffer in front
# of an SRAM chain after that chain's buffer with its path, and insert_buffer
# put the path before the name again ("P/P/name", the second copy
# unescaped). Sign-off's power and ir could not
# find those instances in the parasitics, and 97 nets read as unannotated.
# The name keeps the first copy of the path alone. A database built since
# the fix has no such name.
proc undoubled_name {name} {
  set tokens [split $name /]
  set plain [lmap token $tokens {string map {\\ {}} $token}]
  for {set k [expr {[llength $tokens] / 2}]} {$k >= 1} {incr k -1} {
    if {[lrange $plain 0 [expr {$k - 1}]] eq [lrange $plain $k [expr {2 * $k - 1}]]} {
      return [join [concat [lrange $tokens 0 [expr {$k - 1}]] [lrange $tokens [expr {2 * $k}] end]] /]
    }
  }
  return $name
}
set block [ord::get_db_block]
set renamed 0
foreach object [concat [$block getInsts] [$block getNets]] {
  set name [$object getName]
  set undoubled [undoubled_name $name]
  if {$undoubled ne $name} {
    if {![$object rename $undoubled]} {
      error "final: cannot rename $name to $undoubled"
    }
    incr renamed
  }
}
puts "final: $renamed instance and net names lost a doubled path"

# Write the database, DEF and netlist
# Extraction drops the router's patches, so nothing here extracts.
file mkdir build/mte/final
write_db build/mte/final/6_final.odb
write_def build/mte/final/6_final.def
write_verilog build/mte/final/6_final.v
write_sdc build/mte/final/6_final.sdc
puts "final: wrote 6_final.odb, 6_final.def, 6_final.v and 6_final.sdc"
