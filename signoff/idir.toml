include = ["signoff/idir.limits.toml", "signoff/idir_bumps.toml"]
design = "designs/idir.json"

# a top built in another folder on another partition's views: -D top=... -D partition=...
# -D partition_report=... (the partition's whole sign-off run on those views)
[vars]
load = "workload"
top = "build/flow/idir"
partition = "build/flow/idir_bank"
partition_report = "build/signoff/idir_bank/report.json"

# power per workload: -D load=quarter or -D load=idle selects another run of the bench
[power]
workload = "test=$load"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

[files]
synth = "$top/1_synth.v"
odb = "$top/final.odb"
gds = "$top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/idir.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/idir.sdc"]

[[macro]]
name = "idir_bank"
lef = "$partition/idir_bank.lef"
gds = "$partition/final.gds"
lib = { slow = "$partition/idir_bank_slow.lib", typical = "$partition/idir_bank_typical.lib", fast = "$partition/idir_bank_fast.lib" }
report = "$partition_report"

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

# clock-domain crossings between clk and tck, and the two resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.first"]
reason = "asynchronous reset into the top's two-stage synchronizer, which releases on clk"

[[crossing]]
scheme = "reset"
from = ["trst_n"]
to = ["u_bist_control.u_trst_sync.first", "u_bist_control.u_trst_sync.q"]
reason = "TAP reset, asserted asynchronously on the synchronizer stages and released on tck"

[[crossing]]
scheme = "synchroniser"
from = ["u_bist_control.done", "u_tap.bist_start_level"]
reason = "BIST done (clk to tck) and the BIST start level (tck to clk) are levels held until the other side has seen them"

[[crossing]]
scheme = "qualified"
from = ["u_bist_control.fail"]
to = ["u_bist_control.bist_fail_tck"]
reason = "the fail bits are loaded only at the end of a run, before done rises, and kept through rst_n and the next start, so they are constant while the synchronized done is high, which is the only time tck copies them"
