source flow/common.tcl
read_db $out/scan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD_PLL -inst_pattern {^u_pll$} -pin_pattern {^VDD_PLL$} -power
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_PLL

# core grid: rails, M9 straps across every row and macro, M8 ties
set strap_pitch 6.4
set strap_width 1.0
set strap_offset 1.0
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing [expr {$strap_pitch / 2 - $strap_width}] \
  -pitch $strap_pitch -offset $strap_offset -nets {VDD VSS}
# Each M8 tie runs midway between two rails, clear of the stacks of both nets, one for each net every
# four rows. A wider tie, or one over a rail, cut whole rails off their straps. Ties every 40 rows
# left straps away from a bump fed through 54 ohm a square, and SRAMs on them dropped 20%.
add_pdn_stripe -grid core -layer M8 -width 0.08 -spacing 0.46 -pitch 1.08 -offset 0.135 -nets {VDD VSS}
add_pdn_connect -grid core -layers {M1 M2}
# A narrow stack keeps M3 to M7 open for signals under every strap. The cut pitch sets V6 and V8
# cuts apart by the rule's 45 and 57 nm, where the default arrays stand 34 and 38 nm apart.
add_pdn_connect -grid core -layers {M2 M9} -max_columns 2 -cut_pitch {0.098 0.098}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# sram stripes to M9
define_pdn_grid -name sram -macro -cells {fakeram_256x128 fakeram_256x64 fakeram7_2048x39 fakeram7_64x256 fakeregfile_64x64 fakeregfile_128x64} \
  -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M9} -max_columns 4 -cut_pitch {0.098 0.098}

# pll rail on the core strap columns, VSS first so that it lines up with the core VSS straps
set core_x0 [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set pll [$block findInst u_pll]
set pll_box [$pll getBBox]
set pll_x [expr {[$pll_box xMin] / double($dbu)}]
set pll_offset [expr {$core_x0 + $strap_offset + $strap_pitch / 2 - $pll_x}]
set pll_offset [expr {$pll_offset - $strap_pitch * floor($pll_offset / $strap_pitch)}]
define_pdn_grid -name pll -macro -instances u_pll -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid pll -layer M9 -width $strap_width -spacing [expr {$strap_pitch / 2 - $strap_width}] \
  -pitch $strap_pitch -offset $pll_offset -nets {VSS VDD_PLL}
add_pdn_connect -grid pll -layers {M8 M9} -cut_pitch {0.114 0.114}

pdngen

# join each pll VSS strap to the core VSS strap above it across the cut that pdngen leaves
set vss [$block findNet VSS]
set m9 [[ord::get_db_tech] findLayer M9]
set bridges 0
foreach swire [$vss getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] || [$box getTechLayer] ne $m9 || [$box yMax] > [$pll_box yMax] || [$box xMin] < [$pll_box xMin]} {
      continue
    }
    foreach other [$swire getWires] {
      if {![$other isVia] && [$other getTechLayer] eq $m9 && [$other xMin] == [$box xMin] && [$other yMin] > [$box yMax] \
          && [$other yMin] - [$box yMax] < 12 * $dbu} {
        odb::dbSBox_create $swire $m9 [$box xMin] [$box yMax] [$box xMax] [$other yMin] STRIPE
        incr bridges
      }
    }
  }
}
puts "pdn: $bridges pll VSS straps joined to the core grid"

# pll supply pin on its own straps, where its bump lands
set vdd_pll [$block findNet VDD_PLL]
set pin [odb::dbBTerm_create $vdd_pll VDD_PLL]
$pin setSigType POWER
$pin setIoType INOUT
set shape [odb::dbBPin_create $pin]
foreach swire [$vdd_pll getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [$box getTechLayer] eq $m9} {
      odb::dbBox_create $shape $m9 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
}
$shape setPlacementStatus FIRM

foreach net {VDD VSS VDD_PLL} {
  check_power_grid -net $net
}

write_db $out/pdn.odb
