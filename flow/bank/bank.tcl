# Bank stage settings

set build [expr {[info exists ::env(BANK_BUILD)] ? $::env(BANK_BUILD) : "build/bank"}]
set macros {fakeram7_64x28 fakeram_256x128}

source flow/common/asap7.tcl
source flow/common/checks.tcl
source flow/common/scan.tcl

# Run a step and stop the session with its message, so that make sees the failure.
proc stage_step {body} {
  if {[catch {uplevel 1 $body} message]} {
    puts "ERROR: $message"
    exit 1
  }
}
