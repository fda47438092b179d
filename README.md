# idir: instruction inclusion directory for a four-bank L2

`idir` tracks which of a cluster's eight cores hold each line of the shared L2 in their instruction cache,
micro-op cache or in-flight fetch buffer. Fills set holder bits, core evictions clear them, an ownership
request probes the holders and is granted when every probed core has acknowledged, and a directory
eviction back-invalidates the line's holders. It is built in ASAP7 for 900 MHz at SS (0.63 V, 100 C) as
four hardened partitions (`idir_bank`, one per L2 bank, 256 sets by 8 ways in eight `fakeram_256x64`
macros) and a top (`idir`) with the bank arbiter, the ownership table, eight probe queues in
`fakeregfile_32x46` macros, the neighbor's fill-bus stage, the TAP and memory BIST.

![whole die after detailed routing, before the ECO stage](runs/idir_routed.png)

The design is **not signed off**. `signoff` is the sign-off, and only its SIGNOFF PASS counts. The
partition's third pass (clock gates on every register that can stop, a small clock tree, the port budgets
between the levels) is routed to GDS with its views, its whole sign-off run gives SIGNOFF PASS (28 checks,
recorded), and its standard-cell power ratios meet their limits
([record](runs/partition_third_pass.rst)). The top on those views is routed with no marker and no
antenna fault, and read +6.7 ps setup and -3.7 ps hold on extracted parasitics; its ECO stage (nine hold
buffers on the fill stage's outputs) had not finished its route when these figures were taken
([record](runs/top_back_end.rst)). The top's GDS, whole sign-off run, the die's power ratios, the summed
IR drop and the flat timing of the die are not yet made. The RTL is not frozen until the top's and the die's power ratios are measured. Figures below come
from commit `e589ce6` (partition flow and RTL), `7840acf` (top flow) and the runs named.

## Targets

| target | limit | measured | run | state |
|---|---|---|---|---|
| lookup, request port to probe, uncontended | at most 7 cycles | 6 | bench `+test=latency` | closed |
| request interval per bank, full load | at most 2.0 cycles | 2.000 | bench `+test=workload` | closed |
| setup and hold, func and shift, SS, TT and FF, extracted | no negative slack | partition setup +15.0 ps, hold +4.6 ps (estimate, typical-only SRAM views); top routed +6.7 ps and -3.7 ps in the flow before its ECO stage, not signed off | partition sign-off, third pass ([record](runs/partition_third_pass.rst)) | partition closed, top open |
| partition die | at most 16,000 um2 | 15,828 um2 (158.436 x 99.900 um) | partition sign-off, goals | closed |
| top die | at most 84,500 um2 | 82,785 um2 (398.196 x 207.900 um) by the floorplan | top floorplan | open until routed |
| planned cells, partition | about 14,500 (ceiling 29,000) | 14,291 synthesized, 15,470 routed | partition sign-off, size | closed |
| planned cells, top's own | about 13,000 (ceiling 26,000) | 12,049 synthesized, 12,779 placed | top placement | open until routed |
| SLVT share | at most 32% of cells | 10.1% partition (routed), 7.4% top (placed) | partition third pass, top placement | open until the top is final |
| channels between partitions | at most 10 um | 8.100 um by the floorplan rule | top floorplan | open until routed |
| standard-cell power, idle and quarter against full | at most 15% and 40% | partition 14.6% and 38.5% (3.529 mW full); top and die not measured | partition `--only power` per load ([record](runs/partition_third_pass.rst)) | partition closed, top and die open |
| static IR drop at 1.25 times full load | at most 3% per rail | partition 0.227% VDD, 0.210% VSS at full load (limit 0.4%); top not run | partition sign-off, ir | open |
| memory BIST in the final netlist | passes on every macro | partition: 8 of 8 (gatesim `+test=bist`) | partition sign-off, gatesim | partition closed |
| four-state run, no unknown control output after reset | none | 0 on the synthesized netlists of both levels | [four-state record](runs/four_state_reset.rst) | closed on synthesis |
| scan shift through every chain | all chains | partition 8 of 8 (448 and 449 flops) | `scripts/scan_shift.py idir_bank` on the third pass | partition closed |
| line and branch coverage | at least 90% | top 99.7% lines, 99.0% branches; partition 99.5%, 99.3% | `--only coverage` ([function](runs/function.rst)), partition sign-off | closed |
| mutants caught | 85% of all, 70% of control | top 26 of 30 and 19 of 20, partition 29 of 30 and 20 of 20 | `--only mutants` | closed |

Figures that rest on the typical-only SRAM views (timing through the macros, power and IR) are estimates.
Open items and their figures are in `signoff/pending`. The top's ECO stage keeps a retry for the detailed
router's DRT-1231 stop on a net that the ECO did not touch, a fault of the tool that its own notes
describe; it stays open until a routed top passes the stage without the retry.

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
