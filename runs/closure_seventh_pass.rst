Closure, seventh pass: the top balanced to the partitions' mean, register-file clocks gated
========================================================================================

This pass takes the two misses of the sixth (``runs/closure_sixth_pass.rst``): flat timing of the die
missed hold on the fill bus's inputs, and the top's standard-cell power at quarter load was 40.8% of
full load. Every build ran with ``NUM_CORES=8`` unless said otherwise. Three tops were built:

.. list-table::
   :header-rows: 1

   * - top
     - flow
     - built
   * - tree to the mean
     - commit ``369c008``: the tree stage matches the top's registers to the partitions' mean latency
     - from the floorplan, on the partition's views
   * - source balance on the routed top
     - the first top's route, with the ECO stage of commit ``bc33364`` (two corners, before the TT
       repair and the derate were added), ``NUM_CORES=6``
     - ECO stage and finish only
   * - final
     - commit ``2b3d084``: register-file clock gates (RTL), tree to the mean, ECO stage with source
       balance, TT hold repair and the partitions' early derate
     - from synthesis

Partition
---------

Commits ``369c008`` and ``bc33364`` change scripts that the partition's tree, ECO and abstract stages read,
and the RTL change reaches its synthesis inputs. The rebuild reproduced the partition: its synthesized
netlist and its tree stage's database (SHA-256 ``7a40dad0...``) are unchanged, its ECO stage printed the
fourth pass's lines and gave ``final.odb`` ``fe0203ac...`` again, and the abstract stage now also writes
the mean latency of the partition's registers after its clock pin for a sharp edge: 221.451, 161.254 and
127.556 ps at SS, TT and FF.

``signoff run signoff/idir_bank.toml -j 6 --record`` (10 minutes) gave ``SIGNOFF PASS idir_bank: 28
passed``, and its 16 figures in ``runs/signoff.csv`` did not change. Power per load (3.580, 1.361 and
0.500 mW of standard cells) and scan shift (8 of 8 chains) are the fourth pass's.

Tree matched to the partitions' mean
------------------------------------

The sixth pass's tree matched the top's registers to the partitions' ``max_clock_tree_path`` (312.9 ps at
SS, their latest register), which put the top's registers about 86 ps after the partitions' mean. Flat
timing, whose port budgets count from the register nearest the die's mean, then missed hold on the fill
bus's inputs. With the tree matched to the mean (commit ``369c008``), flat timing measured at SS (mean
clock arrival of each level's registers, midway between early and late):

.. list-table::
   :header-rows: 1

   * - top
     - top's registers (2,700)
     - partitions' registers (14,387)
     - partitions after the top
   * - sixth pass (``e2a4b28``)
     - 470.1 ps
     - 385.8 ps
     - -84.3 ps
   * - tree to the mean (``369c008``)
     - 354.2 ps
     - 386.9 ps
     - +32.7 ps (TT +30.3, FF +28.4)

The tree stage placed 2 source buffers instead of 8 and read the partitions' registers 8.4 ps after the
top's mean at SS and 22.4 ps at FF; routing then made the top's tree faster (mean 382.9 ps at the tree
stage, 354.1 ps routed). The ECO stage mended the routed setup miss (-18.9 ps to +0.4 ps). Sign-off of
that top passed slack (setup +0.37 ps at SS; hold +5.5, +4.6 and +5.3 ps at SS, TT and FF) and clocks
(port skew 46.3 ps). Flat timing passed hold at every corner (+5.5, +4.6 and +5.3 ps in ``func``) and
missed setup by 4.6 ps at SS, from ``bank_req_op[1]`` into ``u_config_decoder.inject_second[2]``, whose
clock counted from a ``u_bank0`` register at 411.9 ps (late) against 300.8 ps at the capture register.

Source latency balanced on the routed top
-----------------------------------------

The ECO stage (commit ``bc33364``, ``flow/scripts/source_latency.tcl``) measures the same lead on the
extracted wires and adds buffers at the clock port, ahead of the top's tree, while the partitions'
registers stand more than 10 ps after the top's at SS. On the routed top above::

    eco: slow, partition registers 29.4 ps after the top's mean
    eco: fast, partition registers 27.5 ps after the top's mean
    eco: slow, partition registers -2.7 ps after the top's mean, 2 source buffers added
    eco: fast, partition registers 8.6 ps after the top's mean, 2 source buffers added
    eco: of 18 endpoints below the hold margin, 16 repaired, 2 get a buffer, 0 have no setup room

