Integration notes
=================

The instruction directory (``idir``) is one hard block per cluster, placed beside the cluster's four-bank
L2. It holds four copies of the hardened partition ``idir_bank``, one per L2 bank, and a spine with the bank
arbiter, the ownership table, eight probe-queue macros, the stage of the neighbor's fill bus, the TAP and
memory BIST. Its ports and their behaviour are specified in the Interface document, and the design behind
them in the Instruction directory specification. The figures below come from the build of release 1.0
(commit ``1aac9d1``, built from a clean checkout by ``make signoff``, record ``runs/release_1_0.rst``),
unless a figure names another run. The README states which targets are closed.

Placement in the cluster
------------------------

Outline
~~~~~~~

The top is a rectangle with two columns of two partitions and a spine between them. ``u_bank0``
(south-west) and ``u_bank2`` (north-west) are placed MY, ``u_bank1`` (south-east) and ``u_bank3``
(north-east) R0, so that every partition's ports face the spine and its outer edges lie on the die edge.
The spine holds the top's logic, the eight ``fakeregfile_32x46`` probe queues in two columns at its centre
line in the north half, and the fill stage as a band at mid-height. The outline follows from the
partition's by the rule in ``flow/scripts/floorplan.tcl``, with partition corners on a 2.16 um grid:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - quantity
     - rule or value
     - source
   * - partition die
     - 158.436 x 99.900 um
     - ``doc/pin_order/idir_bank.csv``, from the partition's routed database
   * - x of the east column
     - partition width plus the 80 um spine, rounded up to 2.16 um
     - ``flow/idir/settings.tcl`` (``spine_width``)
   * - y of the north row
     - partition height plus the 10 um channel, rounded down to 2.16 um
     - ``flow/idir/settings.tcl`` (``partition_channel``)
   * - top die from the rule
     - 398.196 x 207.900 um (82,785 um2), spine 81.324 um, channel 8.100 um
     - derived from the rows above
   * - top die, limit
     - 84,500 um2
     - ``die_area_um2`` goal in ``signoff/idir.limits.toml``
   * - top die, final layout
     - 398.196 x 207.900 um (82,785 um2); channel 8.10 um and spine 81.32 um measured between the placed
       partitions
     - ``doc/pin_order/idir.csv``; ``scripts/channel_widths.tcl`` on ``build/flow/idir/final.odb``

The top routes signals on M2 to M7 and crosses the partitions on M7 only. The partitions route signals on M2
to M6.

Pins
~~~~

Every signal pin of the top lies on the south, north or west edge, within the span that faces the spine or
the channel:

.. list-table::
   :header-rows: 1
   :widths: 12 40 22 26

   * - edge
     - pins
     - count
     - span
   * - south
     - ``clk``, ``rst_n``, ``bank_*``, ``fill_in_valid``, ``fill_in_data[575:0]``
     - 816
     - the spine, between the inner edges of ``u_bank0`` and ``u_bank1``
   * - north
     - ``core_*``, ``fill_out_valid``, ``fill_out_data[575:0]``
     - 1,010
     - the spine, between the inner edges of ``u_bank2`` and ``u_bank3``
   * - west
     - ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``, ``scan_en``, ``scan_in[39:0]``, ``scan_out[39:0]``
     - 86
     - the channel between ``u_bank0`` and ``u_bank2``
   * - east
     - none
     -
     -

The pin placer may put north and south pins on M5 or M7 and west pins on M4 or M6. The partition has its
189 pins on its own west edge on M4, with requests toward the south end, then clock, reset, probe and
release, then configuration, status and test.

The pin order of each level is generated from its final database by ``scripts/pin_order.tcl`` into
``doc/pin_order/idir.csv`` and ``doc/pin_order/idir_bank.csv``. Each row gives a pin's edge, layer, order
along the edge, the offset of its centre from the edge's start, its direction and its width along the edge.
The start of a north or south edge is its west end, and that of an east or west edge its south end. The
partition's file is generated from ``build/flow/idir_bank/final.odb`` and is regenerated whenever the
partition is rebuilt, and the top's from ``build/flow/idir/final.odb``. The script exits with an error, and writes nothing, when the database is missing or a pin has
no shape or lies on no single edge. ``tests/cases/pin_order_pin_off_edge.def`` holds a pin in the middle
of the die, on which it must fail.

