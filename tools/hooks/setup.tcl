# Session settings of the layout tool

set_effort $::env(PNR_EFFORT)
