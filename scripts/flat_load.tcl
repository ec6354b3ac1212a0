# Flat timing session across both levels

set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set top_netlist $::env(CHECK_TOP_NETLIST)
set partition_netlist $::env(CHECK_PARTITION_NETLIST)
set top_spef $::env(CHECK_TOP_SPEF)
set partition_spef $::env(CHECK_PARTITION_SPEF)
set sdc_files $::env(CHECK_SDC)
set scratch $::env(CHECK_FOLDER)
set prefix $::env(CHECK_NAME)

proc cannot_run {message} {
  puts "$::prefix: FAIL: cannot run: $message"
  exit 1
}

# Check the inputs before any work
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set missing {}
foreach file [concat [list $top_netlist $partition_netlist $top_spef $partition_spef $kit/fakeram_256x64.lib] $sdc_files] {
  if {![file exists $file]} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  cannot_run "missing [join $missing {, }]"
}
if {$corner ni {SS FF}} {
  cannot_run "unknown corner $corner"
}
file mkdir $scratch

# Libraries of the corner
# A clock gate whose ENA or SE is held at 1 would pass no rising edge,
# because the condition of its falling-only arc disables the default arc. A
# copy of the sequential library without that condition is read instead.
suppress_msg 1212
foreach vt {LVT RVT SLVT} {
  foreach file [list AO_${vt}_${corner}_nldm_211120 INVBUF_${vt}_${corner}_nldm_220122 \
      OA_${vt}_${corner}_nldm_211120 SIMPLE_${vt}_${corner}_nldm_211120] {
    if {![file exists $kit/asap7sc7p5t_$file.lib.gz]} {
      cannot_run "missing $kit/asap7sc7p5t_$file.lib.gz"
    }
    read_liberty $kit/asap7sc7p5t_$file.lib.gz
  }
  set file $kit/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  if {![file exists $file]} {
    cannot_run "missing $file"
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
  set copy $scratch/[file tail $file]
  set channel [open $copy w]
  puts -nonewline $channel $text
  close $channel
  read_liberty $copy
}
read_liberty $kit/fakeram_256x64.lib

# Netlists
puts "$prefix: linking $top_netlist with $partition_netlist"
read_verilog $partition_netlist
read_verilog $top_netlist
link_design mte
set partitions [lsort [lmap cell [get_cells -filter "ref_name == mte_pc" *] {get_full_name $cell}]]
if {![llength $partitions]} {
  cannot_run "$top_netlist places no mte_pc"
}

# Parasitics
# A flat layout whose names hold slashes has its parasitics written with
# the divider "|". The netlist reader keeps such a slash escaped, so a copy
# of the file with every slash in a name escaped is read instead.
proc read_parasitics {file args} {
  set channel [open $file]
  set divider /
  while {[gets $channel line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
  }
  close $channel
  if {$divider ne "/"} {
    set copy $::scratch/escaped_[incr ::escaped]_[file tail $file]
    exec sed -E -e "s/^\\*DIVIDER .*/*DIVIDER \\//" \
      -e {/^\*(SPEF|DESIGN|DATE|VENDOR|PROGRAM|VERSION|DESIGN_FLOW|DIVIDER) /!{s#(^|[^\\])/#\1\\/#g;s#(^|[^\\])/#\1\\/#g}} \
      $file > $copy
    set file $copy
  }
  read_spef {*}$args $file
}
foreach partition $partitions {
  read_parasitics $partition_spef -path $partition
}
read_parasitics $top_spef
puts "$prefix: read parasitics for the top and [llength $partitions] partitions at $corner"

# Constraints
# The top's constraints see each partition as one cell, so the divided clock
# of each partition and the cut of its bypass input are added here, as the
# partition's own functional constraints set them.
set ::clock_tree_built 1
foreach file $sdc_files {
  read_sdc $file
}
if {$mode eq "func"} {
  foreach partition $partitions {
    set buffer [get_cells -quiet $partition/*u_divider_buf*]
    set mux [get_cells -quiet -filter "ref_name =~ AO22*" $partition/*u_rank_mux*]
    if {[llength $buffer] != 1 || [llength $mux] != 1} {
      cannot_run "$partition has [llength $buffer] divider buffers and [llength $mux] rank muxes, expected one each"
    }
    create_generated_clock -name clk_rank_$partition -source [get_ports clk_host] -master_clock clk_host \
      -divide_by 2 [get_pins -of_objects $buffer -filter "direction == output"]
    set_clock_uncertainty -setup 54.6 [get_clocks clk_rank_$partition]
    set_clock_uncertainty -hold 8 [get_clocks clk_rank_$partition]
    set_disable_timing -from B1 -to Y $mux
  }
}
set_propagated_clock [all_clocks]
puts "$prefix: $mode mode at $corner with [llength [all_clocks]] clocks"

# Check that every driven net has parasitics
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  cannot_run "cannot read the parasitic annotation report"
}
regexp {Found (\d+) partially unannotated drivers} $annotation -> partial
if {$unannotated} {
  # A driver whose net has no load has no wire to extract, such as an
  # unread input port or an output that drives nothing
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set listing [sta::redirect_string_end]
  set names {}
  set inside 0
  foreach line [split $listing \n] {
    if {[regexp {^Found \d+ unannotated drivers} $line]} {
      set inside 1
    } elseif {[regexp {^Found } $line]} {
      set inside 0
    } elseif {$inside && [string trim $line] ne ""} {
      lappend names [string trim $line]
    }
  }
  set missing {}
  set unloaded {}
  foreach name $names {
    if {[llength [get_ports -quiet $name]]} {
      set net [get_nets -quiet $name]
    } elseif {[llength [get_pins -quiet $name]]} {
      set net [get_nets -quiet -of_objects [get_pins $name]]
    } else {
      cannot_run "cannot find the unannotated driver $name"
    }
    set loads [expr {[llength $net] ? [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] + \
      [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] : 0}]
    if {$loads} {
      lappend missing $name
    } else {
      lappend unloaded $name
    }
  }
  if {[llength $missing] + [llength $unloaded] != $unannotated} {
    cannot_run "read [expr {[llength $missing] + [llength $unloaded]}] of $unannotated unannotated drivers"
  }
  if {[llength $missing]} {
    cannot_run "[llength $missing] driven nets have no parasitics: [join [lrange $missing 0 9] {, }]"
  }
  puts "$prefix: [llength $unloaded] drivers without parasitics drive no load: [join $unloaded {, }]"
}
puts "$prefix: every driven net has parasitics, [expr {[info exists partial] ? $partial : 0}] of them partly"
