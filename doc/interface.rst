Interface
=========

The instruction directory (``idir``) sits beside a cluster's four-bank L2 and records, for each L2 line,
which of the eight cores hold it in their instruction cache, micro-op cache or in-flight fetch. The L2
banks send it fills, core evictions and ownership requests, and each ownership request gets one grant.
The cores receive probes under credits and acknowledge every probe. A neighbor's fill bus passes through
one register stage, and a TAP starts memory BIST and reads its result. Inside, one partition
(``idir_bank``, instances ``u_bank0`` to ``u_bank3``) serves each L2 bank.

Every port except the TAP's is synchronous to the rising edge of ``clk``. A port that carries one field
per bank or per core is a packed vector in which the field of bank ``b`` (or core ``c``) of width ``W``
lies at ``[b*W +: W]``. On a valid/ready port a transfer takes place at a rising edge at which valid and
ready are both high. The sender keeps valid high and the fields stable until the transfer, except where
this document allows a request to be withdrawn.

Top ports
---------

Clock and reset
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 12 54

   * - name
     - width
     - dir
     - clock
     - meaning
   * - ``clk``
     - 1
     - in
     -
     - Main clock, 1.111 ns (900 MHz) in mode ``func`` and 10 ns in mode ``shift``.
   * - ``rst_n``
     - 1
     - in
     - asynchronous
     - Reset of the ``clk`` domain, active low. It is synchronized inside.

Bank ports (south)
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 12 54

   * - name
     - width
     - dir
     - clock
     - meaning
   * - ``bank_req_valid``
     - 4
     - in
     - clk
     - Request valid, bit ``b`` for bank ``b``.
   * - ``bank_req_ready``
     - 4
     - out
     - clk
     - Request accepted. Driven from registers, it never depends on ``bank_req_valid``, and it is low
       whenever ``bank_dir_ready`` is low.
   * - ``bank_req_op``
     - 8
     - in
     - clk
     - Operation, 2 bits a bank: 0 fill, 1 evict, 2 own, 3 config.
   * - ``bank_req_core``
     - 12
     - in
     - clk
     - Core of a fill or evict, 3 bits a bank.
   * - ``bank_req_struct``
     - 8
     - in
     - clk
     - Structure of a fill or evict, 2 bits a bank: 0 instruction cache, 1 micro-op cache, 2 fetch.
       The value 3 is reserved and is treated as 2.
   * - ``bank_req_addr``
     - 144
     - in
     - clk
     - Line address, 36 bits a bank, ``{tag[27:0], set[7:0]}``. A config packet carries
       ``{data[27:0], index[7:0]}`` here.
   * - ``bank_req_id``
     - 24
     - in
     - clk
     - Request id of an own request, 6 bits a bank, returned with its grant.
   * - ``bank_grant_valid``
     - 4
     - out
     - clk
     - Grant of an own request to bank ``b``.
   * - ``bank_grant_ready``
     - 4
     - in
     - clk
     - Bank takes the grant.
   * - ``bank_grant_id``
     - 24
     - out
     - clk
     - Id of the granted request, 6 bits a bank.
   * - ``bank_dir_ready``
     - 1
     - out
     - clk
     - Directory tracking. Low from reset until the initialization sweep ends, and during memory BIST.

Core ports (north)
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 12 54

   * - name
     - width
     - dir
     - clock
     - meaning
   * - ``core_probe_valid``
     - 8
     - out
     - clk
     - One probe to core ``c`` in this cycle. There is no ready, the core has a credit for it.
   * - ``core_probe_data``
     - 368
     - out
     - clk
     - Probe message, 46 bits a core (see `Probes`_).
   * - ``core_credit``
     - 8
     - in
     - clk
     - One pulse returns one probe credit.
   * - ``core_ack_valid``
     - 8
     - in
     - clk
     - One probe acknowledged by core ``c``. Always accepted while ``core_dir_ready`` is high.
   * - ``core_ack_entry``
     - 40
     - in
     - clk
     - Ownership entry of the acknowledged probe, 5 bits a core.
   * - ``core_dir_ready``
     - 1
     - out
     - clk
     - The same register as ``bank_dir_ready``.

