# openroad -exit -no_init -no_splash tests/tpi/session.tcl
# env: TPI_QUERY (shift_endpoints or cop), TPI_SETTINGS, TPI_OVERRIDES, TPI_NETS, TPI_OUT
set out [open $env(TPI_OUT) w]
proc emit {line} {
  puts $::out $line
  flush $::out
}

proc stop {message} {
  emit "error [string map {\n { }} $message]"
  close $::out
  exit 0
}

if {[catch {source tpi/tpi.tcl} message]} { stop "sourcing tpi/tpi.tcl: $message" }
set overrides [expr {[info exists env(TPI_OVERRIDES)] ? $env(TPI_OVERRIDES) : {}}]
if {[catch {
  set settings [tpi::settings::load $env(TPI_SETTINGS) $overrides]
  tpi::checks::load_design $settings
  tpi::netlist::build $settings
} message]} { stop $message }

switch $env(TPI_QUERY) {
  shift_endpoints {
    if {[catch {
      tpi::timing::setup $settings
      set endpoints [tpi::timing::shift_hold_endpoints]
    } message]} { stop $message }
    foreach endpoint $endpoints { emit "endpoint [lindex $endpoint 0] [lindex $endpoint 1]" }
  }
  cop {
    if {[info commands tpi::cop::probability] eq ""} {
      stop "no tpi::cop::probability NET in the session; tpi::cop commands: [lsort [info commands tpi::cop::*]]"
    }
    if {[catch {
      if {[info commands tpi::cop::run] ne ""} { tpi::cop::run $settings }
      foreach net $env(TPI_NETS) { emit "cop $net [tpi::cop::probability $net]" }
    } message]} { stop $message }
  }
}
emit done
close $out
