# The wrapper flops were held in place through global placement. Repair may
# have sized them up since, so the legalizer is now free to nudge them.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "FIRM" } {
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "Released $released held flops to the legalizer"

# A tie cell abutting some cells breaks npc.2.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Buffers that repair added after global placement get their supplies here.
global_connect
