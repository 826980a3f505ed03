# Top power grid

source flow/common/util.tcl
source flow/common/platform.tcl
run_hook setup

set out $::env(STAGE_DIR)
read_lef $::env(SLICE_VIEWS)/vlsq_slice.lef
read_db $out/floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Make the top grid
# Rails on M1 and M2 and thin M5 straps serve the top's own cells. M8 and
# M9 form the mesh, with the supply pins on M9. Nothing is drawn on M6 or
# M7, whose tracks carry the long-leg buses. The M8 straps stay under
# 0.64 um, because the M6 pad of each via stack from M5 takes the strap's
# height, and the deck limits M6 to 0.64 um across its direction. The M9
# straps stand every 21.6 um, so that no M8 strap carries the slices'
# current more than 10.8 um. At 43.2 um the static drop at the slices'
# centres read 2.1% on VDD and 2.7% on VSS, against 1.7% for the top.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 0.6 -spacing 4.8 -pitch 10.8 -offset 4.5
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 8.0

# Join the layers
# The cut pitches keep the stacked V6 and the V8 arrays at the deck's
# spacing, which the generator's default arrays break.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Reach each slice's M5 straps from M8 through via stacks
define_pdn_grid -macro -name slices -cells vlsq_slice -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid slices -layers {M5 M8} -cut_pitch 0.078

pdngen

# Reserve M6 for the ECO
# The revised L1 ports leave east along the long leg on wide M6 routes, so
# M6 over the south strip and the south half of the slices stays empty in
# this revision. The ECO removes these blockages before it routes.
set first_slice [[$block findInst u_slice0] getBBox]
set reserve_top [expr {([$first_slice yMin] + [$first_slice yMax]) / 2}]
set die [$block getDieArea]
odb::dbObstruction_create $block [[$block getTech] findLayer M6] \
  [$first_slice xMin] [$die yMin] [$die xMax] $reserve_top
puts [format "Power grid: M6 reserved from x %.3f, y 0 to %.3f um" \
  [expr {double([$first_slice xMin]) / $dbu}] [expr {double($reserve_top) / $dbu}]]

# Check the grid and save
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
write_db $out/pdn.odb
puts "Power grid: wrote $out/pdn.odb"
