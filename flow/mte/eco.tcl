# Top timing ECO round on the routed database

source flow/common/stage.tcl
source flow/mte/back.tcl
set_thread_count 4

# Rounds
# Each round repairs one thing in one mode and routes the change, in a
# session of its own. A setup round (ECO_REPAIR=setup) repairs slew,
# capacitance and then setup at SS in functional mode; a hold round (the
# default) repairs hold. The functional constraints take the mean clk_host arrival at
# one corner, so a functional round loads one corner. The shift constraints
# take both. A 26Q2 session with both modes and both corners as scenes read
# setup at SS as -560.2 ps where sign-off reads -50.1 ps, so the modes
# never share one.
set mode $::env(ECO_MODE)
set corners $::env(ECO_CORNERS)
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
set repair [expr {[info exists ::env(ECO_REPAIR)] ? $::env(ECO_REPAIR) : "hold"}]
# A round that does not route (ECO_ROUTE=0) leaves the nets it changed
# without wires, and the next round reads the last routed database's
# parasitics (ECO_SPEF) over placement estimates. The router's
# first iteration routes every net again however small the change (about
# 90 minutes at the top), so the rounds share one detailed route at the end.
set route [expr {[info exists ::env(ECO_ROUTE)] ? $::env(ECO_ROUTE) : 1}]
if {$route ni {0 1}} {
  error "eco: ECO_ROUTE is $route, not 0 or 1"
}
if {$repair ni {unbuffer setup hold}} {
  error "eco: ECO_REPAIR is $repair, not unbuffer, setup or hold"
}
if {$repair eq "setup" && ($mode ne "func" || $corners ne "SS")} {
  error "eco: a setup round runs in functional mode at SS, not $mode at $corners"
}
if {$repair eq "unbuffer" && ($mode ne "func" || $corners ne "FF")} {
  error "eco: an unbuffer round runs in functional mode at FF, not $mode at $corners"
}
# Bound on the legalizer's move of an added or resized cell, in um
# On the ninth pass B the legalizer moved 59 resized cells by 30 to 51 um,
# out of the full channel below the SRAM row to rows north of it, and setup
# at SS fell from -418.4 to -2,985.9 ps after the route. A change whose
# cell moves further than this is undone. A cell that the repair put over
# an SRAM or a partition must leave it, so its move counts from the
# nearest edge of that block: a bound on the move alone undid 158 of the
# tenth pass's 264 repair_design buffers, and a bound on the distance to
# the box of the cell's nets let a wire buffer on a 23-load net move 48 um
# across the SRAM row, where its input wire then took 1.7 ns at SS.
set max_move [expr {[info exists ::env(ECO_MAX_MOVE)] ? $::env(ECO_MAX_MOVE) : 10.0}]
# Hold margin of a hold round, in ps
# A margin of 20 ps, to cover the change from the rounds' estimates to the
# routed result (on the tenth pass the last global and detailed route took
# FF hold from +5.1 to -8.3 ps), added 2,826 cells in the functional round
# at FF and took setup at SS from +9.1 to -29.0 ps on the estimates.
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 5.0}]
# Functional hold slack at FF that an unbuffer round leaves at a removed
# hold buffer's output, in ps
set unbuffer_margin [expr {[info exists ::env(ECO_UNBUFFER_MARGIN)] ? $::env(ECO_UNBUFFER_MARGIN) : 25.0}]
# The router's threads, pinned so that a round repeats: fourteen, as in the
# route stage, since the chain's last route runs alone
set route_threads [expr {[info exists ::env(ECO_ROUTE_THREADS)] ? $::env(ECO_ROUTE_THREADS) : 14}]
set name [file rootname [file tail $output]]
set folder [file dirname $output]
set openroad [list openroad -no_init -no_splash -threads 4 -exit]
puts "eco: $repair round $name, $mode mode at [join $corners { and }], from $input"

# Run a session of its own with settings, keep its log, and print its
# summary lines
proc run_session {script log settings} {
  exec env {*}$settings {*}$::openroad $script > $log 2>@1
  set file [open $log]
  foreach line [split [read $file] \n] {
    if {[regexp {^(check|extract)} $line]} {
      puts $line
    }
  }
  close $file
}

