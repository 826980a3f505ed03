# Kit views for the layout steps

# Read the technology, cells and macros
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}

# Read the slow corner, cells before macros
foreach lib [concat $::env(SLOW_CELL_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
