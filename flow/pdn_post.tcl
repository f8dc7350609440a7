# lift the keep-out's TopMetal1 obstruction, which only kept straps out
foreach obstruction [[ord::get_db_block] getObstructions] {
  if { [[[$obstruction getBBox] getTechLayer] getName] eq "TopMetal1" } {
    odb::dbObstruction_destroy $obstruction
  }
}
