# Release 1.2: release 1.1's outline and flow on release 1.2's RTL (12 release credits,
# revision 1 in STATUS). The design is the patched RTL and bench in build/eco, and the layout is
# built from the same patched RTL in build/release_1_2, so that equiv and rtl prove its netlist.
include = ["signoff/einbeck_brs_eco.limits.toml", "signoff/power_sources.toml"]
name = "einbeck_brs_eco"
design = "designs/einbeck_brs_eco.json"
patience = 4

[vars]
flow = "build/release_1_2/flow"

[files]
synth = "$flow/synth.v"
odb = "$flow/final.odb"
gds = "$flow/final.gds"

# Modes: func holds scan_en low by case analysis and shift holds it high; the flow's
# copy of the functional constraints leaves it free (::scan_en_free)
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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

# Release 1.2's RTL patch with one of its two changes undone must fail the patched bench
[[fault]]
patch = "eco/faults/credits_back_to_8.patch"
build = "make eco-sources"
fails = "bench"

[[fault]]
patch = "eco/faults/revision_back_to_0.patch"
build = "make eco-sources"
fails = "bench"

# Hand-off views of release 1.2, held to the rebuild
[[rebuilt]]
committed = "handoff/release_1_2/einbeck_brs.lef"
built = "build/release_1_2/handoff/einbeck_brs.lef"

[[rebuilt]]
committed = "handoff/release_1_2/einbeck_brs_pins.txt"
built = "build/release_1_2/handoff/einbeck_brs_pins.txt"

[[rebuilt]]
committed = "handoff/release_1_2/einbeck_brs.sdc"
built = "build/release_1_2/handoff/einbeck_brs.sdc"

[[rebuilt]]
committed = "handoff/release_1_2/einbeck_brs_*_early.lib"
built = "build/release_1_2/handoff/einbeck_brs_*_early.lib"

[[rebuilt]]
committed = "handoff/release_1_2/einbeck_brs_*_late.lib"
built = "build/release_1_2/handoff/einbeck_brs_*_late.lib"
