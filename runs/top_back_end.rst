Top back end on the routed partition's views
=============================================

The top was placed, given its clock tree and routed on the views of the partition's second full pass
(``idir_bank.lef`` and Liberty at SS, TT and FF, each written in a session of its own), with
``make -C flow finish LEVEL=idir NUM_CORES=10``.

Partition clock pins
--------------------

The partitions' clock pins are taken off the tree before it is built, so that the builder does not pad the
whole tree to the partitions' insertion delay. After the tree they are fed by one ``BUFx24`` at the centre
of the four pins, driven over two ``BUFx16f`` from the clock port. Source buffers (``BUFx12f``) then go in
ahead of the top's own tree, one at a time, until the partitions' registers (pin arrival plus
``max_clock_tree_path`` of the view) arrive no earlier than the top's registers at SS::

    cts: slow, partition registers 1.6 ps after the top's mean, 10 source buffers
    cts: fast, partition registers 37.7 ps after the top's mean, 10 source buffers
    cts: slow mean arrival 488.9 ps, port registers within 44.8 ps of it
    cts: fast mean arrival 310.4 ps, port registers within 38.2 ps of it

The probe-queue register files sit on the top's own tree with its clock gates and registers, and the tree
builder placed 35 delay buffers to balance them. At FF the partitions' registers are 37.7 ps later than
the top's, because the partitions' own trees shrink less from SS to FF than the top's deeper tree with its
source buffers. The first try with the partition pins left on the tree (earlier record on the top's clock
tree) had 1.2 ns of latency and failed.

Repair and global route
-----------------------

.. list-table::
   :header-rows: 1

   * - step
     - setup (func, SS)
     - hold
     - cells added
   * - tree, before repair
     - -177.9 ps
     - -57.1 ps
     - 306 input and 1,028 output port buffers, 35 delay buffers
   * - tree, after repair
     - -15.6 ps
     - +4.9 ps
     - 559 buffers on 241 nets (slew and capacitance), 798 hold buffers
   * - global route, before repair
     - -44.9 ps
     - -19.3 ps
     -
   * - global route, after repair
     - -30.0 ps
     - +8.0 ps
     - 25 buffers on 13 nets, 166 hold buffers

Global routing had no overflow, at 21.3% of the resources (M3 31.0%, M5 30.3%, M7 17.6%). The worst
path after repair is the same in every try, a request from the south edge into a north partition::

    444.0  988.1 v input external delay
     19.0 1012.8 v input5227/Y (BUFx12f_ASAP7_75t_SL)
     13.8 1026.6 ^ _12803_/Y (NAND2x2_ASAP7_75t_SL)
     31.2 1057.8 ^ _12804_/Y (AND3x4_ASAP7_75t_SL)
     28.7 1086.5 ^ wire6401/Y (BUFx12f_ASAP7_75t_SL)
     71.3 1157.8 ^ u_bank3/req_valid (idir_bank)        214.4 ps slew at the pin
           1127.8   data required time
            -30.0   slack (VIOLATED)

The bank ports arrive 444 ps after the top's mean clock, and the partition's view asks for ``req_valid``
152.7 ps before its clock pin, which the feed reaches 202.5 ps into the cycle. That leaves the spine about
140 ps to carry a request from the south edge to the pins of ``u_bank3``, some 140 um further north. The
gating of ``req_valid`` sits by the port, and the last wire runs unbuffered with 214 ps of slew, which the
320 ps transition bound of the repair allows. The next fixes to try are a tighter transition bound on the
nets into the partitions, so that repair splits the wire, and a higher layer for them.

Detailed routing
----------------

The detailed router (10 threads, 20 iterations at most) took about two hours, with 17 to 20 GB of
memory::

    [INFO DRT-0199]   Number of violations = 9362.     (0th iteration, 20:29)
    [INFO DRT-0199]   Number of violations = 1504.     (1st, 27:19)
    [INFO DRT-0199]   Number of violations = 1019.     (2nd, 21:40)
    [INFO DRT-0199]   Number of violations = 58.       (3rd, 13:56)
    [INFO DRT-0199]   Number of violations = 2.        (from the 11th to the 20th)
    [INFO ANT-0002] Found 0 net violations.

