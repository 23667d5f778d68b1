source flow/lib/platform.tcl
source flow/lib/timing.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_libraries SS
read_verilog build/epm_slice/1_synth.v
link_design epm_slice
set block [ord::get_db_block]

# outline, twice as tall as wide
# The width moves in steps of 4.32 um, which keeps the height on whole rows (0.27 um)
# and on whole triples of M6 tracks (0.192 um), so the reserved tracks line up in every slice.
set width 112.32
set height [expr {2 * $width}]
set margin 0.54
initialize_floorplan -site $site \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# macros by kind
set ingress {}
set egress {}
set age {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "fakeregfile_64x64"} {
    lappend age $name
  } elseif {$master eq "fakeram_256x128" && [string match u_ig_bank* $name]} {
    lappend ingress $name
  } elseif {$master eq "fakeram_256x128" && [string match u_egress* $name]} {
    lappend egress $name
  }
}
set ingress [lsort -dictionary $ingress]
set egress [lsort -dictionary $egress]
if {[llength $ingress] != 2 || [llength $egress] != 4 || [llength $age] != 1} {
  error "expected 2 ingress, 4 egress and 1 age macro, found: $ingress / $egress / $age"
}

# Macro corners sit on M4 tracks (0.048 um) in y, so their pins do, and on sites in x.
set ram_master [[$block findInst [lindex $ingress 0]] getMaster]
set ram_width [expr {[$ram_master getWidth] / 1000.0}]
set ram_height [expr {[$ram_master getHeight] / 1000.0}]
set core_left $margin
set core_right [expr {$width - $margin}]
set south [expr {ceil($margin / 0.048) * 0.048}]
set north [expr {floor(($height - $margin - $ram_height) / 0.048) * 0.048}]
proc on_site {x} {
  return [expr {$::margin + round(($x - $::margin) / 0.054) * 0.054}]
}

# egress: two mirrored pairs along the north edge, pins facing each pair's channel
set channel [expr {($core_right - $core_left - 4 * $ram_width) / 2}]
set right_pair [on_site [expr {$core_left + 2 * $ram_width + $channel}]]
place_macro -macro_name [lindex $egress 0] -location [list $core_left $north] -orientation MY
place_macro -macro_name [lindex $egress 1] -location [list [on_site [expr {$core_left + $ram_width + $channel}]] $north] -orientation R0
place_macro -macro_name [lindex $egress 2] -location [list $right_pair $north] -orientation MY
place_macro -macro_name [lindex $egress 3] -location [list [expr {$core_right - $ram_width}] $north] -orientation R0

# ingress: mirrored about the central channel, south half
place_macro -macro_name [lindex $ingress 0] -location [list $core_left $south] -orientation MY
place_macro -macro_name [lindex $ingress 1] -location [list [expr {$core_right - $ram_width}] $south] -orientation R0

# age: centre of the band between the halves, pins west
set age_master [[$block findInst $age] getMaster]
set age_width [expr {[$age_master getWidth] / 1000.0}]
set age_height [expr {[$age_master getHeight] / 1000.0}]
set band_bottom [expr {$south + $ram_height}]
set band_top $north
set age_x [on_site [expr {($width - $age_width) / 2}]]
set age_y [expr {round(($band_bottom + $band_top - $age_height) / 2 / 0.048) * 0.048}]
place_macro -macro_name $age -location [list $age_x $age_y] -orientation R0

# Rows stop 2 um short of every macro, and the taps follow the rows.
# A row segment under 14 um gets no tap, so the macros stand flush with the core edge.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x 2 -halo_width_y 2

# every third M6 track from the origin belongs to the top
set m6 [[ord::get_db_tech] findLayer M6]
set reserved 0
for {set y 0.016} {$y < $height} {set y [expr {$y + 0.192}]} {
  odb::dbObstruction_create $block $m6 0 [expr {round(($y - 0.016) * 1000)}] [expr {round($width * 1000)}] [expr {round(($y + 0.016) * 1000)}]
  incr reserved
}
puts "reserved M6 tracks: $reserved"

# pins
# Each group is spread evenly over its span of one edge, in port order.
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
proc spread_pins {names edge layer first last} {
  set count [llength $names]
  set step [expr {($last - $first) / max($count - 1, 1)}]
  set size {0.024 0.192}
  if {$layer eq "M4"} {
    set size {0.192 0.024}
  }
  set height [expr {[[[ord::get_db_block] getDieArea] yMax] / 1000.0}]
  set width [expr {[[[ord::get_db_block] getDieArea] xMax] / 1000.0}]
  set index 0
  foreach name $names {
    set along [expr {$first + $index * $step}]
    switch $edge {
      south { set location [list $along 0] }
      north { set location [list $along $height] }
      west { set location [list 0 $along] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

# ingress and scan on the south edge, over the central channel
set channel_west [expr {$core_left + $ram_width + 2}]
set channel_east [expr {$core_right - $ram_width - 2}]
set ingress_pins [port_names {ig_valid ig_tag* ig_port* ig_grp* ig_ecid* ig_res_valid ig_res_tag* ig_res_hit ig_res_vp*}]
set scan_pins [port_names {scan_mode scan_en scan_in* scan_out*}]
set scan_span [expr {($channel_east - $channel_west) / 5}]
spread_pins $ingress_pins south M5 [expr {$channel_west + $scan_span}] $channel_east
spread_pins $scan_pins south M5 $channel_west [expr {$channel_west + $scan_span - 1}]

# egress on the north edge, over the two pin channels
set west_channel [list [expr {$core_left + $ram_width + 1}] [expr {$core_left + $ram_width + $channel - 1}]]
set east_channel [list [expr {$right_pair + $ram_width + 1}] [expr {$right_pair + $ram_width + $channel - 1}]]
spread_pins [port_names {eg_valid eg_vp* eg_src_ecid* eg_pcp* eg_dei eg_res_valid eg_res_hit eg_res_lag*}] north M5 {*}$west_channel
spread_pins [port_names {eg_res_etag*}] north M5 {*}$east_channel

# the top's ports on the west edge, in the band between the halves
set top_pins [port_names {core_clk core_rst_n bc_valid bc_op* bc_addr* bc_data* up_valid up_ready up_type* up_data* crd_ig crd_eg crd_lrn}]
spread_pins $top_pins west M4 [expr {$band_bottom + 2}] [expr {$band_top - 2}]

# scan flops in place of plain ones
source flow/epm_slice/scan_swap.tcl

write_db build/epm_slice/2_floorplan.odb
