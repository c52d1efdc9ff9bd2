# Keep-outs around macros

# Keep cells 10 um clear of every partition and macro. This leaves room for
# the routing to their pins and keeps cells off the partition edges. Rows
# narrower than 20 um, such as those left in the channels between
# partitions, are removed too, because no strap reaches them.
cut_rows -halo_width_x 10 -halo_width_y 10 -row_min_width 20

# cut_rows leaves the rows that start on a partition's top edge, so remove
# every row that still enters a keep-out.
set block [ord::get_db_block]
set keepout [expr {round(10.0 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
set removed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] > [$box xMin] - $keepout && [$row_box xMin] < [$box xMax] + $keepout &&
        [$row_box yMax] > [$box yMin] - $keepout && [$row_box yMin] < [$box yMax] + $keepout} {
      odb::dbRow_destroy $row
      incr removed
    }
  }
}
puts "keep-out: removed $removed rows, [llength [$block getRows]] left"
