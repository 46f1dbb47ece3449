# Shared by the read-back sessions

set differences 0

proc differ {message} {
  incr ::differences
  puts "differ: $message"
}

# Two views' pins, each a dict of name and direction
proc compare_pins {view pins other other_pins} {
  dict for {name direction} $pins {
    if {![dict exists $other_pins $name]} {
      differ "pin $name of the $view is not in the $other"
    } elseif {[dict get $other_pins $name] ne $direction} {
      differ "pin $name is $direction in the $view, [dict get $other_pins $name] in the $other"
    }
  }
  dict for {name direction} $other_pins {
    if {![dict exists $pins $name]} {
      differ "pin $name of the $other is not in the $view"
    }
  }
}
