# supplies of held cells
# global_connect skips cells marked dont_touch (ODB-0383), such as the clock trunk's buffers and pads, so their
# supply pins are connected with the mark lifted for a moment.
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held $inst
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}
puts "supplies connected on [llength $held] held cells"
