# Top floorplan

source flow/common/util.tcl
source flow/common/platform.tcl
run_hook setup

# Read the design with the slice views
set out $::env(STAGE_DIR)
read_lef $::env(SLICE_VIEWS)/vlsq_slice.lef
read_liberty $::env(SLICE_VIEWS)/vlsq_slice_slow.lib
read_verilog $::env(TOP_NETLIST)
link_design vlsq
read_flow_sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Slice outline from its abstract
set slice_master [[ord::get_db] findMaster vlsq_slice]
set slice_width [expr {double([$slice_master getWidth]) / $dbu}]
set slice_height [expr {double([$slice_master getHeight]) / $dbu}]
puts "Floorplan: slice outline $slice_width x $slice_height um"

# Slice origins step on a 0.432 um grid in x (sites, M1/M3 and M5 tracks)
# and a 2.16 um grid in y (rows, M2 and M4 tracks), so that the slices'
# own pins land on the top's tracks.
set x_grid 0.432
set y_grid 2.16
set row_height 0.27

# Size the strips from their track counts
# Per micron of height, M2 gives 22.2 free tracks (six of the seven tracks
# of a 0.27 um row, the seventh lying on the rail), M4 20.8 (0.048 um
# pitch) and M6 15.6 (0.064 um pitch). The M8 straps (a 0.6 um pair every
# 10.8 um) stand on via stacks into every slice strap, which take 10 M6
# tracks each, so M6 over a slice keeps 88% of its tracks: 13.7 per um.
# A strip counts M2 at half, because its cells take M2 for pin access.
set m6_over_slice 13.7
set strip_tracks 47.5
set wide_strip_tracks 36.4
set route_use 0.8

# North strip: each slice takes 109 long wires from the foot (67 element,
# 17 kill and commit, reset, scan enable, one scan chain in, 12 verdict
# and credit, 9 buffer head, one scan chain out), so 872 enter the long
# leg at slice 0. They share M6 over the north half of the slices with the
# strip. Counting kill and commit once a slice is conservative, since the
# top broadcasts them.
set bus_wires 872
set bus_tracks [expr {$bus_wires / $route_use - $m6_over_slice * $slice_height / 2}]
set north_strip [snap_up [expr {$bus_tracks / $strip_tracks}] $y_grid]

# South strip: the ECO sends the 472 L1 wires (8 x 58 requests and 8
# credits) east along the long leg, and the most cross slice 7's west
# edge: 7 x 59 = 413. They route wide, two tracks each, on M6 over the
# south half of the slices and on M4 and M6 in the strip.
set eco_wires 413
set eco_tracks [expr {2 * $eco_wires / $route_use - $m6_over_slice * $slice_height / 2}]
set south_strip [snap_up [expr {$eco_tracks / $wide_strip_tracks}] $y_grid]
puts [format "Floorplan: north strip %.2f um for %.0f tracks, south strip %.2f um for %.0f tracks" \
  $north_strip $bus_tracks $south_strip $eco_tracks]

# Long leg
set core_margin 1.08
set channel_limit 12.0
set slice_pitch [snap_down [expr {$slice_width + $channel_limit}] $x_grid]
set channel [expr {$slice_pitch - $slice_width}]
set foot_width 90.72
set slice_y [snap_up $south_strip $y_grid]
set notch_y [expr {$core_margin + [snap_up [expr {$slice_y + $slice_height + $north_strip - $core_margin}] $row_height]}]
set slices_end [expr {$foot_width + 7 * $slice_pitch + $slice_width}]
set die_width [snap_up [expr {$slices_end + $channel / 2}] $x_grid]
puts [format "Floorplan: slice pitch %.3f um, channel %.3f um, long leg %.2f um tall" $slice_pitch $channel $notch_y]

# Short leg and notch
# The short leg is wide enough for the shared logic at about 50% and for
# the index pins on the notch's west edge.
set die_height 190.08
set notch_x [snap_up 200.0 $x_grid]
puts [format "Floorplan: die %.3f x %.3f um, notch from (%.3f, %.3f)" $die_width $die_height $notch_x $notch_y]

# Make the outline and rows
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $::env(TRACKS_SCRIPT)