Fill bus (south in, north out)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 12 54

   * - name
     - width
     - dir
     - clock
     - meaning
   * - ``fill_in_valid``
     - 1
     - in
     - clk
     - Neighbor's fill beat valid.
   * - ``fill_in_data``
     - 576
     - in
     - clk
     - Neighbor's fill beat.
   * - ``fill_out_valid``
     - 1
     - out
     - clk
     - ``fill_in_valid`` delayed by one cycle, in every cycle.
   * - ``fill_out_data``
     - 576
     - out
     - clk
     - ``fill_in_data`` of the last cycle in which ``fill_in_valid`` was high. Neither output is reset,
       so ``fill_out_data`` is unknown until the first beat.

Test (west)
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 12 54

   * - name
     - width
     - dir
     - clock
     - meaning
   * - ``tck``
     - 1
     - in
     -
     - TAP clock, 20 ns, asynchronous to ``clk``.
   * - ``tms``
     - 1
     - in
     - tck
     - TAP mode select.
   * - ``tdi``
     - 1
     - in
     - tck
     - TAP data in.
   * - ``tdo``
     - 1
     - out
     - tck (falling)
     - TAP data out. It changes on the falling edge of ``tck`` and is 0 outside Shift-IR and Shift-DR.
   * - ``trst_n``
     - 1
     - in
     - asynchronous
     - TAP reset, active low. It is synchronized into ``tck``.
   * - ``scan_en``
     - 1
     - in
     - clk
     - Scan shift enable. Held at 0 in mode ``func`` and at 1 while shifting. It opens every clock gate.
   * - ``scan_in``
     - 40
     - in
     - clk
     - Scan chain inputs. Bits ``[8b+7:8b]`` feed ``u_bank<b>``, bits ``[39:32]`` the top's chains.
   * - ``scan_out``
     - 40
     - out
     - clk
     - Scan chain outputs in the same order. They are 0 in the RTL, the chains are stitched in the layout.

Directory state
---------------

A line is named by its bank (the port it arrives on) and its 36-bit address ``{tag[27:0], set[7:0]}``.
Each partition holds 256 sets of 8 ways. A way holds a tag with a valid bit and a use bit, and 24 holder
bits, in which bit ``3c+s`` stands for core ``c`` and structure ``s`` (0 instruction cache, 1 micro-op
cache, 2 fetch). After reset and after memory BIST every way is invalid and has no holders.

The ways ``2m`` and ``2m+1`` form a pair, and each is the other's partner. The use bits record which way of
a pair was filled or hit last.

Requests
--------

A bank's requests are handled one at a time in the order of acceptance. Fill, evict and config get no
response. An own request gets exactly one grant on ``bank_grant_*``, with its id, whether or not any core
held the line. The core and struct fields are ignored for own requests, and the id field for every other
operation.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - request
     - lookup finds
     - outcome
   * - fill (core c, struct s)
     - hit on way w
     - Holder bit (c, s) is set. The use bit of way w is set and that of its partner is cleared.
   * - fill (core c, struct s)
     - miss
     - A victim way is chosen (below). It takes the new tag, valid and use set, with the holder bit (c, s)
       alone. The partner's use bit is cleared. If the victim was valid and had holders, the old line gets
       a back-invalidation round to those holders.
   * - evict (core c, struct s)
     - hit
     - Holder bit (c, s) is cleared.
   * - evict (core c, struct s)
     - miss
     - Nothing.
   * - own (id)
     - hit on way w
     - An own round probes every core whose holder triple is not zero, and the holders are cleared. The
       tag and use bits are unchanged. The grant is issued once every probed core has acknowledged and
       every earlier round on the line has ended (see `Ordering of rounds`_).
   * - own (id)
     - miss
     - An own round with no probe. The grant is issued once every earlier round on the line has ended.
   * - config
     - no lookup
     - Bank 0 writes a configuration register (see `Configuration`_). Banks 1 to 3 accept the packet and
       drop it.

The victim of a fill miss is chosen among the eligible ways, which are enabled in ``WAY_ENABLE``, not the
hit way of an own round in progress, and of good tag parity. It is the lowest-numbered invalid eligible
way, else the lowest eligible way whose use bit is 0, else the lowest eligible way. A disabled way is
still looked up and still hits, so a line in it stays tracked until its holders go. ``WAY_ENABLE`` only
keeps new lines out of it.