Two markers were left, both between neighbouring pins at the die edge::

    violation type: Metal Spacing
        srcs: net:clk net:rst_n
        bbox = (158.6880, 0.0000) - (158.7200, 0.1710) on Layer M7
    violation type: Metal Spacing
        srcs: net:tck net:tms
        bbox = (0.0000, 102.5600) - (0.2270, 102.5920) on Layer M6

The pin placer set ``clk`` and ``rst_n`` on neighbouring M7 tracks at the spine's west end, and ``tck``
and ``tms`` on neighbouring M6 tracks, and the wires that leave them meet at the edge. The pins need one
free track between them, which the floorplan stage's pin placement does not yet ask for. On the extracted
parasitics the routed top read setup -6.3 ps and hold +4.9 ps, so the ECO stage repaired one endpoint and
started a detailed route of its own.

The ECO stage's detailed route stopped 23 seconds into its first iteration::

    [ERROR DRT-1231] Pin u_ownership_table.g_entry\[21\].entry_id\[4\]$_DFF_P_/D does not have access point

The stage retries such a pin after rerouting its net, but the error reaches Tcl as its code alone
(``DRT-1231``), so the pin was never found and the stage failed. The router's output is now captured and
searched for the pin, and the ECO stage was run again.


Top on the second full pass's views, pins two tracks apart (cut off)
--------------------------------------------------------------------

The same views, with the floorplan's pin rules changed: neighbouring pins stand two tracks apart, and the
pins are split into groups by edge and layer (south M7 ``clk``, ``rst_n`` and the 239 ``bank_`` pins; south
M5 the 577 ``fill_`` inputs; north M7 the 433 ``core_`` pins; north M5 the 577 ``fill_`` outputs; west M6
the TAP and scan inputs, 46 pins; west M4 the 40 scan outputs). The run,
``make -C flow finish LEVEL=idir NUM_CORES=8``, reached the ECO stage; the machine was shut down while
that stage routed, and its build folder was lost with it. The figures below were read from its logs
before that.

.. list-table::
   :header-rows: 1

   * - step
     - figure
     - before (run above)
   * - placement HPWL
     - 244,134 um
     - 241,366 um
   * - partition registers after the top's mean (SS / FF)
     - +1.4 / +38.6 ps, 9 source buffers
     - +1.6 / +37.7 ps, 10
   * - tree, buffers for the 160 ps transition bound
     - 2,361
     - 559 at 320 ps
   * - tree, hold buffers
     - 679
     - 798
   * - tree, setup after repair
     - -19.4 ps
     - -15.6 ps
   * - global route, overflow and usage
     - 0, 22.30% (M3 39.0%)
     - 0, 21.3%
   * - global route after repair, setup / hold
     - -27.5 / +8.0 ps
     - -30.0 / +8.0 ps
   * - detailed route, violations by iteration
     - 7,681, 1,362, 1,129, 57, 19, 19, 0
     - 9,362 ... 2
   * - detailed route, time at 8 threads
     - 2 h 33 min
     - about 2 h at 10 threads
   * - routed, extracted: setup / hold
     - -8.4 / +4.4 ps
     - -6.3 / +4.9 ps

