Instruction directory specification
===================================

The instruction directory is the decoded-instruction inclusion directory of one cluster's shared L2. The
die has 96 cores in 12 clusters of eight, and each cluster's four-bank L2 has one directory. For each L2
line and each of the eight cores it keeps three holder bits (instruction cache, micro-op cache and
in-flight fetch). A fill sets a bit and a core eviction clears one. An ownership request probes the cores
that hold the line and is granted when every probed core has acknowledged. When a fill needs a way that
holds another line, the directory back-invalidates that line's holders. The block is built in ASAP7 for
900 MHz at SS, 0.63 V, 100 C. Ports, registers and the outcome of every request are specified in the
Interface document, and this document gives the design behind them.

Levels and names
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 26 22 24

   * - level
     - module
     - instances
     - configuration
     - planned placed cells
   * - partition
     - ``idir_bank``
     - ``u_bank0`` to ``u_bank3``, one per L2 bank
     - ``signoff/idir_bank.toml``
     - about 14,500 each (ceiling 29,000)
   * - top
     - ``idir``
     - one
     - ``signoff/idir.toml``
     - about 13,000 own (ceiling 26,000)

The partition is hardened once and placed four times. Its request queue depth (``REQUEST_QUEUE_DEPTH``, 8
to 24) is the sizing parameter. It is 24, the largest setting. The planned sizes follow the first
synthesis at that depth. The first estimates (22,000 cells a partition, 16,000 at the top) were high
because they took a sixth of the cells to be flops and 0.12 um2 as the mean cell, while the RTL maps to
about 3,200 flops a partition with most of the compare logic in wide AOI and XOR cells (run record on the
request queue depth). Constants are in the package ``idir_pkg``. The SRAMs, the clock gate and the
synchronizers are used only through the wrappers ``idir_sram_256x64``, ``idir_regfile_32x46``,
``idir_clock_gate``, ``idir_sync`` and ``idir_reset_sync``.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - clock
     - period
     - use
   * - ``clk``
     - 1.111 ns in ``func``, 10 ns in ``shift``
     - Main clock of both levels. Memory BIST runs on it at speed.
   * - ``tck``
     - 20 ns
     - TAP, top only, asynchronous to ``clk``.

Uncertainty is 33 ps for setup and 8 ps for hold on both clocks in both modes. The two sign-off modes are
``func``, with ``scan_en`` held at 0, and ``shift``, with ``scan_en`` held at 1. There is no divided clock.

Three signals cross between ``clk`` and ``tck``. The BIST start level goes from ``tck`` to ``clk`` through
``idir_sync``, and BIST done goes back the same way. The 40 fail bits are copied into ``tck`` only while
the synchronized done is high. The ``clk`` side loads them only at the end of a run, before done rises,
and neither ``rst_n`` nor a new start changes them, so they are constant whenever ``tck`` can see done high
and need no synchronizer. This also holds for the two ``tck`` edges after ``rst_n`` has cleared done. ``rst_n`` enters ``clk`` through ``idir_sync``, and ``trst_n`` enters ``tck`` through
``idir_reset_sync``.

Reset
-----

``rst_n`` resets the ``clk`` domain and ``trst_n`` the TAP. Neither reaches the other domain. No ASAP7 scan
flop has an asynchronous reset, so registers that hold state reset synchronously. ``rst_n`` passes a
two-stage synchronizer at the top, which feeds the top's ``clk`` logic and the four partitions, and each
partition registers it once more. ``trst_n`` clears the two stages of ``idir_reset_sync`` directly, which
are the only flops with an asynchronous reset (``DFFASRHQNx1``, not a scan flop), and the stages release on
the second rising edge of ``tck``. Their output resets the TAP controller, its instruction register and the
BIST start level synchronously, on the first rising edge of ``tck`` after ``trst_n`` falls. The start level
is therefore known before the ``clk`` side leaves a reset that ends together with ``trst_n``. Registers that
are fully written before they are read (data fields of queues and pipeline stages, free entries of tables)
have no reset.

The fill stage has no reset, because the bus belongs to the neighbor and a reset of this block must not
drop its beats. A ``rst_n`` alone empties the directory and every queue and table, stops a BIST run, runs
the initialization sweep and holds ``core_dir_ready`` and ``bank_dir_ready`` low until it ends. A
``trst_n`` alone leaves all ``clk`` traffic and a BIST run in progress untouched. The exact behaviour at the
ports, including the first cycle after each reset, is given in the Interface document, section Reset.

Partition
---------

Each partition holds 256 sets of 8 ways for one L2 bank. A request address is ``{tag[27:0], set[7:0]}``.

Macros and word layouts
~~~~~~~~~~~~~~~~~~~~~~~

Tags sit in four ``fakeram_256x64`` macros and presence in four more. Tag macro ``m`` (``m`` = 0 to 3)
holds ways ``2m`` (bits 31:0) and ``2m+1`` (bits 63:32) of every set at the address of the set, and
presence macro ``m`` holds the same two ways. The two ways of a word are partners.

.. list-table:: Tag way, 32 bits
   :header-rows: 1
   :widths: 15 25 60

   * - bits
     - field
     - meaning
   * - 27:0
     - tag
     - Line tag.
   * - 28
     - valid
     - The way holds a line.
   * - 29
     - use
     - Set when the way is filled or hit by a fill, cleared when its partner is.
   * - 30
     - parity_low
     - ``^{tag[13:0], valid}``.
   * - 31
     - parity_high
     - ``^{tag[27:14], use}``.

