# the placed start and the slow Liberty of the tool's settings
# env: START_ODB, START_SETTINGS
set settings [interp create -safe]
set handle [open $::env(START_SETTINGS)]
$settings eval [read $handle]
close $handle
set platform $::env(FLOW_HOME)/platforms/asap7

read_db $::env(START_ODB)
foreach file [$settings eval {set liberty_slow}] {
  read_liberty [string map [list @PLATFORM@ $platform] $file]
}