An own round is in progress from its lookup until its grant is issued. While it is in progress, a fill to
the same line waits at the head of its bank's queue and is looked up again in the next issue slot, until
the grant is issued. The bank's later requests wait behind it. A fill miss with no eligible way waits in
the same way until a way becomes eligible. A fill that waits writes nothing and sends no probe. Evictions
and own requests do not wait.

Probes
------

Every round is one ownership entry (0 to 31) at the top, and each probed core gets one probe with that
entry number. A round probes a core when that core's holder triple for the line is not zero.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - bits of ``core_probe_data[c*46 +: 46]``
     - field
     - meaning
   * - 45:43
     - structs
     - The core's holder bits for the line (bit 0 instruction cache, bit 1 micro-op cache, bit 2 fetch).
       The value 0 marks a set probe.
   * - 42:38
     - entry
     - Ownership entry, returned on ``core_ack_entry``.
   * - 37:0
     - line
     - ``{tag[27:0], set[7:0], bank[1:0]}``. The tag field is 0 in a set probe.

Every probe makes the core invalidate the line in all three structures, whatever the struct bits say,
including a fetch in flight, whose data is discarded when it arrives. A set probe makes the core
invalidate every instruction-side line whose L2 bank and set equal those in the probe. Own rounds and
back-invalidation rounds look the same to a core.

The top keeps an outstanding count for each core. It goes up by one for each probe sent and down by one
for each ``core_credit`` pulse, and both can happen in one cycle. A probe is sent to core ``c`` only while
its count is below ``CREDITS[c]``. Counts restart at 0 when ``core_dir_ready`` rises. Probes reach one core
in the order in which their rounds were allocated.

Each core acknowledges every probe exactly once with ``core_ack_valid`` and the probe's entry, after it
has invalidated the line, and returns the probe's credit in the same cycle or later. Acks from all eight
cores in one cycle are accepted.

Grants and ordering of rounds
-----------------------------

``bank_grant_valid[b]`` stays high with a stable ``bank_grant_id`` until ``bank_grant_ready[b]`` is high.
Every own request yields exactly one grant. At most one round ends in a cycle over the whole directory, and
an own round cannot end while its bank's grant is still waiting for ``bank_grant_ready``. Back-invalidation
rounds and set probes end without a grant. No grant is issued while ``bank_dir_ready`` is low.

.. _Ordering of rounds:

A round ends only after every core it probed has acknowledged and every earlier round on the same line
has ended. Earlier means allocated earlier at the top, which for the rounds of one bank is the order in
which their requests were accepted. Rounds on one line are those of the same bank, set and tag. A set probe
counts as a round on every line of its bank and set, so it ends only after every earlier round of its set.
Whether a round also waits for earlier rounds on other lines of its set is free, and rounds in different
sets end in any order. The following follow from this rule:

* The grants of own requests for one line come in the order in which the requests were accepted.
* An own request's grant comes after every back-invalidation of the same line, and every set probe of its
  set, that was allocated earlier.

Configuration
-------------

A config packet is a request with op 3 on bank 0. Its ``bank_req_addr[7:0]`` is the register index and
``bank_req_addr[35:8]`` the data (28 bits). The core, struct and id fields are ignored. The registers are
reset by ``rst_n`` and are not changed by BIST. Indices not listed are ignored.

.. list-table::
   :header-rows: 1
   :widths: 12 18 12 14 44

   * - index
     - register
     - data bits
     - reset value
     - meaning
   * - 0x00
     - ``WAY_ENABLE``
     - 7:0
     - 0xFF
     - Ways that may take new lines, in all four banks. It must not be written with 0, which makes every
       fill miss wait for ever.
   * - 0x01
     - ``ECC_ENABLE``
     - 0
     - 1
     - Presence SEC-DED correction and detection, and tag parity checking (see `Errors and recovery`_).
   * - 0x02
     - ``INJECT``
     - 15:0
     - none
     - One-shot error injection (below).
   * - 0x10 + c
     - ``CREDITS[c]``
     - 5:0
     - 32
     - Probe credits of core ``c``, from 1 to 32. Other values must not be written.

