# Release 2.0's final DEF and netlist (sha256), as run 22 wrote them from an empty build folder
# at commit c176022, with the core reset mends (written by sha256sum from
# build/compact/flow)
0c925f25e3fdf9750791275704c4e8b8672a89ebe7576d5365478f09401cdefe  final.def
d5799ff26b3d80f7461e75dde5c76120a1c5a48443610a8bb1efe2b7e5ac5198  final.v