Its sign-off (outside the committed tree, so ``record`` compared other figures) passed every other check:
setup +1.05 ps at SS, hold +6.4, +5.4 and +3.8 ps at SS, TT and FF, port skew 46.4 ps. Flat timing::

    slow func: worst setup slack 1.1 ps, worst hold slack 6.4 ps, ok
    typical func: worst setup slack 200.0 ps, worst hold slack 5.4 ps, ok
    fast func: worst setup slack 292.6 ps, worst hold slack -3.0 ps, FAIL

The FF miss runs from ``u_bank2``'s ``probe_addr[22]`` into ``u_queue0``'s register file (``wdata_in[24]``,
50 ps of hold). The partition's view gives the arc one table (184.4 ps before the SDC's early derate,
175.2 ps after), while flat timing, through the partition's own cells and wires, has the pin switch 168.1
ps after the clock pin. Commit ``2b3d084`` derates the partitions' arcs to 0.90 at the early side in the
ECO stage, so that hold on paths that partitions launch is repaired against 166.0 ps there.

Hold at TT
----------

The ECO stage repaired hold at SS and FF only. On the top matched to the mean, sign-off read its worst hold
at TT (+4.6 ps, against +5.5 ps at SS on the same ownership-table scan path), and a session with the typical
corner loaded finds that endpoint below the 5 ps margin only there. From commit ``bc33364`` the top's ECO
session loads the typical corner too and repairs hold at all three; the partition keeps its two corners.

Register-file clocks gated
--------------------------

Sign-off's instance power of the top matched to the mean, grouped by cell name:

.. list-table::
   :header-rows: 1

   * - cells
     - count
     - full
     - quarter
     - idle
   * - flops
     - 2,791
     - 1.838 mW
     - 0.665 mW
     - 0.016 mW
   * - clock tree buffers
     - 420
     - 0.987 mW
     - 0.557 mW
     - 0.295 mW
   * - delay buffers of the tree builder
     - 53
     - 0.332 mW
     - 0.332 mW
     - 0.332 mW
   * - partition feed and source buffers
     - 9
     - 0.114 mW
     - 0.114 mW
     - 0.114 mW
   * - the top's standard cells
     -
     - 7.042 mW
     - 2.867 mW (40.7%)
     - 0.838 mW (11.9%)

Ten of the delay buffers drive the clock pins of the eight probe-queue register files directly (12.3 to
37.3 uW each, 0.206 mW together), and the rest chain ahead of them and of clock gates at about 1.5 uW a
buffer. Each ``fakeregfile_32x46`` has two clock pins of 25 fF, and all sixteen switched in every cycle at
every load, which is nearly 0.18 mW at 0.7 V and 900 MHz; moving them to another branch of the tree would
move that power, not remove it. Commit ``7624a05`` gates each port's clock in the register-file wrapper
by the port's enable (``idir_clock_gate``, test enable on ``scan_en``); read data then holds between reads,
and the queue uses it only in the cycle after a read. ``signoff run --only design,bench`` passed all 16 runs
and ``--only coverage,mutants`` passed with the sixth pass's five survivors.

