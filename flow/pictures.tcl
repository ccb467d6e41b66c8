# Pictures of the final layout for the run records: the block with its SRAMs named by bank,
# and the clock tree alone. PICTURES_DB names the database, PICTURES_DIR the folder.
read_db $::env(PICTURES_DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set roles {fakeram_256x128 bitmap fakeram_256x64 mask fakeram7_256x32 state}
gui::show {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    # Cells and their pins on M1 and M2, the SRAM outlines, and no wires above, which would
    # hide the cells
    gui::set_display_controls "Layers/*" visible false
    foreach layer {M1} {
        gui::set_display_controls "Layers/$layer" visible true
    }
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Misc/Detailed view" visible true
    gui::set_display_controls "Misc/Labels" visible true

    # Each SRAM named by its bank and role at its centre
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $roles $master]} continue
        regexp {bank[^.]*?([0-9]+)} [$inst getName] -> bank
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
        gui::add_label $x [expr {$y + 2.5}] "bank $bank" center white 13
        gui::add_label $x [expr {$y - 2.5}] [dict get $roles $master] center white 13
    }

    # Spare cells in yellow and port cells in cyan
    foreach inst [$block getInsts] {
        if {[string match port_buffer_* [$inst getName]]} {
            gui::highlight_inst [$inst getName] 2
        } elseif {[string match spare_* [$inst getName]]} {
            gui::highlight_inst [$inst getName] 1
        }
    }
    save_image -width 1000 $::env(PICTURES_DIR)/layout.png
    gui::clear_highlights -1

    # The clock tree: its nets on every signal layer and its buffers and gates
    gui::set_display_controls "Layers/M1" visible false
    foreach layer {M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7} {
        gui::set_display_controls "Layers/$layer" visible true
    }
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Nets/Clock" visible true
    gui::set_display_controls "Instances/*" visible false
    gui::set_display_controls "Instances/Macro" visible true
    gui::set_display_controls "Instances/StdCells/Clock tree/*" visible true
    save_image -width 1000 $::env(PICTURES_DIR)/clock_tree.png
} false
