read_db build/epm_slice/2_floorplan.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and M5 straps
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# RAMs: M5 straps over their M4 rails
# The slice may drop only 0.5% of its supply, and each macro draws several mW through its rails.
define_pdn_grid -name rams -voltage_domains CORE -macro -cells fakeram_256x128 -halo {2 2 2 2}
add_pdn_stripe -grid rams -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid rams -layers {M4 M5}

# age macro: twice as many straps
# Its 7 mW enter over M4 rails only 8 um long. At the RAMs' pitch it dropped 0.47% of the
# supply, and 0.31% at this one.
define_pdn_grid -name age -voltage_domains CORE -macro -cells fakeregfile_64x64 -halo {2 2 2 2}
add_pdn_stripe -grid age -layer M5 -width 0.12 -spacing 0.072 -pitch 0.54 -offset 0.3
add_pdn_connect -grid age -layers {M4 M5}

pdngen

# M6 straps, which are also the slice's supply pins
# They are one track wide, so that they fit between the top's reserved tracks: VDD on
# track 3k+1 and VSS on 3k+2 from the origin, every 24 tracks (1.536 um). A wider strap
# would need 72 nm of spacing and cover a reserved track. pdngen has no via from a
# 0.12 um M5 strap to a one-track M6 strap, so the straps and their VIA56 cuts are drawn here.
# At every 84 tracks the age macro dropped 0.9%.
set m5 [$tech findLayer M5]
set m6 [$tech findLayer M6]
set via [$tech findVia VIA56]
set core [$block getCoreArea]
foreach {name first} {VDD 1 VSS 2} {
  set net [$block findNet $name]
  set columns {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m5} {
        lappend columns [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]
      }
    }
  }
  set straps [odb::dbSWire_create $net ROUTED]
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  $bterm setSpecial
  set pin [odb::dbBPin_create $bterm]
  for {set track [expr {12 + $first}]} {16 + 64 * $track + 16 < [$core yMax]} {incr track 24} {
    set y [expr {16 + 64 * $track}]
    odb::dbSBox_create $straps $m6 [$core xMin] [expr {$y - 16}] [$core xMax] [expr {$y + 16}] STRIPE
    odb::dbBox_create $pin $m6 [$core xMin] [expr {$y - 16}] [$core xMax] [expr {$y + 16}]
    foreach {x bottom top} $columns {
      if {$y - 27 >= $bottom && $y + 27 <= $top} {
        odb::dbSBox_create $straps $via $x $y STRIPE
      }
    }
  }
  $pin setPlacementStatus FIRM
}

check_power_grid -net VDD
check_power_grid -net VSS

write_db build/epm_slice/3_power_grid.odb
