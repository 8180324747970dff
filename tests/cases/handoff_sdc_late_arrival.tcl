# Raises the clk arrival at SS in the -max delay of the west inputs by 30 ps,
# as if the latency had been measured on another tree
lassign $argv source target
set raise 30.0

set file [open $source]
set lines [split [read $file] "\n"]
close $file

set edited 0
set lines [lmap line $lines {
  if {[regexp {^(set_input_delay -clock clk .*-max )([-0-9.]+)( \[get_ports \{[^\}]*lnk_req_data.*)$} $line -> head delay tail]} {
    incr edited
    set line "$head[format %.2f [expr {$delay + $raise}]]$tail"
  }
  set line
}]
if {$edited != 1} {
  error "$source has $edited -max input delays on the west inputs, expected 1"
}

set file [open $target w]
puts -nonewline $file [join $lines "\n"]
close $file
