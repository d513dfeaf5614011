# fixed pins
# Every signal pin gets the shape that the pin placer gave it in release 1.1, so that integration keeps the
# block's pins from one release to the next. pin_shapes.tcl lists them, and the pin placer is skipped.
source $::env(PIN_SHAPES)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set placed 0
foreach {name layer x0 y0 x1 y1} $pin_shapes {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "pins: no port $name"
    }
    foreach pin [$bterm getBPins] {
        odb::dbBPin_destroy $pin
    }
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin [$tech findLayer $layer] $x0 $y0 $x1 $y1
    $pin setPlacementStatus FIRM
    incr placed
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL" && ![llength [$bterm getBPins]]} {
        error "pins: no shape for port [$bterm getName]"
    }
}
puts "pins: $placed signal pins fixed"
