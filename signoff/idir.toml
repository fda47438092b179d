include = ["signoff/idir.limits.toml", "signoff/idir_bumps.toml"]
design = "designs/idir.json"

[vars]
load = "workload"

# power per workload: -D load=quarter or -D load=idle selects another run of the bench
[power]
workload = "test=$load"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

[files]
synth = "build/flow/idir/1_synth.v"
odb = "build/flow/idir/final.odb"
gds = "build/flow/idir/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/idir.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/idir.sdc"]

[[macro]]
name = "idir_bank"
lef = "build/flow/idir_bank/idir_bank.lef"
gds = "build/flow/idir_bank/final.gds"
lib = { slow = "build/flow/idir_bank/idir_bank_slow.lib", typical = "build/flow/idir_bank/idir_bank_typical.lib", fast = "build/flow/idir_bank/idir_bank_fast.lib" }

[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { typical = "build/views/fakeram_256x64.lib" }
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_32x46"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_32x46.lef"
lib = { typical = "build/views/fakeregfile_32x46.lib" }
model = ["sim/fakeregfile_32x46.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement"
