# Top scan chain stitching

source flow/common/util.tcl
source flow/common/platform.tcl
run_hook setup

set out $::env(STAGE_DIR)
read_lef $::env(SLICE_VIEWS)/vlsq_slice.lef
read_db $out/global.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set stripe_height [expr {$::env(TOP_SCAN_STRIPE) * $dbu}]
set slice_count 8
set reg_chain 8

proc port_term {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    fail "no port $name"
  }
  return $bterm
}

proc port_net {name} {
  set bterm [port_term $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "${name}_net"]
    $bterm connect $net
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Find the clock port behind a clock pin, through clock gates and buffers
proc clock_source {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set cell [$driver getInst]
    set input ""
    foreach name {CLK A} {
      set iterm [$cell findITerm $name]
      if {$iterm ne "NULL"} {
        set input $iterm
        break
      }
    }
    if {$input eq "" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Collect the scan flops by clock, with their places
set flops(clk) {}
set flops(reg_clk) {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set source [clock_source [[$inst findITerm CLK] getNet]]
  if {![info exists flops($source)]} {
    fail "[$inst getName] is clocked from '$source', not from clk or reg_clk"
  }
  set box [$inst getBBox]
  lappend flops($source) [list $inst [$box xCenter] [$box yCenter]]
}
puts "Scan: [llength $flops(clk)] clk flops, [llength $flops(reg_clk)] reg_clk flops"
if {[llength $flops(clk)] < 4 * $slice_count || [llength $flops(reg_clk)] < 2} {
  fail "too few flops for the chains"
}

# Order a band of flops in stripes: east along the first, west along the
# next, and so on, with an even count of stripes so that the chain ends by
# the west edge again. Returns the stripes, each a list of instances.
proc stripes_of {members stripe_height} {
  set members [lsort -integer -index 2 $members]
  set bottom [lindex $members 0 2]
  set top [lindex $members end 2]
  set count [expr {max(2, 2 * int(round(($top - $bottom) / (2.0 * $stripe_height))))}]
  set span [expr {max(1, $top - $bottom + 1)}]
  set result {}
  for {set stripe 0} {$stripe < $count} {incr stripe} {
    set in_stripe {}
    foreach flop $members {
      set index [expr {min($count - 1, int(double([lindex $flop 2] - $bottom) * $count / $span))}]
      if {$index == $stripe} {
        lappend in_stripe $flop
      }
    }
    if {$stripe % 2} {
      set in_stripe [lsort -integer -decreasing -index 1 $in_stripe]
    } else {
      set in_stripe [lsort -integer -index 1 $in_stripe]
    }
    lappend result [lmap flop $in_stripe {lindex $flop 0}]
  }
  return $result
}

# Move synchronizer first stages off the end of a chain, one place ahead
# of the last other flop, because a chain that ends on one reads as a
# second, unsynchronized crossing
proc keep_end_off_synchronizer {order} {
  set last [expr {[llength $order] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![string match *sync.meta* [[lindex $order $index] getName]]} break
  }
  if {$index < 0} {
    fail "a chain holds only synchronizer first stages"
  }
  if {$index != $last} {
    set order [concat [lrange $order 0 [expr {$index - 1}]] [lrange $order [expr {$index + 1}] end] \
      [list [lindex $order $index]]]
  }
  return $order
}

# Rank chains 0 to 7 by the height of their ports on the west edge, so
# that each chain takes the band of clk flops beside its ports
set chain_heights {}
for {set chain 0} {$chain < $slice_count} {incr chain} {
  set y 0
  foreach name [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
    set y [expr {$y + [[[port_term $name] getBBox] yCenter]}]
  }
  lappend chain_heights [list $chain $y]
}
set chain_order [lmap pair [lsort -integer -index 1 $chain_heights] {lindex $pair 0}]

# Split the clk flops into bands of equal count, bottom to top. Each chain
# leaves its band for its slice after the east-going stripe nearest the
# middle, so the flops at both ends of the slice's segment are the band's
# easternmost.
set by_height [lsort -integer -index 2 $flops(clk)]
set flop_count [llength $by_height]
set chains [dict create]
for {set band 0} {$band < $slice_count} {incr band} {
  set chain [lindex $chain_order $band]
  set first [expr {$band * $flop_count / $slice_count}]
  set last [expr {($band + 1) * $flop_count / $slice_count - 1}]
  set stripes [stripes_of [lrange $by_height $first $last] $stripe_height]
  set turn [expr {[llength $stripes] / 2 - 1}]
  if {$turn % 2} {
    incr turn
  }
  set before [concat {*}[lrange $stripes 0 $turn]]
  set after [keep_end_off_synchronizer [concat {*}[lrange $stripes [expr {$turn + 1}] end]]]
  if {![llength $before] || ![llength $after]} {
    fail "chain $chain has no flop on one side of its slice"
  }
  dict set chains $chain [list $before $after]
}

# Order chain 8 alone: the reg_clk flops and nothing else
set stripes [stripes_of $flops(reg_clk) $stripe_height]
dict set chains $reg_chain [list [keep_end_off_synchronizer [concat {*}$stripes]] {}]

# Link a list of flops from a net: SI from the net, or from the previous
# flop's QN. The scan flops have no Q, so every link inverts the shifted bit.
proc link_flops {previous flops} {
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      fail "[$inst getName] has no QN net"
    }
  }
  return $previous
}

proc wire_length {flops} {
  global dbu
  set length 0.0
  set last {}
  foreach inst $flops {
    set box [$inst getBBox]
    if {[llength $last]} {
      set length [expr {$length + (abs([$box xCenter] - [lindex $last 0]) + abs([$box yCenter] - [lindex $last 1])) / double($dbu)}]
    }
    set last [list [$box xCenter] [$box yCenter]]
  }
  return $length
}

# Take a pin off its net and give it a net of its own
proc detach {iterm name} {
  $iterm disconnect
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $iterm connect $net
  return $net
}

# Take out the repeaters that timing-driven placement put between a port
# and a slice pin, walking back from a net to the first net that has
# another kind of driver, and return that net. Left in place, they would
# hang from the port or from the slice pin once the chain runs through the
# top's flops.
proc strip_repeaters {net} {
  set repeaters {}
  while {[llength [$net getITerms]] + [llength [$net getBTerms]] == 2} {
    set driver [driver_of $net]
    if {$driver eq ""} break
    set cell [$driver getInst]
    if {![regexp {^(BUF|INV)} [[$cell getMaster] getName]]} break
    lappend repeaters $cell
    set net [[$cell findITerm A] getNet]
  }
  foreach cell $repeaters {
    set output [[$cell findITerm Y] getNet]
    odb::dbInst_destroy $cell
    if {![llength [$output getITerms]] && ![llength [$output getBTerms]]} {
      odb::dbNet_destroy $output
    }
  }
  if {[llength $repeaters]} {
    puts "Scan: took out [llength $repeaters] repeaters after [$net getName]"
  }
  return $net
}

# Drive an output port's net from the chain's last flop in place of the
# slice pin or the tie that drives it now
proc drive_port {port_name net} {
  set port_net [[port_term $port_name] getNet]
  if {$port_net eq "NULL"} {
    [port_term $port_name] connect $net
    return
  }
  set driver [driver_of $port_net]
  if {$driver ne ""} {
    $driver disconnect
  }
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_[regsub -all {\D} $port_name {}]"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net

  # Stand the buffer by its pin, for legalization to settle
  set pin [[port_term $port_name] getBBox]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - [[$buffer getMaster] getWidth], [$pin xCenter]))}]
  set y [expr {max([$core yMin], min([$core yMax] - [[$buffer getMaster] getHeight], [$pin yCenter]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# Stitch chains 0 to 7: scan_in, the flops before the slice, the slice's
# four chains in series, the flops after it, scan_out
set record [open $out/scan_chains.txt w]
set wire_total 0.0
for {set chain 0} {$chain < $slice_count} {incr chain} {
  lassign [dict get $chains $chain] before after
  set slice [$block findInst u_slice$chain]
  if {$slice eq "NULL"} {
    fail "no u_slice$chain"
  }
  set slice_in [$slice findITerm "scan_in\[0\]"]
  set slice_out [$slice findITerm "scan_out\[3\]"]
  foreach segment {0 1 2} {
    set from [$slice findITerm "scan_out\[$segment\]"]
    set to [$slice findITerm "scan_in\[[expr {$segment + 1}]\]"]
    if {[$from getNet] eq "NULL" || [$from getNet] ne [$to getNet]} {
      fail "u_slice$chain scan_out\[$segment\] does not feed its scan_in\[[expr {$segment + 1}]\]"
    }
  }

  # Free the slice's ends from the ports, then run the chain through them
  strip_repeaters [$slice_in getNet]
  strip_repeaters [[port_term "scan_out\[$chain\]"] getNet]
  set port_in [port_net "scan_in\[$chain\]"]
  $slice_in disconnect
  set entry_net [link_flops $port_in $before]
  $slice_in connect $entry_net
  set exit_net [detach $slice_out "scan_slice_out_$chain"]
  set last_net [link_flops $exit_net $after]
  drive_port "scan_out\[$chain\]" $last_net

  set length [expr {[wire_length $before] + [wire_length $after]}]
  set wire_total [expr {$wire_total + $length}]
  set entry [[lindex $before end] getName]
  set exit [[lindex $after 0] getName]
  puts $record "chain $chain flops [expr {[llength $before] + [llength $after]}] slice u_slice$chain entry $entry exit $exit wire_um [format %.1f $length]"
  puts $record [join [concat [lmap inst $before {$inst getName}] [list "u_slice$chain/scan_in\[0\] .. u_slice$chain/scan_out\[3\]"] [lmap inst $after {$inst getName}]] \n]
  puts [format "Scan chain %d: %d + %d top flops around u_slice%d (entry %s, exit %s), %.1f um" \
    $chain [llength $before] [llength $after] $chain $entry $exit $length]
}

# Stitch chain 8 from scan_in[8] to scan_out[8]
set order [lindex [dict get $chains $reg_chain] 0]
set last_net [link_flops [port_net "scan_in\[$reg_chain\]"] $order]
drive_port "scan_out\[$reg_chain\]" $last_net
set length [wire_length $order]
set wire_total [expr {$wire_total + $length}]
puts $record "chain $reg_chain flops [llength $order] wire_um [format %.1f $length]"
puts $record [join [lmap inst $order {$inst getName}] \n]
puts [format "Scan chain %d: %d reg_clk flops, %.1f um" $reg_chain [llength $order] $length]
close $record
puts [format "Scan: %.1f um of top chain wire by Manhattan distance" $wire_total]

# Remove the ties and nets that are left without a load
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set used 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
      set used 1
    }
  }
  if {!$used} {
    puts "Scan: removed unused [$inst getName]"
    set nets [lmap iterm [$inst getITerms] {$iterm getNet}]
    odb::dbInst_destroy $inst
    foreach net $nets {
      if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]] && ![$net isSpecial]} {
        odb::dbNet_destroy $net
      }
    }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
  }
}

