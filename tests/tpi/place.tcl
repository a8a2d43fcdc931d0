# env: PLATFORM, VERILOG, TOP, ODB, DONT_TOUCH_NETS, DONT_TOUCH_CELLS, MACRO ("name x y" in um)
set platform $env(PLATFORM)
set macro [expr {[info exists env(MACRO)] ? $env(MACRO) : ""}]

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach group {SIMPLE INVBUF AO OA} {
  read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_RVT_SS_nldm_2*.lib.gz]
}
read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_2*.lib]
if {$macro ne ""} {
  read_lef $platform/lef/fakeram7_256x32.lef
  read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
}

read_verilog $env(VERILOG)
link_design $env(TOP)

if {$macro eq ""} {
  initialize_floorplan -utilization 40 -aspect_ratio 1 -core_space 2 -site asap7sc7p5t
} else {
  initialize_floorplan -die_area {0 0 60 60} -core_area {2 2 58 58} -site asap7sc7p5t
}
source $platform/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5

# dont_touch marks travel with the database
set block [ord::get_db_block]
foreach name [split [expr {[info exists env(DONT_TOUCH_NETS)] ? $env(DONT_TOUCH_NETS) : ""}]] {
  if {$name eq ""} continue
  [$block findNet $name] setDoNotTouch 1
}
foreach name [split [expr {[info exists env(DONT_TOUCH_CELLS)] ? $env(DONT_TOUCH_CELLS) : ""}]] {
  if {$name eq ""} continue
  [$block findInst $name] setDoNotTouch 1
}

# the SRAM sits fixed at the left edge, clear of the rows it covers
if {$macro ne ""} {
  lassign $macro name x y
  set inst [$block findInst $name]
  set dbu [$block getDbUnitsPerMicron]
  $inst setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
  $inst setPlacementStatus FIRM
  cut_rows
}

global_placement -skip_io -density 0.6
detailed_placement
check_placement -verbose

write_db $env(ODB)