Final top, first build (commit ``2b3d084``)
-------------------------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - synthesis to placement
     - 4 minutes
   * - tree
     - partition registers -5.5 / +15.3 ps after the top's mean (SS / FF), 1 source buffer, 285 hold
       buffers; after repair setup +11.5 ps, hold +7.0 ps; mean arrival 405.0 / 232.3 ps
   * - global route
     - before repair setup -12.8 ps, hold +3.7 ps; after repair +5.7 / +8.0 ps
   * - detailed route
     - 1 h 36 min: 1,803, 1,543 and 222 markers after the first iterations, 0 at the end
   * - ECO
     - routed setup +1.6 ps, hold -2.3 ps; partition registers -20.6 / +6.1 ps after the top's mean, so no
       source buffer; 4 clock drivers made stronger and 5 clock buffers added, 8 hold endpoints repaired,
       26 nets routed again
   * - final (flow's report)
     - 17,732 cells, 2,677.0 um2; setup +1.3 ps at SS, hold +11.1 / +7.1 ps; mean arrival 402.9 / 230.3 ps

``signoff run signoff/idir.toml -j 6 --record``::

    FAIL  electrical   11 of 13 items passed, 254 s
            fail slew/func/SS: 16 pins over; worst u_queue7.u_regfile.u_write_gate.u_icg/GCLK 0.3952 ns (at most 0.32), ...
    SIGNOFF FAIL idir (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record

Every other check passed: setup +1.3 ps at SS (into the ownership table's release gate), hold +11.1, +8.6
and +6.9 ps at SS, TT and FF, port skew 50.2 ps at SS against 55.5, IR drop 1.528% on VDD and 1.366% on
VSS. The tree builder left each register-file port gate driving its macro pin alone, and an ``ICGx1``
takes 173 ps to drive 25 fF at SS, with 383 to 395 ps of slew. Commit ``47372ed`` puts a ``BUFx6f`` behind
each such gate in the ECO stage.

The project's checks on this build::

    scan_shift idir: 40 of 40 chains shift, longest 449 flops
    idir: 1268 SLVT of 17732 cells (8119 LVT, 8345 RVT), 7.2% against at most 32%, ok
    channel u_bank1 to u_bank3: 8.10 um (at most 10.0 um), ok
    idle window 574.348 to 1130.348 ns: 0 of 48 macro enables high or toggling
    watched 700 clk cycles after reset, 0 unknown control outputs
    VDD: 1.25 x (1.528% top + 0.242% partition) = 2.214% (at most 3%), ok
    VSS: 1.25 x (1.366% top + 0.271% partition) = 2.047% (at most 3%), ok
    top quarter: 39.6% of full load (at most 40%), ok
    top idle: 10.1% of full load (at most 15%), ok
    die quarter: 38.5% of full load (at most 40%), ok
    die idle: 12.8% of full load (at most 15%), ok
    flat_timing: no negative slack at slow, typical and fast, func and shift

Flat timing's worst figures in ``func``: setup +1.3 ps at SS; hold +3.8, +8.6 and +7.1 ps at SS, TT and
FF. The worst hold runs from ``core_credit[7]`` into ``u_queue7.credit_return``, whose input budget counts
from the die's reference register (357.4 ps early at SS); the top's registers stand about 20 ps after the
partitions' there.

.. list-table::
   :header-rows: 1

   * - load
     - top, sixth pass
     - top, this build
   * - full
     - 7.145 mW
     - 6.661 mW
   * - quarter
     - 2.916 mW (40.8%)
     - 2.637 mW (39.6%)
   * - idle
     - 0.869 mW (12.2%)
     - 0.674 mW (10.1%)

The tree builder's delay buffers fell from 0.332 to 0.178 mW (53 to 67 cells, now ahead of gates that
drive small pins); the die reads 20.981, 8.081 and 2.676 mW (38.5% and 12.8%).

Final top (commit ``47372ed``)
------------------------------

With the buffers behind the register-file gates, only the top's ECO stage and finish ran again, on the
same routed database::

    eco: 16 clock gates with macro clock pins over 60 ps
    eco: clock nets over 60 ps, 4 drivers made stronger, 5 buffers added
    eco: a buffer behind each of 16 clock gates, 0 left over 60 ps
    eco: of 8 endpoints below the hold margin, 8 repaired, 0 get a buffer, 0 have no setup room
    eco: 139 nets to route again

The ECO stage and finish took 63 minutes; its detailed route left 1,627, 470, 445, 15, 4, 4 and 0 markers
after its iterations. The
flow's final report reads 17,748 cells, 2,679.4 um2, setup +1.3 ps at SS, hold +11.8 / +7.1 ps, and mean
clock arrival 403.7 / 230.7 ps.

``signoff run signoff/idir.toml -j 7 --record`` (25 minutes; drc 1,549 s of it)::

    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    SIGNOFF PASS idir: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - sixth pass (``e2a4b28``)
     - this pass (``47372ed``)
   * - setup at SS
     - +2.7 ps
     - +1.3 ps (``u_ownership_table.releasing_onehot[24]`` into the release gate)
   * - hold at SS, TT and FF
     - +13.3, +8.1 and +5.7 ps
     - +11.8, +9.2 and +6.8 ps
   * - port skew at SS
     - 53.7 ps
     - 50.6 ps (at most 55.5)
   * - cells, synthesized and routed; cell area
     - 12,037 and 18,354; 2,722.5 um2
     - 11,862 and 17,748; 2,679.4 um2
   * - static IR at full load, VDD / VSS
     - 1.530% / 1.367%
     - 1.528% / 1.366%, worst at ``u_bank1``
   * - top's standard-cell power, full, quarter and idle
     - 7.145, 2.916 (40.8%) and 0.869 mW (12.2%)
     - 6.662, 2.638 (39.6%) and 0.675 mW (10.1%)
   * - die's standard-cell power
     - 21.465 mW at full load, 39.0% and 13.4%
     - 20.982, 8.082 and 2.677 mW, 38.5% and 12.8%
   * - coverage, mutants
     - 99.7% lines, 99.0% branches; 26 of 30 and 19 of 20
     - 99.7% lines, 99.0% branches; 26 of 30 and 19 of 20

The project's checks on these netlists (``scripts/run_checks.sh``'s commands)::

    scan_shift idir: 40 of 40 chains shift, longest 449 flops
    idir: 1299 SLVT of 17748 cells (8128 LVT, 8321 RVT), 7.3% against at most 32%, ok
    channel u_bank1 to u_bank3: 8.10 um (at most 10.0 um), ok
    idle window 574.348 to 1130.348 ns: 0 of 48 macro enables high or toggling
    watched 700 clk cycles after reset, 0 unknown control outputs
    VDD: 1.25 x (1.528% top + 0.242% partition) = 2.214% (at most 3%), ok
    VSS: 1.25 x (1.366% top + 0.271% partition) = 2.047% (at most 3%), ok
    top quarter: 39.6% of full load (at most 40%), ok
    top idle: 10.1% of full load (at most 15%), ok
    die quarter: 38.5% of full load (at most 40%), ok
    die idle: 12.8% of full load (at most 15%), ok
    slow func: worst setup slack 1.3 ps, worst hold slack 3.2 ps, ok
    typical func: worst setup slack 196.8 ps, worst hold slack 8.5 ps, ok
    fast func: worst setup slack 287.3 ps, worst hold slack 7.1 ps, ok
    flat_timing: no negative slack at slow, typical and fast, func and shift

Flat timing's worst hold at SS (+3.2 ps) runs from ``core_credit[3]`` into ``u_queue3.credit_return``, an
input whose budget counts from the die's reference register; the top's own sign-off reads that class with
its registers' mean as reference. The pin orders of both levels, written again by ``scripts/pin_order.tcl``
from the final databases, equal ``doc/pin_order/``. The IR maps (``runs/ir_idir_VDD.png``,
``runs/ir_idir_VSS.png``) are from this sign-off run: worst 10.699 mV (1.528%) on VDD and 9.564 mV (1.366%)
on VSS, both at ``u_bank1`` (318.98, 50.49 um and 318.98, 50.10 um).

Open
----

- Nothing of closure's targets. ``signoff/pending`` is empty.
- The partition was built at commit ``bc33364``. At ``9d13b09`` its tree stage ran again and gave the same
  database (``7a40dad0...``), and its ECO stage ran again (it printed the same lines, 18 nets routed again)
  and gave the same ``5_eco.odb`` (``b3d58a8d...``).
- ``make -C flow handoff LEVEL=idir`` wrote the top's hand-off views from its final database (GDS, LEF,
  Liberty at SS, TT and FF, netlist, SPEF, and the SDC of each mode); they were not compared with anything.
- The top's setup margin at SS is +1.3 ps in sign-off, on an ownership-table release-gate enable, and flat
  hold at SS +3.2 ps on a core credit input: both pass, with little to spare.
- Release 1.0 (``make signoff`` from a clean checkout, ``signoff run --release`` at each level) was not run.
