# instance boxes of a placed or routed database for the layout picture
set database $::env(PICTURE_DB)
read_db $database
set block [ord::get_db_block]
set out [open [file rootname $database]_boxes.txt w]

set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_SPACER} || [string match DECAP* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "cell"}]
  puts $out "$kind [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
