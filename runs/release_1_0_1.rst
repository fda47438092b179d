Toward release 1.0.1: one database from any checkout
====================================================

Release 1.0 gave two tops from one commit. Its build and a later clean clone of ``2e9e2ca`` agreed on the
partition and on the top's clock tree (``4_1_tree.odb`` ``b791c37f``), and parted at the tree stage's
mirroring step, which mirrored 7,016 cells in one build and 7,017 in the other. Each layout then missed the
project's own 5 ps hold margin somewhere: the release build at the top's FF corner (+4.2 ps), the clone in
flat timing of the die at SS (+3.2 ps, ``core_credit[3]`` into ``u_queue3.credit_return``). Release 1.0.1
is not declared yet. This record gives the cause, the fixes that have landed, the runs made with them and
what is still open.

Cause
-----

The tree stage was run on one placed top (built on the partition's placed views) from two checkouts,
``/work/main`` and a clone whose path is 62 characters longer, at 4 and at 8 threads, one run at a time.
Every database from floorplan to ``4_cts.odb`` was identical between them (``4_cts.odb`` ``6a9c8095``, 7,454
cells mirrored in all four runs). The only file that differed was the synthesized netlist, whose ``src``
attributes name the checkout's path. The floorplan stage drops those attributes, so no database differed.

Two more runs of the stage from one checkout, started together while the partition's detailed route ran
(24 threads on 15 cores), printed the same log up to the mirroring step and parted there::

    run 1   [INFO DPL-0021] HPWL before 336658.9 u   [INFO DPL-0020] Mirrored 7455 instances   HPWL after 334172.2 u
    run 2   [INFO DPL-0021] HPWL before 336658.9 u   [INFO DPL-0020] Mirrored 7454 instances   HPWL after 334172.4 u

The result therefore follows the run, not the path. ``optimize_mirroring``, called late in the long tree
stage session, does not always give the same result from the same legal placement. That placement was
saved from the session and read into new sessions that ran ``optimize_mirroring`` alone:

.. list-table::
   :header-rows: 1

   * - runs
     - threads and load
     - mirrored
     - database written
   * - 6, started together
     - 8 threads each (48 threads on 15 cores)
     - 7,455
     - ``0852bd13`` in all six
   * - 6, started together
     - 1 thread each
     - 7,455
     - ``0852bd13`` in all six
   * - 3, without Liberty
     - 8 threads each
     - 7,455
     - ``0852bd13`` in all three
   * - 6, with 100 MB allocated before ``read_db``, or up to 20,000 objects made and destroyed after it
     - 1 thread each
     - 7,455
     - ``0852bd13`` with no objects made; otherwise the objects' free slots change the file

On the partition, detailed placement and mirroring from ``3_2_scan_stitched.odb`` gave one database in ten
runs at 2 and 8 threads, idle and loaded. OpenROAD's source is not on the build machine, so the fault was
not traced inside the tool. It lies in the state that a long session leaves, not in anything that the
project passes to the tool.

A second difference showed once both levels were built from two checkouts (below). From the first
incremental global route of the route stage on, the two databases differ in a few hundred bytes, although
``write_def``, the routing guides, the netlist, the SPEF and the GDS are the same. The differing bytes were
traced, by dumping the access-point tables and accounting for every offset that ``cmp -l`` lists, to the
pin-access data of one master, ``XNOR2x1_ASAP7_75t_SL``. Its access-point sets 6 and 7 (74 access points)
were built in opposite order in the two runs, and five instances pointed at one set or the other. The
preferred access points, compared by their coordinates, are the same. The most likely source is the pin
access that ``global_route -end_incremental`` runs in parallel for moved cells, which would number the sets
in the order in which its threads finish them. That was inferred from the data and not confirmed.

Fixes
-----

* ``optimize_mirroring`` runs in a session of its own on the saved database (``flow/scripts/mirror.tcl``),
  after the placement stage (``3_3_repaired.odb`` to ``3_3_place.odb``) and after the tree stage
  (``4_2_repaired.odb`` to ``4_cts.odb``).
* The synthesized netlist is written without its ``src`` attribute lines.
* The route and ECO stages destroy the cells' access points, reset every instance's pin-access index and
  run ``pin_access`` again before they write a database (``flow/scripts/pin_access.tcl``, commit
  ``f862dd9``). Destroying them alone made each pair of databases byte-identical with the same DEF, but a
  later ``global_route`` reads the stored access points, and ``detailed_route -no_pin_access`` stops on a
  database without them.

Hold margin
-----------

* The ECO stage runs in rounds (``flow/backend.mk``, ``flow/scripts/eco.tcl``). Each round reads the last
  routed database with the extraction written after it, judges the margins at every corner, repairs,
  routes the changed nets again and extracts. The next round judges that extraction. The fourth round only
  judges. The release 1.0 top had been repaired to 5.0 ps before its reroute and read +4.2 ps at FF once
  routed.
* The die's port budgets count from the register nearest the mean arrival of the top level's own
  registers (the Specification, section Port budgets between the levels). The top's sign-off sees only
  those registers, as before. Flat timing of the die (``scripts/flat_timing.tcl``) now defines
  ``port_reference``, which the SDC calls to pick the reference from the same registers. Over the whole
  die, ``at_mean_arrival`` had taken the partitions' registers into the mean as well. In the clean clone
  flat timing read +3.2 ps of hold at SS from ``core_credit[3]``, where the top's own sign-off read no path
  worse than +11.8 ps at SS.

The first try of the rounds stored the round's output path in a variable that the ECO stage's retry loop
reuses for the router's log, and ``write_db`` failed after the partition's 28-minute route (commit
``43e17e0`` renames it). The flat-timing test case had no register at the top and stopped ``sta`` in the
new reference search. It now has one register on each clock and fails only on its long path (slow func
setup -334.7 ps), as listed in ``scripts/README.rst``.

ECO rounds that converge
------------------------

With the rounds in place, the partition at ``f862dd9`` took a second repair and was still short after it.
Its margins were then raised for every path by the distance of the session's reference register from
either corner's mean (3.5 ps in round 1, 4.5 ps in round 2), so that it judged hold against 8.5 and then
9.5 ps. Round 1 repaired 13 endpoints to 8.5 ps and the route's extraction read 6.2 ps at FF; round 2 found
32 endpoints below 9.5 ps. Each round costs a detailed route of the whole level (26 to 44 minutes here).
Two changes followed:

* Commit ``9d949bf``: the repair aims 3 ps above the margin that the next round judges, the most that a
  reroute had taken back (0.8 ps on the release 1.0 top, 2.3 ps on this partition). On the partition with
  the raised margins, round 1 then repaired 101 endpoints to 11.5 ps, routed 196 nets again and read 8.1 ps
  at FF and setup +3.6 ps; with the reference 4.8 ps off by then, round 2 judged against 9.8 ps of hold and
  4.8 ps of setup, missed both, and found 129 endpoints below its repair target of 12.8 ps. The margin moved with the reference, and the paths between
  registers, which the session reads as sign-off does, were held to it too.
* Commit ``82e365d``: the partition tightens only its port paths, by the side and the amount that sign-off
  reads worse, as the top already did (``flow/idir_bank/ports.tcl``, with the shared procedures in
  ``flow/scripts/port_budgets.tcl``), and both levels judge setup at 0 and hold at 5 ps. The route stage
  reads the same budgets.

At ``82e365d`` the partition's route read setup +8.1 ps and hold -0.4 ps at FF on its extraction (+17.3 ps
at SS). Round 1 repaired 10 endpoints to 8.0 ps and routed 22 nets again; round 2 read setup +7.4 ps and
hold +19.1 ps at SS and +7.8 ps at FF, and stopped (``eco: round 2, margins met``). The same figures came
from both checkouts below.