.. list-table:: Presence way, 32 bits
   :header-rows: 1
   :widths: 15 25 60

   * - bits
     - field
     - meaning
   * - 23:0
     - holders
     - Bit ``3c+s`` for core ``c`` and structure ``s`` (0 instruction cache, 1 micro-op cache, 2 fetch).
   * - 24
     - pending
     - Probe-pending, an advisory copy of the pending table.
   * - 29:25
     - check
     - SEC-DED check bits ``check[4:0]``.
   * - 30
     - overall
     - Overall parity.
   * - 31
     - spare
     - Written 0, never checked.

The macros have no write mask, so every write rewrites both ways of a word. The partner way, which the
lookup does not write, is written back exactly as it was last written, either as read or as forwarded from
the older lookup, and is never re-encoded. An uncorrectable error in it therefore stays visible.

SEC-DED code
~~~~~~~~~~~~

The code protects the 25 data bits ``d[24:0] = {pending, holders}``. It is a Hamming code over positions 1
to 31 with check bit ``k`` at position ``2^k`` (``k`` = 0 to 4). The data bits take the positions that are
not powers of two in ascending order, so ``d[0]`` to ``d[3]`` sit at 3, 5, 6 and 7, ``d[4]`` to ``d[10]`` at
9 to 15, and ``d[11]`` to ``d[24]`` at 17 to 30. Position 31 holds no bit. Check bit ``k`` is the XOR of the
data bits whose position has bit ``k`` set. The overall bit is the XOR of ``d[24:0]`` and ``check[4:0]``, so
the all-zero word is a code word.

On a read, the syndrome ``s`` is the recomputed check XOR the stored check, and ``o`` is the XOR of all 31
stored bits (data, check and overall).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - syndrome
     - result
   * - ``s`` = 0, ``o`` = 0
     - Clean.
   * - ``o`` = 1
     - Single error, corrected. ``s`` names the position, and ``s`` = 0 means the overall bit. An error
       on a check or overall bit leaves the data as read.
   * - ``s`` != 0, ``o`` = 0
     - Uncorrectable.

Tag parity
~~~~~~~~~~

Parity is even. A tag way is good when ``^{tag[13:0], valid}`` equals bit 30 and ``^{tag[27:14], use}``
equals bit 31, so every one of its 32 bits is covered and the all-zero way is good. When a write changes
only a use bit, bit 31 is flipped with it rather than recomputed from a tag that may be wrong. A way with bad
parity is dropped from the hit in the compare cycle.

With ``ECC_ENABLE`` at 0 neither code is checked or corrected, and ways and holders are used as read. Both
codes are still written.

Units
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 24 54

   * - unit
     - module
     - job
   * - request queue
     - ``idir_request_queue``
     - FIFO of ``REQUEST_QUEUE_DEPTH`` requests with a bypass register. Issues the head only on the issue
       phase and only when the probe buffer and, for an own request, the pending table have room. Requests
       taken and requests popped are counted apart, so ``req_valid`` reaches only clock gate enables and
       the head valid bit, and request data goes straight to the entries.
   * - tag compare and victim select
     - ``idir_tag_lookup``
     - Reads the four tag macros, compares eight ways, decides hit, victim, recovery or replay, and writes
       tag and use bits.
   * - presence read-modify-write
     - ``idir_presence_rmw``
     - Reads one presence macro, checks and corrects it (``idir_secded_decode``), updates holder and
       probe-pending bits, re-encodes (``idir_secded_encode``), writes back and forms the probe message.
   * - pending table
     - ``idir_pending_table``
     - Own rounds in flight, searched by set at issue, written by own lookups, cleared by ``release_*``.
   * - probe issue
     - ``idir_probe_issue``
     - Probe messages in a skid buffer of at least three entries under ``probe_ready``. Messages pushed and
       popped are counted apart, so ``probe_ready`` reaches only clock gate enables.
   * - memory BIST
     - ``idir_bank_bist``
     - March C- on the eight macros at speed and the initialization sweep (``idir_march``).

Pipeline
~~~~~~~~

A free-running phase toggle, reset to a fixed value, allows a lookup to issue only on one phase. Every
lookup therefore reads the tag macros on one parity of edges and writes them on the other, and the same
holds for the presence macros, so no read meets a write on these single-port macros. Edges are counted from
the edge at which the request is accepted (edge 0).

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - edge
     - action
   * - 0
     - Request written into the queue, or into the bypass register when the queue is empty.
   * - 1 (2 off phase)
     - The head drives the set to all four tag macros, which are all enabled. The pending table is
       searched by the head's set and tag, and the result is registered.
   * - 2
     - Eight ways compared, bad-parity ways dropped from the hit. Hit way, victim, recovery way or replay
       decided. Exactly one presence macro is enabled and captures its word. An own lookup allocates its
       pending slot. The head is popped unless the lookup replays.
   * - 3
     - Presence word checked and corrected, and registered. Tag write register loaded with the new tag or
       use bits.
   * - 4
     - Holder bits updated and re-encoded into the presence write register. Tag macro written. Probe
       message registered into the skid buffer, which drives ``probe_*``.
   * - 5
     - Presence macro written. The top's bank arbiter takes the message, allocates an ownership entry and
       writes the probes into the core queues, or into a core port register through the empty-queue
       bypass.
   * - 5 or 6
     - Probe valid on the core port through the bypass. Through the queue macro it takes two cycles more.

An uncontended own request reaches the core port 5 or 6 cycles after acceptance, against the limit of 7.
The bypass into the core port register is therefore mandatory.

Forwarding
~~~~~~~~~~