# Check every mode at every corner
# The four sessions are independent and run side by side.
proc check_all {label database spef} {
  set commands {}
  set logs {}
  foreach check_mode {func shift} {
    foreach check_corner {SS FF} {
      set log [file rootname $spef]_${check_mode}_$check_corner.log
      lappend logs $log
      lappend commands "env CHECK_MODE=$check_mode CHECK_CORNER=$check_corner CHECK_DB=$database\
 CHECK_SPEF=$spef CHECK_LABEL=$label [join $::openroad { }] flow/mte/eco_check.tcl > $log 2>&1 &"
    }
  }
  exec sh -c "[join $commands \n]\nwait"
  foreach log $logs {
    set file [open $log]
    set text [read $file]
    close $file
    if {![regexp -line {^check .*$} $text line]} {
      error "eco: $log has no check line"
    }
    puts $line
  }
}

# Remove a buffer by database edits, and return the name of the net kept
# The resizer's remove_buffers merges the two nets' global routes inside an
# incremental global route, and stopped there with GRT-0703 (no segment at
# the pin position) on the tenth pass. Here the loads move to the input
# net (to the output net where that one reaches a port), and the buffer and
# the other net go. A buffer between two ports, or on a net that must not
# be touched, stays.
proc remove_buffer_db {inst} {
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  if {$input_net eq "NULL" || $output_net eq "NULL"} {
    return ""
  }
  if {[$input_net isDoNotTouch] || [$output_net isDoNotTouch] || [$inst isDoNotTouch]} {
    return ""
  }
  if {[$output_net getBTermCount] == 0} {
    set kept $input_net
    set gone $output_net
  } elseif {[$input_net getBTermCount] == 0} {
    set kept $output_net
    set gone $input_net
  } else {
    return ""
  }
  [$inst findITerm A] disconnect
  [$inst findITerm Y] disconnect
  foreach iterm [$gone getITerms] {
    $iterm disconnect
    $iterm connect $kept
  }
  foreach bterm [$gone getBTerms] {
    $bterm disconnect
    $bterm connect $kept
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $gone
  return [$kept getName]
}

# Distance in database units from a point to the nearest edge of the
# block (SRAM or partition) that it lies on, 0 off every block
proc block_exit {x y} {
  set exit 0
  foreach box $::block_boxes {
    lassign $box x_min y_min x_max y_max
    if {$x > $x_min && $x < $x_max && $y > $y_min && $y < $y_max} {
      set exit [expr {max($exit, min($x - $x_min, $x_max - $x, $y - $y_min, $y_max - $y))}]
    }
  }
  return $exit
}

# Extract the input in a session of its own
# Extraction rewrites every wire and drops the router's patches, so the
# session that extracts never writes the database. A round's input that an
# earlier round wrote comes with that round's extraction and checks, or,
# when that round did not route, with the parasitics it read (ECO_SPEF).
set input_spef [file rootname $input].spef
if {[info exists ::env(ECO_SPEF)]} {
  set routed_spef $::env(ECO_SPEF)
  if {![file exists $routed_spef]} {
    error "eco: ECO_SPEF $routed_spef does not exist"
  }
} elseif {![file exists $input_spef] || [file mtime $input_spef] < [file mtime $input]} {
  set input_spef $folder/${name}_input.spef
  run_session flow/mte/extract.tcl $folder/${name}_input_extract.log [list EXTRACT_DB=$input EXTRACT_SPEF=$input_spef]
  check_all before $input $input_spef
} else {
  puts "eco: $input_spef is the input's extraction, checked by the round that wrote it"
}

# Load the round's mode and corners with the input's parasitics
read_db $input
set block [ord::get_db_block]

# Leave out the routed parasitics of the nets changed since the route
# A net that an earlier round split or whose cells it moved keeps its name,
# and its routed parasitics would describe the whole old wire; with them,
# the ninth pass B's first hold round read setup at SS as -85.0 ps where
# the setup round that wrote its input had ended at +6.5 ps. Every net
# without wires is such a net.
if {[info exists routed_spef]} {
  set unrouted {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
      lappend unrouted [$net getName]
    }
  }
  set listing $folder/${name}_unrouted.txt
  set file [open $listing w]
  puts $file [join $unrouted \n]
  close $file
  set input_spef $folder/${name}_input.spef
  puts [exec python3 flow/mte/spef_drop_nets.py $routed_spef $input_spef $listing]
  puts "eco: parasitics of the last route from $routed_spef, placement estimates on [llength $unrouted] nets without wires"
}
read_corner_libraries $corners
foreach corner $corners {
  read_liberty -corner $corner $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
  read_liberty -corner $corner [partition_view $corner]
}
set ::clock_tree_built 1
# In shift mode the scan flops' enables are held instead of the port, so
# that the clock gates pass scan_clk (back.tcl has the reason); without it
# the chain's shift hold at SS read -6.4 ps where sign-off reads -46.1 ps
# on registers behind the gates.
if {$mode eq "shift"} {
  read_shift_constraints
} else {
  read_constraints constraints/mte_$mode.sdc
}
set_flow_defaults
# Nets that an earlier round added or changed have no routed wires yet:
# they take placement estimates, and the route's parasitics cover the rest.
# On a routed input the extraction covers every net. repair_design stops
# with EST-0104 if placement estimates were made before it, so a setup
# round reads the nets without wires as wireless until its own estimates
# after repair_design.
if {[info exists routed_spef] && $repair ne "setup"} {
  estimate_parasitics -placement
}
foreach corner $corners {
  read_spef -corner $corner $input_spef
}
report_top_stage ${name}_before $corners

