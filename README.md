# idir: instruction inclusion directory for a four-bank L2

`idir` tracks which of a cluster's eight cores hold each line of the shared L2 in their instruction cache,
micro-op cache or in-flight fetch buffer. Fills set holder bits, core evictions clear them, an ownership
request probes the holders and is granted when every probed core has acknowledged, and a directory
eviction back-invalidates the line's holders. It is built in ASAP7 for 900 MHz at SS (0.63 V, 100 C) as
four hardened partitions (`idir_bank`, one per L2 bank, 256 sets by 8 ways in eight `fakeram_256x64`
macros) and a top (`idir`) with the bank arbiter, the ownership table, eight probe queues in
`fakeregfile_32x46` macros, the neighbor's fill-bus stage, the TAP and memory BIST.

![whole die after detailed routing and the ECO stage](runs/idir_small.png)

Release 1.0 is commit `1aac9d1`. In a clean checkout at `89c2636`, `make signoff` built both levels to
GDS from an empty build folder and ran both whole sign-off runs and the project's checks. Everything passed
except the power-ratio script, which failed on its own path test because `build/` was a link. Commit
`1aac9d1` mends the test, and `make signoff` at that commit ran again on the same build folder, rebuilt
only the pictures (no flow stage's inputs had changed) and passed. `signoff run --release` then gave
SIGNOFF PASS at both levels, with 29 checks for the partition (`idir_bank`) and 30 for the top (`idir`)
([record](runs/release_1_0.rst)). The figures below are those of that build unless a row says otherwise.
The partition came out bit for bit the same as its build of record ([fourth pass](runs/closure_fourth_pass.rst)).
The top's layout differs slightly from the one in the [seventh pass](runs/closure_seventh_pass.rst),
because from the same clock tree the tree stage's mirroring step mirrored one cell fewer in that run. Its setup at SS is +0.7 ps and its hold at least +4.2 ps, and flat timing of the die passes
in every mode and corner.

In release 1.0 every target below was met but one of the project's own: the top kept 4.2 ps of hold at FF,
below the 5 ps margin that the project keeps at each level for flat timing (the seventh pass kept 6.8 ps).
It is listed in `signoff/pending` and open in release 1.0.

Release 1.0.1 is not declared ([record](runs/release_1_0_1.rst)). The two tops of release 1.0 came from the
mirroring step, whose result late in the tree stage's session varied from run to run, and not from the
checkout's path. Mirroring now runs in a session of its own, the route and ECO stages rebuild pin access
before they write a database, the ECO stage repairs in rounds until its own extraction meets the margins,
both levels tighten only their port paths for the distance between the flow's reference register and
sign-off's, and the die's port budgets count from the top level's registers in flat timing as in the top's
sign-off. At commit `82e365d`, two clean clones at different paths gave byte-identical partition databases,
netlist, SPEF, GDS and views at every stage, and the same top through the route stage.

The top's RTL has changed since release 1.0 (below), and the top of the current RTL is not signed off
(`signoff/pending`, `top_layout`). Its third layout, from the synthesis of commit `e91c565` on the flow of
commit `b0cda87` (tree stage of `34d5100`, whose `4_cts.odb` the later commit reproduces), routed
without violation in 42 minutes. Its ECO stage read setup -68.4 ps on the route's extraction and routed
two rounds of repair without violation, but each repair, met on estimated wires, read -171.2 and
-83.1 ps on the next round's extraction, and the third round stopped when the incremental global route
of its changed nets ended with congestion (`GRT-0116`). Its finish, whole sign-off, flat timing and the project's checks have not run. Commit
`48ff877` limits the ECO stage's setup repair to sizing, Vt swaps and pin swaps, since the clones and
buffers that it made had no extracted wires; on a copy of round 3's inputs it routed clean, and the
next round still read setup -56.2 ps
([record](runs/release_select_classes.rst)). The top's flow pads every cell by one site (commit `15763ec`),
mends clock slew in its tree stage (commit `01d7349`), cuts each clock gate's tree of at most 24 registers
to its root buffer and moves late port branches up their clock path (commit `34d5100`), and in its ECO
stage routes again the nets of any routing violation left and checks the port registers' spread on the
extracted top (commits `34d5100` and `b0cda87`).
The last finished top layout is that of commit `0066c76`, on the RTL of `99ce56f`: it carries the
mend of `BIST_STATUS` through `rst_n` but the per-bank release pointers, under which a lightly loaded
bank's ready round waits for the other banks' own traffic. Its whole sign-off run failed `clocks` alone
([record](runs/release_select_and_bist_status.rst), [port skew](runs/top_port_skew.rst)). The last
signed-off top is release 1.0 (commit `1aac9d1`), which carries both defects: one round-robin pointer over
all entries in the release select, so that a ready own round could wait thousands of cycles, and
`BIST_STATUS` able to read done 1 with a failed run's fail bits cleared after `rst_n`. The partition is
unchanged since `82e365d`: rebuilt from the repository on a new build machine it gave the same ECO
database (`eabb82be`), and its whole sign-off run there passed (SIGNOFF PASS, 29 checks, setup +7.4 ps,
hold +7.8 ps). The top's rows in the table below give the build of `0066c76` where they name it, and
release 1.0's layout elsewhere.

The RTL was frozen at commit `8cc3dcb`. Three changes followed, each for a failing report or test. Commit
`7624a05` gates the probe-queue register files' clocks by their enables, because their sixteen 25 fF clock
pins switched in every cycle at every load and held the top's quarter-load ratio at 40.7%. Commit `99ce56f`
keeps the BIST fail bits through `rst_n`, so that `BIST_STATUS` never reads done 1 with a failed run's fail
bits cleared. Commit `f535d11` releases the ownership table's entries round-robin first among five classes,
each bank's own entries and the other entries, and then within the chosen class, so that a ready own round
waits at most a bound set by the release rate, the entries and the banks
([record](runs/release_select_classes.rst)). The top is laid out again from synthesis for these changes, so
no ECO script or metal patch exists for them. Later RTL changes need a reason from a report, a review or a
failing test.

## Targets

| target | limit | measured | run | state |
|---|---|---|---|---|
| lookup, request port to probe, uncontended | at most 7 cycles | 6 | bench `+test=latency` | closed |
| request interval per bank, full load | at most 2.0 cycles | 2.000 | bench `+test=workload` | closed |
| whole sign-off of the top of the current RTL | SIGNOFF PASS | not run: the layout of `b0cda87` is routed without violation, and its ECO stage stopped in round 3 on `GRT-0116` after reading setup -68.4, -171.2 and -83.1 ps on the extractions of its rounds (hold at least +1.7 ps). The build of `0066c76` failed `clocks` alone (86.8 ps at SS), with setup +4.2 ps, hold +10.8, +9.2 and +8.2 ps, and flat timing setup +3.6 ps, hold +10.8, +9.2 and +7.8 ps (estimates, typical-only SRAM views) | `signoff run signoff/idir.toml`, `scripts/flat_timing.sh` | open (no top layout of the current RTL) |
| setup and hold, func and shift, SS, TT and FF, extracted | no negative slack | partition setup +7.1 ps, hold +8.0 ps; top setup +0.7 ps, hold +4.2 ps (estimates, typical-only SRAM views) | `signoff run --release` at both levels on the release build | closed |
| hold margin kept for flat timing (project's own) | 5 ps at every corner | partition +15.7, +11.1 and +8.0 ps at SS, TT and FF; top +10.2, +8.2 and +4.2 ps | `signoff run --release` at both levels on the release build; the top of `0066c76` keeps +10.8, +9.2 and +8.2 ps in its sign-off run | missed in release 1.0 at the top's FF corner (0.8 ps short); met in the build of `0066c76` |
| flat timing of the die, every mode and corner | no negative slack | setup +0.7 ps at SS in `func`; hold +6.9, +8.2 and +4.2 ps at SS, TT and FF in `func`; `shift` passes | `scripts/flat_timing.sh` in `make signoff` on the release build, with the port reference then taken over the whole die | closed |
| partition die | at most 16,000 um2 | 15,828 um2 (158.436 x 99.900 um) | partition sign-off, goals | closed |
| top die | at most 84,500 um2 | 82,785 um2 (398.196 x 207.900 um) | top sign-off, goals | closed |
| planned cells, partition | about 14,500 (ceiling 29,000) | 14,291 synthesized, 15,728 routed | partition sign-off, size | closed |
| planned cells, top's own | about 13,000 (ceiling 26,000) | 11,862 synthesized, 17,745 routed | top sign-off, size | closed |
| SLVT share | at most 32% of cells | partition 9.8%, top 7.2% | `scripts/slvt_share.py` on both final databases | closed |
| channels between partitions | at most 10 um | 8.10 um | `scripts/channel_widths.tcl` on the final top | closed |
| standard-cell power, idle and quarter against full | at most 15% and 40% at each level and for the die | partition 14.0% and 38.0%, top 10.2% and 39.6% (6.666, 2.642 and 0.679 mW at full, quarter and idle load), die 12.8% and 38.5% (20.986 mW at full load) | `scripts/power_ratio.py --run` (`--only power` per load at both levels) in `make signoff` on the release build | closed |
| static IR drop at 1.25 times full load, summed over the levels | at most 3% per rail | 2.214% VDD, 2.047% VSS (top 1.528% and 1.366%, partition 0.242% and 0.271%, at full load) | both sign-off runs and `scripts/summed_ir.py` on the release build | closed |
| memory BIST in the final netlist | passes on every macro | all 40 macros pass (gatesim `+test=bist` on the top's final netlist with the partitions') | top sign-off, gatesim | closed |
| four-state run, no unknown control output after reset | none | 0 on the final netlists of both levels | `scripts/four_state.py --netlist` | closed |
| idle check | no macro enable high or toggling in the idle window | 0 of 48 on the final netlists | `scripts/idle_check.py --netlist` | closed |
| scan shift through every chain | all 40 chains | 40 of 40, the longest 449 flops | `scripts/scan_shift.py idir` on the final netlists | closed |
| line and branch coverage | at least 90% | top 100% lines (738), 100% branches (320); partition 100% (374), 100% (135) | top: `--only coverage` with the bench of `1f6c102`; partition: `signoff run --release` at `0066c76` | closed |
| mutants caught | 85% of all, 70% of control | top 28 of 30 and 19 of 20, partition 29 of 30 and 20 of 20 | top: `--only mutants` with the bench of `1f6c102`; partition: `signoff run --release` at `0066c76` | closed |

Figures that rest on the typical-only SRAM views (timing through the macros, power and IR) are estimates.
`signoff/pending` lists what is still open: the top's layout of the current RTL, and the comparison of
the top's last stages between two checkouts.

## Using it

The tools this project needs are installed on the build machine: `signoff` (the sign-off command, which
judges every result; only SIGNOFF PASS is signed off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`),
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, and Debian's `rumur` for the protocol
models. The ASAP7 kit and the flow's asap7 platform are used where they lie.

| command | what it does |
|---|---|
| `make test` | the test command: `signoff run --only lock,design,bench,coverage,mutants` at both levels, the partition's flow through placement, `signoff run --early` at both levels, and the floorplan check, which must also fail on a bad setting |
| `make model` | the two Murphi models (outside CI; `apt-get install rumur`) |
| `make place` | both levels through placement, with the partition's abstract and timing views for the top |
| `make layout` | both levels to GDS, the partition first and the top on its routed views, with the layout and congestion pictures |
| `make views` | the hand-off views of each level in `build/flow/LEVEL/handoff`: GDS, LEF abstract, Liberty at SS, TT and FF (one session a corner), the final netlist, the SPEF of the one extraction corner, and the SDC of each mode with the port delays resolved on the built tree |
| `make signoff` | `make layout`, the whole sign-off run of each level and the project's own checks; it runs every part and fails if any part fails |
| `make -C flow check LEVEL=idir_bank` | the floorplan and scan targets on the placed partition |

Each flow stage saves its database and runs again only when the content of one of its inputs changes.
Build results go to `build/`, which is never committed. Documents: `doc/specification.rst` (the
specification, with floorplan, clocking, power and test), `doc/interface.rst` (ports, registers and
request outcomes), `doc/integration.rst` (placing the block in the cluster), `doc/pin_order/` (pin
orders, generated by `scripts/pin_order.tcl`), `doc/design_review.rst` (review findings and the test or
run that covers each), `murphi/README.rst`, `scripts/README.rst` (the project's own checks) and `runs/`
(run table and records).
