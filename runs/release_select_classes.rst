Release select by class, and the top laid out for it
====================================================

The per-bank pointers of commit ``99ce56f`` kept each bank's own releases in round-robin order, but
nothing rotated among the banks, and a lightly loaded bank's ready round could wait until the other banks'
own traffic stopped. Commit ``f535d11`` chooses a class first. This record gives the cause, the fix, the
bench runs before and after, the changes to the flow, and the top's three layouts as far as they have run.

Cause
-----

Each entry's priority bit came from its class's pointer (``own_priority[bank]`` for an own entry,
``other_current`` for the others), and the winner was the lowest-numbered entry among all eligible entries
at or above their own class's pointer, or the lowest-numbered eligible entry when there was none. New
rounds take the lowest free entry, so a bank's new round often lies below its bank's pointer. It could then
win only in a cycle in which no eligible entry of any class stood at or above its pointer. With three banks
in an own-only burst, each releasing one round in three cycles because of its grant register, one of them
always had such an entry.

Fix
---

The entries fall into five classes, each bank's own entries and the other entries. A round-robin pointer
over the classes (``class_priority``, loaded at the select from the classes below the winner) chooses the
first class with a candidate, and the chosen class releases by its own pointer as before. The five
within-class searches run side by side with the class choice, so the select path gains only the final
AND-OR of the five results. A class that keeps a candidate is chosen within five releases. The
specification's section on the bank arbiter and ownership table states the bound.

Bench
-----

``+test=light_bank``, now the last part of ``+test=ordering``: banks 0, 1 and 3 own 1,920 lines each as
fast as their ports take the requests, bank 2 owns 600 lines with one round at a time in the table, cores
acknowledge 1 to 12 cycles after each probe, and every bank takes each grant at once. Each own grant is
timed from its round's last ack. Bank 2 must be granted within 16 cycles, and the busy banks' rounds are
held to the own burst's bound of 33 other grants of their bank. On the RTL before the fix (``2a4658a``'s
bench):

.. code-block:: text

   ERROR ... edge 10390: grant id 32 of own round of bank 2 line 0008008082 holders 000040 (entry 13)
   came 5059 cycles after its last ack at edge 5331 (at most 16)
   light bank: bank 2, 600 own rounds (32 contended), 3 over 16 cycles

.. list-table::
   :header-rows: 1

   * - worst wait after the last ack
     - RTL of ``99ce56f``
     - RTL of ``f535d11``
   * - bank 2 (one round at a time)
     - 5,059 cycles, 3 rounds over 16
     - 6 cycles
   * - banks 0, 1 and 3
     - 29, 32 and 31 cycles
     - 29, 32 and 29 cycles
   * - bank 2's grants while the other banks are busy
     - 32 of 600
     - 295 of 600

With the fix the own bursts at 70, 80 and 90% grant ready pass with at most 13, 11 and 11 other grants of
a round's bank ahead of it, and the longest waits after ready are 56, 48 and 48 cycles. ``signoff run
signoff/idir.toml --only lock,design,bench,coverage,mutants`` at ``f535d11`` (before the new test):
every item passes, the bench 16 of 16.

Flow
----

Three changes went in before the new layout's stages that they touch:

- Tree stage (``e91c565``): a top port register more than 30 ps early gets a buffer (40 ps before). On the
  top of ``050897a`` routing widened the port registers' spread from 41.6 ps at the tree stage to 53.4 ps
  at SS, 2.1 ps inside sign-off's 55.5 ps.
