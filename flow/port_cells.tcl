# Placement of the cells that stand at the block's ports

# A cell put inside the core edge next to a port's pin, in line with the pin. Legalization
# then moves it by a site or a row at most.
proc place_beside_pin {inst bterm} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set die [$block getDieArea]
    set pin [$bterm getBBox]
    set master [$inst getMaster]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [$master getWidth] / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2 - [$master getHeight] / 2}]
    if {[$pin xMin] == [$die xMin]} {
        set x [$core xMin]
    } elseif {[$pin xMax] == [$die xMax]} {
        set x [expr {[$core xMax] - [$master getWidth]}]
    } elseif {[$pin yMin] == [$die yMin]} {
        set y [$core yMin]
    } else {
        set y [expr {[$core yMax] - [$master getHeight]}]
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
