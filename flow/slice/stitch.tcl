# Scan chain stitching

source flow/common/util.tcl
source flow/common/platform.tcl
run_hook setup

set out $::env(STAGE_DIR)
read_db $out/global.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set chain_count $::env(SLICE_SCAN_CHAINS)
set stripe_height [expr {$::env(SLICE_SCAN_STRIPE) * $dbu}]

# Collect the scan flops with their places
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [$box xCenter] [$box yCenter]]
  }
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  fail "only $flop_count scan flops"
}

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

# Rank the chains by the height of their ports on the west edge, so that
# each chain takes the band of flops beside its ports
set chain_heights {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set y 0
  foreach name [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
    set y [expr {$y + [[[port_term $name] getBBox] yCenter]}]
  }
  lappend chain_heights [list $chain $y]
}
set chain_order [lmap pair [lsort -integer -index 1 $chain_heights] {lindex $pair 0}]

# Split the flops into bands of equal count, bottom to top. Each band runs
# in stripes: east along the first, west along the next, and so on, with an
# even count of stripes so that the chain ends by the west edge again.
set by_height [lsort -integer -index 2 $flops]
set chains [dict create]
for {set band 0} {$band < $chain_count} {incr band} {
  set first [expr {$band * $flop_count / $chain_count}]
  set last [expr {($band + 1) * $flop_count / $chain_count - 1}]
  set members [lrange $by_height $first $last]
  set bottom [lindex $members 0 2]
  set top [lindex $members end 2]
  set stripes [expr {max(2, 2 * int(round(($top - $bottom) / (2.0 * $stripe_height))))}]
  set span [expr {max(1, $top - $bottom + 1)}]
  set order {}
  for {set stripe 0} {$stripe < $stripes} {incr stripe} {
    set in_stripe {}
    foreach flop $members {
      set index [expr {min($stripes - 1, int(double([lindex $flop 2] - $bottom) * $stripes / $span))}]
      if {$index == $stripe} {
        lappend in_stripe $flop
      }
    }
    if {$stripe % 2} {
      set in_stripe [lsort -integer -decreasing -index 1 $in_stripe]
    } else {
      set in_stripe [lsort -integer -index 1 $in_stripe]
    }
    lappend order {*}[lmap flop $in_stripe {lindex $flop 0}]
  }
  dict set chains [lindex $chain_order $band] $order
}

# Stitch each chain: SI from the port or from the previous flop's QN. The
# scan flops have no Q, so every link inverts the shifted bit.
set record [open $out/scan_chains.txt w]
set wire_total 0.0
dict for {chain order} $chains {
  set previous [port_net "scan_in\[$chain\]"]
  set last_place {}
  set length 0.0
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      fail "[$inst getName] has no QN net"
    }
    set box [$inst getBBox]
    if {[llength $last_place]} {
      set length [expr {$length + (abs([$box xCenter] - [lindex $last_place 0]) + abs([$box yCenter] - [lindex $last_place 1])) / double($dbu)}]
    }
    set last_place [list [$box xCenter] [$box yCenter]]
  }

  # Drive scan_out from the last flop, through the port's buffer where the
  # netlist has one, in place of the constant
  set out_net [[port_term "scan_out\[$chain\]"] getNet]
  set driver ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  while {$driver ne ""} {
    set cell [$driver getInst]
    set input [$cell findITerm A]
    if {$input eq "NULL"} break
    set source ""
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set source $iterm
      }
    }
    if {$source eq "" || [string match TIE* [[[$source getInst] getMaster] getName]]} {
      $input connect $previous
      set driver ""
      set previous ""
      break
    }
    set driver $source
  }
  if {$previous ne ""} {
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm disconnect
      }
    }
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
  }

  puts $record "chain $chain flops [llength $order] wire_um [format %.1f $length]"
  puts $record [join [lmap inst $order {$inst getName}] \n]
  puts [format "Scan chain %d: %d flops, %.1f um of wire by Manhattan distance" $chain [llength $order] $length]
  set wire_total [expr {$wire_total + $length}]
}
close $record
puts [format "Scan: %d flops in %d chains, %.1f um" $flop_count $chain_count $wire_total]

# Remove the ties that drove scan_out and have no load left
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

# Check that every flop's SI has a driver other than its own QN
foreach flop $flops {
  set inst [lindex $flop 0]
  if {[[$inst findITerm SI] getNet] eq [[$inst findITerm QN] getNet]} {
    fail "[$inst getName] still shifts its own output"
  }
}

write_db $out/stitched.odb
