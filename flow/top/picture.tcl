# Top layout picture

# Read the placed layout
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(SLICE_VIEWS)/vlsq_slice.lef
read_def $::env(IMAGE_DEF)

# Drop the supply wiring and pins from this session's copy, so that the
# cells show (display controls need the GUI, which writes no image offscreen)
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial]} continue
  foreach wire [$net getSWires] {
    odb::dbSWire_destroy $wire
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
}

# Draw wide enough for single cells to show; make scales it down
save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE_FILE)
puts "Picture: wrote $::env(IMAGE_FILE)"
