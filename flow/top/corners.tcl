# Top views at the slow and fast corners

# Read the kit's corners, then each corner's slice view
source flow/common/corners.tcl
read_lef $::env(SLICE_VIEWS)/vlsq_slice.lef
foreach corner {slow fast} {
  read_liberty -corner $corner $::env(SLICE_VIEWS)/vlsq_slice_$corner.lib
}
