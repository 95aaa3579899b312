[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib"
model = ["tb/models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out low"


[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_reset_join.core_hold", "u_regs.u_reset_join.core_seen"]
to = ["u_regs.u_reset_join.u_core_hold_sync.first", "u_regs.u_reset_join.u_core_seen_sync.first"]
reason = "core reset request and core acknowledge of a configuration reset, levels held until the other side answers, into cfg_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_reset_join.cfg_hold", "u_regs.u_reset_join.cfg_seen"]
to = ["u_regs.u_reset_join.u_cfg_hold_sync.first", "u_regs.u_reset_join.u_cfg_seen_sync.first"]
reason = "configuration reset request and configuration acknowledge of a core reset, levels held until the other side answers, into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_config_link.request"]
to = ["u_regs.u_config_link.u_request_sync.first"]
reason = "request toggle of the CONTROL and command copy, into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_config_link.acknowledge"]
to = ["u_regs.u_config_link.u_acknowledge_sync.first"]
reason = "acknowledge toggle of the CONTROL and command copy, into cfg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_config_link.held"]
reason = "count_scale and the command generations, held from the request toggle until the acknowledge returns; taken into count_scale and the command requests only in a cycle where u_regs.u_config_link.u_request_sync differs from the acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_status_link.request"]
to = ["u_regs.u_status_link.u_request_sync.first"]
reason = "request toggle of the status copy, into cfg_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_status_link.acknowledge"]
to = ["u_regs.u_status_link.u_acknowledge_sync.first"]
reason = "acknowledge toggle of the status copy, into clk"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset pin, into its two-stage synchronizer on clk"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
modes = ["func"]
reason = "configuration reset pin, into its two-stage synchronizer on cfg_clk"

[[crossing]]
scheme = "other"
from = ["rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "test_mode selects the raw reset pins, so the tester drives the resets directly"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[4]", "cfg_wdata[5]", "cfg_wdata[6]", "cfg_wdata[7]", "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no register field takes bits 7 to 4 or 31 to 11 of a write"

[power]
mode = "func"
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

[[coverage.exclude]]
module = "osem_updater"
text = ["quotient = (|quotient_wide[48:25])"]
reason = "every ratio is at most 0xFFFF, so B is at most 0xFFFF N and q = (B y) >> (p + 16) stays below 2^24; only a wrap of N at 2^40, which takes more than 2^24 entries in one voxel (about 15 ms of stream), could reach the saturation at 2^25 - 1, far beyond the time of a bench run"