Every ECO route since ``f862dd9`` has stopped once on ``DRT-1231`` at a scan-enable pin of a register that
the repair did not touch (the SE pins of ``u_tag_lookup.write_odd[27]$_DFF_P_`` and
``u_pending_table.g_slot[21].stored_tag[12]$_DFF_P_``). The retry routes that net again and the router then starts from 6,500 to
6,800 violations, against 476 in the single attempt at ``43e17e0``, which had no rebuilt pin access. The
round still ends clean; the likely link to the rebuilt pin access was not confirmed.

Two checkouts
-------------

Both levels were first built from two clones: ``/work/main`` with ``build/`` a link, and a clone at a path
62 characters longer with a plain ``build/`` folder, at 8 threads each and at the same time, from commit
``7a1f3b2`` and, after the ECO stage's fix, ``43e17e0``. Every database through ``4_cts.odb`` was the same at
both levels (partition ``4_cts.odb`` ``b6211fbd``, top ``01d09a70``), and so were the partition's netlist,
SPEF, GDS, abstract, timing views and latency files. The partition's databases from ``5_1_grt.odb`` on
differed in the pin-access numbering described above (``5_eco.odb`` ``8dec8ff5`` and ``a8048f05``,
``final.odb`` ``30bb0156`` and ``72ce3d48``), as did the top's ``5_1_grt.odb``.

