# A row of sites run through the keep-out beside pool macro 0's pins
set pool [lindex [macros_of fakeregfile_128x64 4] 0]
lassign [macro_box $pool] x0 y0 x1 y1
set site [[lindex [[ord::get_db_block] getRows] 0] getSite]
odb::dbRow_create [ord::get_db_block] ROW_IN_HALO $site [um [expr {$x1 + 0.216}]] [um [expr {$y0 + 5.4}]] \
  R0 HORIZONTAL 20 [$site getWidth]