An ``INJECT`` packet arms one bank. Its fields are:

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - data bits
     - field
     - meaning
   * - 1:0
     - bank
     - The bank whose partition is armed.
   * - 2
     - target
     - 0 the tag macros, 1 the presence macros.
   * - 3
     - double
     - 1 flips the second bit too.
   * - 9:4
     - first
     - First bit of the 64-bit macro word to flip.
   * - 15:10
     - second
     - Second bit to flip when double is 1. If ``second`` equals ``first``, that bit is flipped once.

The armed bank's next lookup write to a macro of the target kind flips the chosen bits of the 64-bit word
as it is written, and the bank is then disarmed. Writes of the sweep and of BIST are not affected. Until that
write, a further ``INJECT`` packet to any bank may change which bits are flipped. Tag words are written by
every fill and every recovery, and presence words by every fill, every evict hit, every own hit and every
recovery. ``rst_n`` disarms the bank. BIST does not, so the first lookup write after a run takes the flips.

The flips are made at the macro's write port only. A lookup to the same set in the next issue slot takes the
word forwarded from the write, without the flips, and writes its own result over them, so the injected error
is seen only by a lookup that reads the set from the macro. Software that checks an injection must leave at
least 12 cycles between the corrupting write and the next request to the set.

Bits 31:0 of a macro word hold way ``2m`` and bits 63:32 way ``2m+1``. Within a way, the tag layout is
``[27:0]`` tag, ``[28]`` valid, ``[29]`` use, ``[30]`` and ``[31]`` parity, and the presence layout is
``[23:0]`` holders, ``[24]`` probe-pending, ``[29:25]`` check bits, ``[30]`` overall parity and ``[31]``
spare.

A register change applies to every request accepted in a later cycle than the config packet, on any bank.
For requests accepted earlier, including those still waiting in a queue, either the old or the new value
may apply. A ``CREDITS`` change applies to probes sent after it, and a count already above the new value
sends nothing until it falls below.

Errors and recovery
-------------------

With ``ECC_ENABLE`` at 1, each presence way carries a SEC-DED code over its holders and probe-pending bit,
and each tag way two parity bits that cover all its 32 bits. A single-bit presence error is corrected and
has no visible effect. Two flipped bits in one presence way are uncorrectable. Any odd number of flipped
bits in one half of a tag way (bits 13:0 with valid and bit 30, or bits 27:14 with use and bit 31) gives
bad parity. Two flips in the same half are not detected.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - Any way of the set, enabled or not, has bad tag parity
     - The lookup recovers the lowest such way instead of serving its request. That way's holders get a set
       probe, or every core does if its presence word is uncorrectable, and no probe is sent when it has no
       holders. The way is cleared to invalid with no holders. The request is then looked up again, and
       further bad ways are recovered in the same manner first.
   * - own hit, presence uncorrectable
     - Every core is probed, then the holders are cleared as usual.
   * - fill hit, presence uncorrectable
     - The line is back-invalidated at every core, and the holders become (c, s) alone.
   * - evict hit, presence uncorrectable
     - The line is back-invalidated at every core, and the holders are cleared.
   * - fill miss, victim's presence uncorrectable
     - The old line is back-invalidated at every core.

"Every core" means a probe with struct bits 111 to each of the eight cores. A bad way is never hit and
never chosen as a victim. The partner way of a written word is written back exactly as it was read, so an
error in it stays until a lookup writes that way or recovers it.

With ``ECC_ENABLE`` at 0, tag parity and presence check bits are still written but never checked, and
words are used as read.

Reset
-----

``rst_n`` resets only the ``clk`` domain, and ``trst_n`` only the TAP. Neither affects the other domain,
and the fill stage has no reset.

``rst_n`` alone
~~~~~~~~~~~~~~~

``rst_n`` passes a two-stage synchronizer at the top and one more register in each partition. It must be
held low for at least four ``clk`` cycles. While the logic is in reset:

* ``bank_req_ready``, ``bank_grant_valid``, ``core_probe_valid``, ``bank_dir_ready`` and
  ``core_dir_ready`` are low, and no transfer is accepted.
* ``core_ack_valid`` and ``core_credit`` are ignored.
* Every round in flight, queued request and queued probe is lost. Requests accepted in the cycles
  before the reset reached the logic are lost with them.
* The fill stage passes every beat as usual.
* The TAP keeps its state. A BIST run in progress stops and its done bit clears.