# Cut the rows at the notch
# The floorplan is a rectangle, so the notch loses its rows here and gets
# placement and routing blockages below.
set notch_x_dbu [expr {round($notch_x * $dbu)}]
set notch_y_dbu [expr {round($notch_y * $dbu)}]
foreach row [$block getRows] {
  set origin [$row getOrigin]
  if {[lindex $origin 1] < $notch_y_dbu} { continue }
  set site [$row getSite]
  set name [$row getName]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  set sites [expr {($notch_x_dbu - [lindex $origin 0]) / $spacing}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL $sites $spacing
}

# Place the slices
# Slice i sits at the ith step from the foot, all in R0, so that every
# copy has its crossbar pins north and its L1 port south. A mirrored copy
# would need its origin moved so that its pins stay on track.
set slices [get_cells -filter "ref_name == vlsq_slice"]
if {[llength $slices] != 8} {
  fail "expected 8 slices, found [llength $slices]"
}
foreach slice $slices {
  set name [get_full_name $slice]
  if {![regexp {u_slice(\d+)} $name -> index]} {
    fail "slice instance $name has no index"
  }
  set x [expr {$foot_width + $index * $slice_pitch}]
  place_macro -macro_name $name -location [list $x $slice_y] -orientation R0 -exact
  [$block findInst $name] setPlacementStatus FIRM
  set slice_x($index) $x
  puts [format "Floorplan: %s at (%.3f, %.3f)" $name $x $slice_y]
}

# Insert taps and end caps
# The end caps bound every row piece, so the channels' short rows keep a
# tap within reach.
set tap_master TAPCELL_ASAP7_75t_[regsub {.*_28_([A-Z]+)_1x.*} [lindex $::env(CELL_LEFS) 0] {\1}]
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x 1.08 -halo_width_y 1.08

# Block the notch
# The routing blockages stop 0.2 um inside the notch's edges, so that the
# index pins on those edges keep their spacing to them.
create_blockage -region [list $notch_x $notch_y $die_width $die_height]
set blockage_gap [expr {round(0.2 * $dbu)}]
foreach layer [[$block getTech] getLayers] {
  if {[$layer getType] ne "ROUTING"} { continue }
  odb::dbObstruction_create $block $layer \
    [expr {$notch_x_dbu + $blockage_gap}] [expr {$notch_y_dbu + $blockage_gap}] \
    [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]
}

# Set the routing layers
# M1 carries cell pins only.
set_routing_layers -signal $::env(TOP_ROUTING_LAYERS) -clock $::env(TOP_ROUTING_LAYERS)

# Place the core and register pins on the short leg's west edge
set west_pins [get_ports {clk rst_n reg_* disp_* wb0_* wb1_* commit_* squash_* scan_*}]
set_io_pin_constraint -pin_names $west_pins -region left:[format %.3f-%.3f $notch_y $die_height]

# Place each L1 port on the south edge under its slice
for {set index 0} {$index < 8} {incr index} {
  set ports [get_ports "l1_req${index}_* l1_credit${index}"]
  set_io_pin_constraint -pin_names $ports \
    -region bottom:[format %.3f-%.3f $slice_x($index) [expr {$slice_x($index) + $slice_width}]]
}

# Keep pins off the notch's outer edges and the east end
# The L1 pins stay on M5, because the M6 kept for the ECO covers the south
# strip, and a via from an M7 pin would cross it.
place_pins -hor_layers {M4 M6} -ver_layers {M5} \
  -exclude top:[format %.3f-%.3f $notch_x $die_width] -exclude right:* \
  -corner_avoidance 2.0 -min_distance 2 -min_distance_in_tracks

# Place the index pins on the notch's west edge, from the corner up
# They alternate between M4 and M6, every fourth M4 track and every third
# M6 track, and reach west into the short leg towards the index buffer.
# Pins on the notch's south edge would send their wires west through the
# corner where the long-leg buses enter the north strip, which global
# routing showed as the die's only overflow. The notch's edges are not
# die edges, so each pin is set by hand.
set index_pins [get_ports {idx_*}]
set pin_step 0.192
set pin_depth 0.5
set m4_first [expr {0.012 + [snap_up [expr {$notch_y + 1.0 - 0.012}] 0.048]}]
set m6_first [expr {0.016 + [snap_up [expr {$m4_first + $pin_step / 2 - 0.016}] 0.064]}]
set pin_x [expr {$notch_x - $pin_depth / 2}]
set position 0
foreach port $index_pins {
  set slot [expr {$position / 2}]
  if {$position % 2} {
    set layer M6
    set y [expr {$m6_first + $slot * $pin_step}]
  } else {
    set layer M4
    set y [expr {$m4_first + $slot * $pin_step}]
  }
  set width [expr {double([[[$block getTech] findLayer $layer] getWidth]) / $dbu}]
  place_pin -pin_name [get_full_name $port] -layer $layer -location [list $pin_x $y] -pin_size [list $pin_depth $width]
  incr position
}
set top_pin [expr {$m6_first + ($position / 2) * $pin_step}]
if {$top_pin > $die_height - 2.0} {
  fail [format "index pins reach y %.3f um, past the notch's west edge" $top_pin]
}
puts [format "Floorplan: %d index pins on the notch's west edge, up to y %.3f um" [llength $index_pins] $top_pin]

write_db $out/floorplan.odb
write_def $out/floorplan.def
puts "Floorplan: wrote $out/floorplan.odb"