# List the nets near a functional setup miss at SS
# A round without functional timing at SS can't see what its hold buffers
# cost there. A hold buffer takes up to about twice as long at SS as at FF,
# so nets with less functional setup slack at SS than twice the round's
# worst hold miss stay out of the repair.
set guarded {}
if {$repair eq "unbuffer"} {
  # An unbuffer round takes hold buffers off nets that miss setup at SS
  set guard_file $folder/${name}_guard.txt
  run_session flow/mte/eco_check.tcl $folder/${name}_guard.log [list CHECK_MODE=func CHECK_CORNER=SS \
    CHECK_DB=$input CHECK_SPEF=$input_spef CHECK_LABEL=guard CHECK_NETS=$guard_file CHECK_MARGIN=0.0]
  set file [open $guard_file]
  set guarded [split [string trim [read $file]] \n]
  close $file
} elseif {$repair eq "hold" && ($mode ne "func" || "SS" ni $corners)} {
  set worst_hold [tcl::mathfunc::min {*}[lmap corner $corners {sta::worst_slack -corner $corner -min}]]
  set margin [format %.1f [expr {max(0.0, -2.0 * $worst_hold)}]]
  set guard_file $folder/${name}_guard.txt
  run_session flow/mte/eco_check.tcl $folder/${name}_guard.log [list CHECK_MODE=func CHECK_CORNER=SS \
    CHECK_DB=$input CHECK_SPEF=$input_spef CHECK_LABEL=guard CHECK_NETS=$guard_file CHECK_MARGIN=$margin]
  set file [open $guard_file]
  set guarded [split [string trim [read $file]] \n]
  close $file
}

# Take the fillers out for the change, and the decap cells that the
# placement locked in the gap below the SRAM row to keep room for this
# chain (place.tcl), which remove_fillers leaves since they are locked
remove_fillers
set reserve 0
foreach inst [$block getInsts] {
  if {[string match gap_reserve_* [$inst getName]]} {
    odb::dbInst_destroy $inst
    incr reserve
  }
}
if {$reserve} {
  puts "eco: $reserve reserve cells removed from the gap below the SRAM row"
}

# Note each cell, its master and its place before the repair
set masters {}
set places {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set places [$inst getName] [$inst getLocation]
}
# Nets of cells that a round removes, whose old wires go
set merged {}