When the reset ends, each partition writes zero to all 256 sets of its eight macros (the initialization
sweep), which takes 256 cycles. ``bank_dir_ready`` and ``core_dir_ready`` rise, and the bank ports open,
when all four sweeps have ended. The configuration registers hold their reset values and every credit
count is 0.

In the first cycle after ``rst_n`` rises, a request on a bank port waits for ``bank_req_ready`` and is then
handled as usual. An ack or credit is ignored, and cores must not send one. A fill beat passes as in any
other cycle, and a TAP access works as usual. A start level left at 1 in the TAP does not start BIST
again. A new start needs a 0 and then a 1 written to ``BIST_START``.

``trst_n`` alone
~~~~~~~~~~~~~~~~

``trst_n`` resets the TAP on the first rising edge of ``tck`` after it falls, so it must be low for at
least one ``tck`` cycle with ``tck`` running. It puts the controller in Test-Logic-Reset, selects ``IDCODE``
and clears the BIST start level. Five ``tck`` cycles with ``tms`` high have the same effect. Requests,
probes, grants and fill beats go on unchanged. A BIST run in progress finishes and is followed by its
sweep, and its result can be read once ``trst_n`` is high again.

The controller stays in Test-Logic-Reset for the first two rising edges of ``tck`` after ``trst_n`` rises,
whatever ``tms`` is, and follows ``tms`` from the third. A Shift-DR without an instruction load then shifts
out ``IDCODE``.

TAP and memory BIST
-------------------

The TAP has the IEEE 1149.1 controller and a 4-bit instruction register, which captures 0001. Data
registers shift least significant bit first. It departs from the standard in four ways. There is no
boundary-scan register, so ``EXTEST``, ``SAMPLE`` and ``PRELOAD`` are absent and their codes act as
``BYPASS``. ``tdo`` is driven to 0 outside Shift-IR and Shift-DR instead of being left in high impedance.
``trst_n`` resets the TAP at the next rising edge of ``tck``, not at once. The instruction and the BIST start
level change at the rising edge of ``tck`` that leaves Update-IR or Update-DR, not at the falling edge in
that state.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 60

   * - instruction
     - code
     - DR bits
     - meaning
   * - ``IDCODE``
     - 0001
     - 32
     - Captures 0x1D1C0A5B. Selected after a TAP reset.
   * - ``BIST_START``
     - 1000
     - 1
     - Update-DR with 1 sets the start level, with 0 clears it. Capture-DR reads the level.
   * - ``BIST_STATUS``
     - 1001
     - 41
     - Captures ``{done, fail[39:0]}``.
   * - ``BYPASS``
     - 1111
     - 1
     - Captures 0. Every code not listed acts as ``BYPASS``.

Bit ``fail[8b+m]`` stands for bank ``b``'s macro ``m``, which is tag macro ``m`` for ``m`` below 4 and
presence macro ``m-4`` otherwise. Bit ``fail[32+c]`` stands for the probe queue of core ``c``. The fail bits
are valid only while ``done`` is 1.

A rising start level, carried into ``clk`` through a synchronizer, starts a run as follows:

#. ``done`` is cleared and ``bank_req_ready`` is forced low on all four banks. Requests held at the ports
   wait. The start level changes at the rising edge of ``tck`` that leaves Update-DR, and
   ``bank_req_ready`` falls at the third or fourth rising edge of ``clk`` after it.
#. The top waits until every partition's queue, pipeline and probe buffer, every probe queue and the
   ownership table are empty and every bank has taken its grant. Cores keep acknowledging meanwhile.
#. ``core_dir_ready`` and ``bank_dir_ready`` fall, and March C- runs at speed on all 40 macros, the eight
   of each partition and the eight probe queues. It takes about 2,560 cycles.
#. ``done`` and the fail bits are set. Each partition then runs its initialization sweep (256 cycles).
#. When the sweeps have ended, ``core_dir_ready`` and ``bank_dir_ready`` rise and the bank ports open.

