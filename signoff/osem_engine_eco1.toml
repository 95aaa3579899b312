include = ["signoff/osem_engine.limits.toml", "signoff/osem_engine.common.toml"]
name = "osem_engine-eco1"
design = "build/eco/src/design.json"
patience = 3

[[mode]]
name = "func"
sdc = ["constraints/osem_engine.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/osem_engine.sdc"]
vars = { MODE = "shift" }

[files]
synth = "build/eco/flow/synth/osem_engine.v"
def = "build/eco/flow/final/osem_engine.def"
gds = "build/eco/flow/final/osem_engine.gds"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_status_link.held"]
reason = "error_count, subset_count, saturation_count, core_ready and the done events, held from the request toggle until the acknowledge returns; taken into the register file only in a cycle where u_regs.u_status_link.u_request_sync differs from the acknowledge, which also opens the register file's clock gate"

[frozen]
start = "build/flow/final/osem_engine.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.1 is a functional ECO on the routed database of release 1.0"

[[goal]]
figure = "cells_added"
max = 2600

[[goal]]
figure = "cells_removed"
max = 1800

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1500
