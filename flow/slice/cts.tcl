# Slice clock tree and timing repair at both corners

source flow/common/util.tcl
source flow/common/corners.tcl
run_hook setup

set out $::env(STAGE_DIR)
set reports $out/reports
read_db $out/placed.odb
read_flow_sdc
source $::env(RC_SCRIPT)
set_dont_use $::env(PNR_DONT_USE)
set_max_transition $::env(SLICE_OUTPUT_SLEW) [all_outputs]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Price clock wires as M5, on which the trunks are routed
set_wire_rc -clock -layer $::env(SLICE_CLOCK_WIRE_LAYER)

# Take the SRAMs' clock pins off the clock, so that the tree builder does
# not give them a macro tree of their own, clocked apart from the flops
set clock_net [[$block findBTerm clk] getNet]
set sram_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend sram_clock_pins $iterm
  }
}
foreach iterm $sram_clock_pins {
  $iterm disconnect
}
puts "Clock tree: [llength $sram_clock_pins] SRAM clock pins held out"

# Build the tree
clock_tree_synthesis -buf_list $::env(SLICE_CLOCK_BUFFER) -root_buf $::env(SLICE_CLOCK_BUFFER) \
  -max_skew $::env(SLICE_CLOCK_MAX_SKEW)

# Clock each SRAM from a buffer of its own beside its pins, driven from the
# net that feeds the nearest leaf buffer of the register tree, so that the
# SRAM is clocked with the flops and loads no leaf. Only leaves that reach
# the clock port through buffers alone qualify, since a leaf behind a clock
# gate would gate the SRAM too.
proc ungated {net} {
  while {![llength [$net getBTerms]]} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 1
}

set leaves {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCoreAutoPlaceable] || ![string match BUF* [$master getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
  foreach load [$net getITerms] {
    if {[string match SDFH* [[[$load getInst] getMaster] getName]]} {
      if {[ungated $net]} {
        lappend leaves $inst
      }
      break
    }
  }
}

set clock_buffer [[ord::get_db] findMaster $::env(SLICE_CLOCK_BUFFER)]
set halo [expr {round($::env(SLICE_MACRO_HALO) * $dbu)}]
set sram_index 0
foreach sram [lsort -unique [lmap iterm $sram_clock_pins {$iterm getInst}]] {
  set pins {}
  foreach iterm $sram_clock_pins {
    if {[$iterm getInst] eq $sram} {
      lappend pins $iterm
    }
  }
  set x [expr {[[[lindex $pins 0] getBBox] xCenter]}]
  set y [expr {[[[lindex $pins 0] getBBox] yCenter]}]
  set best ""
  foreach leaf $leaves {
    set box [$leaf getBBox]
    set distance [expr {abs([$box xCenter] - $x) + abs([$box yCenter] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    fail "no leaf of the register tree for [$sram getName]"
  }
  set parent [[$best findITerm A] getNet]
  set buffer [odb::dbInst_create $block $clock_buffer clkbuf_sram_$sram_index]
  set net [odb::dbNet_create $block clknet_sram_$sram_index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  $buffer setLocation [expr {[[$sram getBBox] xMin] - $halo - [$clock_buffer getWidth]}] $y
  $buffer setPlacementStatus PLACED
  puts [format "Clock tree: %s clocked by %s from %s, beside leaf %s" [$sram getName] [$buffer getName] \
    [$parent getName] [$best getName]]
  incr sram_index
}
global_connect
detailed_placement
estimate_parasitics -placement
report_clock_skew
report_clock_latency > $reports/cts_latency.txt

# Read the constraints again with the tree built, so that the port budgets
# count from the mean arrival at the registers
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
set_max_transition $::env(SLICE_OUTPUT_SLEW) [all_outputs]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Repair at both corners, then legalize
repair_design
repair_timing -setup -setup_margin $::env(SLICE_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(SLICE_HOLD_MARGIN)

# Win back setup where a hold buffer landed on a shared stretch, keeping
# the hold buffers in
repair_timing -setup -setup_margin $::env(SLICE_SETUP_MARGIN) -skip_buffer_removal
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report
report_clock_skew
report_clock_skew > $reports/cts_skew.txt
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > $reports/cts_setup.txt
report_checks -path_delay min -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > $reports/cts_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.txt
report_design_area
puts [format "Figure wns_ps %.1f tns_ps %.1f hold_ps %.1f" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]

write_db $out/cts.odb