# Check that every flop's SI has a driver other than its own QN, and that
# every slice's chain ends meet a top flop
foreach clock {clk reg_clk} {
  foreach flop $flops($clock) {
    set inst [lindex $flop 0]
    if {[[$inst findITerm SI] getNet] eq [[$inst findITerm QN] getNet]} {
      fail "[$inst getName] still shifts its own output"
    }
  }
}
for {set chain 0} {$chain < $slice_count} {incr chain} {
  set slice [$block findInst u_slice$chain]
  foreach pin [list "scan_in\[0\]" "scan_out\[3\]"] {
    set net [[$slice findITerm $pin] getNet]
    set flop_pins 0
    foreach iterm [$net getITerms] {
      if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        incr flop_pins
      }
    }
    if {$flop_pins != 1 || [llength [$net getBTerms]]} {
      fail "u_slice$chain/$pin does not meet exactly one top flop"
    }
  }
}

# Check that every net with a load has a driver
foreach net [$block getNets] {
  if {[$net isSpecial] || ![llength [$net getITerms]] || [driver_of $net] ne ""} continue
  set inputs 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set inputs 1
    }
  }
  if {!$inputs} {
    fail "net [$net getName] has loads and no driver"
  }
}

# Check that no chain ends on a synchronizer's first stage
for {set chain 0} {$chain <= $reg_chain} {incr chain} {
  set driver [driver_of [[port_term "scan_out\[$chain\]"] getNet]]
  set last [[[$driver getInst] findITerm A] getNet]
  set source [[driver_of $last] getInst]
  if {[string match *sync.meta* [$source getName]]} {
    fail "chain $chain ends on [$source getName]"
  }
}

write_db $out/stitched.odb
puts "Scan: wrote $out/stitched.odb"
