# idir: instruction inclusion directory for a four-bank L2

`idir` tracks which of a cluster's eight cores hold each line of the shared L2 in their instruction cache,
micro-op cache or in-flight fetch buffer. Fills set holder bits, core evictions clear them, an ownership
request probes the holders and is granted when every probed core has acknowledged, and a directory
eviction back-invalidates the line's holders. It is built in ASAP7 for 900 MHz at SS (0.63 V, 100 C) as
four hardened partitions (`idir_bank`, one per L2 bank, 256 sets by 8 ways in eight `fakeram_256x64`
macros) and a top (`idir`) with the bank arbiter, the ownership table, eight probe queues in
`fakeregfile_32x46` macros, the neighbor's fill-bus stage, the TAP and memory BIST.

![partition after routing](runs/idir_bank_small.png)

The design is **not signed off**. `signoff` is the sign-off, and only its SIGNOFF PASS counts. The
partition is routed to GDS with its views, and its whole sign-off run gives SIGNOFF PASS (28 checks); its
standard-cell power ratios, which `signoff` does not judge, miss their targets and stand in
`signoff/pending` ([record](runs/partition_full_pass.rst)).
The top is routed on the partition's views with two pin-spacing markers at the die edge and -6.3 ps of
setup on extracted parasitics ([record](runs/top_back_end.rst)); its ECO stage, GDS, whole sign-off run,
the summed IR drop and the flat timing of the die have not been made. The RTL is not frozen, because the
power ratios call for more clock gating. Figures below come from commit `2272456` (flow and RTL) and the
runs named.

## Targets

| target | limit | measured | run | state |
|---|---|---|---|---|
| lookup, request port to probe, uncontended | at most 7 cycles | 6 | bench `+test=latency` | closed |
| request interval per bank, full load | at most 2.0 cycles | 2.000 | bench `+test=workload` | closed |
| setup and hold, func and shift, SS, TT and FF, extracted | no negative slack | partition setup +2.5 ps, hold +5.5 ps (estimate, typical-only SRAM views); top routed -6.3 ps and +4.9 ps in the flow, not signed off | partition sign-off ([record](runs/partition_full_pass.rst)) | partition closed, top open |
| partition die | at most 16,000 um2 | 15,849 um2 (158.652 x 99.900 um) | partition sign-off, goals | closed |
| top die | at most 84,500 um2 | 82,830 um2 (398.412 x 207.900 um) by the floorplan | top floorplan | open until routed |
| planned cells, partition | about 14,500 (ceiling 29,000) | 14,549 synthesized, 16,393 routed | partition sign-off, size | closed |
| planned cells, top's own | about 13,000 (ceiling 26,000) | 11,679 synthesized | first synthesis | open until routed |
| SLVT share | at most 32% of cells | 14.6% partition, 5.8% top (placed) | placement at depth 24 | open until final |
| channels between partitions | at most 10 um | 8.100 um by the floorplan rule | top floorplan | open until routed |
| standard-cell power, idle and quarter against full | at most 15% and 40% | partition 30.2% and 49.4% | [early power ratios](runs/power_ratio_early.rst) | open |
| static IR drop at 1.25 times full load | at most 3% per rail | partition 0.219% VDD, 0.248% VSS at full load (limit 0.4%); top not run | partition sign-off, ir | open |
| memory BIST in the final netlist | passes on every macro | partition: 8 of 8 (gatesim `+test=bist`) | partition sign-off, gatesim | partition closed |
| four-state run, no unknown control output after reset | none | 0 on the synthesized netlists of both levels | [four-state record](runs/four_state_reset.rst) | closed on synthesis |
| scan shift through every chain | all chains | partition 8 of 8 (445 and 446 flops) | `scripts/scan_shift.py idir_bank` | partition closed |
| line and branch coverage | at least 90% | top 99.7% lines, 99.7% branches; partition 99.4%, 99.3% | `--only coverage` ([function](runs/function.rst)) | closed |
| mutants caught | 85% of all, 70% of control | top 28 of 30 and 19 of 20, partition 29 of 30 and 20 of 20 | `--only mutants` | closed |

Figures that rest on the typical-only SRAM views (timing through the macros, power and IR) are estimates.
Open items and their figures are in `signoff/pending`.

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
