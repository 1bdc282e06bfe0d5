# Pin placement

source [file join [file dirname [info script]] common.tcl]

open_checkpoint scan
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# Expand an edge list into port names: a bus in descending bit order, a
# range as written.
proc edge_ports {patterns} {
  global block
  set names {}
  foreach pattern $patterns {
    if {[regexp {^(\w+)\[([0-9]+):([0-9]+)\]$} $pattern -> base high low]} {
      for {set bit $high} {$bit >= $low} {incr bit -1} {
        lappend names "$base\[$bit\]"
      }
      continue
    }
    set found {}
    regsub {\[\*\]$} $pattern {} base
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[$bterm getSigType] ne "SIGNAL"} {
        continue
      }
      if {$name eq $pattern} {
        lappend found [list $name 0]
      } elseif {$base ne $pattern && [regexp {^(\w+)\[([0-9]+)\]$} $name -> stem bit] && $stem eq $base} {
        lappend found [list $name $bit]
      }
    }
    if {$found eq ""} {
      error "pins: $pattern matches no port"
    }
    foreach pair [lsort -integer -decreasing -index 1 $found] {
      lappend names [lindex $pair 0]
    }
  }
  return $names
}

# Spread pins evenly between two points of an edge, on the layer's tracks.
proc spread {names edge from to} {
  global die_width die_height pin_hor_layer pin_ver_layer
  set count [llength $names]
  set step [expr {$count > 1 ? ($to - $from) / double($count - 1) : 0.0}]
  set position $from
  foreach name $names {
    switch $edge {
      west {
        set y [expr {round(($position - 0.34) / 0.68) * 0.68 + 0.34}]
        place_pin -pin_name $name -layer $pin_hor_layer -location [list 0 $y] \
          -pin_size {1.4 0.3} -force_to_die_boundary
      }
      east {
        set y [expr {round(($position - 0.34) / 0.68) * 0.68 + 0.34}]
        place_pin -pin_name $name -layer $pin_hor_layer -location [list $die_width $y] \
          -pin_size {1.4 0.3} -force_to_die_boundary
      }
      north {
        set x [expr {round(($position - 0.23) / 0.46) * 0.46 + 0.23}]
        place_pin -pin_name $name -layer $pin_ver_layer -location [list $x $die_height] \
          -pin_size {0.28 1.4} -force_to_die_boundary
      }
    }
    set position [expr {$position + $step}]
  }
}

# every signal port has exactly one edge, and none the south
set placed {}
foreach edge {west east north south} {
  set names [edge_ports [set pins_$edge]]
  if {$edge eq "south" && $names ne ""} {
    error "pins: the south edge faces the pad ring and takes no pins"
  }
  dict set placed $edge $names
}
set all [concat {*}[dict values $placed]]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [lsearch -exact $all [$bterm getName]] < 0} {
    error "pins: port [$bterm getName] has no edge"
  }
}
if {[llength $all] != [llength [lsort -unique $all]]} {
  error "pins: a port is listed on two edges"
}

# west and east: the whole edge
set top [expr {$die_height - $side_pin_margin}]
spread [dict get $placed west] west $top $side_pin_margin
spread [dict get $placed east] east $top $side_pin_margin

# north: the root clock at the middle, the rest on either side of it
set north [dict get $placed north]
set root [lsearch -exact $north $root_pin]
set middle [expr {$die_width / 2.0}]
set half [expr {$die_width * $north_pin_span / 2.0}]
spread [list $root_pin] north $middle $middle
spread [lrange $north 0 [expr {$root - 1}]] north [expr {$middle - $half}] [expr {$middle - 20.0}]
spread [lrange $north [expr {$root + 1}] end] north [expr {$middle + 20.0}] [expr {$middle + $half}]

foreach edge {west east north} {
  puts "pins: [llength [dict get $placed $edge]] on the $edge edge"
}
write_checkpoint pins