- ECO stage (``30ec66c``): a setup or hold repair that stops with ``RSZ-0074`` routes the named net again
  and resumes. On a copy of round 2's database of ``050897a``, a retry after restarting the incremental
  router, a retry with the net ``dont_touch`` and a move list without buffering all stopped again on
  ``net4947``, whose tree from its global route reached one of its 21 loads. Reconnecting one of its pins,
  which marks it changed, and restarting the router routed it afresh, and the repair then ended with no
  setup violation (+0.04 ps on that net's new route estimate) and hold +8.15 ps against its 8.0 ps target.
- ECO stage (``79445f3``): a routed round is kept when the stage runs again on the same inputs.

First layout
------------

The top was built from synthesis with 8 threads at ``e91c565`` (the RTL of ``f535d11``), on the unchanged
partition. Its stages after routing run on the scripts of the commit that adds this record. A second checkout at another path
ran the same stages beside it.

.. list-table::
   :header-rows: 1

   * - stage
     - figure (flow's own timing, port paths tightened)
   * - synthesis
     - 14,729 cells (12,392 at ``0066c76``), the increase in the ownership table's release select
   * - tree stage
     - balance in 3 and 2 rounds; port registers within 28.7 and 14.6 ps of the mean at SS and FF (mean
       396.1 ps at SS); partition registers 5.4 ps after the top's mean at SS with one source buffer;
       after repair setup +0.1 ps and hold +2.7 ps, 240 hold buffers
   * - global route, after repair
     - setup +4.4 ps, hold +8.1 ps, no overflow (24.5% usage)
   * - detailed route
     - 14,667 violations after the first iteration, 5 after the eleventh, 1 after the twentieth and last
       (M4 spacing between VSS and ``clknet_0_u_ownership_table.g_entry[19].entry_clk`` at x 171.0 um,
       y 109.1 um); 215 minutes in all, the last nine iterations mostly on one thread
   * - ECO round 1, on the route's extraction
     - setup -49.6 ps (157 endpoints, worst at ``u_queue3``'s register file write data) and hold -2.7 ps at
       FF; repaired to +0.3 ps and +8.1 ps on estimated wires (98 resizes, 13 pin swaps, 31 hold buffers;
       on the clock, 8 drivers sized up, 7 buffers, and a buffer behind each of 16 macro clock gates), 424 nets to route again; one ``DRT-1231`` retry; the
       detailed route read 15,404 violations after its first iteration (1,348 in the first ECO round of
       ``0066c76``) and was stopped there
   * - checkouts compared
     - the same ``1_synth.v``, ``3_3_place.odb``, ``4_cts.odb`` (``71a832b2``), ``5_1_grt.odb``
       (``517c912c``) and ``5_route.odb`` (``042c9f45``)

The route stage's database is drawn in ``idir_route_e91c565.png``. The detailed route's last violations lie in one spot of the ownership table, at about x 165 to 176 um and
y 106 to 110 um, where signal and clock wires of the entries' clock gates (``g_entry[*].entry_clk`` and
their tree nets) break spacing to the VDD and VSS vias of the M2 to M5 stacks, on M3 and M4. A count of
cell area in 5 um bins of ``4_cts.odb`` puts the die's densest bins there: 92% at x 170 to 175 um, y 105
to 110 um, with 21 clock cells, and 81 to 87% along the same row from x 165 to 200 um. The previous top
(``0066c76``) routed to no violation with 2,337 fewer synthesized cells. The cells in that row are not the
new select logic. Between x 165 and 180 um and y 105 and 111 um, ``4_cts.odb`` holds 118 scan flops, most
of them the entries' slot and set registers, 18 of the entries' clock gates, 78 BUFx6f and 13 BUFx4f, most
of them the small trees that the tree builder puts behind each entry clock gate (``clkbuf_0_*`` and
``clkbuf_1_*``, three buffers for about 20 registers), and 48 slew buffers.

Padding and the first layout's remaining steps
----------------------------------------------

The first layout's ECO stage was stopped in its first round's detailed route, which at the route stage's
pace in the dense row would have run for hours. The trees behind the entries' clock gates are the likely
lever on the row's density, since they add three large buffers for each gate.

One site of placement padding on each side of every cell was tried in a scratch folder through the tree
stage. The densest bin read 74% after placement and 86% after the tree stage (71% and 92% without), and
the tree stage's repair ended at setup +6.2 ps and hold +7.8 ps with 238 hold buffers. The padding set in
the top's settings, before the database is read, gave the same ``3_3_place.odb`` and ``4_cts.odb`` as set
after it. Commit ``15763ec`` puts it in ``flow/idir/settings.tcl``.

The second checkout's route stage gave the same ``5_route.odb`` (``042c9f45``) and DRC report, and a SPEF
that differs only in its date line.

Clock slew in the tree stage
----------------------------

The first layout's ECO round found 8 register clock nets and the 16 register-file clock gates over the
60 ps clock-pin limit, and mended them on the routed database after its timing repair: 8 drivers sized up,
7 buffers, and a buffer behind each gate. On the route's own extraction, read in a scratch session with
the slow library, ``u_queue3``'s register-file write data (``wdata_in[35]``) stood at +30.1 ps. With the
round's clock buffers in, that pin led the round's setup repair at -82.7 ps. The tree stage's own database
(``4_cts.odb`` of the padded layout, estimated wires, SS) already held 12 register clock nets over 48 ps
(the TAP's two leaves at 131 and 178 ps, the free-running leaves at 62 and 76 ps, configuration-register
leaves at 66 to 74 ps, and a port-balance buffer's net at 103 ps) and all 16 register-file gates at 288 to
295 ps, against 287 to 299 ps routed.

Commit ``01d7349`` moves the ECO stage's procedures into ``flow/scripts/clock_slew.tcl`` and calls them in
the top's tree stage, after the tree and again after the port registers' last balance, against 48 ps at
SS. The ECO stage still checks at 60 ps. The partition's flow is unchanged: its tree stage, run again on
that commit, gave the same ``4_cts.odb`` (``b6211fbd``), and its ECO stage the same ``5_eco.odb``
(``eabb82be``) with the same log lines.

Second layout
-------------

The top of ``01d7349``, 8 threads, from the synthesis of ``e91c565`` (the same ``1_synth.v``), with the
padding and the tree stage's slew repair:

.. list-table::
   :header-rows: 1

   * - stage
     - figure (flow's own timing, port paths tightened)
   * - tree stage
     - slew: 12 clock nets and 16 macro clock gates over 48 ps, then 12 drivers sized up and 13 buffers
       added, none left; after the balance, 2 more nets sized up. Partition registers 0.9 ps after the
       top's mean at SS (19.2 ps at FF) with one source buffer; balance in 3 and 2 rounds. Before repair
       setup -256.5 ps and hold -46.1 ps; after repair setup +6.5 ps and hold +5.7 ps, 239 hold buffers.
       Port registers within 41.7 ps (SS) and 27.6 ps (FF) of the mean arrival (398.6 and 228.8 ps)
   * - global route
     - no overflow (24.9% usage); setup -81.5 ps and hold -3.6 ps before repair, +2.2 ps and +8.1 ps
       after
   * - detailed route
     - violations after each iteration: 14,724, 4,635, 3,714, 496, 142, 74, 66, 32, 31, and 2 after
       each of the last eleven; 4 h 11 min; 2 shorts left on M4; no antenna violation; design area
       67,299 um2 at 83% utilization (the router's report)
   * - ECO round 1, on the route's extraction
     - setup -55.4 ps (55 endpoints, worst at ``u_ownership_table.releasing_onehot[20]``), hold +7.9,
       +3.4 and +0.2 ps at SS, TT and FF; partition registers 13.5 ps before the top's mean at SS;
       no register clock net and no macro clock gate over 60 ps. The setup repair stopped in its
       first move with ``RSZ-0074`` on ``net4820`` (``fanout4822/Y``, 24 loads: "found route to 1 pins,
       expected 24"); the stage's retry rerouted the net five times, each time with the same error,
       and the stage failed
   * - second checkout
     - the same ``1_synth.v``, ``3_3_place.odb``, ``4_cts.odb`` (``db657c61``) and ``5_1_grt.odb``
       (``55d2e4d2``); stopped in its detailed route to free memory for the scratch test below

The port registers' spread at the tree stage grew from 28.7 ps to 41.7 ps. The latest ones are
``bank_dir_ready`` (+42.0 ps) and ``u_reset_sync.first`` (+41.2 ps), behind two of the slew repair's new
buffers (``clock_slew7354`` and ``clock_slew7353``) on the free-running leaves. The balance buffers early
branches and removes delay buffers above late ones, and none lies above these. Sign-off allows 55.5 ps;
on the first layout routing widened the early side from the tree stage's 30 ps to 41.7 ps.

The last violations lie in the same spot as the first layout's: the M4 landing pads of the VDD and VSS via
stacks at x 169.0 and 173.2 um, y 107.7 and 109.1 um, against the entry clock gates' nets
(``g_entry[19].entry_clk`` and ``clknet_0_u_ownership_table.g_entry[16].entry_clk``). The 74 left after
the sixth iteration were all on M2 to M4 and V3, between x 169 and 200 um and y 106 and 110 um, 45 of them
naming an entry clock net (the router's report of that iteration).
By the count of cell area in 5 um bins (cells without their padding), the densest bins of ``4_cts.odb`` are
84.8% and 84.3% at x 170 to 180 um, y 105 to 110 um, with 19 and 28 BUFx6f and 6 and 7 ICGx1 (which
of the buffers belong to the entry gates' trees was not counted on this database).

The ECO stage's detailed route
------------------------------

Every net of the routed database keeps its global-route guides (22,842 of them), and the ECO stage's
detailed route assigns tracks to all of them again. In a scratch session on the first layout's
``5_route.odb``, with two nets' wires destroyed and nothing else changed, the router's track assignment
covered 113,927 vertical and 88,525 horizontal wires, and its first iteration stood at 289 violations
halfway, after 11 minutes, with 14 GB of memory; it was stopped there. By that test an ECO round on this
top costs a detailed route through the dense row however small its repair.

The ECO stage's retry on ``RSZ-0074``
-------------------------------------

On a copy of round 1's inputs in a scratch folder, the error came back on ``net4820`` after each reroute,
and also with ``dont_touch`` on the net and on its driver. The error follows a failed rebuffering of
``u_ownership_table.g_entry[12].entry_own``'s output (``RSZ-0075``) in the repair's first move. With
``-skip_buffering -skip_buffer_removal`` added after the second failure, the setup repair ended at
+0.22 ps (63 resizes, 19 pin swaps, 5 clones, on estimated wires for the changed nets), the hold repair
added 10 buffers, and 241 nets were left to route again; that scratch round was stopped in its detailed
route. Commit ``923bdc8`` makes this the stage's second retry for a net, and names each attempt's log by
its kind, so that the hold repair's log no longer overwrites the setup repair's. The main build's ECO
stage was started again on that commit.

The second layout's ECO stage was not resumed: the build machine was replaced before its rerun on
``923bdc8`` ended, and its build folder was lost with it.

Both levels rebuilt from the repository
---------------------------------------

On the new machine both levels were built again from the committed files, 8 threads each. The
partition's flow of ``8a0ac1b`` (its stages unchanged since ``01d7349``) gave the same ``5_eco.odb``
(``eabb82be``) as its database of record. Its route left no violation, and its ECO stage took two
rounds: round 1 read setup +8.1 ps and hold -0.4 ps at FF on the route's extraction and repaired 10 hold
endpoints (22 nets routed again, one ``DRT-1231`` retry); round 2 read setup +7.4 ps and hold +7.8 ps at
FF (+19.1 ps at SS) and stood. The top's synthesis gave the same ``1_synth.v`` as ``e91c565``, and its
``3_3_place.odb`` (``c7236c8a``) equals the second layout's.

Trials on the placed partition's views
--------------------------------------

Before the third layout, the top's tree and route stages were tried in scratch folders, 4 threads, on the
views of the placed partition (so their figures are not those of the final views). Cell area was counted
in 5 um bins without padding.

.. list-table::
   :header-rows: 1

   * - trial
     - densest bins after the tree stage
     - tree stage
     - global route, after repair
   * - A: flow of ``8a0ac1b``
     - 81.6%, 80.8%; 21 bins over 70%
     - setup -17.5 ps, hold -0.5 ps, 387 hold buffers; port registers within 49.1 ps at SS
     - setup -316.5 ps at ``scan_out[21]`` (a 655 ps wire estimate after the setup repair), so detailed
       route was not started
   * - B: A with the small gated trees cut to their root buffer
     - 83.9%, 80.8%; 20 bins over 70%
     - 78 gates, 156 buffers removed; 44 roots sized up by the slew check, 23 slew buffers; setup -18.9
       ps, hold -4.3 ps, 414 hold buffers; port registers within 52.5 ps at SS
     - setup -6.9 ps, hold +8.1 ps
   * - C: A with the placement padding also given to the global placer
     - after placement 79.9% (73.9% in A), 7 bins over 70% (1 in A)
     - not run to the end
     - not run
   * - E: B with late port branches moved up their chain
     - as B
     - setup +0.8 ps, hold -3.3 ps, 407 hold buffers; port registers within 34.0 ps at SS (the probe
       queue's read data from +52.5 to +16.8 ps); 1 of 6 moves kept, 5 moved back for slew
     - not run

In every trial the densest bins hold the ownership table's entry registers: the densest bin of B's
``4_cts.odb`` (x 165 to 170 um, y 100 to 105 um) holds 28 scan flops, 7 clock gates and 11 root buffers,
the flops alone 41% of the bin. Cutting the gated trees takes out buffers and the spacing-rule nets
between them, but the slew check sizes the remaining roots up, so the peak density stays where it was.
Padding for the global placer (C) made placement denser in more bins, and was not kept. Commit
``34d5100`` keeps B and E in the tree stage.

Routing violations in the ECO stage
-----------------------------------

The ECO stage did nothing of its own for violations that the route left: a round whose timing met its
margins stood as done with them, and one that repaired rerouted only the nets that its repair changed.
From ``34d5100`` the nets named in the routing report of the round's input lose their wires and get new
guides, and a round stands as done only with no violation in its input. The report's parser stops the
stage on a line it does not know; it was seen to fail on a report with an unknown line. On the
partition's route stage report after its fourth iteration it found 1 violation on ``net2002``, and 36 on
24 signal nets after the third.

Third layout
------------

The top of ``34d5100``, 8 threads, on the partition's final views:

.. list-table::
   :header-rows: 1

   * - stage
     - figure (flow's own timing, port paths tightened)
   * - tree stage
     - 78 gated trees cut to their root buffer (156 buffers); slew: 47 clock nets and 16 macro clock
       gates over 48 ps, 47 drivers sized up and 37 buffers added, none left; partition registers 2.5 ps
       after the top's mean at SS (20.3 ps at FF), one source buffer; 5 late port branches moved and all
       5 moved back for slew, in both balances; before repair setup -255.6 ps and hold -50.5 ps; after
       repair setup +1.2 ps and hold +2.0 ps, 277 hold buffers (239 in the second layout); port
       registers within 42.2 ps (SS) and 27.8 ps (FF) of the mean arrival (398.0 and 228.6 ps)
   * - global route
     - no overflow (24.7% usage); setup -86.5 ps and hold -3.3 ps before repair, +2.6 ps and +8.0 ps
       after
   * - detailed route
     - violations after each iteration: 12,917, 3,436, 2,903, 197, 29, 2, 1, 1 and 0 after the ninth;
       42 minutes of routing (4 h 11 min and 2 shorts left in the second layout); no antenna violation;
       design area 67,288 um2 at 83% utilization (the router's report)
   * - ECO round 1, on the route's extraction
     - setup -68.4 ps, hold +9.2, +4.1 and -1.3 ps at SS, TT and FF; partition registers 11.9 ps before
       the top's mean at SS; 2 register clock nets over 60 ps; port registers from -41.8 ps to +38.9 ps
       of the mean at SS (``u_ownership_table.g_grant[3].bank_grant_valid`` and
       ``u_queue6.probe_data[30]``); no routing violation in its input. Setup repaired to +0.8 ps on
       estimated wires (45 resizes, 22 pin swaps, 8 clones), 2 clock slew buffers, 9 hold endpoints
       repaired, 223 nets routed again: 3,133, 888, 696, 119, 44 and 0 violations, 42 minutes
   * - ECO round 2
     - setup -171.2 ps (63 endpoints, worst at ``u_ownership_table.releasing_onehot[1]``), hold +16.9,
       +9.8 and +1.7 ps at SS, TT and FF; port registers from -40.6 to +38.5 ps. The setup repair stopped
       twice on ``RSZ-0074`` (``net4207``, ``fanout4209/Y``), and its retry without buffering moves ended
       at +0.7 ps (16 resizes, 11 pin swaps, 2 clones); 3 hold endpoints repaired; 174 nets routed again:
       2,532, 748, 541, 61, 16, 4, 4 and 0 violations
   * - ECO round 3
     - setup -83.1 ps (59 endpoints, worst at ``u_ownership_table.last_release[22]``), hold +16.2, +12.0
       and +8.3 ps at SS, TT and FF; port registers from -40.7 to +38.6 ps; repaired to +0.5 ps on
       estimated wires (13 resizes, 13 pin swaps, 1 clone); the incremental global route of the 78 changed
       nets then ended with congestion (``GRT-0116``) and the stage stopped

The densest bins of ``4_cts.odb`` lie in the same row as before, at x 170 to 185 um, y 105 to 110 um:
82.9%, 81.9% and 80.2% (84.8% and 84.3% in the second layout). The densest holds 35 scan flops, 4 clock
gates and 5 BUFx16f root buffers. Under the 64 entry and state gates stand 97 buffers (204 in trial A, 192 of
them BUFx6f). The latest port registers are ``bank_dir_ready`` (+43.7 ps) and
``u_reset_sync.first`` (+42.9 ps), behind a slew buffer on the free-running register tree
(``clock_slew_buffer7363``) and eleven delay buffers; moving their branch up that chain gave a clock slew
over 48 ps at the slew buffer, so the move went back. The global route's congestion is drawn in
``idir_congestion_34d5100.png``, the placement in ``idir_placed_34d5100.png``, and the database of ECO
round 2, routed without violation, in ``idir_route_b0cda87.png``.

The route stage now ends clean in 42 minutes, but the ECO rounds do not converge: the route's
extraction read setup -68.4 ps, each round's repair met setup on estimated wires for the nets that it
changed, and the next round read the same paths of the release select (``releasing_onehot``,
``last_release``) at -171.2 and -83.1 ps once those nets were routed and extracted in the dense row. Round 3's repair moved 13 cells there, and the incremental global route
of its 78 nets could not end without congestion. Round 2's worst path, read in a scratch session on
round 1's database and extraction (SS, ``func``), runs from ``u_ownership_table.g_entry[16].entry_own``
through ``clone10919``, an AND5x1 that round 1's repair had cloned for 9 loads: on its routed net it drove
18.5 fF with 288.5 ps of slew and 208.9 ps of delay. The repair had read the clone's new net without
wires, since a net that the ECO stage makes has no extracted parasitics.

From commit ``48ff877`` the ECO stage repairs setup only by moves that keep the routed
nets (sizing, Vt swaps and pin swaps; no buffering, no cloning and no buffer removal). Tried on a copy of
round 3's inputs in a scratch folder (8 threads), the repair went from -83.1 ps to +0.1 ps with 12
resizes and 11 pin swaps, 73 nets were left to route again, the incremental global route ended without
congestion, and the detailed route ended clean after ten iterations (1,224, 334, 266, 37, 16, 4, 2, 1,
1 and 0 violations). The scratch round 4 then read setup -56.2 ps on that round's extraction, hold +16.2,
+11.9 and +8.2 ps at SS, TT and FF, and port registers from -40.7 to +38.5 ps. The repair without new nets
does not stop the stage, but the routed paths still miss: the nets that a repair touches in the dense row
come out slower once routed again than their global-route estimate, whatever the move.

Not run
-------

The third layout's ECO stage stopped in round 3 (``GRT-0116``); finish, the top's whole sign-off, flat
timing of the die and the project's checks have not run on it, nor has the ECO stage of ``48ff877`` in
the main build. What was not tried: an ECO repair to a setup margin above zero for the changed nets, more
setup margin for the release select's paths before routing, and more room for the ownership table's
entry registers at placement. The
partition's whole sign-off passed on this machine (SIGNOFF PASS, 29 checks, and 28 with ``--record``,
whose figures are in ``signoff.csv``). A second build of the partition at another path, on the flow of
``b0cda87`` (its ECO stage on that commit's scripts), gave the same ``5_eco.odb``, ``final.odb``
(``0dca461b``), netlist, abstract, timing views and latency files, a SPEF that differs in its date line
and a GDS that differs only in the dates of its library and structure records (a record-by-record
comparison with those dates left out). The top's checkouts were not compared on this commit.