With the pin access rebuilt before each routed database (commit ``f862dd9``), the partition was built
again in ``/work/main`` from the route stage on, and from scratch in a third clone, ``/var/cache/third/checkout/idir``,
at 8 threads each and at the same time. ``scripts/stage_hashes.py`` wrote this table (first 8 hexadecimal
digits of SHA-256; SPEF and GDS without their dates of writing; build 1 is ``/work/main``, build 2 the
third clone). It was taken while the ECO stage's second round ran in both, so it ends with the first
round's database and extraction. The later results and the top were not compared at this commit::

    ========= ========================= ======== ======== =======
    level     result                    build 1  build 2
    ========= ========================= ======== ======== =======
    idir_bank 1_synth.v                 6ca564ee 6ca564ee same
    idir_bank 2_1_floorplan.odb         abfa8c7f abfa8c7f same
    idir_bank 2_2_pdn.odb               43646355 43646355 same
    idir_bank 2_3_scan.odb              d6f28444 d6f28444 same
    idir_bank 3_1_global.odb            908ee79a 908ee79a same
    idir_bank 3_2_scan_stitched.odb     25ab06fe 25ab06fe same
    idir_bank 3_3_repaired.odb          b1a33241 b1a33241 same
    idir_bank 3_3_place.odb             5cca88f2 5cca88f2 same
    idir_bank 4_1_tree.odb              d6aff84a d6aff84a same
    idir_bank 4_2_repaired.odb          1d943cce 1d943cce same
    idir_bank 4_cts.odb                 b6211fbd b6211fbd same
    idir_bank 5_1_grt.odb               7847afb0 7847afb0 same
    idir_bank 5_route.odb               c894ab8d c894ab8d same
    idir_bank 5_route.spef              ba561bed ba561bed same
    idir_bank 5_eco_1.odb               681d8f7a 681d8f7a same
    idir_bank 5_eco_1.spef              4b78dd47 4b78dd47 same
    ========= ========================= ======== ======== =======

The rebuilt pin access changes the detailed route: at ``f862dd9`` the ECO stage's first round read setup
+8.4 ps and hold +0.7 ps at FF on the route's extraction, where the ``43e17e0`` build had read +5.7 ps and
-0.2 ps. The partition signed off below is the ``43e17e0`` build. The ``f862dd9`` partition has not been
signed off.

The partition's round 1 repaired hold at FF from -0.2 ps on the route's extraction and routed 18 nets again.
Round 2 read setup +7.1 ps and hold +15.7 ps at SS and +8.0 ps at FF on its own extraction, the figures
that sign-off gave, and stopped. ``signoff run signoff/idir_bank.toml --release`` on the second clone's build
at ``43e17e0`` gave::

    SIGNOFF PASS idir_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    hold/func/SS   0.015697 ns   u_pending_table.g_slot[10].stored_tag[5]$_DFF_P_/QN to u_tag_lookup.result_slot[0]$_DFF_P_/SI
    hold/func/TT   0.011118 ns   u_pending_table.g_slot[34].stored_tag[10]$_DFF_P_/QN to u_tag_lookup.result_addr[10]$_DFF_P_/SI
    hold/func/FF   0.00796 ns    u_request_queue.g_slot[18].stored[19]$_DFF_P_/QN to u_request_queue.g_slot[18].stored[14]$_DFF_P_/SI
    setup/func/SS  0.007144 ns   u_tag0.u_ram/rd_out[28] to u_tag_lookup.result_word[24]$_DFF_P_/D

