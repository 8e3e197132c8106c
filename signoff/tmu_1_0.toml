include = ["signoff/tmu.limits.toml", "signoff/tmu.common.toml"]
name = "tmu-1.0"
design = "design.json"

# Release 1.0, as the stages of the Makefile build it from rtl/. A run in another folder is judged with
# -D build=FOLDER.
[vars]
build = "build"

[files]
synth = "$build/synth/tmu.v"
odb = "$build/flow/13_final.odb"
gds = "$build/flow/13_final.gds"