The tag write of a lookup lands after the tag read of the next lookup, and its presence write after the
next one's presence read, so both stages forward. A younger lookup two cycles behind an older one on the
same set takes, way by way, the ways that the older lookup changed from the older one's tag write register,
and its other ways from its own read. A younger lookup on the same presence word takes only the way that the
older one changed, as its updated data bits, and its other way from its own corrected read. Forwarding a
whole word would overwrite the younger lookup's partner way with the older lookup's stale copy of it.

The same-set loop runs from the updated-data register through the forward mux into the corrected-word
register, and from there through the holder update back to the updated-data register, one step a cycle.
SEC-DED decode sits before the mux on the macro's read path and encode after the update on the write path,
so neither is inside the loop.

Pending table
~~~~~~~~~~~~~

The pending table is the authority on own rounds in flight, because victim select needs the pending state
of all eight ways at edge 2, before any presence word is read. It has ``PENDING_SLOTS`` = 40 slots of
``{valid, set, way, hit, tag}``. An own lookup allocates the lowest free slot at edge 2, with its way for a
hit and with its tag in every case. The probe message carries the slot (``probe_slot``), and the top frees
it with ``release_valid`` and ``release_slot`` in the cycle that it sends the grant. A release is always
accepted, takes one cycle and touches no macro, so it costs no lookup slot.

The probe-pending bit of every presence word written is rewritten from the way mask that the lookup found
in the table, plus its own allocation. The bit is advisory and nothing reads it for a decision.

Slots are held from edge 2 of an own lookup until the release. At most 32 are held by rounds in the
ownership table and at most 3 more by messages between edge 2 and the arbiter, because a lookup issues only
while the three-entry skid buffer has room for every lookup in flight. At most 35 of the 40 are therefore
in use, and the issue condition on a free slot does not bind in operation.

Requests and replay
~~~~~~~~~~~~~~~~~~~

The outcome of each request type is listed in the Interface document, section Requests. The lookup decides
it at edge 2. A replay writes nothing and sends no probe, and the request stays at the head of the queue
and issues again in the next issue slot, so the bank's order is kept. A lookup replays in three cases:

#. A way of the set, enabled or not, has bad tag parity. The lookup recovers the lowest such way instead
   (below), and the request then replays.
#. A fill finds its line in the pending table. It matches any slot with its set and tag, whether that slot
   was allocated by a hit or a miss. Matching hit slots by way alone misses a line whose way was
   recovered while its own round was in flight.
#. A fill misses and has no eligible victim, because every enabled way is pending or bad.

Victim selection
~~~~~~~~~~~~~~~~

A way is eligible when it is enabled in ``WAY_ENABLE``, is not the way of a pending hit slot, and has good
parity. The victim is the lowest invalid eligible way, else the lowest eligible way with use 0, else the
lowest eligible way. The fill writes the new tag valid with use 1 and good parity, clears the partner's use
bit, and writes presence with the requester's bit alone. A valid victim with holders gets a
back-invalidation round (kind 1) for the old line. Disabled ways still hit, so a line is never lost from
tracking by a change of ``WAY_ENABLE``.

Recovery
~~~~~~~~

Recovery keeps a core from holding a line that the directory no longer tracks. With ``ECC_ENABLE`` at 1:

* A bad-parity tag way ``r`` is recovered by the first lookup in its set. That lookup reads ``r``'s presence
  word and sends a set probe (kind 2) to its holders, or to all eight cores when the word is uncorrectable,
  and no probe when the holders are zero. It writes tag way ``r`` and presence way ``r`` as zero.
  Because the tag cannot be trusted, the set probe names only the bank and set, and the cores invalidate
  every instruction-side line there. Any way with bad parity is thus treated as occupied and is recovered
  before it is reused and before an own request in its set is granted.
* An uncorrectable presence word on the way that a lookup touches is treated as held by every core. An own
  request probes all eight cores, a fill hit or evict hit back-invalidates the line at all eight cores, and
  a fill miss back-invalidates the victim's old line at all eight cores.
* A correctable error is written back corrected in the way that the lookup writes, even when its bits keep
  their values, and is left as it is in the partner way.

Initialization sweep and BIST
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After reset the partition writes zero to all 256 addresses of its eight macros, one address a cycle in all
eight at once. An all-zero word is an invalid tag way with good parity and a clean presence way without
holders. ``req_ready`` is low until the sweep ends, when ``init_done`` rises.

A ``bist_start`` pulse runs March C- on the eight macros at speed, one operation a cycle in all eight at
once (2,560 cycles for 256 words). The elements are up write 0, up read 0 write 1, up read 1 write 0, down
read 0 write 1, down read 1 write 0, and down read 0. ``bist_done`` is then set with ``bist_fail[7:0]`` (bit
``m`` for tag macro ``m`` when ``m`` is below 4, else presence macro ``m-4``) and held until the next start,
and the sweep follows. ``init_done`` is low from the start until the sweep ends.

``empty`` is high when the request queue is empty, no lookup is in flight and the skid buffer is empty.
``req_ready`` is a register output, and no request is accepted in reset.