.. code-block:: sh

   DATABASE=build/flow/idir_bank/final.odb openroad -no_init -exit scripts/pin_order.tcl
   DATABASE=build/flow/idir/final.odb openroad -no_init -exit scripts/pin_order.tcl

Fill bus
~~~~~~~~

The neighbor's 576-bit fill bus enters on the south edge, crosses the spine from south to north, and leaves
on the north edge. It passes exactly one register stage (``idir_fill_stage``, 577 registers) at mid-height,
so that 577 wires run in each half of the spine. The stage is fixed, and the neighbor's own timing counts
on exactly one cycle of latency through the block. ``fill_out_valid`` is
``fill_in_valid`` one cycle later, and the data registers are clock-gated by ``fill_in_valid``, so
``fill_out_data`` holds the last valid beat. The bus has no flow control and the stage has no reset, so
``rst_n`` never drops a beat. The stage's registers are scan flops on the top's chains, so ``fill_out_*``
carries shift data while ``scan_en`` is high.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - clock
     - period
     - use
   * - ``clk``
     - 1.111 ns in mode ``func``, 10 ns in mode ``shift``
     - Every port except the TAP's. Memory BIST runs on it at 900 MHz.
   * - ``tck``
     - 20 ns
     - TAP only, asynchronous to ``clk``. ``tdo`` changes on the falling edge.

