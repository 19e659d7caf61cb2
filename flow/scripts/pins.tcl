# Ports whose names match the globs, in the order of the globs and then by bus index.
proc ports_in_order {globs} {
  set names {}
  foreach bterm [$::block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    lappend names [$bterm getName]
  }
  set ordered {}
  foreach glob $globs {
    set matched {}
    foreach name $names {
      if {[string match $glob $name] || [string match "$glob\\\[*" $name]} {
        if {$name ni $ordered} { lappend matched $name }
      }
    }
    if {![llength $matched]} { error "pin plan: no port matches $glob" }
    lappend ordered {*}[lsort -dictionary $matched]
  }
  return $ordered
}

# Every signal port must have a place in the plan.
proc check_pin_plan {globs} {
  set planned [ports_in_order $globs]
  set left {}
  foreach bterm [$::block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $planned} { lappend left [$bterm getName] }
  }
  if {[llength $left]} { error "pin plan: ports left out of the plan: [lrange $left 0 9]" }
}

# Places the ports along one edge, alternating between two layers that run across the edge, each on
# its own tracks, spread evenly from start to end (um along the edge). The edge is the die's unless
# line gives its coordinate, as for the edges of the top's notch.
proc place_edge_pins {ports edge layers start end {line ""}} {
  set count [llength $ports]
  set per_layer [expr {($count + 1) / 2}]
  set die [$::block getDieArea]
  set die_x2 [expr {[$die xMax] / double($::dbu)}]
  set die_y2 [expr {[$die yMax] / double($::dbu)}]
  set span [expr {abs($end - $start)}]
  set direction [expr {$end > $start ? 1 : -1}]
  set index 0
  foreach port $ports {
    set layer_index [expr {$index % 2}]
    set layer [lindex $layers $layer_index]
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set pitch [expr {[$tech_layer getPitch] / double($::dbu)}]
    set width [expr {[$tech_layer getWidth] / double($::dbu)}]
    set horizontal [expr {$edge in {left right}}]
    set offset [track_offset $layer $horizontal]
    set step [expr {floor($span / $per_layer / $pitch) * $pitch}]
    if {$step < $pitch} { error "pin plan: [llength $ports] pins do not fit on $edge between $start and $end" }
    set along [expr {$start + $direction * ($step / 2 + ($index / 2) * $step)}]
    set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
    set length [expr {4 * $width}]
    switch $edge {
      left   { set location [list [expr {($line eq "" ? 0 : $line) + $length / 2}] $along] }
      right  { set location [list [expr {($line eq "" ? $die_x2 : $line) - $length / 2}] $along] }
      bottom { set location [list $along [expr {($line eq "" ? 0 : $line) + $length / 2}]] }
      top    { set location [list $along [expr {($line eq "" ? $die_y2 : $line) - $length / 2}]] }
    }
    set size [expr {$horizontal ? [list $length $width] : [list $width $length]}]
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size
    incr index
  }
}

# Track offsets from the platform's make_tracks.tcl, across the layer's direction.
proc track_offset {layer horizontal} {
  if {[info exists ::track_offsets($layer,$horizontal)]} { return $::track_offsets($layer,$horizontal) }
  foreach grid [$::block getTrackGrids] {
    if {[[$grid getTechLayer] getName] ne $layer} continue
    set origins [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
    set ::track_offsets($layer,$horizontal) [expr {[lindex $origins 0] / double($::dbu)}]
    return $::track_offsets($layer,$horizontal)
  }
  error "pin plan: no tracks on $layer"
}
