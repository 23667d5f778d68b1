source flow/lib/platform.tcl

read_db build/epm_top/2_floorplan.odb
set block [ord::get_db_block]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# slice pitch, from the placed row
set slice_x {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "epm_slice"} {
    lappend slice_x [expr {[lindex [$inst getOrigin] 0] / 1000.0}]
    set slice_width [expr {[[$inst getMaster] getWidth] / 1000.0}]
  }
}
set slice_x [lsort -real $slice_x]
set pitch [expr {[lindex $slice_x 1] - [lindex $slice_x 0]}]
set core_x [expr {[[$block getCoreArea] xMin] / 1000.0}]

# rails in the strip, the gaps and the channels
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M7 straps
# Twenty-two pairs to a slice pitch, placed so that a pair stands in every gap. The rails reach
# a strap of their net within about 3 um, which keeps their own drop under 0.5% in the strip.
# Over the slices the same straps meet the slices' M6 supply pins.
# pdngen snaps the spacing to the manufacturing grid, so pitch and spacing are snapped down first.
set m7_pitch [expr {floor(1000 * $pitch / 22) / 1000}]
set m7_spacing [expr {floor(1000 * ($m7_pitch / 2 - 0.544)) / 1000}]
set first_gap [expr {[lindex $slice_x 0] - ($pitch - $slice_width)}]
set m7_offset [expr {fmod($first_gap + 1.0 - $core_x, $m7_pitch)}]
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset

# M8 and M9, power only
# Each net has a 1.6 um strap every 8 um, so a 16 um bump pad lies over two straps of its net.
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0

# Stacked vias join the rails to M7 where no slice is below.
# M6 to M7 and M8 to M9 need wider cut pitches than pdngen's default to pass the deck's via spacing.
# The stack's V6 arrays too: at the default 66 nm pitch their cuts stand 34 nm apart against the
# deck's 45 (V6.S.1-2-3, run top_signoff); at 78 nm they stand 46 nm apart.
# Each stack has two cuts a layer, not the seven that fill a strap's width: a full stack left a
# pad of 0.496 by 0.034 um across the M3 and M5 tracks at every rail under every strap, a fifth
# of the strip's width. The last violations of both detailed routes of the top were on M3: three
# spacings to those VSS pads (run top_signoff), and 58 spacings and shorts whose places the
# stopped route never reported (run top_rebuild). With two cuts a pad is 0.106 um wide,
# and global routing of the placed top counts 19% more M3 and 18% more M5 (run top_grid_stacks).
# Two cuts a layer add about 24 ohm to a stack (the platform's via resistances); an estimate of
# 100 mW in the strip, over its 7,700 stacks a rail, puts 0.5 mV more on a stack, under 0.1% of
# the supply. Sign-off's drop analysis measures it.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078 -max_columns 2
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# slices: their M6 straps meet the top's M7 straps
define_pdn_grid -name slices -voltage_domains CORE -macro -cells epm_slice -halo {0 0 0 0}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

pdngen

# bumps
# Power enters at bumps on M9, each rail on a 40 um square lattice and the two rails offset by
# half a lattice step in x and y. Scaled from a measured 1.3% at 1.6 W/mm2 and a 50 um pitch,
# the top's estimated 1.9 W/mm2 allows 49 um for its 1.5% share; 40 um leaves a quarter in hand.
# Each bump is a 16 um pad, and its pins are the parts of its own rail's M9 straps under the pad.
set bump_pitch 40.0
set pad 16.0
set die [$block getDieArea]
set die_width [expr {[$die xMax] / 1000.0}]
set die_height [expr {[$die yMax] / 1000.0}]
set m9 [[ord::get_db_tech] findLayer M9]
set first_vdd ""
foreach net_name {VDD VSS} y_start {18.0 38.0} {
  set net [$block findNet $net_name]
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m9} {
        lappend straps [list [$box xMin] [$box xMax]]
      }
    }
  }
  set straps [lsort -unique -index 0 -integer $straps]

  # A VDD pad centres between two VDD straps, and a VSS pad half a lattice step east of it,
  # which is again between two VSS straps.
  if {$net_name eq "VDD"} {
    lassign [lindex $straps 0] left right
    set x_start [expr {($left + $right) / 2000.0 + 4.0 + 16.0}]
    set first_vdd $x_start
  } else {
    set x_start [expr {$first_vdd + $bump_pitch / 2}]
  }
  set bumps 0
  set fewest 99
  for {set x $x_start} {$x + $pad / 2 < $die_width} {set x [expr {$x + $bump_pitch}]} {
    for {set y $y_start} {$y + $pad / 2 < $die_height} {set y [expr {$y + $bump_pitch}]} {
      set left [expr {round(($x - $pad / 2) * 1000)}]
      set right [expr {round(($x + $pad / 2) * 1000)}]
      set pins 0
      foreach strap $straps {
        lassign $strap strap_left strap_right
        if {$strap_left >= $left && $strap_right <= $right} {
          set bpin [odb::dbBPin_create $bterm]
          odb::dbBox_create $bpin $m9 $strap_left [expr {round(($y - $pad / 2) * 1000)}] $strap_right [expr {round(($y + $pad / 2) * 1000)}]
          $bpin setPlacementStatus FIRM
          incr pins
        }
      }
      set fewest [expr {min($fewest, $pins)}]
      incr bumps
    }
  }
  puts "bumps $net_name: $bumps at a pitch of $bump_pitch um, at least $fewest straps under each"
}

write_db build/epm_top/3_power_grid.odb
