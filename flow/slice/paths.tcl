# Slice timing by pipeline stage

source flow/common/util.tcl
source flow/common/platform.tcl
run_hook setup

set out $::env(STAGE_DIR)
read_db $out/$::env(TIMING_DB)
read_flow_sdc
source $::env(RC_SCRIPT)
estimate_parasitics -placement

# Find the store SRAM by its master
set store_ram ""
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    set store_ram [$inst getName]
  }
}
if {$store_ram eq ""} {
  fail "no fakeregfile_64x64 instance"
}

# Stages and the objects that their paths reach
set stages [list \
  "E3 compare" [list -to [get_pins -quiet {e4_hits*/D}]] \
  "E4 pick to SRAM address" [list -to [get_pins -quiet $store_ram/raddr_in*]] \
  "E5 SRAM read to compare" [list -through [get_pins -quiet $store_ram/rdata_out*]] \
  "L1 output" [list -to [get_ports -quiet {l1_req_valid l1_req_data* l1_req_id*}]] \
]

set report [open $out/reports/stage_paths.txt w]
puts $report [format "%-26s %10s" stage slack_ps]
puts [format "%-26s %10s" stage slack_ps]
puts $report [format "%-26s %10.1f" "all paths" [worst_slack -max]]
puts [format "%-26s %10.1f" "all paths" [worst_slack -max]]
foreach {name selection} $stages {
  if {![llength [lindex $selection 1]]} {
    fail "stage $name: no pin matches"
  }
  set paths [find_timing_paths {*}$selection -path_delay max -group_path_count 1]
  if {![llength $paths]} {
    fail "stage $name: no timed path"
  }
  set slack [[lindex $paths 0] slack]
  puts $report [format "%-26s %10.1f" $name [sta::time_sta_ui $slack]]
  puts [format "%-26s %10.1f" $name [sta::time_sta_ui $slack]]
}
close $report

foreach {name selection} $stages {
  set file $out/reports/stage_[string map {" " _} [string tolower $name]].txt
  report_checks {*}$selection -path_delay max -group_path_count 3 -fields {fanout capacitance} -digits 1 > $file
}