if {$repair eq "unbuffer"} {
  # Take hold buffers off setup misses where FF hold does not need them
  # The tree stage's FF repair has no setup guard, and on the ninth pass B
  # it left six hold buffers on the register read data, whose D pin then
  # had 184.2 ps of hold slack at FF on the final database while its setup
  # at SS missed (runs/mte_backend.rst). A hold buffer on a net that
  # misses setup at SS goes when the hold slack at its output, less its
  # own delay, stays above the margin at FF; each removal is timed before
  # the next is judged. repair_timing's own buffer removal judges setup
  # alone, so the setup round keeps -skip_buffer_removal.
  set guarded_nets {}
  foreach net_name $guarded {
    dict set guarded_nets $net_name 1
  }
  set candidates {}
  foreach inst [$block getInsts] {
    if {![regexp {(^|/)hold\d+$} [$inst getName]]} continue
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm Y] getNet]
    if {$input_net eq "NULL" || $output_net eq "NULL"} continue
    if {[dict exists $guarded_nets [$input_net getName]] || [dict exists $guarded_nets [$output_net getName]]} {
      lappend candidates [$inst getName]
    }
  }
  set removed 0
  foreach inst_name [lsort -dictionary $candidates] {
    set inst [$block findInst $inst_name]
    set in_pin [get_pins $inst_name/A]
    set out_pin [get_pins $inst_name/Y]
    set slack [get_property $out_pin slack_min]
    if {![string is double -strict $slack]} continue
    set delay 0.0
    foreach transition {rise fall} {
      set arrival_in [get_property $in_pin arrival_min_$transition]
      set arrival_out [get_property $out_pin arrival_min_$transition]
      if {[string is double -strict $arrival_in] && [string is double -strict $arrival_out]} {
        set delay [expr {max($delay, $arrival_out - $arrival_in)}]
      }
    }
    if {$slack - $delay <= $unbuffer_margin} continue
    set kept [remove_buffer_db $inst]
    if {$kept ne ""} {
      dict set merged $kept 1
      incr removed
    }
  }
  puts "eco: [llength $candidates] hold buffers on nets that miss setup at SS, $removed removed"
} elseif {$repair eq "setup"} {
  # Repair slew and capacitance on the routed wires
  # The functional constraints hold the scan ports constant, which keeps
  # their trees out of the repair, while sign-off holds the slew limit on
  # them in every mode. The seventh tree's scan_en port drove its 40 trunk
  # buffers across the die at 1.06 ns of slew, and the last trunk saw
  # 2.75 ns. The repair runs with the scan ports free.
  unset_case_analysis [get_ports {scan_mode scan_en scan_clk}]
  puts "eco: repair_design start [clock format [clock seconds] -format %T]"
  repair_design -slew_margin 10 -cap_margin 10 -verbose
  puts "eco: repair_design end [clock format [clock seconds] -format %T]"
  set_case_analysis 0 [get_ports {scan_mode scan_en scan_clk}]

  # Give the nets that repair_design split placement estimates
  # Without estimates the repair reads the buffers that repair_design added
  # as wireless (EST-0027), and a split net that keeps its name would keep
  # the routed parasitics of the whole old wire. repair_design stops
  # (EST-0104) on estimates made before it, so they are made here, and the
  # routed extraction is read over them again, without the split nets.
  set split {}
  foreach inst [$block getInsts] {
    if {![dict exists $masters [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set split [$net getName] 1
        }
      }
    }
  }
  set listing $folder/${name}_split.txt
  set file [open $listing w]
  puts $file [join [dict keys $split] \n]
  close $file
  set split_spef $folder/${name}_split.spef
  puts [exec python3 flow/mte/spef_drop_nets.py $input_spef $split_spef $listing]
  estimate_parasitics -placement
  foreach corner $corners {
    read_spef -corner $corner $split_spef
  }
  report_top_stage ${name}_design $corners

  # Repair setup
  # The hold buffers stay: a setup round cannot see FF, where they were
  # needed. The hold rounds after it mend what the resizing takes from hold.
  puts "eco: repair_timing start [clock format [clock seconds] -format %T]"
  repair_timing -setup -setup_margin 10 -skip_buffer_removal -max_buffer_percent 100 -verbose
  puts "eco: repair_timing end [clock format [clock seconds] -format %T]"
} else {
  # Repair hold with LVT buffers
  # Setup keeps its slack at every loaded corner (setup margin 0), and the
  # guarded nets take no buffer.
  foreach net_name $guarded {
    [$block findNet $net_name] setDoNotTouch 1
  }
  set_dont_use [get_lib_cells {BUF*_R BUF*_SL}]
  puts "eco: repair_timing start [clock format [clock seconds] -format %T]"
  # Buffers may reach the design's own cell count (global_route_hold.tcl has
  # the reason).
  repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -max_buffer_percent 100 -verbose
  puts "eco: repair_timing end [clock format [clock seconds] -format %T]"
  foreach net_name $guarded {
    [$block findNet $net_name] setDoNotTouch 0
  }
}
report_top_stage ${name}_repaired $corners

