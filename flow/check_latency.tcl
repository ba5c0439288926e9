set log_file $::env(WORKLOAD_LOG)
set model_package $::env(MODEL_PKG)
set specified 5                      ;# cycles from pcs_req to pcs_count and pcs_data
set limit 6

set failures 0
proc result {item ok detail} {
  puts [format "%s %s: %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
  if {!$ok} {
    incr ::failures
  }
}

# WORKLOAD RUN
# The testbench compares pcs_count and every lane of pcs_data at each edge
# with the model's answer to the request sampled LATENCY edges before, so a
# passing workload run shows that every request was answered at exactly that
# distance.
if {[file readable $log_file]} {
  set in [open $log_file]
  set lines [split [read $in] \n]
  close $in
  set passed [llength [lsearch -all -exact $lines "BENCH PASS"]]
  set failed [lsearch -all -inline -regexp $lines {BENCH FAIL|^%Error|Assertion failed}]
  result "workload run" [expr {$passed == 1 && [llength $failed] == 0}] \
    "[file tail $log_file]: [expr {[llength $failed] ? [lindex $failed 0] : ($passed ? "BENCH PASS" : "no BENCH PASS line")}]"
} else {
  result "workload run" 0 "no log at $log_file"
}

# LATENCY THAT THE TESTBENCH HOLDS
set latency ""
if {[file readable $model_package]} {
  set in [open $model_package]
  regexp {localparam\s+int\s+LATENCY\s*=\s*(\d+)\s*;} [read $in] -> latency
  close $in
}
if {$latency eq ""} {
  result "request-to-block latency" 0 "no LATENCY in $model_package"
} else {
  result "request-to-block latency" [expr {$latency == $specified && $latency <= $limit}] \
    "$latency cycles as checked by the testbench, specification $specified, at most $limit"
}

puts [format "LATENCY CHECK %s: %d failed" [expr {$failures ? "FAIL" : "PASS"}] $failures]
exit [expr {$failures ? 1 : 0}]
