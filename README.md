# idir: instruction inclusion directory for a four-bank L2

`idir` tracks which of a cluster's eight cores hold each line of the shared L2 in their instruction cache,
micro-op cache or in-flight fetch buffer. Fills set holder bits, core evictions clear them, an ownership
request probes the holders and is granted when every probed core has acknowledged, and a directory
eviction back-invalidates the line's holders. It is built in ASAP7 for 900 MHz at SS (0.63 V, 100 C) as
four hardened partitions (`idir_bank`, one per L2 bank, 256 sets by 8 ways in eight `fakeram_256x64`
macros) and a top (`idir`) with the bank arbiter, the ownership table, eight probe queues in
`fakeregfile_32x46` macros, the neighbor's fill-bus stage, the TAP and memory BIST.

![top level after placement](runs/idir_small.png)

The design is **not signed off**. Both levels are placed on their designed floorplans. The partition
has been routed (4 DRC markers left at the macro stacks) and its timing passes sign-off at both corners
and modes; the top's clock tree waits for the routed partition's views, and no GDS or whole sign-off run
exists yet ([runs](runs/README.rst)). The RTL is not frozen.

## Targets

| target | limit | measured | run |
|---|---|---|---|
| lookup, request port to probe, uncontended | at most 7 cycles | 6 | bench `+test=latency` ([function](runs/function.rst)) |
| request interval per bank, full load | at most 2.0 cycles | 2.000 | bench `+test=workload` |
| clock, func | 1.111 ns at SS | placed WNS +1.7 ps (partition), +1.8 ps (top), estimates | [runs](runs/README.rst), placement at depth 24 |
| placed cells, partition | about 22,000 (limit 44,000) | 14,412 | [queue depth](runs/queue_depth.rst) |
| placed cells, top's own | about 16,000 (limit 32,000) | 12,811 | placement at depth 24 |
| partition aspect and utilization | 1.6:1 at 53% | 1.6:1 core, 53.7% | floorplan check |
| SLVT share | at most 32% of cells | 14.4% partition, 5.7% top (placed) | placement at depth 24 |
| channels between partitions | at most 10 um | 9.18 to 9.45 um | `scripts/channel_widths.tcl` on the top floorplan |
| line and branch coverage | at least 90% | 99.1% lines, 94.6% branches | `signoff run signoff/idir.toml --only coverage` |
| mutants caught | 26 of 30, 14 of 20 in control | partition 29 and 20, top 26 and 19 | `--only mutants` ([function](runs/function.rst)) |
| standard-cell power, idle and quarter against full | at most 15% and 40% | not measured | needs the routed design |
| static IR drop at 1.25 times full load | at most 3% per rail | not measured | needs the routed design |
| setup and hold, both modes, SS and FF, extracted | no negative slack | partition +9.1 ps setup, +2.9 ps hold (routed, before finish; estimate); top not routed | [routed partition](runs/partition_routed_signoff.rst) |

Placement figures use ideal clocks, placement parasitics and the typical-only SRAM views, so they are
estimates. Open items and their figures are in `signoff/pending`.

## Using it

The tools this project needs are installed on the build machine: `signoff` (the sign-off command, which
judges every result; only SIGNOFF PASS is signed off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`),
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, and Debian's `rumur` for the protocol
models. The ASAP7 kit and the flow's asap7 platform are used where they lie.

| command | what it does |
|---|---|
| `make test` | the test command: `signoff run --only lock,design,bench,mutants` at both levels, the partition's flow through placement, `signoff run --early` at both levels, and the floorplan check, which must also fail on a bad setting |
| `make model` | the two Murphi models (outside CI; `apt-get install rumur`) |
| `make place` | both levels through placement, with the partition's abstract and timing views for the top |
| `make -C flow check LEVEL=idir_bank` | the floorplan and scan targets on the placed partition |

`make test` passed on a clean clone in about 14 minutes of this machine (7 steps passed, 0 failed). Its
early sign-off runs also catch unconstrained endpoints and constraints that match nothing, the placement
stage stops on an illegal placement (`check_placement`), and the grid stage stops on a dropped via or a
supply that does not reach every instance (`check_power_grid`). Build results go to `build/`, which is
never committed. Documents: `doc/specification.rst` (the
specification, with floorplan, clocking, power and test), `doc/interface.rst` (ports, registers and
request outcomes), `doc/design_review.rst` (review findings and the test or run that covers each),
`murphi/README.rst`, `scripts/README.rst` (the project's own checks) and `runs/` (run table and records).