``done`` stays at 1 until the next start or ``rst_n``. A run leaves the directory empty and the
configuration registers unchanged. The start level has no effect until it has been seen low again. A
rise of the start level while a run is in progress is ignored. A start while the initialization sweep after
``rst_n`` is still running begins the run at once, and the directory comes up after the sweep that follows
the March.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - meeting
     - outcome
   * - Two requests of one bank to the same set, in consecutive issue slots
     - The result is that of handling them one after the other in acceptance order.
   * - Two requests of one bank to the two ways of one presence word
     - As above. Each way keeps the update of the request that changed it.
   * - Requests of different banks
     - Independent, because their lines differ. Rounds of different banks are allocated and end in any
       order.
   * - Release of an own round against a lookup of the same set
     - The order is free. The lookup may still see the round in progress, so a fill may wait one more
       issue slot and a victim choice may pass over the way that was just released.
   * - Ack against allocation of an entry
     - An entry is reused only after its last ack, so an ack always finds its own round. Acks for other
       entries are taken in the same cycle.
   * - Configuration write against lookups in flight
     - The order is free for requests accepted up to the cycle of the config packet (see
       `Configuration`_).
   * - Fill against a pending own round on its line
     - The fill waits until the own request's grant is issued, then hits or misses as usual.
   * - Own request against a back-invalidation of the same line
     - The grant waits until every core probed by the back-invalidation has acknowledged.
   * - Own request against a set probe of its set
     - The grant waits until the set probe's acks are all in.
   * - Core eviction against a probe of the same line
     - The core acknowledges the probe whether or not it still holds the line. An eviction that arrives
       before the own lookup removes the core from the round, and one that arrives after it clears a bit
       that is already clear.
   * - Grant back-pressure against a full ownership table
     - New rounds wait, so lookups stop and the request ports close. Rounds that end without a grant, and own
       rounds of banks whose grant is taken, keep ending, and each bank's grant goes when it raises
       ``bank_grant_ready``, which never waits for ``bank_req_ready``.
   * - Credit and probe to one core in one cycle
     - Both are counted.
   * - BIST start against traffic
     - Traffic accepted before the ports close is finished first.

Rules for neighbors
-------------------

The directory relies on the L2 banks and the cores to keep the following rules. Without them it can
deadlock or lose track of a holder.

* ``bank_grant_ready`` never waits on ``bank_req_ready``.
* A core acknowledges a probe without waiting for any L2 response, within 16 cycles of the cycle in which
  the probe is valid on its port.
* Every probe invalidates the line in all three structures, including a fetch in flight, as described
  in `Probes`_.
* While ``core_dir_ready`` is low a core sends no acks and no credits. When it falls, the core drops the
  probes it holds, invalidates all its instruction-side lines and discards the data of fetches in flight.
* When ``bank_dir_ready`` falls, a bank forgets every own request not yet granted and reissues it after
  ``bank_dir_ready`` rises. A bank may withdraw any request not yet accepted while ``bank_dir_ready`` is
  low.
* A bank does not return a fetch's data for a line while it has an own request for that line that has not
  been granted, so a core never receives old data after a store ordered ahead of it. A bank presents a
  fetch's fill request no later than it reads the line's data for that fetch.
* A bank presents a core's requests for one line in the order in which the core made them.
* Config packets are sent on bank 0 only. ``CREDITS[c]`` must not exceed the probes that core ``c`` can
  hold.

Throughput and latency
----------------------

Each bank takes one request every other cycle, same set included, because lookups issue only on one phase
of a free-running toggle. A bank's request queue holds 24 requests. An own request accepted while its bank
is idle and the probed core's queue is empty gives its probe on the core port 5 or 6 cycles after
acceptance, depending on the phase. The limit is 7 cycles.

Port timing
-----------

Budgets are the part of the clock period taken outside the block, with a minimum of 0. Inputs are driven by
a ``BUFx4_ASAP7_75t_R`` and outputs load 4 fF.

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - ports
     - clock
     - input delay
     - output delay
   * - ``bank_*``
     - clk, func
     - 444 ps
     - 444 ps
   * - ``core_*``
     - clk, func
     - 556 ps
     - 556 ps
   * - ``fill_*``
     - clk, func
     - 500 ps
     - 500 ps
   * - ``tms``, ``tdi``, ``tdo``
     - tck
     - 25% of ``tck`` (5 ns)
     - 25% of ``tck`` (5 ns)
   * - every port
     - clk, shift
     - 30% of 10 ns (3 ns)
     - 30% of 10 ns (3 ns)
   * - other ports
     - their clock
     - 30% of the period
     - 30% of the period