Uncertainty is 33 ps for setup and 8 ps for hold on both clocks in both modes. ``clk`` enters on the south
edge at the spine. There is no divided clock. A partition's registers see ``clk`` on average 221.5 ps after a
sharp edge at its clock pin at SS, 161.3 ps at TT and 127.6 ps at FF (mean arrival, written by the
partition's abstract stage beside its views), and the top's feed reaches the four partition pins early by
that much. The top's tree stage adds buffers at the clock port, ahead of the top's own tree, until the
partitions' registers stand no more than 10 ps after the top's at SS, and its ECO stage measures that
again on the extracted wires and adds more if needed. In the release build the partitions' registers stand
19.6 ps before the top's at SS and 6.8 ps after them at FF (ECO stage, routed). Flat timing of the die
counts port budgets from the register nearest the die's mean, so a chip-level budget should allow for that
spread. ``scan_en`` is held at 0 in ``func`` and at 1 in ``shift``,
and it opens every clock gate.

``rst_n`` resets the ``clk`` domain through a two-stage synchronizer at the top and one more register in
each partition, and must be held low for at least four ``clk`` cycles. ``trst_n`` clears the TAP's reset
synchronizer at once and resets the TAP on the next rising edge of ``tck``, so it must be held low for at
least one ``tck`` cycle with ``tck`` running. Neither
reset reaches the other domain, and the fill stage has no reset. The ports behave as follows when one domain
is reset alone. The cycle-by-cycle behaviour, including the first cycle after each reset, is given in the
Interface document, section Reset.

.. list-table::
   :header-rows: 1
   :widths: 28 40 32

   * - ports
     - ``rst_n`` alone
     - ``trst_n`` alone
   * - ``bank_req_ready``, ``bank_grant_valid``, ``core_probe_valid``
     - Low in reset and until the 256-cycle initialization sweep has ended. No transfer is accepted.
     - Unchanged.
   * - ``bank_dir_ready``, ``core_dir_ready``
     - Low in reset and until the sweep has ended. Requests, rounds and probes in flight are lost, banks
       reissue own requests not yet granted, and cores invalidate their instruction-side lines.
     - Unchanged.
   * - ``core_ack_valid``, ``core_credit``
     - Ignored. Cores must not send them while ``core_dir_ready`` is low.
     - Accepted as usual.
   * - ``fill_*``
     - Beats pass as usual.
     - Beats pass as usual.
   * - ``tms``, ``tdi``, ``tdo``
     - The TAP keeps its state. A BIST run stops and its done bit clears.
     - Test-Logic-Reset with ``IDCODE`` selected and the BIST start level cleared. A BIST run in progress
       finishes, and its sweep follows.

Rules for neighbors
-------------------

The L2 banks and the cores must keep the rules of the Interface document, section Rules for neighbors, or
the directory can deadlock or lose track of a holder. They bound a core's ack latency, forbid
``bank_grant_ready`` from waiting on ``bank_req_ready``, fix what every probe invalidates and what a core and
a bank do while ``core_dir_ready`` and ``bank_dir_ready`` are low, hold a fetch's data behind an own request
for its line, keep a core's requests for one line in order, keep configuration packets on bank 0 and keep
each core's credits within what it can hold. The chip's bank and core logic must be verified against that
section and the port protocols of the Interface document, sections Top ports, Requests, Probes and Grants
and ordering of rounds.

Power
-----

Grid
~~~~

The top's supply pins are its M9 straps, on which the chip's bumps land. The partition's supply pins are its
M6 straps, on which the top's M7 straps land.

.. list-table::
   :header-rows: 1
   :widths: 12 20 14 14 14 26

   * - layer
     - direction
     - width
     - spacing
     - pitch
     - where
   * - M1, M2
     - followpins
     - 0.018 um
     -
     - 0.54 um
     - both levels
   * - M5
     - vertical
     - 0.12 um
     - 0.072 um
     - 2.16 um
     - both levels, also over the macros, joining their M4 rails
   * - M6
     - horizontal
     - 0.288 um
     - 0.096 um
     - 4.32 um
     - both levels, the partition's supply pins
   * - M7
     - vertical
     - 0.544 um
     - 0.128 um
     - 5.4 um
     - top, over the whole die
   * - M8
     - horizontal
     - 1.6 um
     - 0.4 um
     - 10 um
     - top, over the whole die
   * - M9
     - vertical
     - 1.6 um
     - 0.4 um
     - 10 um
     - top, over the whole die, the block's supply pins

From M5 up, each pitch holds one VDD and one VSS strap at the given spacing. The values are those of
``flow/scripts/pdn.tcl``.

Bumps
~~~~~

VDD and VSS bumps alternate on one 50 um array across the die, about 8 by 4 bumps, each with a 25 um square
pad. Sign-off feeds each bump at the points where the M9 straps of its rail pass under its pad, not at one
point, because a single feed point on the thin M9 overstates the drop.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - item
     - value
   * - array pitch, pad size
     - 50 um, 25 um square
   * - rails
     - VDD and VSS alternating
   * - array
     - 8 by 4 bumps centred on the die, VDD where the column and row numbers add up to an even number
   * - feed points for sign-off
     - 48 a rail, three M9 straps under each pad, generated by ``scripts/bump_sources.tcl`` into
       ``signoff/idir_bumps.toml``
   * - static IR drop at full load, top
     - 1.53% VDD, 1.36% VSS (limit 2.0%, 14 mV at 0.7 V), worst at ``u_bank1``, the top's sign-off run
   * - static IR drop at full load, partition
     - 0.242% VDD, 0.271% VSS (limit 0.4%), partition sign-off run
   * - full-load power at TT
     - partition 15.71 mW, of which 12.13 mW macros; die 73.51 mW, of which 66.85 mW are the four
       partitions (each at its own run's 15.71 mW) and the eight register files

The drops of the two levels add, so 2.4% at full load gives the required 3% per rail at 1.25 times full-load
power. Summed so, the die reads 2.214% on VDD and 2.047% on VSS. For IR the macros draw 1.5 mW for each ``fakeram_256x64`` and 0.5 mW for each
``fakeregfile_32x46``, 52 mW over the die.

Power per workload
~~~~~~~~~~~~~~~~~~

Power at TT from ``signoff run --only power`` on the bench runs ``workload`` (full load), ``quarter`` and
``idle`` of each level, in mW. The top's own figures leave out the partitions, and the die counts four
partitions and the top. The macros' figures are estimates (typical-only views; 0.5 mW a register file).

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - load
     - partition, total
     - partition, standard cells
     - top's own, total
     - top's own, standard cells
     - die, total
     - die, standard cells
   * - full
     - 15.711
     - 3.580
     - 10.666
     - 6.666
     - 73.512
     - 20.986
   * - quarter
     - 13.412
     - 1.361 (38.0%)
     - 6.642
     - 2.642 (39.6%)
     - 60.288
     - 8.086 (38.5%)
   * - idle
     - 12.500
     - 0.500 (14.0%)
     - 4.679
     - 0.679 (10.2%)
     - 54.681
     - 2.681 (12.8%)

The limits are 40% at quarter load and 15% in idle for the standard cells of each level and of the die
(``scripts/power_ratio.py --run`` in ``make signoff`` on the release build). The partition's macros draw
12.131, 12.051 and 12.000 mW at the three loads,
and the top's eight register files 4.0 mW at each.

Layers
~~~~~~

The block uses every metal layer from M1 to M9. Signals are routed on M2 to M7. Power uses the M1 and M2
followpins and straps on M5 to M9, and M8 and M9 carry nothing else. No layer is left free for chip routing
across the block, and the LEF abstract (``write_abstract_lef -bloat_occupied_layers``) marks every layer
that the block uses as an obstruction across it. The block draws nothing on V9 or on the Pad layer above
M9.

Test access
-----------

TAP
~~~

The TAP has a 4-bit instruction register, and data registers shift least significant bit first. Its
departures from IEEE 1149.1 and the data registers' contents are given in the Interface document, section
TAP and memory BIST.

.. list-table::
   :header-rows: 1
   :widths: 20 12 12 56

   * - instruction
     - code
     - DR bits
     - use
   * - ``IDCODE``
     - 0001
     - 32
     - Device identification, 0x1D1C0A5B. Selected after a TAP reset.
   * - ``BIST_START``
     - 1000
     - 1
     - Start level of memory BIST.
   * - ``BIST_STATUS``
     - 1001
     - 41
     - ``{done, fail[39:0]}``.
   * - ``BYPASS``
     - 1111
     - 1
     - Every code not listed.

Scan
~~~~

Plain flops are replaced by ``SDFH`` scan flops after the floorplan and stitched after global placement into
40 chains, 8 in each partition and 8 in the top's own logic. Shift runs at 100 MHz with ``scan_en`` high.
TAP registers and synchronizer stages are not scanned. ``SDFH`` has only a ``QN`` output, so every stage
inverts, and ``scripts/scan_shift.py`` traces each chain's length and polarity in a netlist. ``scan_out`` is
0 in the RTL, and the chains exist only in the layout and its netlist.

.. list-table::
   :header-rows: 1
   :widths: 22 22 34 22

   * - ports
     - chains
     - flops per chain, in port order
     - counted in
   * - ``scan_in[8b+7:8b]``, ``scan_out[8b+7:8b]``
     - ``u_bank<b>`` (b = 0 to 3), each the partition's 8 chains
     - 448, 449, 448, 449, 448, 449, 448, 449 (3,588 flops)
     - ``build/flow/idir_bank/final.odb``
   * - ``scan_in[39:32]``, ``scan_out[39:32]``
     - the top's own logic
     - 336, 336, 337, 336, 336, 337, 336, 337 (2,691 flops)
     - ``build/flow/idir/3_3_place.odb``
   * - all 40
     - final top layout
     - 40 of 40 shift, the longest 449 flops
     - ``build/flow/idir/final.v`` with the partition's ``final.v``

Each chain was followed from its ``scan_in`` bit through ``SI`` and ``QN``, across buffers and inverters, to
its ``scan_out`` bit, and every scan flop of each database lies on one chain. The longest chain needs 446
shift cycles to load. The lengths change whenever a level is placed again, so they are counted again on the
databases from which the hand-off views are written.

Memory BIST
~~~~~~~~~~~

Memory BIST runs March C- at 900 MHz on all 40 macros, the eight tag and presence macros of each partition
and the eight probe queues. A rising start level written through ``BIST_START`` starts a run, and the level
must have been seen low since the last run or reset. The block closes the bank ports, drains, lowers
``bank_dir_ready`` and ``core_dir_ready``, runs the March (about 2,560 cycles) and then the initialization
sweep, and reopens the ports with the directory empty. ``BIST_STATUS`` reads done and 40 fail
bits, ``fail[8b+m]`` for macro ``m`` of bank ``b`` and ``fail[32+c]`` for the probe queue of core ``c``.
``clk`` must run at speed throughout, and traffic on the bank ports waits. The sequence is given in the
Interface document, section TAP and memory BIST.

Port timing
-----------

The constraints (``constraints/idir.sdc``) count every external delay from the register nearest the mean
clock arrival at the top level's own registers (the partitions and register files left out), not from the
``clk`` port, once the clock tree exists. A chip-level budget for these
ports therefore includes the block's clock insertion delay, 402.6 ps at SS, 292.3 ps at TT and 230.0 ps at
FF at the top's registers (mean arrival, written by the top's abstract stage beside its views). Every
input is driven by a ``BUFx4_ASAP7_75t_R`` and every output loads 4 fF. Minimum delays are 0.

.. list-table::
   :header-rows: 1
   :widths: 40 12 24 24

   * - ports
     - clock
     - input delay, ``func``
     - output delay, ``func``
   * - ``bank_*``
     - ``clk``
     - 444 ps
     - 444 ps
   * - ``core_*``
     - ``clk``
     - 556 ps
     - 556 ps
   * - ``fill_*``
     - ``clk``
     - 500 ps
     - 500 ps
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - ``clk``
     - 333 ps
     - 333 ps
   * - ``rst_n``
     - ``clk``
     - 333 ps
     -
   * - ``tms``, ``tdi``, ``tdo``
     - ``tck``
     - 5 ns
     - 5 ns
   * - ``trst_n``
     - ``tck``
     - 6 ns
     -

In mode ``shift`` every ``clk`` port has 3 ns in and out (30% of 10 ns), and the TAP's budgets stay as above.
``rst_n`` and ``trst_n`` are asynchronous. Each has no hold check and a wire bound from its port,
1,111 ps for ``rst_n`` and 10 ns for ``trst_n``. The crossings between ``clk`` and ``tck`` have a bound of
1,111 ps and no hold check. Derates are 5% early and late on cells and nets, and 10% on the probe-queue
macros, whose view is typical only.

The partition's own budgets hold only inside the top and matter for flat timing of the die. They are set
in ``constraints/idir_bank.sdc`` and ``signoff/idir_bank.toml``, and their split between the levels is
derived in the Specification, section Port budgets between the levels:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - partition ports
     - input delay, ``func``
     - output delay, ``func``
   * - ``req_*``, ``rst_n``
     - 750 ps
     - 800 ps (``req_ready``)
   * - ``probe_*``
     - 700 ps (``probe_ready``)
     - 850 ps
   * - ``release_*``, ``cfg_*``, ``bist_start``, ``scan_en``
     - 400 ps
     -
   * - ``init_done``, ``empty``, ``bist_done``, ``bist_fail``
     -
     - 500 ps
   * - ``scan_in``, ``scan_out``
     - 333 ps
     - 333 ps

What an integrator must not change
---------------------------------

The sign-off figures of this document hold only for the block as delivered. Each item below, if changed,
voids the figures named beside it, and the block must be signed off again.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - keep
     - because
   * - The block as one hard macro: its outline, its pins and the placement and orientation of the four
       partitions and forty macros.
     - Port budgets, the partitions' clock balance and the pin orders in ``doc/pin_order/`` are those of
       this layout. The LEF abstract blocks every layer from M1 to M9, so no chip wire may cross it.
   * - The bump array of section Bumps over the block, each bump on the M9 straps of its rail.
     - The top's IR drop (1.53% VDD and 1.37% VSS at full load, estimates) was computed with those feed
       points; a sparser array or a bump off its straps raises it against the 3% summed limit.
   * - ``clk`` delivered at the clock port with the port budgets of section Port timing, counted from the
       block's mean register arrival.
     - Sign-off met those budgets. The top's Liberty views carry the block's own clock insertion delay
       inside their arcs, so the chip's tree treats ``clk`` as one sink and adds no latency of its own
       for the block.
   * - ``scan_en`` at 0 in function, and at 1 only with ``clk`` at 100 MHz or below.
     - Mode ``func`` holds ``scan_en`` at 0 by case analysis, and it opens every clock gate. Shift was
       timed at 10 ns only.
   * - ``rst_n`` held low for at least four ``clk`` cycles and ``trst_n`` for one ``tck`` cycle, as in
       section Clocks and resets.
     - The reset synchronizers and the initialization sweep assume them.
   * - The one-cycle fill stage between the neighbor's ``fill_out_*`` and this block's ``fill_in_*``, with
       no extra register or buffer chain added by chip routing beyond the ``fill_*`` budget.
     - The fill bus has no flow control; its 500 ps budgets on both sides are the whole stage.
   * - The netlist: no cell swapped, resized or given another threshold voltage, and no buffer added
       inside the block.
     - Hold margins are a few ps at some corners (the top's +4.2 ps at FF), the scan chains are traced on
       this netlist, and the power ratios and SLVT share were measured on it.
   * - The macros' views.
     - ``fakeram_256x64`` and ``fakeregfile_32x46`` have typical-only views, so every timing, power and
       IR figure through them is an estimate. A real memory compiler's views need a new sign-off of both
       levels.

Hand-off views
--------------

``make views`` writes the hand-off views of each level into ``build/flow/LEVEL/handoff``, after
``make layout`` has built both levels to GDS, the partition first and the top on the routed partition's
views.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - view
     - one file per
     - content
   * - GDS
     - level
     - The final layout. The top's contains the partition's. The kit's ``fakeram_256x64`` and
       ``fakeregfile_32x46`` have no layout of their own, so their cells in the GDS are empty.
   * - LEF abstract
     - level
     - Pins and outline, with every used layer an obstruction across the block.
   * - Liberty
     - level and corner (SS, TT, FF)
     - Timing model of the routed and extracted layout, with the block's clock insertion delay inside its
       arcs and no driving cell counted into them. The SRAM views are typical only, so the figures are
       estimates.
   * - Verilog netlist
     - level
     - The final netlist without fillers, tap cells and end caps.
   * - SPEF
     - level and extraction corner
     - Parasitics of the final layout. The flow extracts with the platform's rule file and reads the same
       SPEF at the slow and fast corners.
   * - SDC
     - level and mode (``func``, ``shift``)
     - The constraints of the mode as timed in sign-off, with the mean-arrival reference resolved.

The committed constraints take the mean-arrival reference (``at_mean_arrival``) from the sign-off
installation's ``sdc.tcl``, which a chip team's tools do not have, so only the hand-off SDC files are
meant for chip-level timing. The pin order files are kept in the repository in ``doc/pin_order/``, not
among these views. ``make signoff`` rebuilds both levels from a clean checkout and runs the sign-off
command and the project's own checks.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 28 30 22 20

   * - figure
     - partition
     - top
     - run record
   * - sign-off
     - SIGNOFF PASS, 29 checks (``--release``)
     - SIGNOFF PASS, 30 checks (``--release``)
     - ``runs/release_1_0.rst``
   * - setup and hold slack, ``func`` and ``shift``, SS, TT and FF
     - setup +7.1 ps; hold +15.7, +11.1 and +8.0 ps at SS, TT and FF (estimates, typical-only SRAM views)
     - setup +0.7 ps; hold +10.2, +8.2 and +4.2 ps at SS, TT and FF (estimates, typical-only register file
       views)
     - both levels' whole sign-off runs
   * - mean clock arrival at the registers
     - 221.5, 161.3 and 127.6 ps after a sharp edge at the clock pin at SS, TT and FF (abstract stage)
     - 402.6, 292.3 and 230.0 ps at SS, TT and FF (abstract stage)
     - both levels' runs
   * - routing markers, antennas
     - 0 and 0
     - 0 and 0
     - both levels' runs
   * - static IR drop at full load
     - 0.242% VDD, 0.271% VSS (estimates)
     - 1.528% VDD, 1.366% VSS, worst at ``u_bank1`` (estimates)
     - both levels' whole sign-off runs
   * - standard-cell power at TT, full, quarter and idle load
     - 3.580, 1.361 and 0.500 mW (38.0% and 14.0%)
     - 6.666, 2.642 and 0.679 mW (39.6% and 10.2%); die 20.986, 8.086 and 2.681 mW (38.5% and 12.8%)
     - ``signoff run --only power -D load=...`` on each level, ``scripts/power_ratio.py``
   * - DRC and LVS
     - pass, no marker of the kit's rules; LVS traces metal and vias to the cells' pins
     - pass, on 168 of the die's 840 windows as the command draws them; LVS passes
     - both levels' whole sign-off runs

The run records are in ``runs/``, with the table of all runs in its README.
