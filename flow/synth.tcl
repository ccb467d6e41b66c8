# Yosys synthesis of einbeck_brs to ASAP7 cells, hierarchical mapping then a flat netlist
yosys -import

set top $::env(DESIGN_TOP)
set out $::env(FLOW_BUILD)
set lib_dir $::env(LIB_DIR)
file mkdir $out/reports

# LVT is the base flavour, so flops, tie cells and the mapped logic are LVT. RVT and SLVT
# come in later, in timing repair.
set seq_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set logic_libs [list \
    $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib \
    $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib \
    $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib \
    $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib]
set macro_libs [list \
    $lib_dir/fakeram_256x128.lib \
    $lib_dir/fakeram_256x64.lib \
    $lib_dir/fakeram7_256x32.lib]

# Cells the mapper must not pick: the platform's weak and scan cells, and DFFHQx4, the only
# flop with a Q pin, because it has no scan twin. Clock gates come from the RTL only.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFASRHQN* DFFL* DHL* DLL*}
set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}

# Cells and macros as black boxes
foreach lib [concat $seq_lib $logic_libs $macro_libs] {
    read_liberty -lib -overwrite $lib
}

# Elaboration
read_slang -D SYNTHESIS --top $top --keep-hierarchy --ignore-assertions {*}$::env(RTL_FILES)

# slang keeps the declarations' initial values, which no flop of the kit can load
setattr -unset init
hierarchy -check -top $top

# Generic synthesis with the hierarchy kept, so that each unit is mapped and counted alone
synth -top $top -noabc
opt_clean -purge

# Registers take the name of the RTL signal bit that they drive
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}

# Flops and logic
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt
setundef -zero
set liberty_args {}
foreach lib $logic_libs {
    lappend liberty_args -liberty $lib
}
abc -D $::env(CLOCK_PERIOD_PS) {*}$liberty_args {*}$dont_use_args
splitnets
opt_clean -purge

# Cell count and area of each unit, before the hierarchy is dissolved
set stat_args {}
foreach lib [concat $seq_lib $logic_libs $macro_libs] {
    lappend stat_args -liberty $lib
}
tee -q -o $out/reports/synth_units.json stat -json -hierarchy {*}$stat_args
set unit_rows [exec jq -r --arg top $top {
    .modules as $all
    | ($all["\\" + $top].num_submodules_by_type | keys[]) as $key
    | ($key | split("$")) as $parts
    | $all["\\" + $key] as $unit
    | [($parts[1] | ltrimstr($top + ".")), $parts[0], $unit.num_cells.count, $unit.num_cells.area, $unit.sequential_area.area]
    | @tsv
} $out/reports/synth_units.json]
set top_row [exec jq -r --arg top $top {
    .modules["\\" + $top] | ["(top level)", "", .num_cells.local_count, .num_cells.local_area, .sequential_area.local_area] | @tsv
} $out/reports/synth_units.json]
set units [open $out/reports/synth_units.txt w]
puts $units [format "%-24s %-22s %8s %10s %10s" instance module cells area flop_area]
foreach row [concat [lsort -dictionary [split $unit_rows "\n"]] [list $top_row]] {
    lassign [split $row "\t"] instance module cells area flop_area
    puts $units [format "%-24s %-22s %8d %10.1f %10.1f" $instance $module $cells $area $flop_area]
}
close $units

# Flat netlist. Each constant gets its own tie cell, so that the scan outputs, which the
# RTL ties low, can be taken over by the chains one by one.
flatten
opt_clean -purge
splitnets
hilomap -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped
tee -o $out/reports/synth_stat.txt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
