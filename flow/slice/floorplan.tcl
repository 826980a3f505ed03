# Slice floorplan

source flow/common/util.tcl
source flow/common/platform.tcl
run_hook setup

set out $::env(STAGE_DIR)
read_verilog $out/synth.v
link_design vlsq_slice
read_flow_sdc
source $::env(RC_SCRIPT)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach lib [$db getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Grid of the outline: whole sites and M5 tracks across, whole rows and M4 tracks up
set grid_x [expr {8 * $site_width}]
set grid_y [expr {8 * $row_height}]

# Sum the cell area, flops at their scan twins' size since they are swapped next
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive flavour]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}

# Size the core for the target utilization
set utilization $::env(SLICE_UTILIZATION)
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_width [snap_up [expr {sqrt($core_area / $::env(SLICE_ASPECT))}] $grid_x]
set core_height [snap_up [expr {$core_area / $core_width}] $grid_y]
set margin_x $::env(SLICE_CORE_MARGIN_X)
set margin_y $::env(SLICE_CORE_MARGIN_Y)
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "Floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $::env(TRACKS_SCRIPT)

set core_llx $margin_x
set core_lly $margin_y
set core_urx [expr {$margin_x + $core_width}]
set core_ury [expr {$margin_y + $core_height}]

# Place the SRAMs against the east edge, pins (west edge, M4) towards the logic.
# The store SRAM goes north by the tag compare and the crossbar inputs, the
# tracker SRAM south by the L1 port. Each bottom edge sits on a row boundary
# that is also an M4 track, so the macro pins land on tracks.
proc find_macro {master_name} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      return $inst
    }
  }
  fail "no instance of $master_name"
}

proc row_on_track {target} {
  global core_lly row_height
  set row [expr {int(round(($target - $core_lly) / $row_height))}]
  for {set step 0} {$step < 16} {incr step} {
    foreach candidate [list [expr {$row + $step}] [expr {$row - $step}]] {
      set y [expr {$core_lly + $candidate * $row_height}]
      if {abs($y / 0.048 - round($y / 0.048)) < 1e-6} {
        return $y
      }
    }
  }
  fail "no row near $target um lies on an M4 track"
}

set halo $::env(SLICE_MACRO_HALO)
set placements {fakeregfile_64x64 0.75 fakeregfile_32x46 0.25}
foreach {master_name height_share} $placements {
  set inst [find_macro $master_name]
  set master [$inst getMaster]
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  set x [snap_down [expr {$core_urx - $width}] $grid_x]
  set y [row_on_track [expr {$core_lly + $height_share * $core_height - $height / 2}]]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  puts [format "Macro %s (%s) at %.3f %.3f, R0" [$inst getName] $master_name $x $y]
}

# Cut rows around the SRAMs for the keep-out halo, and place taps
set tap_master TAPCELL_ASAP7_75t_[regsub {.*_28_([A-Z]+)_1x.*} [lindex $::env(CELL_LEFS) 0] {\1}]
tapcell -distance $::env(SLICE_TAP_DISTANCE) -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $halo -halo_width_y $halo

# Keep the logic out of a strip beside each SRAM's pins, so that hold
# buffers for the macro inputs can be placed right at the pins later. The
# strip is soft: placement leaves it free, repair may use it.
set buffer_area [master_area [$db findMaster BUFx2_ASAP7_75t_R]]
foreach inst $macros {
  set inputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm isClocked]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set constant 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]]} {
        set constant 1
      }
    }
    if {!$constant} {
      incr inputs
    }
  }
  set box [$inst getBBox]
  set llx [expr {double([$box xMin]) / $dbu - $halo}]
  set lly [expr {double([$box yMin]) / $dbu - $halo}]
  set ury [expr {double([$box yMax]) / $dbu + $halo}]
  set strip_area [expr {$inputs * $::env(SLICE_HOLD_BUFFERS_PER_PIN) * $buffer_area}]
  set strip_width [snap_up [expr {$strip_area / ($ury - $lly) / $utilization}] $site_width]
  set blockage [odb::dbBlockage_create $block \
    [expr {round(($llx - $strip_width) * $dbu)}] [expr {round($lly * $dbu)}] \
    [expr {round($llx * $dbu)}] [expr {round($ury * $dbu)}]]
  $blockage setSoft
  puts [format "Hold strip of %s: %d inputs, %.3f um wide" [$inst getName] $inputs $strip_width]
}

# Place the pins by interface. North: crossbar inputs, verdict, credit and
# oldest outputs, with clk and rst_n amid them since the top brings both down
# the same strip as the crossbar buses. South: the L1 port. West: scan, in
# chain order, since the top links scan_out[j] to scan_in[j+1] and chains
# run out of the slice towards the top's west side.
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

set logic_west [expr {$core_llx}]
set logic_east $core_urx
foreach inst $macros {
  set box [$inst getBBox]
  set logic_east [expr {min($logic_east, double([$box xMin]) / $dbu - $halo)}]
}
set logic_middle [expr {($logic_west + $logic_east) / 2}]
set north [ports_matching {elem_* kill_* commit_seq* verdict_* oldest_*}]
set south [ports_matching {l1_req_* l1_credit}]
set scan_order {}
for {set chain 0} {$chain < 4} {incr chain} {
  lappend scan_order "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set_io_pin_constraint -pin_names $north -region [format "top:%.3f-%.3f" $logic_west $logic_east]
set_io_pin_constraint -pin_names {clk rst_n} \
  -region [format "top:%.3f-%.3f" [expr {$logic_middle - 2}] [expr {$logic_middle + 2}]]
set_io_pin_constraint -pin_names $south -region [format "bottom:%.3f-%.3f" $logic_west $logic_east]
set_io_pin_constraint -pin_names [concat scan_en $scan_order] -region left:*
set_io_pin_constraint -pin_names $scan_order -group -order
place_pins -hor_layers $::env(SLICE_PIN_LAYER_EW) -ver_layers $::env(SLICE_PIN_LAYER_NS) \
  -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks

# Build the power grid: M1 and M2 rails, M5 straps over the core and the
# SRAMs, and vias from the straps to the SRAMs' M4 supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(SLICE_PDN_STRAP_WIDTH) \
  -spacing $::env(SLICE_PDN_STRAP_SPACING) -pitch $::env(SLICE_PDN_STRAP_PITCH) -offset 1.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
define_pdn_grid -name sram -macro -cells {fakeregfile_64x64 fakeregfile_32x46} -voltage_domains CORE \
  -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid sram -layers {M4 M5}
pdngen

# Keep signals on M2 to M5
set_routing_layers -signal $::env(SLICE_ROUTING_LAYERS) -clock $::env(SLICE_ROUTING_LAYERS)

# Check the grid and save
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
write_db $out/floorplan.odb
write_def $out/floorplan.def
