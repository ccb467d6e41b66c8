# Scan flops: every DFFHQN becomes the SDFH of the same drive and flavour, with its scan
# enable on scan_en. scan_replace fails on ASAP7, so the swap is done on the database. The
# chains are stitched after global placement, once the flops have places.
set build $::env(FLOW_BUILD)
read_db $build/pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} continue
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set name [$inst getName]
    set connections {}
    foreach pin {CLK D QN} {
        lappend connections $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}

# Nothing of the old flops may remain
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
        utl::error FLW 20 "[$inst getName] is still a [[$inst getMaster] getName]"
    }
}
utl::info FLW 21 "$swapped flops swapped for scan flops"

global_connect
write_db $build/scan.odb