The partition's figures equal those of release 1.0 (``record`` passed against ``runs/signoff.csv``, 18 of
18). The top's tree stage gave the clock tree of release 1.0 again (``4_1_tree.odb`` ``b791c37f``) and the
same ``4_cts.odb`` in both clones (``01d09a70``).

At commit ``82e365d`` both levels were built from two clean clones, ``/work/rel101`` with ``build/`` a link
into ``/var/cache`` (build 1) and ``/var/cache/third/checkout/idir`` with a plain ``build/`` folder (build 2),
at 8 threads each and at the same time. Their earlier stages had been built in the same folders at
``f862dd9`` (build 2 only), ``af48944`` and ``9d949bf``; the stages whose inputs' content had not changed since were kept, and every
other stage was run again. ``scripts/stage_hashes.py`` wrote this table when the top's route stage had
ended in both (the top's ECO stage had not yet run)::

    ========= ========================= ======== ======== ====
    level     result                    build 1  build 2
    ========= ========================= ======== ======== ====
    idir_bank 1_synth.v                 6ca564ee 6ca564ee same
    idir_bank 2_1_floorplan.odb         abfa8c7f abfa8c7f same
    idir_bank 2_2_pdn.odb               43646355 43646355 same
    idir_bank 2_3_scan.odb              d6f28444 d6f28444 same
    idir_bank 3_1_global.odb            908ee79a 908ee79a same
    idir_bank 3_2_scan_stitched.odb     25ab06fe 25ab06fe same
    idir_bank 3_3_repaired.odb          b1a33241 b1a33241 same
    idir_bank 3_3_place.odb             5cca88f2 5cca88f2 same
    idir_bank 4_1_tree.odb              d6aff84a d6aff84a same
    idir_bank 4_2_repaired.odb          1d943cce 1d943cce same
    idir_bank 4_cts.odb                 b6211fbd b6211fbd same
    idir_bank 5_1_grt.odb               b1d69f9f b1d69f9f same
    idir_bank 5_route.odb               c71ee43c c71ee43c same
    idir_bank 5_route.spef              806e1f63 806e1f63 same
    idir_bank 5_eco_1.odb               eabb82be eabb82be same
    idir_bank 5_eco_1.spef              083aa5dd 083aa5dd same
    idir_bank 5_eco.odb                 eabb82be eabb82be same
    idir_bank final.odb                 0dca461b 0dca461b same
    idir_bank final.v                   9e9f0a32 9e9f0a32 same
    idir_bank final.spef                af5f11b1 af5f11b1 same
    idir_bank final.gds                 8928d459 8928d459 same
    idir_bank idir_bank.lef             bddc1fd6 bddc1fd6 same
    idir_bank idir_bank_slow.lib        f13c7814 f13c7814 same
    idir_bank idir_bank_fast.lib        38e9f16b 38e9f16b same
    idir_bank idir_bank_typical.lib     c961b00e c961b00e same
    idir_bank idir_bank_slow.latency    7108bc0c 7108bc0c same
    idir_bank idir_bank_fast.latency    73441d3e 73441d3e same
    idir_bank idir_bank_typical.latency b19a8056 b19a8056 same
    idir      1_synth.v                 aeebe08e aeebe08e same
    idir      2_1_floorplan.odb         f7fe2055 f7fe2055 same
    idir      2_2_pdn.odb               6bf85211 6bf85211 same
    idir      2_3_scan.odb              ef783354 ef783354 same
    idir      3_1_global.odb            bedcbb51 bedcbb51 same
    idir      3_2_scan_stitched.odb     98dc2da5 98dc2da5 same
    idir      3_3_repaired.odb          09582074 09582074 same
    idir      3_3_place.odb             5ef8f8e6 5ef8f8e6 same
    idir      4_1_tree.odb              5cadf4b0 5cadf4b0 same
    idir      4_2_repaired.odb          b1f5226d b1f5226d same
    idir      4_cts.odb                 e7cdc885 e7cdc885 same
    idir      5_1_grt.odb               26ecb9ec 26ecb9ec same
    idir      5_route.odb               c0987ee2 c0987ee2 same
    idir      5_route.spef              f80d205c f80d205c same
    ========= ========================= ======== ======== ====

``signoff run signoff/idir_bank.toml --release -j 3`` on build 1 gave::

    SIGNOFF PASS idir_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    hold/func/SS   0.019094 ns   u_pending_table.g_slot[34].stored_tag[10]$_DFF_P_/QN to u_tag_lookup.result_addr[10]$_DFF_P_/SI
    hold/func/TT   0.011592 ns   u_pending_table.g_slot[34].stored_tag[10]$_DFF_P_/QN to u_tag_lookup.result_addr[10]$_DFF_P_/SI
    hold/func/FF   0.007756 ns   u_pending_table.g_slot[21].stored_tag[26]$_DFF_P_/QN to u_pending_table.g_slot[7].stored_tag[25]$_DFF_P_/SI
    setup/func/SS  0.007374 ns   u_tag0.u_ram/rd_out[18] to u_presence3.u_ram/ce_in
    output_hold/func/FF  0.03686 ns  u_probe_issue.g_entry[0].stored[51]$_DFF_P_/QN to probe_addr[15]

The ECO stage's second round had read the same setup, SS and FF figures on its own extraction. ``record``
passed (18 of 18).

Before and after
----------------

The last column's top is built on the ``82e365d`` partition, whose views differ from release 1.0's, so its
tree is not release 1.0's.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 build (``1aac9d1``)
     - clean clone of ``2e9e2ca``
     - ``43e17e0``, second clone
     - ``82e365d``, two clean clones
   * - top's tree stage, cells mirrored
     - 7,016 (in the session)
     - 7,017 (in the session)
     - 7,016 (own session), the same in both clones
     - 6,950 (own session), the same in both clones
   * - top's ``4_1_tree.odb``
     - ``b791c37f``
     - ``b791c37f``
     - ``b791c37f``
     - ``5cadf4b0`` in both
   * - top's global route, after repair
     - not recorded here
     - not recorded here
     - setup +5.7 ps, hold +8.0 ps (flow's estimate)
     - setup -14.3 ps, hold +7.9 ps (flow's estimate, port paths tightened)
   * - top setup at SS in sign-off
     - +0.7 ps
     - +1.3 ps
     - not yet run
     - not yet run
   * - top hold at SS, TT and FF in sign-off
     - +10.2, +8.2, +4.2 ps
     - +11.8, +9.2, +6.8 ps
     - not yet run
     - not yet run
   * - flat timing, func hold at SS, TT and FF
     - +6.9, +8.2, +4.2 ps
     - +3.2, +8.5, +7.1 ps
     - not yet run
     - not yet run
   * - partition setup, and hold at SS, TT and FF in sign-off
     - +7.1 ps; +15.7, +11.1, +8.0 ps
     - the same
     - the same (``--release``)
     - +7.4 ps; +19.1, +11.6, +7.8 ps (``--release``)
   * - partition's ECO repair rounds
     - one (a single stage then)
     - one (a single stage then)
     - one, then a judging round
     - one (10 endpoints), then a judging round

Open
----

* The top at ``82e365d``: its ECO rounds, sign-off, flat timing with the new reference and the project's
  checks. Its route stage ended in both clones with the same databases (``5_route.odb`` ``c0987ee2``). Its
  global route read setup -14.3 ps after repair; the ECO stage's first round read setup -8.8 ps in func
  mode and hold +5.5, +3.0 and -4.6 ps at SS, TT and FF on the route's extraction, with the clk ports'
  input hold tightened by 12.3 ps, and was repairing when this record was written.
* Release 1.0.1: one ``make signoff`` from an empty build folder at the final commit, ``signoff run
  --release`` at both levels, ``runs/signoff.csv`` recorded from that build and the README's targets table
  from it. With one ECO repair round a level, the build takes about 5 hours on this machine.
* Each ECO route stops once on ``DRT-1231`` and routes again, as described above.
* ``signoff/pending`` keeps the top's hold margin open until then.

The top at ``82e365d`` was not finished: its RTL changed at ``99ce56f``, and the top of ``0066c76``, built
with the scripts of this record, keeps 8.2 ps of hold or more at every corner in sign-off and 7.8 ps in flat
timing, but fails on port skew (`release_select_and_bist_status.rst`_).

.. _release_select_and_bist_status.rst: release_select_and_bist_status.rst