# Lock the cells that the repair left alone
# Only new and resized cells then move in legalization.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set inst_name [$inst getName]
  if {![dict exists $masters $inst_name] || [dict get $masters $inst_name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco: [llength $changed] cells added or resized"

# Legalize, and undo the changes that move too far
# A resized cell that moves beyond the bound gets its old master and place
# back; an added buffer beyond it is removed. Cells that land within it are locked, and the
# undone ones are placed again, up to four times.
set dbu [$block getDbUnitsPerMicron]
set bound [expr {round($max_move * $dbu)}]
set ::block_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::block_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set free $changed
set changed_names [lmap inst $changed {$inst getName}]
set undone_sizes 0
set undone_buffers 0
set beyond {}
for {set pass 1} {$pass <= 4 && [llength $free]} {incr pass} {
  set before {}
  foreach inst $free {
    dict set before [$inst getName] [$inst getLocation]
  }
  detailed_placement
  set far {}
  foreach inst $free {
    lassign [dict get $before [$inst getName]] x0 y0
    lassign [$inst getLocation] x y
    if {abs($x - $x0) + abs($y - $y0) > $bound + [block_exit $x0 $y0]} {
      lappend far $inst
    } else {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set far_sizes 0
  set far_buffers {}
  set beyond {}
  foreach inst $far {
    set inst_name [$inst getName]
    if {[dict exists $masters $inst_name]} {
      set master [[ord::get_db] findMaster [dict get $masters $inst_name]]
      if {[$master getName] ne [[$inst getMaster] getName]} {
        $inst swapMaster $master
        incr undone_sizes
        incr far_sizes
      }
      $inst setLocation {*}[dict get $places $inst_name]
    } elseif {[regexp {^BUF} [[$inst getMaster] getName]]} {
      lappend far_buffers $inst_name
    } else {
      lappend beyond $inst_name
    }
  }
  # The undone sizes are placed again; removed buffers are gone
  set next {}
  foreach inst $far {
    set inst_name [$inst getName]
    if {$inst_name ni $far_buffers && $inst_name ni $beyond} {
      lappend next $inst
    }
  }
  puts "eco: legalization pass $pass, [llength $far] of [llength $free] cells moved beyond $max_move um: $far_sizes sizes and [llength $far_buffers] buffers undone"
  foreach inst_name $far_buffers {
    set kept [remove_buffer_db [$block findInst $inst_name]]
    if {$kept ne ""} {
      dict set merged $kept 1
      incr undone_buffers
    } else {
      lappend beyond $inst_name
    }
  }
  set free $next
  if {[llength $beyond]} {
    puts "eco: [llength $beyond] added cells that cannot be undone stay beyond $max_move um, first [lrange $beyond 0 4]"
  }
}
if {[llength $free]} {
  detailed_placement
  puts "eco: [llength $free] cells left where the last legalization put them"
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_legal
set changed {}
foreach inst_name $changed_names {
  set inst [$block findInst $inst_name]
  if {$inst ne "NULL"} {
    lappend changed $inst
  }
}
puts "eco: $undone_sizes sizes and $undone_buffers buffers undone by the $max_move um bound"
report_top_stage ${name}_legal $corners

# Destroy the wires of every net on a changed cell
set touched {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {net_name _} $merged {
  set net [$block findNet $net_name]
  if {$net ne "NULL"} {
    dict set touched $net_name $net
  }
}
dict for {net_name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: wires of [dict size $touched] nets destroyed"

# A round that does not route ends here
if {!$route} {
  write_db $output
  puts "eco: wrote $output, not routed"
  exit
}

# Route the whole design again
# The router's first iteration routes every net from its guides again, as
# the first detailed route did (in track assignment, the ninth pass B's
# setup round laid 364,922 vertical wires and its first detailed route
# 353,361), so keeping the data nets' wires saves no time. Kept, they
# stopped the route: the ninth pass B's setup round stopped 17 minutes in
# with DRT-1231 on the scan enable pin of a register that the repair never
# touched, beside one that it moved. Every data net's wires go.
# The guides come from a global route of the whole design, as in the route
# stage. An incremental global route of the changed nets alone, on the
# tenth pass, laid them around the full channel below the SRAM row: a net
# whose hold buffer the chain had removed went from 115 um of guides to
# 850 um (15 to 102 fF), and setup at SS ended at -1,707.5 ps.
# The clock nets that no round touched keep their wires and their guides.
# Routed again, they moved hold by 13 to 41 ps against the rounds'
# estimates, and on the second run of the tenth pass's shift round a
# clk_host net took a detour whose wire buffer reached 208.8 ps, and hold
# at FF fell to -88.6 ps (runs/mte_backend.rst). The global route still
# routes them, for the congestion it sees; their old guides then replace
# the new ones, so that the router keeps the wires it finds in them. Should
# the router stop on a pin it cannot reach (DRT-1231), the clock nets'
# wires go too and it runs once more on the same guides.
proc is_clock_net {net} {
  if {[$net getSigType] eq "CLOCK"} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}
set destroyed 0
set clock_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  if {[is_clock_net $net] && ![dict exists $touched [$net getName]]} {
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] \
        [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [$guide isCongested]]
    }
    if {[llength $guides]} {
      dict set clock_nets [$net getName] $guides
      continue
    }
  }
  odb::dbWire_destroy [$net getWire]
  incr destroyed
}
puts "eco: wires of all $destroyed routed data nets destroyed, [dict size $clock_nets] clock nets keep theirs"
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.10
puts "eco: global_route start [clock format [clock seconds] -format %T]"
global_route -allow_congestion -congestion_iterations 15 -congestion_report_file $folder/${name}_congestion.rpt -verbose
puts "eco: global_route end [clock format [clock seconds] -format %T]"
set restored 0
dict for {net_name guides} $clock_nets {
  set net [$block findNet $net_name]
  $net clearGuides
  foreach guide $guides {
    lassign $guide layer via_layer box congested
    # dbGuide::create crashes on a null via layer
    if {$via_layer eq "NULL"} {
      set via_layer $layer
    }
    odb::dbGuide_create $net $layer $via_layer [odb::new_Rect {*}$box] $congested
    incr restored
  }
}
puts "eco: $restored guides of [dict size $clock_nets] clock nets restored"
set_thread_count $route_threads
proc route_in_detail {} {
  puts "eco: detailed_route start [clock format [clock seconds] -format %T]"
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $::folder/${::name}_drc.rpt -drc_report_iter_step 5 -droute_end_iter 20 -verbose 1
  } message]
  set log [utl::teeStringEnd]
  return [list $failed $message $log]
}
lassign [route_in_detail] failed message log
if {$failed && [string match *DRT-1231* "$message $log"] && [dict size $clock_nets]} {
  puts "eco: detailed_route stopped with DRT-1231; the clock nets' wires go and it runs again"
  dict for {net_name guides} $clock_nets {
    set net [$block findNet $net_name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  lassign [route_in_detail] failed message log
}
if {$failed} {
  error "eco: detailed_route failed: $message"
}
set rounds [llength [regexp -all -inline {Start \d+\S* optimization iteration} $log]]
set violations [lindex [regexp -all -inline {Number of violations = (\d+)} $log] end]
puts "eco: detailed_route end [clock format [clock seconds] -format %T], $rounds rounds, $violations violations left"
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}

# Fill the rows again
set fillers {}
foreach vt {L R SL} {
  foreach size {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${size}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
check_legal
check_supplies

# Write the round's database
write_db $output
puts "eco: wrote $output"

# Extract the output and check it
set output_spef $folder/${name}.spef
run_session flow/mte/extract.tcl $folder/${name}_extract.log [list EXTRACT_DB=$output EXTRACT_SPEF=$output_spef]
check_all after $output $output_spef
