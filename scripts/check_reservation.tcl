# Reserved M6 tracks on the slice; SLICE_FINAL and SLICE_ABSTRACT name the database and the LEF

set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

# reserved tracks
# Track k lies at y = 0.016 + 0.192 k um from the slice's origin. A slice shape blocks it
# when it comes closer than the M6 spacing (0.032 um) to a top wire of M6 width (0.032 um)
# on the track, so a stripe on the next track, edge to edge at 0.032 um, is legal.
set first_track 16
set track_pitch 192
set reach 48

# first blocked track for a shape from low to high (nm), or ""
proc blocked_track {low high} {
  set track [expr {max(($low - $::reach - $::first_track) / $::track_pitch + 1, 0)}]
  if {$track < $::tracks && $::first_track + $track * $::track_pitch < $high + $::reach} {
    return $track
  }
  return ""
}
proc track_y {track} {
  format %.3f [expr {($::first_track + $track * $::track_pitch) / 1000.0}]
}

# database
set path $::env(SLICE_FINAL)
if {![file exists $path]} {
  fail "reservation: no slice database $path"
} else {
  read_db $path
  set block [ord::get_db_block]
  set m6 [[ord::get_db_tech] findLayer M6]
  set die [$block getDieArea]
  set scale [expr {1000.0 / [$block getDbUnitsPerMicron]}]
  set origin [$die yMin]
  set tracks [expr {(round([$die dy] * $scale) - $first_track - 16) / $track_pitch + 1}]
  set counts {}
  set blocked {}

  proc shape {kind name low high} {
    dict incr ::counts $kind
    set low [expr {round(($low - $::origin) * $::scale)}]
    set high [expr {round(($high - $::origin) * $::scale)}]
    set track [blocked_track $low $high]
    if {$track ne ""} {
      lappend ::blocked "$name $kind from y [format %.3f [expr {$low / 1000.0}]] to [format %.3f [expr {$high / 1000.0}]] um on the track at [track_y $track] um"
    }
  }
  proc via_shapes {kind name via x y} {
    if {$via eq "NULL"} {
      fail "reservation: a $kind of $name has no via definition"
      return
    }
    foreach box [$via getBoxes] {
      if {[$box getTechLayer] eq $::m6} {
        shape $kind $name [expr {$y + [$box yMin]}] [expr {$y + [$box yMax]}]
      }
    }
  }

  # routed wires and their vias
  set paths [odb::dbWirePathItr]
  set wire_path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $paths begin $wire
      while {[$paths getNextPath $wire_path]} {
        while {[$paths getNextShape $path_shape]} {
          set piece [$path_shape cget -shape]
          if {![$piece isVia]} {
            if {[$piece getTechLayer] eq $m6} {
              shape wire [$net getName] [$piece yMin] [$piece yMax]
            }
            continue
          }
          set via [$piece getTechVia]
          if {$via eq "NULL"} {
            set via [$piece getVia]
          }
          via_shapes via [$net getName] $via {*}[$piece getViaXY]
        }
      }
    }

    # supply straps and their vias
    foreach special [$net getSWires] {
      foreach box [$special getWires] {
        if {![$box isVia]} {
          if {[$box getTechLayer] eq $m6} {
            shape strap [$net getName] [$box yMin] [$box yMax]
          }
          continue
        }
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        via_shapes "strap via" [$net getName] $via {*}[$box getViaXY]
      }
    }
  }

  # pins and metal fill
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $m6} {
          shape pin [$bterm getName] [$box yMin] [$box yMax]
        }
      }
    }
  }
  foreach fill [$block getFills] {
    if {[$fill getTechLayer] eq $m6} {
      set box [$fill getRect]
      shape fill metal [$box yMin] [$box yMax]
    }
  }

  # Shapes inside cells and macros are not searched, so a master that draws on M6 fails here.
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getMaster] 1
  }
  foreach master [dict keys $masters] {
    set layers [lmap obstruction [$master getObstructions] { $obstruction getTechLayer }]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        lappend layers {*}[lmap box [$mpin getGeometry] { $box getTechLayer }]
      }
    }
    if {$m6 in $layers} {
      fail "reservation: [$master getName] has M6 shapes, which this check does not search"
    }
  }

  puts "database M6 shapes: [join [lmap {kind count} $counts { string cat $count " " $kind }] {, }]"
  puts "database M6 shapes on the $tracks reserved tracks: [llength $blocked]"
  if {[llength $blocked]} {
    fail "reservation: [llength $blocked] M6 shapes of the slice lie on reserved tracks, the first: [lindex $blocked 0]"
  }
}

# abstract
# The LEF that the abstract script writes has one statement a line.
set path $::env(SLICE_ABSTRACT)
if {![file exists $path]} {
  fail "reservation: no slice abstract $path"
} else {
  set channel [open $path]
  set lines [split [read $channel] \n]
  close $channel
  set height ""
  set origin 0
  set owner ""
  set layer ""
  set rectangles {}
  set unread {}
  foreach line $lines {
    set words [regexp -all -inline {[^\s;]+} [regsub {#.*} $line {}]]
    switch -- [lindex $words 0] {
      SIZE {
        set height [lindex $words 3]
      }
      ORIGIN {
        set origin [lindex $words 2]
      }
      PIN {
        set owner "pin [lindex $words 1]"
        set layer ""
      }
      OBS {
        set owner obstruction
        set layer ""
      }
      LAYER {
        set layer [lindex $words 1]
      }
      RECT {
        if {$layer ne "M6"} {
          continue
        }
        set numbers [lrange $words [expr {[lindex $words 1] eq "MASK" ? 3 : 1}] end]
        if {[llength $numbers] != 4 || [lsearch -not -regexp $numbers {^-?[0-9]*\.?[0-9]+$}] >= 0} {
          lappend unread [string trim $line]
          continue
        }
        lassign $numbers x1 y1 x2 y2
        lappend rectangles [list $owner [expr {round(($y1 + $origin) * 1000)}] [expr {round(($y2 + $origin) * 1000)}] [string trim $line]]
      }
      POLYGON - PATH - VIA {
        if {$layer eq "M6" || [lindex $words 0] eq "VIA"} {
          lappend unread [string trim $line]
        }
      }
    }
  }

  if {![string is double -strict $height]} {
    fail "reservation: no SIZE in $path"
  } elseif {[llength $unread]} {
    fail "reservation: [llength $unread] statements in $path are not read, the first: [lindex $unread 0]"
  } else {
    set tracks [expr {(round($height * 1000) - $first_track - 16) / $track_pitch + 1}]
    set covered {}
    set counts {}
    foreach rectangle $rectangles {
      lassign $rectangle owner low high statement
      dict incr counts [lindex $owner 0]
      set track [blocked_track $low $high]
      while {$track ne "" && $track < $tracks && $first_track + $track * $track_pitch < $high + $reach} {
        if {![dict exists $covered $track]} {
          dict set covered $track "$owner ($statement)"
        }
        incr track
      }
    }
    puts "abstract M6 rectangles: [join [lmap {kind count} $counts { string cat $count " " $kind }] {, }]"
    puts "abstract reserved M6 tracks open: [expr {$tracks - [dict size $covered]}] of $tracks"
    if {[dict size $covered]} {
      set track [lindex [lsort -integer [dict keys $covered]] 0]
      fail "reservation: the abstract blocks [dict size $covered] of $tracks reserved M6 tracks, the first at [track_y $track] um by the [dict get $covered $track]"
    }
  }
}

if {$failures} {
  puts "reservation check: $failures failures"
  exit 1
}
puts "reservation check: pass"
