include = ["signoff/osem_engine.limits.toml", "signoff/osem_engine.common.toml"]
design = "design.json"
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
synth = "build/flow/synth/osem_engine.v"
def = "build/flow/final/osem_engine.def"
gds = "build/flow/final/osem_engine.gds"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_status_link.held"]
reason = "error_count, subset_count, core_ready and the done events, held from the request toggle until the acknowledge returns; taken into the register file only in a cycle where u_regs.u_status_link.u_request_sync differs from the acknowledge, which also opens the register file's clock gate"