Partition ports
---------------

The partition is reached only from the top. Its ports face the spine and all are synchronous to ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - name
     - width
     - dir
     - meaning
   * - ``clk``
     - 1
     - in
     - Main clock.
   * - ``rst_n``
     - 1
     - in
     - Reset, already synchronized at the top and registered once more inside.
   * - ``req_valid``, ``req_ready``
     - 1, 1
     - in, out
     - Request handshake. ``req_ready`` is a register output. It is low in reset and during the sweep, and
       from the edge after the one that takes ``bist_start`` until the sweep after BIST ends. A request
       taken at that edge is looked up after that sweep.
   * - ``req_op``
     - 2
     - in
     - 0 fill, 1 evict, 2 own. The top never presents 3.
   * - ``req_core``
     - 3
     - in
     - Core of a fill or evict.
   * - ``req_struct``
     - 2
     - in
     - Structure of a fill or evict, 3 treated as 2.
   * - ``req_addr``
     - 36
     - in
     - ``{tag[27:0], set[7:0]}``.
   * - ``req_id``
     - 6
     - in
     - Id of an own request.
   * - ``probe_valid``, ``probe_ready``
     - 1, 1
     - out, in
     - Probe message handshake. ``probe_*`` are register outputs of a buffer of at least three messages.
   * - ``probe_kind``
     - 2
     - out
     - 0 own, 1 back-invalidation, 2 set probe.
   * - ``probe_addr``
     - 36
     - out
     - The request's address for kind 0, the old line's address for kind 1, and ``{28'b0, set}`` for
       kind 2.
   * - ``probe_holders``
     - 24
     - out
     - Holder bits to probe, bit ``3c+s``. All ones for an uncorrectable presence word. Zero in an own
       message whose line has no holders.
   * - ``probe_id``
     - 6
     - out
     - Id of the own request. Not used for other kinds.
   * - ``probe_slot``
     - 6
     - out
     - Pending-table slot of the own request. Not used for other kinds.
   * - ``release_valid``
     - 1
     - in
     - Frees a pending-table slot. Always accepted, it takes effect in one cycle.
   * - ``release_slot``
     - 6
     - in
     - Slot to free.
   * - ``cfg_way_enable``
     - 8
     - in
     - ``WAY_ENABLE``.
   * - ``cfg_ecc_enable``
     - 1
     - in
     - ``ECC_ENABLE``.
   * - ``cfg_inject_valid``
     - 1
     - in
     - One-cycle pulse that arms this partition for one injection.
   * - ``cfg_inject_presence``
     - 1
     - in
     - 0 tag macros, 1 presence macros.
   * - ``cfg_inject_double``
     - 1
     - in
     - Flip the second bit too.
   * - ``cfg_inject_first``, ``cfg_inject_second``
     - 6, 6
     - in
     - Bits of the 64-bit word to flip.
   * - ``init_done``
     - 1
     - out
     - High once the initialization sweep has ended. Low in reset and from ``bist_start`` to the end of the
       sweep that follows BIST.
   * - ``empty``
     - 1
     - out
     - Request queue empty, no lookup in flight and probe buffer empty.
   * - ``scan_en``
     - 1
     - in
     - Scan shift enable.
   * - ``scan_in``, ``scan_out``
     - 8, 8
     - in, out
     - Scan chains. ``scan_out`` is 0 in the RTL.
   * - ``bist_start``
     - 1
     - in
     - One-cycle pulse that starts March C- on the eight macros.
   * - ``bist_done``
     - 1
     - out
     - Set at the end of the March and held until the next ``bist_start`` or reset.
   * - ``bist_fail``
     - 8
     - out
     - Bit ``m`` for tag macro ``m`` (``m`` below 4) or presence macro ``m-4``. Valid while ``bist_done``
       is high.

The parameter ``REQUEST_QUEUE_DEPTH`` (8 to 24, default 24) sets the request queue depth.

A partition sends one probe message for every own request, and one for every back-invalidation or set
probe that has holders. The top answers an own message with ``release_valid`` and its slot in the same
cycle as the grant to the bank. An own request's slot stays allocated until then, and an own request is
not looked up while all 40 slots are in use. A lookup issues only while the probe buffer has room for the
message it may make.
