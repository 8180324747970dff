source [file join [file dirname [info script]] setup.tcl]

# NET NAMES
# The SPEF names a net's inner nodes net:index, and a reader takes such a
# node for a pin of the instance of that name if there is one. In R18 six
# nets of the first ECO round's branch delays had the name of a buffer,
# since insert_buffer numbers buffers and nets from one counter, so every
# later round read their wires with the inner nodes dropped (STA-1652). Such
# a net takes a suffix, and the wires are extracted with the names fixed.
# This runs in a session of its own: the extraction stays in the database's
# memory, and in the session of R18's third round it took the router to
# 47.6 GB, where the kernel ended it.
set stage $::env(RMA_ECO_STAGE)
load_stage $stage
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    set name [$net getName]_net
    if {[$block findNet $name] ne "NULL" || ![$net rename $name]} {
      error "net [$net getName] has an instance's name and cannot take $name"
    }
    incr renamed
  }
}
puts "nets renamed apart from instances: $renamed"
write_db $build/${stage}_named.odb
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(RMA_ECO_SPEF)