Top
---

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - unit
     - module
     - job
   * - bank arbiter
     - ``idir_bank_arbiter``
     - Round-robin over the four partitions' probe messages, one a cycle, only while an ownership entry is
       free. Allocates the entry and writes every probe of the round in the same cycle.
   * - configuration decoder
     - ``idir_config_decoder``
     - Decodes config packets from bank 0 into the configuration registers.
   * - ownership table
     - ``idir_ownership_table``
     - 32 entries. Takes up to eight acks a cycle and releases at most one entry a cycle.
   * - probe queues
     - ``idir_probe_queue``
     - One per core, 32 entries in a ``fakeregfile_32x46``, sent under the core's credits.
   * - fill stage
     - ``idir_fill_stage``
     - 577 registers without reset. The data registers are clock-gated by ``fill_in_valid``.
   * - TAP
     - ``idir_tap``
     - TAP controller with ``IDCODE``, ``BYPASS``, ``BIST_START`` and ``BIST_STATUS``.
   * - BIST control
     - ``idir_bist_control``
     - Takes the start from ``tck``, drains the block, starts the partitions' BIST, runs the probe-queue
       March and returns done and fail bits to ``tck``.

Request path
~~~~~~~~~~~~

Bank ``b``'s request goes to ``u_bank<b>``. Config packets on bank 0 go to the configuration decoder and
never to ``u_bank0``, and those on banks 1 to 3 are accepted and dropped. ``bank_req_ready[b]`` is the
partition's ``req_ready`` while the directory is ready and BIST has not closed the ports, and it does not
depend on the op. Bank 0 therefore also waits for its partition before it takes a config packet. The
decoder writes its registers at the edge that accepts the packet.

Bank arbiter and ownership table
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The arbiter grants one partition's message a cycle (``probe_ready[b]`` is the grant), allocates the lowest
free ownership entry and writes a probe for every core with a nonzero holder triple into that core's queue,
or into its port register through the bypass, in the same cycle. A set probe goes out with struct bits 0.

An entry holds ``{valid, kind, bank, id, slot, line, setwide, mask[7:0]}`` and its link to a predecessor
and successor. An entry allocated in cycle ``t`` is linked in cycle ``t+1`` behind the youngest valid entry
of the same bank and set, which keeps the compare off the arbiter path, and neither entry may release during
that cycle. Chaining by set orders every round of a set, so a set probe is behind every earlier round of its
set and every later round of the set is behind it. Rounds of different lines in one set are ordered as a
side effect. Acks clear mask bits, up to eight a cycle. An entry releases when its mask is empty and it has
no predecessor. At most one entry releases a cycle, and an own entry is a candidate only while its bank's
grant register is free. The entries fall into five classes, the own entries of each bank and the other
entries. A round-robin pointer over the classes chooses the first class with a candidate at or after it and
then moves past that class. Each class has a round-robin pointer over the entries, which moves past each of
its releases, and the chosen class releases its lowest-numbered candidate at or above that pointer, or its
lowest-numbered candidate when there is none. A class that keeps a candidate is chosen within five releases,
and an own entry that is a candidate is passed by at most 31 other own releases of its bank. Before each of
those, and before its own release, its bank's grant register must be free again and at most four releases of
other classes come first. An own entry's release loads
``bank_grant_*`` for its bank and drives ``release_*`` to its partition in the same cycle. Back-invalidation
and set-probe entries release silently. Every own request allocates an entry, even with no holders, so it
gets exactly one grant and its slot exactly one release.

Probe queues
~~~~~~~~~~~~

Each core's queue is a ``fakeregfile_32x46`` with 32 entries. Every probe belongs to an ownership entry and
a round probes a core at most once, so a queue can never overflow. A probe goes straight into the port
register when nothing is queued or being read ahead of it, and otherwise through the macro, which takes two
cycles. A probe is sent while the core's outstanding count is below its ``CREDITS`` register, and it counts
as outstanding from the cycle it is committed to the port. The macro's read and write clocks are gated by
its read and write enables, so its read data holds between reads; the queue uses it only in the cycle after
a read.

Directory ready
~~~~~~~~~~~~~~~

``core_dir_ready`` and ``bank_dir_ready`` are one register, low in reset, until every partition's
``init_done`` is high, and while BIST runs. While it is low the top ignores acks and credits and sends no
grant, and the bank ports are closed.

BIST control
~~~~~~~~~~~~

