read_db $::env(READING_DB)

set out [open $::env(READING_OUT) w]
puts $out "instance\tmaster\tx\ty"
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master]} {
    continue
  }
  lassign [$inst getLocation] x y
  puts $out [format "%s\t%s\t%.3f\t%.3f" [$inst getName] $master [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
close $out
