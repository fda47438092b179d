include = "signoff/idir_bank.limits.toml"
design = "designs/idir_bank.json"

[vars]
load = "workload"
layout = "final"

# power per workload: -D load=quarter or -D load=idle selects another run of the bench
[power]
workload = "test=$load"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

[files]
synth = "build/flow/idir_bank/1_synth.v"
odb = "build/flow/idir_bank/$layout.odb"
gds = "build/flow/idir_bank/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/idir_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/idir_bank.sdc"]

[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { typical = "build/views/fakeram_256x64.lib" }
model = ["sim/fakeram_256x64.v"]

# the top's probe queues, for the bench, which runs the whole top
[[macro]]
name = "fakeregfile_32x46"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_32x46.lef"
lib = { typical = "build/views/fakeregfile_32x46.lib" }
model = ["sim/fakeregfile_32x46.v"]

# partition port budgets, derived from the top's bank ports and the spine's own delay
[[timing.port]]
name = ["req_*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.75]

[[timing.port]]
name = ["req_ready"]
modes = ["func"]
output_ns = [0.0, 0.80]

[[timing.port]]
name = ["probe_valid", "probe_kind", "probe_addr", "probe_holders", "probe_id", "probe_slot"]
modes = ["func"]
output_ns = [0.0, 0.85]

[[timing.port]]
name = ["probe_ready"]
modes = ["func"]
input_ns = [0.0, 0.70]

[[timing.port]]
name = ["release_*", "cfg_*", "bist_start", "scan_en"]
modes = ["func"]
input_ns = [0.0, 0.40]

[[timing.port]]
name = ["init_done", "empty", "bist_done", "bist_fail"]
modes = ["func"]
output_ns = [0.0, 0.50]

[[timing.port]]
name = ["*"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement"
