# Report, misses and verdict for the project's own sign-off scripts

proc check_start {name} {
  set ::check_name $name
  set ::check_misses 0
  set path build/checks/$name.txt
  if {[info exists ::env(CHECK_REPORT)]} {
    set path $::env(CHECK_REPORT)
  }
  file mkdir [file dirname $path]
  set ::check_report [open $path w]
}

proc say {text} {
  puts $text
  puts $::check_report $text
}

proc miss {text} {
  incr ::check_misses
  say "MISS $text"
}

# Stop at once when an input can't be read, so that no figure is judged from
# half a design
proc give_up {text} {
  say "$::check_name: cannot judge: $text"
  close $::check_report
  exit 1
}

proc check_finish {} {
  if {$::check_misses} {
    say "$::check_name: $::check_misses misses"
    close $::check_report
    exit 1
  }
  say "$::check_name: pass"
  close $::check_report
  exit 0
}

# Path named by an environment variable, which must exist
proc input_file {variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    give_up "$variable is not set"
  }
  set path $::env($variable)
  if {![file isfile $path]} {
    give_up "no file $path"
  }
  return $path
}

proc read_database {} {
  set path [input_file CHECK_DB]
  say "database: $path"
  if {[catch {read_db $path} message]} {
    give_up "read_db failed: $message"
  }
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    give_up "$path holds no design"
  }
  return $block
}
