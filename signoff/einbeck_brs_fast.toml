# Release 3.0: release 2.0's outline and grid at the 1.25 GHz speed grade. The stages run from
# the source copy in build/fast/src, whose functional constraints hold the 800 ps period.
include = ["signoff/einbeck_brs_fast.limits.toml", "signoff/power_sources_compact.toml"]
name = "einbeck_brs_fast"
design = "designs/einbeck_brs_fast.json"
patience = 4

[vars]
flow = "build/fast/flow"
src = "build/fast/src"

[files]
synth = "$flow/synth.v"
odb = "$flow/final.odb"
gds = "$flow/final.gds"

# Modes: func holds scan_en low by case analysis and shift holds it high; the flow's
# copy of the functional constraints leaves it free (::scan_en_free)
[[mode]]
name = "func"
sdc = ["$src/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["$src/constraints/shift.sdc"]

# SRAM macros, with the bench's models (the kit's models OR each write into the word)
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops and the chains are stitched after global placement"

# Clock-domain crossings of the AHB handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.request_reg", "u_config_port.acknowledge_reg", "u_clear_sweep.sweep_done_reg"]
reason = "request, acknowledge and core ready are levels of the four-phase handshake, each taken through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.hold_group*", "u_ahb_slave.hold_register*", "u_ahb_slave.hold_write_reg", "u_ahb_slave.hold_data*", "u_config_port.read_data*"]
reason = "holding registers and read data stand still from before the request (or acknowledge) rises until after it is seen through its synchronizer. The read data is loaded only where the acknowledge rises and no reset clears it, so a core reset that cuts the handshake leaves it standing"

[[crossing]]
scheme = "static"
modes = ["func"]
from = ["scan_en"]
reason = "scan_en is held low throughout functional operation and changes only in scan shift, with both clocks stopped between the modes"

# Structure
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "the slave starts a transfer on htrans[1] alone, taking NONSEQ and SEQ alike and IDLE and BUSY alike (interface description, AHB-Lite port), so htrans[0] reaches no logic"

# Hand-off views of release 3.0, committed and held to the rebuild from the signed-off database
[[rebuilt]]
committed = "handoff/release_3_0/einbeck_brs.lef"
built = "build/fast/handoff/einbeck_brs.lef"

[[rebuilt]]
committed = "handoff/release_3_0/einbeck_brs_pins.txt"
built = "build/fast/handoff/einbeck_brs_pins.txt"

[[rebuilt]]
committed = "handoff/release_3_0/einbeck_brs.sdc"
built = "build/fast/handoff/einbeck_brs.sdc"

[[rebuilt]]
committed = "handoff/release_3_0/einbeck_brs_*_early.lib"
built = "build/fast/handoff/einbeck_brs_*_early.lib"

[[rebuilt]]
committed = "handoff/release_3_0/einbeck_brs_*_late.lib"
built = "build/fast/handoff/einbeck_brs_*_late.lib"
