# Placement padding around the bucket map's split-point clock cells
# The bucket map gates each split point's registers with a clock gate of its
# own, and the tree puts a BUFx12 root and two BUFx12 fanout buffers beside
# each gate: 139 gates and 417 buffers in a region of about 80 x 67 um. In the
# detailed route of the mended RTL (runs, reset and BIST mend) every marker
# left after the fifth pass lay in two patches of these cells, where a 6 x 6 um
# window held 12 gates and 20 of their buffers at 79% cell area, and the
# router's late passes took 30 to 60 min each on them. Two free sites on each
# side of such a cell leave tracks for pin access between neighbours. The
# padding is set in every session that legalizes after the tree, since it is
# held by the session and not by the database.
proc pad_split_clock_cells {} {
  set cells {}
  foreach net [[ord::get_db_block] getNets] {
    if {![string match *u_bucket_map.g_split*split_clock* [$net getName]]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      lappend cells [$driver getInst]
    }
  }
  set cells [lsort -unique $cells]
  if {[llength $cells] == 0} {
    error "no split-point clock cells found in the bucket map"
  }
  # set_placement_padding takes instance names, which the escaped bus
  # indices of these make patterns, so the padding is set on the objects.
  foreach inst $cells {
    dpl::set_padding_inst $inst 2 2
  }
  utl::report "placement padding of two sites on each side of [llength $cells] split-point clock cells"
}
