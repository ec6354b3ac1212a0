# Top clock balance helpers read by the balance stage alone

# Take delay buffers off a clock's free registers where they lie late
# The tree builder delays the free registers' tree with a chain of
# buffers (delaybuf_*) to meet the gated branches on its own estimate. On
# the sixth tree's global route the clk_seq free registers then clocked at
# 707 ps at SS against 656 ps for the gated ones, behind 41 ps of trunk
# wire that the estimate did not see. Where the free registers' mean lies
# more than tolerance ps after the mean of all the clock's registers, the
# chain loses as many buffers as the excess calls for, one buffer counted
# at step ps, taken from the part of the path that every free register
# shares. Returns the number of buffers removed.
proc unpad_free_branch {clock tolerance step} {
  set block [ord::get_db_block]
  set mux_pattern [dict get {clk_host *u_host_mux* clk_seq *u_seq_mux*} $clock]
  set mux [get_full_name [get_cells -hierarchical -filter "ref_name =~ AO22*" $mux_pattern]]
  set all {}
  set free {}
  dict for {key pins} [clock_sink_branches] {
    if {[lindex $key 0] ne $clock} continue
    set own [own_registers $pins]
    lappend all {*}$own
    if {[lindex $key 1] eq $mux} {
      lappend free {*}$own
    }
  }
  if {![llength $free]} {
    error "clock: no free registers found behind $mux"
  }
  lassign [latency_spread $all] mean
  lassign [latency_spread $free] free_mean
  set count [expr {int(round(($free_mean - $mean - $tolerance / 2.0) / $step))}]
  if {$free_mean - $mean <= $tolerance || $count < 1} {
    puts [format "clock: %s free registers at %.1f ps against %.1f ps, left as they are" $clock $free_mean $mean]
    return 0
  }

  # Buffers that every free register's path shares, with one load each
  set paths [lmap pin $free {clock_buffers [sta::sta_to_db_pin $pin]}]
  set common [lindex $paths 0]
  foreach path [lrange $paths 1 end] {
    set length 0
    while {$length < [llength $common] && [lindex $common $length] eq [lindex $path $length]} {
      incr length
    }
    set common [lrange $common 0 [expr {$length - 1}]]
  }
  set chain {}
  foreach buffer $common {
    set loads 0
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 1 && [regexp {^delaybuf_|_balance} [$buffer getName]]} {
      lappend chain $buffer
    }
  }
  set removed 0
  foreach buffer [lrange $chain 0 [expr {$count - 1}]] {
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    puts "clock: $clock free registers lose [$buffer getName]"
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    incr removed
  }
  refresh_clock_parasitics
  lassign [latency_spread $free] unpadded
  puts [format "clock: %s free registers from %.1f to %.1f ps against %.1f ps, %d of %d chain buffers removed" \
    $clock $free_mean $unpadded $mean $removed [llength $chain]]
  return $removed
}
