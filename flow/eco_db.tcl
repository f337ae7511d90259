# The ECO's database from its DEF, in which the changed nets carry their new wiring and every other
# net the wiring of the routed database (flow/eco_def.py splice).
set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(FLOW_OUT)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeram_256x128 fakeram_256x64 fakeram7_2048x39 fakeram7_64x256 fakeregfile_64x64 fakeregfile_128x64} {
  read_lef $platform/lef/$master.lef
}
read_lef views/pll_800m.lef
read_def $out/eco.def
set_thread_count $::env(FLOW_THREADS)

# locked cells and dont-touch flags of the ECO stage's database (flow/eco.tcl)
set block [ord::get_db_block]
set channel [open $out/eco_attributes.txt]
foreach line [split [read $channel] "\n"] {
  if {$line eq ""} {
    continue
  }
  set split [string first " " $line]
  set attribute [string range $line 0 [expr {$split - 1}]]
  set name [string range $line [expr {$split + 1}] end]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no cell $name in the ECO's DEF"
  }
  if {$attribute eq "locked"} {
    $inst setPlacementStatus LOCKED
  } else {
    $inst setDoNotTouch 1
  }
}
close $channel

check_placement -verbose
puts "eco: antenna check of the routed database"
check_antennas -report_file $out/eco_antennas.txt
write_db $out/eco.odb
