include = "signoff/einbeck_brs.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

# Modes: the flow's constraints leave scan_en free; only shift mode holds it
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
reason = "holding registers and read data stand still from before the request (or acknowledge) rises until after it is seen through its synchronizer"

[[crossing]]
scheme = "static"
modes = ["func"]
from = ["scan_en"]
reason = "scan_en is held low throughout functional operation and changes only in scan shift, with both clocks stopped between the modes"
