# Copy of a routed database with the trial fill in it, for extraction
# Run as: FILL_DB_IN=in.odb FILL_RECTS=rects.txt FILL_DB_OUT=out.odb FILL_AS=fill|ground openroad -exit scripts/fill_db.tcl
# The rectangles are those that scripts/fill.py wrote (LAYER x1 y1 x2 y2, database units). Only routing layers are
# taken: Activ and GatPoly fill lies below every wire and is left out.
# FILL_AS=fill puts each rectangle in as a fill shape of the database (dbFill). FILL_AS=ground puts them in as
# special wires of a net of their own, marked as ground, so that extraction counts every wire's coupling to the
# fill as capacitance to ground: fill that floats couples less, so this bounds the fill's cost from above.

read_db $::env(FILL_DB_IN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set mode $::env(FILL_AS)
if {$mode ni {fill ground}} {
  puts "fill_db: FAIL, FILL_AS is '$mode', not fill or ground"
  exit 1
}
if {$mode eq "ground"} {
  set net [odb::dbNet_create $block FILL_TRIAL]
  $net setSpecial
  $net setSigType GROUND
  $net setWildConnected
  set swire [odb::dbSWire_create $net ROUTED]
}
set counts [dict create]
set skipped 0
set handle [open $::env(FILL_RECTS)]
while {[gets $handle line] >= 0} {
  if {[string match "#*" $line] || $line eq ""} continue
  lassign $line name x1 y1 x2 y2
  set layer [$tech findLayer $name]
  if {$name in {Activ GatPoly}} {
    incr skipped
    continue
  }
  if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
    puts "fill_db: FAIL, '$name' in $::env(FILL_RECTS) is no routing layer of the database"
    exit 1
  }
  if {$mode eq "fill"} {
    odb::dbFill_create $block 0 0 $layer $x1 $y1 $x2 $y2
  } else {
    odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 STRIPE
  }
  dict incr counts $name
}
close $handle
dict for {name count} $counts {
  puts "fill_db: $name $count shapes"
}
puts "fill_db: $skipped shapes on layers below the wires left out"
if {![dict size $counts]} {
  puts "fill_db: FAIL, no fill shapes read"
  exit 1
}
write_db $::env(FILL_DB_OUT)
puts "fill_db: wrote $::env(FILL_DB_OUT) with the fill as $mode"
