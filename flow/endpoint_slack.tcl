# endpoint_slack.tcl: one corner's setup and hold slack at every endpoint
# env: SLACK_ODB, SLACK_SDC, SLACK_CORNER (slow or fast), SLACK_OUT, and
# SLACK_SPEF for a routed database; without it placement parasitics are used,
# with propagated clocks when SLACK_PROPAGATED is 1 (a database after the tree)
source [file join [file dirname [info script]] corner_liberty.tcl]
set platform $::env(FLOW_HOME)/platforms/asap7

read_db $::env(SLACK_ODB)
read_corner_liberty $::env(SLACK_CORNER)

if {[info exists ::env(SLACK_SPEF)]} {
  read_spef $::env(SLACK_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(SLACK_SDC)
} else {
  if {[info exists ::env(SLACK_PROPAGATED)] && $::env(SLACK_PROPAGATED)} {
    set ::clock_tree_built 1
  }
  read_sdc $::env(SLACK_SDC)
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

# A clock gate whose SE is held at 1 passes no edge in OpenSTA, which leaves
# its registers untimed in shift mode. With SLACK_SE_PINS set to 1 the case
# value moves from the scan_en port to the SE pins of the scan flops.
if {[info exists ::env(SLACK_SE_PINS)] && $::env(SLACK_SE_PINS)} {
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "name == SE"]
}

set out [open $::env(SLACK_OUT) w]
puts $out "endpoint\tsetup_ps\thold_ps"
foreach pin [sta::endpoints] {
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  puts $out "[get_full_name $pin]\t$setup\t$hold"
}
close $out
