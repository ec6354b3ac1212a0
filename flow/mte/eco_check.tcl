# Top timing check of one mode at one corner

source flow/common/stage.tcl
source flow/mte/back.tcl
set_thread_count 4

# Load one mode at one corner with the extracted parasitics
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
read_db $::env(CHECK_DB)
read_top_corner $corner
set ::clock_tree_built 1
if {$mode eq "shift"} {
  read_shift_constraints
} else {
  read_constraints constraints/mte_$mode.sdc
}
set_flow_defaults
# Placement estimates stand for the nets that an ECO round changed and did
# not route; the parasitics read cover the rest.
estimate_parasitics -placement
read_spef -corner $corner $::env(CHECK_SPEF)

# Report setup and hold
puts [format "check %s %s %s: setup WNS %.1f ps, TNS %.1f ps, %d endpoints; hold WNS %.1f ps, TNS %.1f ps, %d endpoints" \
  $::env(CHECK_LABEL) $mode $corner \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::endpoint_violation_count max] \
  [sta::worst_slack -min] [sta::total_negative_slack -min] [sta::endpoint_violation_count min]]

# List the nets whose setup slack lies under a margin
# A round that does not load this corner keeps these nets out of its repair.
if {[info exists ::env(CHECK_NETS)]} {
  set margin $::env(CHECK_MARGIN)
  set nets {}
  foreach pin [get_pins -hierarchical -filter "direction == output" *] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $margin} {
      set net [[sta::sta_to_db_pin $pin] getNet]
      if {$net ne "NULL"} {
        lappend nets [$net getName]
      }
    }
  }
  set nets [lsort -unique $nets]
  set file [open $::env(CHECK_NETS) w]
  puts $file [join $nets \n]
  close $file
  puts "check: [llength $nets] nets under $margin ps of setup slack at $corner"
}