The start level from the TAP crosses into ``clk`` through ``idir_sync``. A rising-edge detector takes a
start, and its previous-value register resets to 1, so a level held high in the TAP across ``rst_n`` does
not start BIST again. On a start, the controller clears done, closes the four bank ports and waits for every
partition's ``empty``, empty probe queues and an empty ownership table. Cores go on acknowledging meanwhile,
so the drain ends. It then pulses ``bist_start`` to the partitions, drops the directory ready and runs March
C- on the eight probe-queue macros. When all have finished it sets done with the 40 fail bits
(``fail[8b+m]`` for bank ``b``'s macro ``m``, ``fail[32+c]`` for probe queue ``c``), and the directory ready
rises again after the partitions' sweeps. A started run finishes even if ``trst_n`` falls.

Protocol
--------

The rules below decide what a request finds when rounds overlap. The message-level model checks them, and
the Interface document states their outcome at the ports.

* A fill to a line with an own round in flight waits at the head of its bank's queue until the round's grant
  is issued. Without this the fill would list a core whose data the L2 returned before the store.
* An own request that misses leaves a pending slot by its line address and gets an ownership entry with an
  empty mask. It is granted when every earlier round of its set has ended.
* An own request behind a back-invalidation of the same line is granted only after every core probed by the
  back-invalidation has acknowledged. Otherwise a miss-and-grant could overtake the invalidation of a copy
  that a core still holds.
* A core eviction racing a probe of the same line is harmless. The core acknowledges the probe whether or not
  it holds the line, and the eviction clears a bit that is already clear or removes the core from a round not
  yet looked up.
* A set probe is ordered behind every earlier round of its bank and set, and every later round of that set
  is ordered behind it.
* Every probe invalidates the line in all three structures, including a fetch in flight, whatever its struct
  bits say. A fill that the directory took after a back-invalidation was sent can then only list a core that
  holds nothing, which is safe.
* The L2 bank holds a fetch's data for a line while it has an own request for that line that is not yet
  granted. A core then never receives the old data of a line after the store was ordered ahead of it.

The message-level model has two cores, one bank, one set of two ways, three lines, three ownership entries,
two pending slots and a queue of three. It checks that every copy a core holds is current and listed,
that one line sits in at most one way, and that the directory drains. It leaves out the other banks, whose
lines never meet this bank's. A cycle-level model of the bank pipeline covers the
phase rule, both forwarding paths, the pending table and the release path. ``make model`` runs both.

Floorplan
---------

The sizes below are derived estimates. The first synthesis and placement replace them with measured
figures.

Partition floorplan
~~~~~~~~~~~~~~~~~~~

The partition is a 1.6:1 rectangle at 53% starting utilization (cells and macros over the core), routed on
M1 to M6.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - item
     - estimate
   * - 22,000 cells at about 0.12 um2 (a sixth are 0.36 um2 scan flops)
     - 2,640 um2
   * - eight ``fakeram_256x64``, 16.72 x 42 um
     - 5,618 um2
   * - core at 53%
     - 15,580 um2
   * - core at 1.6:1
     - 158 x 99 um

The floorplan stage sizes the core from the synthesized cells (2,494.8 um2 at depth 24) and the macros at
53%. The core is 156.492 x 97.740 um and the die 158.652 x 99.900 um (15,849 um2), within the
specification's goal of 16,000 um2.

A column of four macros is 168 um tall and needs a core taller than about 172 um. At 1.6:1 that core is
107.5 um wide and 18,490 um2, and at 53% it leaves room for 4,180 um2 of cells, about 35,000 cells. The
orientation is therefore taken from the first synthesis. The expected partition is wide, with its port edge
on a short side. Its macros then stand as four columns of two (84 um tall), paired so that a tag column with
its pins facing east and a presence column with its pins facing west share one channel. Each channel holds
its ways' compare, victim-select share and presence read-modify-write, and the 8-way hit and victim decision
joins the two pairs. Request queue, pending table and probe issue sit between the ports and the macros. If
the cells exceed 4,200 um2 the partition stands upright with two facing columns of four. The master has its
ports on its west edge, request pins toward one end and probe and release pins at the middle.

The hit path (tag macro output, 8-way compare, presence enable within one cycle) is the partition's
critical path and sets this arrangement.

Top floorplan
~~~~~~~~~~~~~

The top places the partitions in two columns of two with a spine between them. ``u_bank0`` (south-west) and
``u_bank2`` (north-west) are placed MY, ``u_bank1`` (south-east) and ``u_bank3`` (north-east) R0, so every
partition has its ports on the spine and its outer edges on the die edge. The channel between the two
partitions of a column is at most 10 um and carries the test pins' wiring from the west edge. The spine
holds the top logic, the probe-queue macros in its north half near the core ports, and the fill stage as a
band at mid-height, so that 577 fill wires run in each half. Bank ports and the fill input are on the south
edge, core ports and the fill output on the north edge, test pins on the west edge, and ``clk`` and
``rst_n`` on the south edge at the spine. The top routes to M7 and crosses the partitions on M7 only.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - item
     - estimate
   * - vertical wires in the north half of the spine (577 fill output, 433 core ports, control)
     - about 1,040
   * - M5 (48 nm pitch) and M7 (64 nm pitch) tracks
     - 36.5 a micron
   * - width for 1,040 wires at 70% use
     - 41 um
   * - spine width, with room for supply straps, the probe-queue macros and the top's cells
     - 80 um
   * - die width, 2 x 158 + 80
     - 396 um
   * - die height, 2 x 99 + 10
     - 208 um
   * - die area
     - 0.082 mm2

The spine's width is set by routing, not by cells. The top's 13,000 cells (about 1,850 um2) and eight
``fakeregfile_32x46`` macros (6.08 x 16.8 um, 817 um2 together) fill about a sixth of an 80 by 208 um
spine. The floorplan stage rounds the east column's x and the north row's y to the partitions' 2.16 um
placement grid, so that every partition keeps its rails and straps on the top's grid. On the partition of
158.652 x 99.900 um that gives a die of 398.412 x 207.900 um (82,830 um2, within the goal of 84,500 um2), a
spine of 81.108 um and a channel of 8.100 um between the two partitions of a column.

Port budgets between the levels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A path between a top register or die port and a partition register has 1,078 ps (1,111 ps less 33 ps of
uncertainty), counted from the mean clock arrival at the registers of both levels. The partition's
constraints give each port class an external delay, which is the top's share. The partition keeps the
rest. On bank port paths the die's 444 ps come out of the top's share.

The die's own port budgets (``bank_*``, ``core_*``, ``fill_*``, scan and TAP) count from the register nearest
the mean clock arrival of the top level's own registers, with the partitions and the register files left
out. The top's sign-off sees only those registers, and flat timing of the die takes its reference from the
same set, so both read one budget. The tree and ECO stages add source buffers until the partitions'
registers stand no more than 10 ps after the top's at SS.

Requests enter on the south edge at the spine and reach a north partition's request pins 112 to 142 um
up the spine, up to about 220 um of wire with the crossing. Probe messages and releases run between the
partitions' mid-height pins and the arbiter and ownership table in the spine, about 40 to 100 um. The
partition registers its request and probe inputs two or three gates from the pin and drives
``req_ready`` and the probe message from registers, so it needs little of each cycle.

.. list-table::
   :header-rows: 1
   :widths: 30 16 18 18 18

   * - partition ports
     - direction
     - external delay
     - top's share
     - partition's share
   * - ``req_*``, ``rst_n``
     - in
     - 750 ps
     - 306 ps after the die's 444 ps
     - 328 ps
   * - ``req_ready``
     - out
     - 800 ps
     - 356 ps before the die's 444 ps
     - 278 ps
   * - ``probe_*``
     - out
     - 850 ps
     - 850 ps
     - 228 ps
   * - ``probe_ready``
     - in
     - 700 ps
     - 700 ps
     - 378 ps
   * - ``release_*``, ``cfg_*``, ``bist_start``, ``scan_en``
     - in
     - 400 ps
     - 400 ps
     - 678 ps
   * - ``init_done``, ``empty``, ``bist_done``, ``bist_fail``
     - out
     - 500 ps
     - 500 ps
     - 578 ps

The first split (600 ps for requests in and out, 750 ps for probe messages) left the top 156 ps from the
die edge to a north partition's pins, against about 170 ps that the routed spine needed, while the
partition spent 241 ps of logic between ``req_valid`` and its first clock gate enable. Flat timing of the
die is the check that both shares hold.

Clocking
--------

``clk`` enters at the south edge of the spine. Registers are clock-gated by the valid bit of the pipeline
stage or queue entry they belong to, through ``idir_clock_gate`` around the ASAP7 ICG with its test enable
on ``scan_en``. Gating a whole unit by its activity would clock the lookup pipeline half the time at quarter
load, so no unit-wide gate is used. In idle no gate opens and no macro is enabled. The probe queues'
register files also have a gate on each port's clock, opened by that port's enable, so that their sixteen
clock pins stand still in idle. The partitions' SRAMs keep the free clock: a presence macro's enable comes
from the tag compare late in the cycle before its access, and the partition meets its power ratios without
such gates (38.0% and 14.0% of full load at quarter load and idle, fourth pass).

A gate's enable is true in every cycle in which one of its registers can change, so gating changes no value
at a port. A register with a synchronous reset has the reset in its gate's enable, and a register whose gate
opens more often than its own load condition keeps that condition as a hold. The partition's gates outside
the request queue and the skid buffer are listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 22 36 28

   * - unit
     - gate
     - registers
     - enable
   * - tag compare
     - ``u_valid_gate``
     - ``compare_valid``, ``result_valid``, ``tag_write``
     - reset, ``issue`` or ``busy``
   * - tag compare
     - ``u_issue_gate``
     - ``forward_ways``, ``enabled_ways``
     - ``issue``
   * - tag compare
     - ``u_result_gate``
     - result registers
     - ``compare_valid``
   * - tag compare
     - ``u_write_address_gate``
     - ``write_pair``, ``tag_write_set``
     - ``result_valid`` and a tag write
   * - tag compare
     - ``u_write_even_gate``, ``u_write_odd_gate``
     - even and odd way of the tag write word
     - ``result_valid`` and a tag write
   * - presence RMW
     - ``u_valid_gate``
     - ``check_valid``, ``presence_write``
     - reset, ``result_valid`` or ``busy``
   * - presence RMW
     - ``u_check_address_gate``
     - ``check_addr``, ``check_victim_tag``, ``check_presence``
     - ``result_valid``
   * - presence RMW
     - ``u_check_request_gate``
     - ``check_recover``, ``check_op``, ``check_hit``, ``check_way``, ``check_core``, ``check_struct``,
       ``check_victim_valid``
     - ``result_valid``
   * - presence RMW
     - ``u_check_message_gate``
     - ``check_id``, ``check_slot``
     - ``result_valid``
   * - presence RMW
     - ``u_check_word_gate``
     - ``check_pending``, ``check_holders``, ``check_uncorrectable``, ``check_forward``, ``check_partner``
     - ``result_valid``
   * - presence RMW
     - ``u_write_address_gate``
     - ``write_way``, ``presence_write_set``
     - ``check_valid`` and ``check_presence``
   * - presence RMW
     - ``u_write_even_gate``, ``u_write_odd_gate``
     - even and odd way of the presence write word
     - ``check_valid`` and ``check_presence``
   * - pending table
     - ``u_search_gate``
     - ``pending_ways``, ``pending_line``, ``pending_slot``
     - ``search``
   * - pending table
     - ``u_valid_gate``
     - ``slot_valid`` (40 bits)
     - reset, ``own_lookup`` or ``release_valid``
   * - pending table
     - ``g_slot[i].u_gate``
     - set, way, hit and tag of slot i
     - ``own_lookup`` into slot i
   * - partition
     - ``u_config_gate``
     - ``ecc_enable``, ``inject_armed``, ``inject_presence``, ``inject_double``, ``inject_first``,
       ``inject_second``
     - reset, ``cfg_inject_valid``, the write that takes the injection, or ``cfg_ecc_enable`` unequal to
       ``ecc_enable``
   * - memory BIST
     - ``u_bist.u_gate``
     - ``sweep_request``, ``checking`` and every register of ``u_march``
     - reset, ``bist_start``, ``sweep_request``, the March running or ``checking``

The slot valid gate opens on ``own_lookup`` rather than ``allocate``, because ``allocate`` is known only at
the end of the tag compare. ``cfg_ecc_enable`` comes with no load strobe, so the configuration gate also
opens while the port differs from its register. The BIST gate stays open for one cycle after the March
stops, because its last read is checked then (``checking`` repeats the March's own check flag for that).
The reset register ``reset_n`` is not gated, so that a reset acts whatever state the gates are in.

The check and write registers of the presence read-modify-write and the tag write registers have one gate
for each group that is placed together, all with the same enable. The address fields sit on the request
side near the ports, the request fields between the tag columns, the message fields at the probe port, the
corrected word and the presence write word beside the presence columns, and the tag write word beside the
tag columns. A single gate over such a spread group makes a long branch that arrives late, and every other
branch of the tree is then padded to it.

The control registers of the request queue (request and pop counts, write position, read pointer, head
valid bit and ``req_ready``) and of the skid buffer (message counts and entry 0's valid bit) are gated by
their own events: a request or message taken, a pop, reset, or a change of ``req_ready`` when the sweep ends
or the queue leaves full. Of the two units, only the issue phase toggle runs on the free clock, because it
carries the issue parity from reset, and stopping it in idle would move the next lookup by a cycle.

The top's own registers are gated in the same way. All but six of its ``clk`` flops sit behind the gates
below, and in idle every one of them is closed. The ``tck`` fail gate is the exception after a BIST run,
because it stays open while done is held.

.. list-table::
   :header-rows: 1
   :widths: 14 22 36 28

   * - unit
     - gate
     - registers
     - enable
   * - configuration decoder
     - ``u_register_gate``
     - every configuration register
     - reset, an accepted config packet, or ``inject_valid`` nonzero
   * - bank arbiter
     - ``u_priority_gate``
     - ``priority_mask``
     - reset or ``allocate``
   * - ownership table
     - ``u_allocation_gate``
     - ``entry_free``, ``free_entry``, ``link_valid``, ``link_entry``, ``link_bank``, ``link_set``
     - reset, ``allocate``, ``link_valid``, or ``entry_free`` or ``free_entry`` unequal to the free search
   * - ownership table
     - ``u_release_gate``
     - ``valid``, ``releasing``, ``releasing_onehot``, ``last_release``, ``class_priority``
     - reset, ``allocate``, ``releasing`` or an eligible entry
   * - ownership table
     - ``g_own_priority[b].u_own_priority_gate``
     - ``own_priority`` of bank b
     - reset or an own release of bank b in the cycle after its select
   * - ownership table
     - ``u_other_priority_gate``
     - ``other_priority``
     - reset or a release of another entry in the cycle after its select
   * - ownership table
     - ``u_ack_gate``
     - ``ack_valid_port``, ``ack_entry_port``
     - reset, ``ack_valid`` or ``ack_valid_port`` nonzero
   * - ownership table
     - ``g_entry[i].u_entry_gate``
     - kind, bank, set, id and slot of entry i
     - allocation of entry i
   * - ownership table
     - ``g_entry[i].u_state_gate``
     - ``mask``, ``has_predecessor``, ``has_successor`` and ``successor`` of entry i
     - allocation of entry i, an ack to it, a link to or from it, or the release of its predecessor
   * - ownership table
     - ``g_grant[b].u_grant_gate``
     - ``grant_valid``, ``release_valid``, ``grant_id`` and ``release_slot`` of bank b
     - reset, a grant load for bank b, or its ``grant_valid``
   * - probe queue
     - ``u_control_gate``
     - ``head``, ``tail``, ``queue_empty``, ``read_pending``, ``credit_return``, ``outstanding``,
       ``probe_valid``
     - reset, ``write``, ``pop``, ``read_pending``, ``probe_valid``, ``credit``, ``credit_return``, or
       ``outstanding`` nonzero while the directory ready is low
   * - probe queue
     - ``u_port_gate``
     - ``probe_data``
     - ``port_load``
   * - probe queue
     - ``u_regfile.u_read_gate``
     - the read clock of the queue's ``fakeregfile_32x46``
     - the macro's read enable (a pop, or a BIST read)
   * - probe queue
     - ``u_regfile.u_write_gate``
     - the write clock of the queue's ``fakeregfile_32x46``
     - the macro's write enable (a push, or a BIST write)
   * - BIST control
     - ``u_sequence_gate``
     - ``start_seen``, the sequence registers, ``fail`` and every register of ``u_march``
     - reset, a state other than idle, or ``start_synced`` unequal to ``start_seen``
   * - fill stage
     - ``u_data_gate``
     - ``fill_out_data``
     - ``fill_in_valid``
   * - TAP, on ``tck``
     - ``u_shift_gate``
     - ``instruction_shift``, ``data_shift``
     - Capture-IR, Shift-IR, Capture-DR or Shift-DR
   * - BIST control, on ``tck``
     - ``u_fail_gate``
     - ``bist_fail_tck``
     - TAP reset or ``bist_done_tck``

The link registers share the allocation gate because they are read only in the cycle after an allocation.
The probe-queue March has no gate of its own. It has settled by the time it reports done, which is before
the sequence returns to idle.

Six ``clk`` flops stay on the free-running clock. The two stages of the ``rst_n`` synchronizer and the two of
the BIST start synchronizer must sample every edge. The directory ready register and ``fill_out_valid`` are
single flops, and a gate of their own would load the clock tree as much as the flop does. ``tck`` can keep
running while the directory is idle, with the TAP in Run-Test/Idle, which is why the TAP's shift registers
and the ``tck`` copy of the fail bits are gated. The controller state, the instruction, the start level,
``tdo`` and the synchronizer stages stay on ``tck``.

Gates near the root add insertion delay to the registers behind them. The macros' clock pins and the
registers of the same-set loop and the hit path are therefore balanced against each other by the clock tree,
because the hit path runs from a macro's clock to a register and the loop has no slack to give.

Every macro input needs 50 ps of hold at every corner. A tag or presence macro has 74 inputs, so a
partition has 592, and buffering each for hold would take about five buffers an input, some 3,000 cells a
partition. The macros are instead clocked slightly ahead of the registers that drive them, which also
helps the hit path, and the partition's cell count is taken after that choice.

Power
-----

Grid
~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - level
     - layers
   * - partition
     - M1 and M2 followpins, M5 vertical straps (also over the macros, joining their M4 rails), M6
       horizontal straps, which are the block's supply pins.
   * - top
     - The partition's layers in the spine, M7 vertical straps over the whole die landing on the
       partitions' M6 pins, M8 horizontal and M9 vertical straps.

VDD and VSS bumps alternate on one 50 um array across the die, about 8 by 4 bumps. Each bump has a 25 um
square pad and is given to sign-off as the points where M9 straps pass under its pad, not as one point,
because M9 is thin and a single feed point overstates the drop. The grid generator can drop a via whose
landings do not enclose its cut and carry on (OpenROAD pull request on generated-via enclosure in the PDN
generator, section "Consequences and limits"). The PDN stage at each level therefore fails on any such
message, and ``check_power_grid`` must pass for both nets at both levels.

IR drop
~~~~~~~

Static IR drop must be at most 3% per rail at 1.25 times full-load power. Sign-off measures it at the
workload's own power, and the drops of the two levels add, so the budget is shared at full load as 2.0% for
the top (14 mV at 0.7 V) and 0.4% for a partition (2.8 mV). Together they give 2.4% at full load and 3.0% at
1.25 times. The top's IR run must include every partition's full-load power with its SRAMs, because the
partitions draw nearly all the current that flows through the top's M7 to M9 straps. Each partition
therefore counts at the top with its own full-load run.

Macro power
~~~~~~~~~~~

For IR a ``fakeram_256x64`` draws 1.5 mW busy and 0.1 mW idle, and a ``fakeregfile_32x46`` 0.5 mW. That is
12 mW a partition, 4 mW for the probe queues and 52 mW for the die, about 0.63 W/mm2 over 0.082 mm2 before
any standard cell. Sign-off adds the locked busy figures to the macros' Liberty power. The kit's macro views
carry placeholder power (1.345 pJ a clock edge and 129 uW of leakage), which is 2.55 mW for a
``fakeram_256x64`` and 4.97 mW for a ``fakeregfile_32x46`` at 900 MHz whether enabled or not, 121 mW over
the 40 macros. The flow therefore builds run-time copies of the two macro views outside the repository, with
the kit's timing unchanged and no internal or leakage power, and names them under ``[[macro]]`` at both
levels. The specified figures are then the only macro power that sign-off sees.

Workloads
~~~~~~~~~

All workloads run at TT, 0.7 V, 25 C.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - workload
     - traffic
   * - full
     - Every bank accepts a request every other cycle, alternating ownership requests to lines that all
       eight cores hold with fills and evictions that hit. The lines are preloaded before the measured
       window, which is shorter than the preloaded lines last. The fill bus carries a beat every other
       cycle.
   * - quarter
     - The same mix at one request per bank every eighth cycle, and a fill beat every eighth cycle.
   * - idle
     - Clock running, no requests, no fill beats, no SRAM enabled.

Idle standard-cell power must be at most 15% of full load, and quarter load at most 40%.

Full load fills the arbiter, the queue write ports, the core ports, the acks and the grants at exactly 100%
(one ownership round a cycle over the die, each to all eight cores). Each bank keeps its interval of 2.0
only while an entry lives at most 32 cycles, which the core's ack bound of 16 cycles provides.

Test
----

Plain flops are swapped for SDFH scan flops by an odb script after floorplan and stitched after global
placement, in 8 chains in each partition and 8 in the top, 40 scan ports in all. The partition's scan ports
stand in its RTL with ``scan_out`` tied to 0. TAP registers, including the negative-edge ``tdo`` flop, and
synchronizer stages are not scanned.

Memory BIST covers all 40 macros at 900 MHz. The TAP starts it and reads back 40 fail bits and done, each
partition tests its own eight macros and the top its eight probe queues. A run is taken only with the ports
closed and the block drained, it is followed by the initialization sweep, and it leaves the directory empty.

Margins
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - quantity
     - design
     - limit
     - margin
   * - lookup, request port to probe on a core port
     - 5 or 6 cycles
     - 7 cycles
     - 1 cycle
   * - bank request interval at full load
     - 2.0 cycles
     - 2.0 cycles
     - none, held by the ack bound
   * - ownership entry lifetime at full load
     - about 20 cycles
     - 32 cycles
     - about 12 cycles
   * - pending slots in use
     - at most 35
     - 40
     - 5
   * - probe queue depth
     - 32 probes at most
     - 32
     - exact by construction
   * - channel between partitions
     - 10 um
     - 10 um
     - none
   * - static IR drop at 1.25 times full load
     - 2.5% top, 0.5% partition
     - 3.0%
     - none
   * - SLVT cells
     - as few as timing allows
     - 32% of cells
     -

The entry lifetime adds the probe's path to the core port (one to three cycles), the ack bound (16 cycles),
the ack register and the release, which is one a cycle.

The port budgets leave 634 ps inside the block on bank port paths (1,111 ps less 444 ps and the 33 ps of
uncertainty), 522 ps on core port paths and 578 ps on the fill bus, in and out alike.
