include = ["signoff/glc.limits.toml", "signoff/glc.design.toml"]
name = "glc-estimate"
design = "design.json"
patience = 4

# Not a sign-off: make power-estimate runs only the power check on a placed
# database, to get the workload's activity on that database's netlist. The
# check then stops at extraction, since nothing is routed, and the estimate
# (scripts/power_estimate.tcl) times that activity with placement parasitics.
[vars]
db = "build/power_estimate/4_cts.odb"

[files]
odb = "$db"
