Closure, fourth pass: hold the repair left, tie cells, port registers, router time
==================================================================================

This pass takes up the open items of the third pass: the partition's hold under the 5 ps margin, flat
timing of the die, and the top's detailed-route time. It ran in worktree builds beside the main one; each
run below names its commit. Timing, power and IR rest on the typical-only SRAM views and are estimates.

Hold that the repair counted mended
-----------------------------------

Cause. On the third pass the ECO stage left ``u_presence_rmw.probe_id[1]`` at +4.6 ps at FF, although
``repair_timing -hold`` listed it above its 8.9 ps margin after its first iterations. A session on the
partition's routed database (``5_route.odb`` with its extraction) printed the path before and after the
repair: the repair added a hold buffer on another load of ``u_tag_lookup.result_id[1]``'s output net. The
tool times the new buffer's net without wires and the old net still with its extracted wires to the load
that moved, plus the new buffer's pin, so the shared driver read slower (QN 38.3 to 41.2 ps, the route
stage's ``hold3444`` 18.0 to 19.2 ps) and the endpoint 4.9 to 7.2 ps, with no edit on its own path. Routed
again, the net is shorter and the endpoint reads +4.6 ps, in the flow and in sign-off alike::

    (flow, final.odb with sign-off's FF parasitics)          4.63   slack (MET)
    (flow, final.odb with the flow's own extraction)         4.63   slack (MET)

Via resistance was checked on the way: sign-off sets the cut layers' resistance before it extracts, the
flow's extraction does not; on this path both read 4.63 ps.

Fix (``flow/scripts/eco.tcl``, commit ``3ddc74c``). The ECO stage lists the register and macro pins below
the hold margin before the repair and after it; each whose worst path at either corner holds no cell that
the repair added or resized gets a ``BUFx2`` of its own ahead of it, where its setup slack in func mode
leaves 40 ps beyond the setup margin. On the third pass's routed database::

    eco: of 33 endpoints below the hold margin, 32 repaired, 1 get a buffer, 0 have no setup room
    u_presence_rmw.probe_id[1]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  178.75  200.29   21.54 (MET)

Tie cells
---------

Cause. Synthesis gives each constant one tie cell for the level. At the top one ``TIEHIx1`` drove 371 pins
(the register files' write masks and the TAP reset synchronizer) across the die with 5 ns of slew through
placement, the tree and routing; the ECO stage split it only after routing. Fix (``floorplan.tcl``, commits
``3ddc74c`` and ``0d3af41``): ``repair_tie_fanout`` at the floorplan, as the stock flow has it, with the new
cells left unplaced for the placer. The first try placed them beside the register files' pins, off the
rows, and the grid check of the PDN stage stopped on them (PSM-0069). The top now gets 371 ``TIEHIx1`` and
8 ``TIELOx1``, the partition 8 ``TIELOx1``, and the ECO stage finds at most one load on a tie cell.

Partition, fourth pass
----------------------

Commit ``9c9013d``, ``make -C flow finish abstract image routed_image LEVEL=idir_bank NUM_CORES=8``, then
``signoff run signoff/idir_bank.toml -j 4 --record``, whole::

    SIGNOFF PASS idir_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - third pass, after its ECO
     - fourth pass
   * - setup, SS
     - +15.6 ps
     - +7.1 ps
   * - hold, SS / TT / FF
     - +18.2 / +13.0 / +4.6 ps
     - +15.7 / +11.1 / +8.0 ps
   * - mean clock arrival (flow, tree stage), SS / FF
     - 301.0 / 162.2 ps
     - 267.5 / 147.0 ps
   * - port registers off the mean (flow, tree stage), SS / FF
     - 13.8 / 8.9 ps
     - 31.3 / 12.1 ps
   * - sign-off clock latency, port skew
     - 279.8 ps, 24.1 ps
     - 250.0 ps, 23.2 ps
   * - hold buffers: tree, global route, ECO
     - 266, 10, 22
     - 441, 66, 7
   * - placed cells, cell area
     - 15,492, 2,674.1 um2
     - 15,728, 2,692.6 um2
   * - static IR at full load, worst rail
     - 0.227%
     - 0.271% (VSS, 1.897 mV; VDD 0.242%)
   * - standard-cell power, full / quarter / idle
     - 3.530 / 1.358 / 0.515 mW (38.5%, 14.6%)
     - 3.580 / 1.361 / 0.500 mW (38.0%, 14.0%)

The tie cells changed the placement, and the tree came out shorter (250 ps of latency in sign-off, 280 ps
before), which the top's tree has to match at the partitions' pins. The routed database read setup
+5.7 ps and hold -0.2 ps; the ECO stage added 7 hold buffers and made two clock drivers stronger (18 nets
routed again), and no endpoint was left for its own buffer::

    eco: routed, setup 5.7 ps, hold -0.2 ps
    eco: port reference 2.9 ps off the mean, margins setup 2.9 ps, hold 7.9 ps
    eco: clock nets over 60 ps, 2 drivers made stronger, 0 buffers added
    eco: of 9 endpoints below the hold margin, 9 repaired, 0 get a buffer, 0 have no setup room

Scan shift passes through all 8 chains (longest 449 flops), and the pin order is unchanged. The detailed
router took 87 minutes (0th iteration 20.6 min, 6,738 markers; 1st 28.1; 2nd 23.1; 3rd 12.0, 20 markers;
a guides-tiles iteration to none), and the ECO's route of 18 nets 64 minutes, since the router takes up
its first passes over the whole block again.

Port registers against the mean at the top
------------------------------------------

Sign-off holds the registers on port paths within 5% of the period (55.5 ps) of the mean clock arrival at
every corner, and the port budgets count from the register nearest that mean. The third-pass top passed
at 46.8 ps. Its next build (commit ``2c36540``, with a buffer beside each partition clock pin) stood at
60.0 ps at the tree stage and needed 858 hold buffers at global route on the fill inputs. Four attempts
followed, each judged at the tree stage (``cts:`` lines) and by the distribution of arrivals against the
mean (analysis sessions on ``4_cts.odb`` and ``4_1_tree.odb``). The last two rows were placed at a
density of 0.45 (see below):

.. list-table::
   :header-rows: 1

   * - attempt (commit, partition views)
     - port registers off the mean, SS / FF
     - hold buffers, tree stage
     - what it showed
   * - port branches only (``2c36540``, third-pass partition)
     - 60.0 / 40.1 ps
     - 710
     - 670 port registers 40 to 60 ps late, behind three buffers of earlier rounds each
   * - late branches also lose those buffers (``3ddc74c``)
     - 85.2 / 57.8 ps
     - 906
     - the late branches have no delay buffer of the builder's to lose; 1,571 of 2,695 registers, off the
       ports, stood 20 to 40 ps early and held the mean low
   * - every register joins, against each round's mean (``9c9013d``)
     - 60.0 / 43.1 ps
     - 551
     - most port registers within 20 ps; one group of 8 at 60 ps behind a ``BUFx4f`` with 124 ps of
       clock slew (the ECO's clock-slew repair takes such a driver)
   * - the same on the fourth-pass partition (``db34c64``, first round's mean)
     - 73.7 / 39.5 ps
     - 4,147
     - a buffer ahead of a whole net moved every register under it: a register that the builder hangs on
       an upper net shares that net with leaf buffers
   * - buffer ahead of the early registers' own pins (``6c92bc6``)
     - 16.4 / 10.9 ps
     - 3,125
     - port registers balanced; hold on the input paths still -45 to -51 ps before repair

The fifth row balances the port registers, but not the hold of the input paths. The reference register
stands at the mean (``u_queue5.head[1]``, 288.7 ps at FF, a fill-output register 293.1 ps), yet
``fill_in_data`` into ``u_fill_stage.fill_out_data`` reads -45 ps before repair: the launch counts from
the reference register's early arrival (derate 0.95) and the capture from the late one (1.05), and the
timer gives no reconvergence credit for the clock path that they share, which at FF is 290 ps long, nine
source buffers and the root included. That run's global route then needed more than 15 extra iterations
against overflow, and it was stopped there. The cost of the input paths' hold falls with the top's
latency and with the fill-output registers clocked early (their setup slack is 380 ps).

Two more runs on the fourth-pass views, 4 threads each, from the same tree code (commit ``cb30c0f``: a
port register gets a buffer only when more than 40 ps early, since an early port register costs its
input paths no hold), stopped after global route:

.. list-table::
   :header-rows: 1

   * - placement density
     - port registers off the mean, SS / FF
     - hold buffers, tree / global route
     - global route
   * - 0.45 (commit ``eda719f``)
     - 37.3 / 21.8 ps
     - 2,634 / not reached
     - more than 15 extra iterations against overflow; stopped
   * - 0.60
     - 27.3 / 14.2 ps
     - 458 / 151
     - one extra iteration; setup -41.4 and hold -9.0 ps before repair, +8.4 and +8.1 ps after

The lower density, meant to thin the ownership table for the router, spread the spine's logic and cost
both hold and routing resources, so the top's density is back at 0.60. The router's time at 0.60 on
these views is not yet measured.

Top on the third-pass partition with these fixes
------------------------------------------------

Commit ``9c9013d`` (tie cells, every register in the balance), third-pass partition views,
``NUM_CORES=7``:

.. list-table::
   :header-rows: 1

   * - figure
     - ``2c36540`` (stopped in routing)
     - ``9c9013d``
   * - partition registers after the top's mean, SS / FF
     - +5.0 / +14.3 ps, 6 source buffers
     - -3.3 / +9.4 ps, 7 source buffers
   * - hold buffers, tree stage / global route
     - 710 / 858
     - 551 / 173
   * - global route before repair, setup / hold
     - -22.6 / -41.5 ps
     - -29.2 / -13.4 ps
   * - global route after repair, setup / hold
     - +8.4 / +7.7 ps
     - +7.9 / +6.9 ps
   * - routed (extracted), setup / hold
     - not reached
     - +4.9 / +1.7 ps

Its detailed route took 3 h 11 min at 7 threads (the third pass took 3 h 36 min at 10): 31 minutes for
the 0th iteration (8,816 markers), then 1,810, 1,371 and 63 markers, a guides-tiles iteration of 20
minutes to 3, and a stubborn-tiles iteration of 35 minutes to none. The router now writes its markers
after every iteration (``-drc_report_iter_step 1``). After the second iteration 500 of the 1,810 lay in one
20 um square at the west end of the ownership table, at the mouth of the west channel. That table packs
to 0.60 to 0.77 in 10 um bins, where the spine's cells fill 0.29 on average, so the top's placement
density went from 0.60 to 0.45 (commit ``eda719f``), which did not stand (see the runs above). The ECO stage of this
top then found::

    eco: routed, setup 4.9 ps, hold 1.7 ps
    eco: port reference 4.0 ps off the mean, margins setup 4.0 ps, hold 9.0 ps
    eco: at most 1 loads on a tie cell
    eco: clock nets over 60 ps, 6 drivers made stronger, 5 buffers added
    eco: of 42 endpoints below the hold margin, 40 repaired, 2 get a buffer, 0 have no setup room
    eco: 156 nets to route again

Open
----

- The top is not yet rebuilt on the fourth-pass partition's views, so flat timing of the die and the top's
  sign-off stay those of the third pass. A build at commit ``cb30c0f`` (8 threads, the committed
  default) has its stages up to the tree saved, with the same tree-stage figures as the 4-thread run at
  0.60 (458 hold buffers, mean 478.2 and 280.4 ps, port registers within 27.3 and 14.2 ps); its
  routing, ECO stage and sign-off are next.
- The partition's make at commit ``7062be5`` reruns its tree stage, since ``cts.tcl`` changed after
  ``9c9013d`` with the partition's sequence of commands kept. Run so at 8 threads on a copy of the
  fourth pass's build, it wrote a ``4_cts.odb`` identical byte for byte (SHA-256 ``7a40dad0...``), and
  ``make -C flow finish abstract LEVEL=idir_bank`` then found every later stage up to date: the
  fourth-pass partition is what the committed flow builds.
