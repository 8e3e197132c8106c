include = ["signoff/tmu.limits.toml", "signoff/tmu.common.toml"]
design = "design.json"

# A run of the flow in another folder is judged with -D build=FOLDER.
[vars]
build = "build"

[files]
synth = "$build/synth/tmu.v"
odb = "$build/flow/13_final.odb"
gds = "$build/flow/13_final.gds"

# ERROR COUNT CLEARS
[[crossing]]
scheme = "qualified"
from = ["u_registers.clear_sent"]
reason = "count clear bits, changed only with the request toggle and taken by the status hold register's clock gate on the synchronized request"

# POWER
# Release 1.1 drew 104.9 mW at TT on the workload, 69.0 mW of it in the banks.
[[goal]]
figure = "power_mw"
max = 102