The two die-edge markers are gone: with a free track between neighbouring pins the router left no
violation after the sixth iteration, and no antenna fault. The worst paths after the tree were a probe
valid from ``u_bank0`` through the top's probe-queue counter (a half-adder ripple) into
``u_queue7.outstanding`` (-19.4 ps), and ``bank_req_op`` into ``u_bank3/req_valid`` (-9.6 ps, 196 ps of
slew at the pin against the view's 152.7 ps setup). The partition's request-port budget and the shorter
input paths of the partition's next pass answer the second; the first is open.

ECO stage and DRT-1231
~~~~~~~~~~~~~~~~~~~~~~

The failing pin of the first ECO run was read again against the databases of that run before the ECO and
after its legalization:

- the ECO's edit was one hold buffer (``hold7958`` at 226.584, 197.100 um) and its two nets;
- the failing pin, ``u_ownership_table.g_entry[21].entry_id[4]/D`` at 163.296, 112.320 um, is on a net
  (``net3843``) that the ECO did not touch: its route guides were the same before and after the ECO's
  incremental global route, and its wire was intact;
- ``pin_access`` on the ECO's legalized database found no pin without an access point.

So no cell that the ECO placed or sized sits where the router cannot reach it; the error comes from the
detailed router's incremental rip-up on an untouched net, a trap of the tool that its own notes describe
(an ECO's detailed route stopping with DRT-1231 on nets it did not touch; destroying those nets' wires
too and routing again). The ECO stage keeps that response: it captures the router's output, finds the
named pin's net, destroys its wire and routes again. It is the tool's failure, not the layout's; the README lists it as open
until a routed top passes the ECO stage without the retry.

Top on the third partition pass's views
---------------------------------------

The gated RTL, the partition's third pass (158.436 x 99.900 um, mean insertion 279.6 ps at SS) and the
small top tree (``BUFx6f`` root, ``BUFx4f`` to ``BUFx8``, no dummy loads) were run twice. The die is
398.196 x 207.900 um (82,785 um2).

The first run stopped at global route. After the tree it read -77.0 ps, and -75.9 ps after global-route
repair, so the route stage did not start the detailed router. Every worst path ran from a partition's
``probe_valid`` into a probe queue's outstanding counter, whose increment synthesis had built from the
platform's half adders::

    477.3  683.5 v u_bank2/probe_valid (idir_bank)
    ...
     39.1 1120.8 ^ _19946_/CON (HAxp5_ASAP7_75t_L)
     49.6 1194.0 ^ _19945_/CON (HAxp5_ASAP7_75t_L)
     54.7 1268.5 ^ _19944_/CON (HAxp5_ASAP7_75t_L)
     38.6 1333.0 ^ _19942_/CON (HAxp5_ASAP7_75t_L)
     51.0 1414.5 ^ _19941_/CON (HAxp5_ASAP7_75t_L)
           -75.9   slack (VIOLATED)

The ``*xp*`` cells are kept from the repair, so it could neither size nor replace the five ripple stages.
The same path was the worst after the tree of the earlier run too (-19.4 ps). The top is now synthesized
without the adder map (``ADDER_MAP_FILE`` empty), and ABC builds the counters from plain gates. The first
run's global placement had also diverged in its last timing-driven pass and fallen back to a snapshot with
0.19 overflow; the second did not.

.. list-table::
   :header-rows: 1

   * - figure
     - adder map (stopped)
     - no adder map
   * - synthesized cells (adder cells)
     - 12,153 (148)
     - 12,049 (0)
   * - placed cells, SLVT share
     - 12,874, 7.7%
     - 12,779, 7.4%
   * - placement HPWL
     - 334,907 um
     - 321,399 um
   * - partition registers after the top's mean, SS / FF
     - +0.9 / +29.9 ps, 8 source buffers
     - -0.2 / +30.1 ps, 8 source buffers
   * - tree, setup / hold after repair
     - -77.0 / -0.9 ps
     - +11.3 / +4.6 ps
   * - port registers against the mean, SS / FF
     - within 96.8 / 56.1 ps
     - within 49.3 / 33.3 ps
   * - global route, overflow and usage
     - 0, 22.6% (M3 40.5%)
     - 0, 21.8% (M3 38.2%)
   * - global route after repair, setup / hold
     - -75.9 / +7.6 ps
     - +10.7 / +7.4 ps
   * - hold buffers, tree and global route
     -
     - 672 and 321

The tree stage of that first run also stopped once, on the tck tree: the tree builder padded two tck
branches with delay buffers, and the script that sizes the delay chains read every link's arrival on
``clk``. It now reads the one clock a link serves.

The second run went through detailed routing (10 threads) to no marker and no antenna fault::

    [INFO DRT-0199]   Number of violations = 8467.     (0th iteration, 19:47)
    [INFO DRT-0199]   Number of violations = 1618.     (1st, 28:41)
    [INFO DRT-0199]   Number of violations = 1422.     (2nd, 23:32)
    [INFO DRT-0199]   Number of violations = 134.      (3rd, 26:18)
    [INFO DRT-0199]   Number of violations = 53.       (4th, 18:37)
    [INFO DRT-0199]   Number of violations = 8.        (5th, 1:24:21)
    [INFO DRT-0199]   Number of violations = 3.        (6th, 11:16)
    [INFO DRT-0199]   Number of violations = 0.        (7th, 3:34)
    [INFO ANT-0002] Found 0 net violations.

The fifth iteration alone took 84 minutes for 53 markers, so the router spent three hours and 45 minutes
in all. On the extracted parasitics the routed top read::

    eco: routed, setup 6.7 ps, hold -3.7 ps
    [INFO RSZ-0046] Found 9 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% |  -3.665 |  -3.665 | u_fill_stage.fill_out_data[564]$_DFF_P_/D
        final |       0 |       9 |            0 |    +0.0% |   5.031 |   0.000 | u_fill_stage.fill_out_data[518]$_DFF_P_/D
    eco: 18 nets to route again

The nine hold misses are all on the fill stage's output registers, which take ``fill_in_*`` straight from
the south edge. The ECO stage added nine hold buffers and started its detailed route of the 18 nets, which
had not ended when this record was written, so the top has no GDS or sign-off verdict yet.
``idir_routed.png`` shows the routed database before the ECO, and ``idir_congestion.png`` the global route's
usage, with its hot spots beside the column of probe-queue register files in the north half of the spine
and in the west channel between the north and south partitions.

ECO stage and the first whole sign-off
--------------------------------------

The ECO stage ran again on the routed top of the third-pass views (flow of commit ``187088d``, 10
threads). Before its repair it read the routed database for faults that the flow had not looked at, and
found one: synthesis ties every constant of a level to one tie cell, and at the top a single
``TIEHIx1`` drove the write masks of the eight probe-queue register files and the TAP reset synchronizer,
371 pins of 5 fF across the die, with 5.08 ns of slew at SS. The stage now gives each load a tie cell of
its own beside it, as the stock flow does at the floorplan::

    eco: routed, setup 6.7 ps, hold -3.7 ps
    eco: at most 371 loads on a tie cell
    [INFO RSZ-0042] Inserted 371 tie TIEHIx1_ASAP7_75t_L instances.
    [INFO RSZ-0032] Inserted 25 hold buffers.
    eco: 411 nets to route again

The detailed route of the ECO took 1 h 27 min and four iterations (795, 462, 445, 13, then 0 markers),
and the top went to GDS. Its first whole run of ``signoff run signoff/idir.toml`` (``--record``, 8 jobs)
passed electrical, routing, LVS, IR, power, gatesim with BIST on all macros, equivalence, coverage and
mutants, and failed three checks:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
     - fix
   * - slack
     - -2,403 ps in ``shift`` at SS (-2,265 TT, -2,190 FF), ``rst_n`` to ``u_reset_sync.first``
     - the ``set_max_delay`` of 1,111 ps on the asynchronous ``rst_n`` counts from the port's input delay,
       which is 30% of the 10 ns period in ``shift``
     - the bound is one period of the mode; ``func`` is unchanged, so the flow's results stand
   * - crossings
     - 45 crossings without an entry
     - the four schemes between ``clk`` and ``tck`` and the two resets were not listed at the top
     - ``[[crossing]]`` entries for both resets, the start and done synchronizers and the fail bits
       qualified by the synchronized done
   * - clocks
     - clock-pin slew 119.75 ps at TT on ``u_bist_control.u_start_sync.first`` (limit 60), 18 of 2,794 pins
     - the tree left long nets to a few registers: the free ``clk`` registers (191 um), the TAP's ``tck``
       registers (100 and 246 um) and one port register of a grant group (131 um)
     - the ECO stage gives each net with a register clock pin over 60 ps at SS a ``BUFx16f`` driver, then a
       ``BUFx6f`` beside each group of registers still over it

A run of ``--only crossings,slack`` on the same layout with the new SDC and entries passed both (setup
+6.4 ps, hold +4.9 ps). Hold in that run was +8.5 ps at SS and +4.9 ps at FF, on a register file's input
at FF, which is under the 5 ps kept for flat timing.

ECO stage with the margins and the clock slew repair
----------------------------------------------------

The ECO stage then ran on the same routed database with three changes (flow of commit ``375de4b``, 10
threads): hold is repaired below 5 ps, both margins grow by the offset of the flow's port reference from
each corner's mean (3.6 ps at the top, where the flow reads every port path that much off sign-off), and
register clock pins over 60 ps at SS get a stronger driver and then a local buffer. The clock slew step was
tried first on the routed database with its extracted wires: every register clock pin came to 55.5 ps or
less at SS, and the registers it touched moved by 8 to 28 ps, earlier::

    eco: port reference 3.6 ps off the mean, margins setup 3.6 ps, hold 8.6 ps
    eco: 5 clock nets with register clock pins over 60 ps
    eco: clock nets over 60 ps, 5 drivers made stronger, 6 buffers added
    [INFO RSZ-0046] Found 68 endpoints with hold violations.
        final |       0 |     140 |            0 |    +0.0% |   8.669 |   0.000 | u_queue5.probe_data[42]$_DFF_P_/SI
    eco: 614 nets to route again

The detailed route took 1 h 38 min (1,788, 491, 461, 18, then 0 markers), longer than the first because of
the 140 hold buffers. Neither ECO route stopped on DRT-1231, so the stage's retry for it was not used. The
layout was signed off with the configuration of commit ``78101c4``, which bounds ``rst_n`` by the mode's
period and lists the crossings. The flow times ``func`` only, where that bound is unchanged. A rebuild from
a later commit gives another top, because the tree stage now puts a buffer beside each partition clock pin.

``signoff run signoff/idir.toml``, whole, on this layout gave SIGNOFF PASS with 29 checks and was
recorded in ``runs/signoff.csv``::

    PASS  slack        42 of 42 items passed, 132 s
    PASS  clocks       16 of 16 items passed, 550 s
    PASS  drc          3 of 3 items passed, 2310 s
    SIGNOFF PASS idir: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - first whole run
     - after the second ECO
   * - verdict
     - FAIL: crossings, slack, clocks
     - PASS, 29 checks
   * - setup, ``func``, SS
     - +6.4 ps
     - +5.9 ps
   * - hold, SS / TT / FF
     - +8.5 / +9.1 / +4.9 ps
     - +6.8 / +9.4 / +8.0 ps
   * - register clock-pin slew, TT
     - 119.75 ps, 18 pins over 60 ps
     - none over 60 ps
   * - cells, area
     - 18,819, 2,756.6 um2
     - 18,940, 2,766.7 um2
   * - static IR drop at full load, VDD / VSS
     - 1.526% / 1.364%
     - 1.526% / 1.364%
   * - standard-cell power, full / quarter / idle
     - 7.382 / 2.945 / 0.811 mW
     - 7.424 / 2.964 / 0.821 mW (39.9% and 11.1%)

The project's checks on the final netlists and layouts: 40 of 40 scan chains shift (longest 449 flops),
the four-state run has no unknown control output, the idle check finds none of 48 macro enables active,
SLVT is 6.0% of the top's cells, the channel is 8.10 um, the summed IR drop at 1.25 times full load is
2.191% on VDD and 1.967% on VSS, and the power ratios of the top, the partition and the die are met.
Flat timing of the die fails in ``func`` by -3.6 ps of setup at SS, from ``u_bank1``'s probe valid
register into ``u_queue0.probe_data[6]``, and by -0.4 ps of hold at FF inside ``u_bank3`` (both also in the
first layout). On the setup path each partition's root buffer takes 114 ps at SS, because the top drives the
partitions' clock pins with 240 ps of slew while their views assume a sharp edge. The tree stage now puts a
``BUFx12f`` beside each pin; on the same placement that gives 21.8 ps at the pins and brings the
partitions' registers to 13.3 ps after the top's mean at FF (30.1 ps before). It is not yet routed.
