include = ["signoff/tmu.limits.toml", "signoff/tmu.common.toml", "signoff/tmu.frozen.toml"]
design = "$build/eco/design.json"

# Release 1.1: release 1.0 with the changes of eco/, made by the ECO stages on release 1.0's final database.
# A run of the flow in another folder is judged with -D build=FOLDER.
[vars]
build = "build"

[files]
synth = "$build/eco/synth/tmu.v"
odb = "$build/eco/flow/13_final.odb"
gds = "$build/eco/flow/13_final.gds"

# ERROR COUNT CLEARS
[[crossing]]
scheme = "qualified"
from = ["u_registers.clear_sent"]
reason = "count clear bits, changed only with the request toggle and taken by the status hold register's clock gate on the synchronized request"
