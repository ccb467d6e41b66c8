# Release 1.1's final DEF and netlist, as run 12 wrote them (sha256)
d2aef4656feae6bcd92ff1a088ee0f5b0b04638947c8216d3afd2b647544e28d  final.def
a4339117c48f3963ce37808410392b030f8e4d07069ea1d42841c4ea6b1fa9d3  final.v
