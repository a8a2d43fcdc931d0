# openroad -exit -no_init -no_splash tests/tpi/session.tcl
# env: TPI_QUERY (shift_endpoints, cop or functional_test_paths), TPI_SETTINGS, TPI_OVERRIDES, TPI_NETS, TPI_OUT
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
  functional_test_paths {
    # outputs of the control gates that test_mode drives, as the tool's own timing sees them
    if {[catch {
      tpi::timing::setup $settings
      set block [ord::get_db_block]
      set test_mode [$block findNet [dict get $settings test_mode]]
      foreach inst [$block getInsts] {
        if {![string match tpi_ctl_* [$inst getName]]} continue
        set driven_by_test_mode 0
        set output ""
        foreach iterm [$inst getITerms] {
          if {[$iterm getNet] eq "NULL"} continue
          if {[$iterm isOutputSignal]} { set output [[$iterm getNet] getName] }
          if {[$iterm isInputSignal] && [$iterm getNet] eq $test_mode} { set driven_by_test_mode 1 }
        }
        if {$driven_by_test_mode && $output ne ""} {
          emit "slack $output [dict get [tpi::timing::site_slack $output] setup_slow]"
        }
      }
    } message]} { stop $message }
  }
  shift_endpoints {
    if {[catch {
      tpi::timing::setup $settings
      set endpoints [tpi::timing::shift_hold_endpoints]
    } message]} { stop $message }
    foreach endpoint $endpoints { emit "endpoint [lindex $endpoint 0] [lindex $endpoint 1]" }
  }
  cop {
    # tpi::cop::probability NET is the accessor asked for; until it exists the model's
    # own per-net list after tpi::cop::init is read directly
    if {[catch {
      if {[info commands tpi::cop::probability] ne ""} {
        foreach net $env(TPI_NETS) { emit "cop $net [tpi::cop::probability $net]" }
      } elseif {[info commands tpi::cop::init] ne "" && [info exists tpi::netlist::net_name]} {
        tpi::cop::init $settings
        foreach net $env(TPI_NETS) {
          set index [lsearch -exact $tpi::netlist::net_name $net]
          if {$index < 0} { stop "net $net is not in the tool's netlist model" }
          emit "cop $net [lindex $tpi::cop::C $index]"
        }
        emit "note read from tpi::cop::C after tpi::cop::init"
      } else {
        stop "no tpi::cop::probability NET in the session; tpi::cop commands: [lsort [info commands tpi::cop::*]]"
      }
    } message]} { stop $message }
  }
}
emit done
close $out
