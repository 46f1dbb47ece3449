# Synthesis through the ORFS script, with ABC on a script of our own

# ABC's buffering strings high-fanout nets into chains of BUFx2 (20 in series
# on a select with about 200 sinks), sized without wires. We map for delay
# without it and buffer after global placement, where the wires are known.
set unbuffered_script $::env(OBJECTS_DIR)/abc_speed_unbuffered.script
set channel [open $unbuffered_script w]
puts $channel "&get -n\n&st\n&dch\n&nf"
for {set round 0} {$round < 5} {incr round} {
  puts $channel "&st\n&syn2\n&if -g -K 6\n&synch2\n&nf"
}
puts $channel "&put\ntopo\nstime -c\nupsize -c\ndnsize -c"
close $channel

# The ORFS script has no setting for its ABC script. Its yosys -import skips a
# command that already exists, so this wrapper stays in place of abc.
proc abc {args} {
  set index [lsearch -exact $args -script]
  if {$index < 0} {
    error "abc called without -script"
  }
  lset args [expr {$index + 1}] $::unbuffered_script
  puts "abc: mapping with $::unbuffered_script"
  yosys abc {*}$args
}

# Flop arrays become word registers before the coarse run, under the names
# that the RTL gives them. Left as memories, opt_mem_widen packs the words of
# an unpacked array into one word named after the first (available[0][23] is
# available[1][11] of the RTL), and the check against the RTL pairs the wrong
# bits. The design has no memory that synthesis maps to a macro.
proc synth {args} {
  if {[lsearch -exact $args :fine] >= 0} {
    yosys proc
    yosys memory_collect
    yosys memory_map
  }
  yosys synth {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
