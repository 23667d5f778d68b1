source flow/lib/platform.tcl
source flow/lib/timing.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef build/epm_slice_views/epm_slice.lef
read_libraries SS
read_liberty -corner SS build/epm_slice_views/epm_slice_SS.lib
read_verilog build/epm_top/1_synth.v
link_design epm_top
set block [ord::get_db_block]

# slices in pipe order
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "epm_slice"} {
    regexp {(\d+)\D*$} [$inst getName] -> index
    lappend slices [list $index $inst]
  }
}
set slices [lmap entry [lsort -integer -index 0 $slices] { lindex $entry 1 }]
if {[llength $slices] != 8} {
  error "expected 8 slices, found [llength $slices]"
}
set slice_master [[lindex $slices 0] getMaster]
set slice_width [expr {[$slice_master getWidth] / 1000.0}]
set slice_height [expr {[$slice_master getHeight] / 1000.0}]

# gaps
# Slice origins sit on triples of M6 tracks (0.192 um), so the reserved tracks line up
# across the row. Every gap is the largest such step that stays within 10 um.
set triple 0.192
set gap_limit 10.0
set pitch [expr {floor(($slice_width + $gap_limit) / $triple) * $triple}]
set gap [expr {$pitch - $slice_width}]
set edge_gap [expr {floor($gap_limit / $triple) * $triple}]

# strip
# The strip holds the shared logic at 40% of its area as synthesized: placement pads each cell
# by a site on both sides, and scan, the tree and repair add to it.
set logic_area 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set logic_area [expr {$logic_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / 1e6}]
  }
}
set strip_utilization 0.4
set die_height [expr {2 * $edge_gap + $slice_height}]
set first_slice_x [expr {ceil(($logic_area / $strip_utilization / $die_height + $gap) / $triple) * $triple}]
set strip_width [expr {$first_slice_x - $gap}]
set die_width [expr {$first_slice_x + 7 * $pitch + $slice_width + $edge_gap}]
puts [format "die %.3f x %.3f um: strip %.3f um for %.0f um2 of logic, slice pitch %.3f, gaps %.3f and %.3f" \
  $die_width $die_height $strip_width $logic_area $pitch $gap $edge_gap]

set margin 0.54
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# one row of slices, one orientation
set index 0
foreach slice $slices {
  set x [expr {$first_slice_x + $index * $pitch}]
  place_macro -macro_name [$slice getName] -location [list $x $edge_gap] -orientation R0 -exact
  incr index
}

# Rows stop 0.5 um short of the slices, so each gap keeps rows for repeaters and taps.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x 0.5 -halo_width_y 0.5

# pins
# A pipe port stands on the die edge straight under or over the slice pin that it feeds,
# on the same M5 track, so its wire runs straight across the channel. A slice's scan chains
# stand the same way under its scan pins on the south edge.
proc slice_pin_x {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "epm_slice"} {
      set box [$iterm getBBox]
      return [expr {([$box xMin] + [$box xMax]) / 2000.0}]
    }
  }
  return ""
}

set pin_size {0.024 0.192}
set own_scan_ports {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set x [slice_pin_x $bterm]
  if {[string match ig_* $name] || [string match scan_in* $name] || [string match scan_out* $name]} {
    set y 0
  } elseif {[string match eg_* $name]} {
    set y $die_height
  } else {
    continue
  }
  # The E-TAG's fixed bits are driven at the top, and stand over the slice pin of the same bit.
  if {$x eq "" && [regexp {^eg_res_etag\[(\d+)\]$} $name -> bit]} {
    set slice [lindex $slices [expr {$bit / 64}]]
    set box [[$slice findITerm "eg_res_etag\[[expr {$bit % 64}]\]"] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
  }
  if {$x ne ""} {
    place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size $pin_size -force_to_die_boundary
  } elseif {[string match scan_* $name]} {
    lappend own_scan_ports $name
  } else {
    error "$name reaches no slice pin"
  }
}

# The west edge holds the core clock, resets and the top's own scan chains in its lower half,
# and the fabric side and AHB above.
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend matched [$bterm getName]
      }
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

proc west_pins {names bottom top} {
  set step [expr {($top - $bottom) / max([llength $names] - 1, 1)}]
  set y $bottom
  foreach name $names {
    set track [expr {round(($y - 0.012) / 0.048) * 0.048 + 0.012}]
    place_pin -pin_name $name -layer M4 -location [list 0 $track] -pin_size {0.192 0.024} -force_to_die_boundary
    set y [expr {$y + $step}]
  }
}

set scan_ports {}
foreach chain [lsort -integer -unique [lmap name $own_scan_ports { regexp -inline {\d+} $name }]] {
  lappend scan_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set lower [concat {core_clk core_rst_n scan_mode scan_en} $scan_ports]
set upper [port_names {fabric_clk fabric_rst_n ahb_*}]
set middle [expr {$die_height / 2}]
west_pins $lower 2.0 [expr {$middle + 20}]
west_pins $upper [expr {$middle + 24}] [expr {$die_height - 2}]

# scan flops in place of plain ones
source flow/epm_top/scan_swap.tcl

write_db build/epm_top/2_floorplan.odb
