Holbeach-ATC interface and behaviour
====================================

Holbeach-ATC translates device DMA addresses for the accelerator's single
Gen6 x16 port. Two lookup ports on clk_dev share one lookup pipeline on
clk_core, which reads a 4-way, 256-set cache. A miss goes out as an ATS
Translation Request on the TLP transmit stream, and the Translation
Completion that comes back on the receive stream fills the cache and answers
every lookup that waits for it. The host invalidates ranges through ATS
Invalidate Requests, and the security manager takes TDIs in and out of RUN.
This page gives what is seen at the ports and in the registers, fully enough
to verify the block from. Every port is registered at the boundary.

Clocks and phase
----------------

clk_core (941 ps) is the master. clk_dev and clk_sec are made on the block by
dividing clk_core by 2 and by 4, with rising edges aligned to clk_core rising
edges. The neighbours on the lookup, AXI4-Lite and security ports run their
own divided clocks from the same root and align to the two phase outputs.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - clock
     - meaning
   * - ``dev_phase``
     - out
     - clk_core
     - high in the clk_core cycle that ends on a clk_dev rising edge
   * - ``sec_phase``
     - out
     - clk_core
     - high in the clk_core cycle that ends on a clk_sec rising edge

Both outputs run whenever clk_core runs, through every reset except the
first cycles of the power-on reset (see Resets). A clk_sec rising edge is
always also a clk_dev rising edge, so ``sec_phase`` high implies ``dev_phase``
high.

In shift mode (``scan_mode`` = 1) every register is clocked by ``scan_clk``
and the dividers are bypassed. ``scan_en`` selects shift, and
``scan_in[i]``/``scan_out[i]`` are the 16 chains. In functional mode
``scan_mode`` and ``scan_en`` must be 0.

Lookup ports
------------

Each lookup port N (0 or 1) is synchronous to clk_dev.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``lkpN_req_valid``
     - in
     - 1
     - request valid
   * - ``lkpN_req_ready``
     - out
     - 1
     - the block takes the request at a clk_dev edge with valid and ready high
   * - ``lkpN_req_id``
     - in
     - 8
     - lookup ID, returned with the response
   * - ``lkpN_req_pasid``
     - in
     - 20
     - PASID
   * - ``lkpN_req_func``
     - in
     - 8
     - function number
   * - ``lkpN_req_page``
     - in
     - 45
     - untranslated page, address bits [56:12]
   * - ``lkpN_req_access``
     - in
     - 3
     - bit 0 write (else read), bit 1 execute, bit 2 privileged
   * - ``lkpN_rsp_valid``
     - out
     - 1
     - response valid for exactly one clk_dev cycle; there is no ready
   * - ``lkpN_rsp_id``
     - out
     - 8
     - lookup ID of the request answered
   * - ``lkpN_rsp_page``
     - out
     - 52
     - translated page, address bits [63:12]; zero unless status is OK
   * - ``lkpN_rsp_status``
     - out
     - 3
     - see the status table
   * - ``lkpN_inv_req``
     - out
     - 1
     - invalidation drain request (see Invalidation)
   * - ``lkpN_inv_done``
     - in
     - 1
     - one-cycle drain acknowledge

A request follows the usual valid/ready rules: once valid is high, the
request and its fields must stay until taken. Every request taken is answered
exactly once on the same port, unless a reset of the dev or core domain
intervenes (see Resets). Responses may come back in any order, and the block
does not look at the IDs, so two requests in flight may share one.

``lkpN_req_ready`` is low while the dev or core domain is in reset, while the
reset clearing walk runs, while the port's two-entry buffer is full, and while
the replay queue and the outstanding-request table could not take every
lookup already accepted. With no misses, fills or invalidations, each port
takes one request every clk_dev cycle, and ready stays high.

.. list-table:: Response status
   :header-rows: 1

   * - code
     - name
     - when
   * - 0
     - OK
     - translation found and the access is allowed
   * - 1
     - NO_PERMISSION
     - translation found, but the access needs a permission that it lacks,
       or the host granted neither read nor write
   * - 2
     - NO_BINDING
     - no valid PASID binding matches (PASID, function)
   * - 3
     - NOT_RUN
     - the binding's TDI is not in RUN, or left RUN while the lookup waited
   * - 4
     - COMPLETION_ERROR
     - the completion failed a check (stream, sub-stream, T bit, integrity,
       completion status, epoch)
   * - 5
     - TIMEOUT
     - the request was transmitted and no completion for it was received
       within the completion timeout
   * - 6
     - REBOUND
     - the binding was rewritten while the lookup waited

An access needs read permission when bit 0 of ``access`` is 0, write
permission when it is 1, execute permission when bit 1 is set and privileged
permission when bit 2 is set.

Lookup flow
~~~~~~~~~~~

A lookup's (PASID, function) is searched in the PASID binding table, which
gives a handle and a TDI. Lookups with no binding answer NO_BINDING, and those
whose TDI is not in RUN answer NOT_RUN, both without a miss. The cache set is
page bits [19:12]. A way hits when its entry is valid, its handle and TDI
equal the lookup's, its epoch equals the TDI's current epoch, and its page
equals the lookup's page under the entry's size (4 KiB compares bits [56:12],
2 MiB bits [56:21], 1 GiB bits [56:30]). At most one way can hit. A hit whose
permissions allow the access answers OK with the cached translation: for a
large page the bits below the page size come from the lookup's page.

A miss sends one ATS Translation Request for its (handle, page), unless a
request for the same handle and page is already in flight, in which case the
lookup joins that request. The in-flight page table has a place for every
request in flight, so every miss either joins a request or sends its own, and
one page of one handle never has two requests in flight. Every lookup that
misses waits in the replay queue (64 lookups) until its request resolves. The
first waiter is then answered from the completion itself, and every further
waiter replays through the pipeline in its own port's slot when it reaches
the head of the queue. A waiter whose request was discarded or whose fill was
dropped replays the same way, and if it misses again it is a fresh miss.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

Hit latency is counted in clk_core cycles from the clk_core edge at which the
request is taken into the port register (a clk_dev edge with valid and ready
high and the port's buffer empty) to the clk_core edge at which
``lkpN_rsp_valid`` rises for it. It is at most 10 core cycles for an
uncontended hit on either port.

The pipeline takes one lookup each clk_core cycle, alternating between the
ports, so with hits alone both ports together are answered at one lookup per
core cycle (the bench figure ``lookup_rate_pct``, 100). A miss costs two
slots for its fill, one of which answers its first waiter. Each further
waiter of the same request costs one more slot of its own port, because its
first pass gave no response and a port returns at most one response each
clk_dev cycle. An invalidation costs one slot for each set it reads and one more for
each set in which it clears an entry. The
background sweep uses idle slots only, except when an epoch value or a handle
would otherwise be reused while entries of it may remain, when it takes one
slot in 16.

The block checks one Translation Completion every three core cycles, and two
fills can be between their read and write slots at once, except that fills
of one set go in order. It sends up to one Translation Request every three
core cycles. These keep up with every miss that the slots allow, so with both
ports busy, a fraction m of lookups missing and no joins, the ports are
served at about 1 / (1 + 2m) lookups a core cycle. A lookup that misses
holds its place in the replay queue until its request resolves, so for a
completion round trip of L core cycles the ports sustain about 54 / L misses
a core cycle before ready falls (the queue's 64 words less those kept for
lookups still in the ports and the pipeline). At 10% misses on both ports
the rate stays within a few points of its short-trip value up to about
L = 560. Near L = 640 that bound comes down to the miss rate, and the rate
falls several points lower whenever misses bunch.

Translation Request and Completion
----------------------------------

Both TLP streams are synchronous to clk_core and carry one TLP per beat
(valid/ready). Data bits not named below are zero on transmit and ignored on
receive. A received TLP of any kind other than 0x11 and 0x12 is ignored and
not counted.

.. list-table:: TLP stream ports
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``tlp_tx_valid``, ``tlp_tx_ready``
     - out, in
     - 1, 1
     - transmit handshake
   * - ``tlp_tx_data``
     - out
     - 256
     - the TLP
   * - ``tlp_tx_ide_stream``
     - out
     - 8
     - IDE stream of the TDI
   * - ``tlp_tx_substream``
     - out
     - 3
     - IDE sub-stream (0 posted, 1 non-posted, 2 completion)
   * - ``tlp_tx_t``
     - out
     - 1
     - IDE T bit, always 1
   * - ``tlp_tx_np_credit``
     - in
     - 1
     - one pulse for each non-posted credit granted
   * - ``tlp_rx_valid``, ``tlp_rx_ready``
     - in, out
     - 1, 1
     - receive handshake
   * - ``tlp_rx_data``
     - in
     - 256
     - the TLP
   * - ``tlp_rx_ide_stream``, ``tlp_rx_substream``, ``tlp_rx_t``
     - in
     - 8, 3, 1
     - IDE stream, sub-stream and T bit of the received TLP
   * - ``tlp_rx_integrity_ok``
     - in
     - 1
     - the controller's IDE integrity check passed

.. list-table:: Translation Request, transmitted
   :header-rows: 1

   * - bits
     - field
   * - [7:0]
     - kind, 0x01
   * - [21:8]
     - tag: generation [21:15] above the OST index [14:8]
   * - [41:22]
     - PASID
   * - [49:42]
     - function
   * - [50]
     - execute requested, always 1
   * - [51]
     - privileged mode requested, always 1
   * - [52]
     - no-write, always 0
   * - [127:64]
     - untranslated address, bits [11:0] and [63:57] zero

A Translation Request goes out with the TDI's IDE stream, sub-stream 1 and T
set. The block counts the credits granted on ``tlp_tx_np_credit`` (up to 255)
and offers a Translation Request only with a credit in hand, so an offered
request is never held back by credit and posted traffic behind it never
waits. The count is cleared by a core reset.

.. list-table:: Translation Completion, received
   :header-rows: 1

   * - bits
     - field
   * - [7:0]
     - kind, 0x11
   * - [21:8]
     - tag
   * - [24:22]
     - completion status (0 successful, 1 unsupported request, 4 abort)
   * - [64]
     - R
   * - [65]
     - W
   * - [67]
     - execute
   * - [68]
     - privileged
   * - [75]
     - S (size)
   * - [127:76]
     - translated address bits [63:12]

The page size follows the ATS rule: with S clear it is 4 KiB, and with S set
it is 2 to the power (13 + n) bytes, where n counts the ones in the address
from bit 12 upward. The block holds 4 KiB, 2 MiB and 1 GiB entries, so a
completion is held at the largest of these that is not larger than the page,
and the translation of that part of the page that contains the requested
address is kept.

A completion is accepted only when all of these hold, checked in this order:

1. Its tag names an OST entry that is in flight with that generation. If
   not, the completion is dropped without effect (a late, duplicate or
   discarded request), and the drop counter counts it.
2. It came on the IDE stream recorded for the request, with sub-stream 2,
   T set and ``tlp_rx_integrity_ok`` high.
3. The completion status is successful.
4. The epoch recorded for the request is still the TDI's current epoch and
   the TDI is in RUN.

A completion that fails check 2 or 3 retires the request, and its waiters are
answered COMPLETION_ERROR. One that fails check 4 cannot occur, because the
request was discarded when its TDI left RUN. A completion with neither R nor W
set retires the request without a fill, and its waiters are answered
NO_PERMISSION. An accepted completion fills the cache: the fill reads the set
and then writes it, updating a way that holds the same page in place, else
taking a free way (the lowest), else the set's round-robin victim, which
starts at way 0 after a core reset and moves to the next way each time a
fill takes it. The fill compares under
the larger of the cached and incoming page sizes and clears every other way
that overlaps the new entry, so one lookup never matches two ways.

An OST entry's completion timer runs from the transfer of its Translation
Request on ``tlp_tx`` to the transfer of a Translation Completion with its
tag on ``tlp_rx`` (the block notes each transfer one and two core cycles
after it, which a tick in between can still count). Time spent waiting for a credit or for ``tlp_tx_ready``
does not count, and neither does the time that a received completion spends
inside the block before it is checked. A request with no completion received
retires at the second timeout tick after its transmission (ticks come every
TIMEOUT x 64 core cycles), so between one and two timeouts after it, and its
waiters are answered TIMEOUT. A request that has not been transmitted never
times out, and its lookups wait for it.

Retiring an entry, for any reason, advances its 7-bit generation. An entry
whose request was taken for transmission owes a completion. If it retires
before a completion with its tag has been checked (a timeout or a discard),
its waiters are answered or replay at once, but the entry is held: it is not
allocated again until a completion with its tag reaches check 1, where it is
dropped and counted. A core reset keeps such entries held (see Resets). A
completion of a retired request is therefore never taken for another
request, however late it comes, and the host needs no bound on its
completion latency. A request that the host never answers keeps its entry
out of use until the power-on reset. The lookup ports take a lookup only
while the replay queue's words, the held entries and the lookups on their
way come to at most 63, so that a miss always finds an entry. With about 60
entries held the ports take no lookups at all until some are released.

Entries are allocated round-robin, the next usable entry after the last one
allocated. An entry is usable when it is free and its partner (the entry 64
above or below it, which shares its place in the in-flight page table) has no
request in flight.

Invalidation
------------

.. list-table:: Invalidate Request, received
   :header-rows: 1

   * - bits
     - field
   * - [7:0]
     - kind, 0x12
   * - [12:8]
     - ITag
   * - [32:13]
     - PASID
   * - [33]
     - PASID valid (0: every PASID of the function)
   * - [41:34]
     - function
   * - [75]
     - S (size of the range)
   * - [127:76]
     - untranslated address bits [63:12]

.. list-table:: Invalidate Completion, transmitted
   :header-rows: 1

   * - bits
     - field
   * - [7:0]
     - kind, 0x02
   * - [12:8]
     - ITag
   * - [20:13]
     - function
   * - [52:21]
     - ITag vector, bit ITag set
   * - [55:53]
     - completion count, 1

An Invalidate Request is executed only if it arrived with sub-stream 0, T set
and integrity clean, on the IDE stream of some TDI. It applies to the
bindings with that function, that PASID (or any PASID), and a TDI on that
stream. Other requests are dropped and counted. The range uses the same size
rule as a completion. Every cached entry of those handles that overlaps the
range is cleared, every request of those handles in flight is discarded (its
page size is not known until its completion, so any of them may come back
overlapping the range), and every accepted fill that overlaps the range is
dropped. A discarded request retires at once, and its completion, when it
comes, fails check 1 and is counted in DROP_COUNT. Lookups waiting on a
discarded request or a dropped fill are not failed: they replay as fresh
misses.

The block holds up to 8 Invalidate Requests, so the receive stream never
waits for the transmit stream. A request that is dropped holds its place
until it is checked at the head of the queue, so it counts toward the 8.
More than 8 outstanding is outside the contract, and the receive stream then
waits. Requests are executed one at a time in arrival order. When the walk
of the sets has finished, every fill accepted before the request has been
written or dropped, and every lookup that entered the pipeline before the
walk's last slot has left stage S4, the block raises ``lkp0_inv_req`` and
``lkp1_inv_req``. Each DMA engine answers with a one-cycle ``lkpN_inv_done``
once it no longer uses any translation that it received before it saw its
``inv_req`` high, and once its posted writes made with them are ordered ahead
of the completion. ``lkpN_inv_req`` falls in the cycle after its done. When
both have answered, the Invalidate Completion is sent on the request's IDE
stream with sub-stream 0 and T set. A dev reset counts as a done on both
ports. A core reset discards the queued Invalidate Requests and any drain in
progress without a completion, and the host's invalidation then ends by its
own timeout.

Security port
-------------

The security port is synchronous to clk_sec.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``sec_req_valid``
     - in
     - 1
     - request; held with its fields until acknowledged
   * - ``sec_req_op``
     - in
     - 2
     - 0 enter RUN, 1 leave RUN (purge); 2 and 3 are acknowledged without
       effect
   * - ``sec_req_tdi``
     - in
     - 4
     - TDI
   * - ``sec_ack``
     - out
     - 1
     - one clk_sec cycle; the request ends with this cycle
   * - ``sec_ack_epoch``
     - out
     - 4
     - the TDI's epoch after the operation, valid with ``sec_ack``

An operation 2 or 3 is acknowledged three clk_sec cycles after it is
presented. The manager may
present the next request in the cycle after ``sec_ack``. A
request whose valid is seen again after its acknowledge is a new request.

Enter RUN sets the TDI's RUN state. Lookups of that TDI may then hit and
miss. Leave RUN clears RUN and advances the TDI's epoch in the same core
cycle, so that no entry cached under the old epoch hits again, and every
request in flight for the TDI is discarded and its waiters answered NOT_RUN.
The purge is acknowledged once no request of the TDI issued under the old
epoch is left and stages S2 to S4 hold no lookup of it. If the new epoch value
may still be held by a cached entry of that TDI (the epoch has wrapped), the
advance waits until the sweep has cleared such entries, and the acknowledge
waits with it. Leave RUN on a TDI that is not in RUN still advances its epoch.

AXI4-Lite registers
-------------------

The AXI4-Lite slave is synchronous to clk_dev, 32 bits wide, with 12-bit
byte addresses. Every access answers OKAY. Unmapped addresses read 0 and
ignore writes. Byte strobes are honoured only as all or nothing: a write with
``wstrb`` other than 4'hf is ignored.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - fields
   * - 0x000
     - ID
     - RO
     - 0x48415443
   * - 0x004
     - STATUS
     - RO
     - [0] ready (clearing walk finished), [1] binding command busy,
       [2] handle pool empty
   * - 0x008
     - TIMEOUT
     - RW
     - [15:0] completion timeout in units of 64 clk_core cycles,
       reset 0x1000; 0 acts as 1
   * - 0x010
     - BIND_INDEX
     - RW
     - [6:0] binding entry, reset 0
   * - 0x014
     - BIND_PASID
     - RW
     - [19:0] PASID, reset 0
   * - 0x018
     - BIND_CTRL
     - RW
     - [7:0] function, [11:8] TDI, [31] valid, reset 0
   * - 0x01C
     - BIND_CMD
     - WO
     - 1: write entry BIND_INDEX from BIND_PASID and BIND_CTRL;
       2: read entry BIND_INDEX into BIND_PASID, BIND_CTRL and BIND_HANDLE
   * - 0x020
     - BIND_HANDLE
     - RO
     - [6:0] handle of the entry after the last command, reset 0
   * - 0x040 + 4t
     - TDI_STREAM[t]
     - RW
     - [7:0] IDE stream of TDI t (t = 0 to 15), reset 0
   * - 0x080
     - TDI_RUN
     - RO
     - [15:0] RUN state of each TDI
   * - 0x100
     - HIT_COUNT
     - RO
     - lookups answered OK from a hit
   * - 0x104
     - MISS_COUNT
     - RO
     - lookups that miss in S4, joins included; a waiter that misses again
       on its replay counts again
   * - 0x108
     - DROP_COUNT
     - RO
     - completions dropped by check 1 (late, duplicate or of a discarded
       request) and Invalidate Requests dropped
   * - 0x10C
     - INVALIDATE_COUNT
     - RO
     - Invalidate Completions sent

BIND_PASID, BIND_CTRL, BIND_INDEX and BIND_HANDLE are staging registers in
the dev domain. TIMEOUT, the TDI streams, the binding table and the counters
are held in the core domain, so a dev reset leaves them as they were, and the
counters wrap at 2^32. A binding command sets STATUS busy until it has been
carried out. Writes to BIND_CMD while busy are ignored.

Writing a binding always gives it a fresh handle from the pool of 128 and
retires the handle that the entry held before, if it was valid. Writing it
with valid clear only retires the old handle. A retired handle's requests in
flight are discarded as by an invalidation (they retire at once, and their
completions fail check 1), its accepted fills are dropped, and lookups
waiting on them are answered REBOUND. A lookup of the old binding that is in
S2 to S4 when the handle retires cannot allocate or join a request under it,
and is answered REBOUND. The handle returns to the pool once it has no
request left, no lookup of it is in the pipeline, and the sweep has cleared
it from the cache. When the pool is empty the command stays busy until a
handle returns. A binding command uses BIND_INDEX, BIND_PASID and BIND_CTRL
as they were when BIND_CMD was written. A dev reset clears STATUS busy. A
binding command that the core has already taken is still carried out, and a
command written after the reset waits for it.

Two valid entries with the same (PASID, function) are outside the contract,
and the lower index then wins. A write command with valid clear, or for an
index at or above the number of entries (32), leaves BIND_HANDLE 0 and
BIND_PASID and BIND_CTRL as software wrote them, and for such an index it has
no effect. A read command for such an index, or of an invalid entry, loads
zeros into BIND_PASID, BIND_CTRL and BIND_HANDLE.

Resets
------

There are three asynchronous, active-low reset inputs. Each is synchronized
into its domain by a two-stage synchronizer on the domain's clock, and the
domain's registers use the result as a synchronous reset. The whole domain
takes the reset at one clock edge, the third edge of its clock after the
input falls (the fourth if the synchronizer's first stage resolves late). A
transfer that completes on the first or second edge is taken as normal, and
one that completes on the edge that takes the reset is discarded without a
response. Release is seen at the domain's second clock edge after the input
rises. A core reset reaches the dev and sec domains from the core's
synchronizer, and they take it at their first clock edge after the core
domain's second edge, so about when the core domain does. They leave it at
their own second clock edge after ``rst_core_n`` rises.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it resets
   * - ``rst_core_n``
     - 32 clk_core cycles
     - the core, dev and sec domains; clocks keep running
   * - ``rst_dev_n``
     - 8 clk_core cycles (4 clk_dev cycles)
     - the lookup ports and the AXI4-Lite slave
   * - ``rst_sec_n``
     - 16 clk_core cycles (4 clk_sec cycles)
     - the security port
   * - all three together
     - 40 clk_core cycles
     - everything, including the dividers and the OST generations

The dividers are reset only by a 4-cycle pulse at the start of the power-on
reset (all three inputs asserted together), and then run, so that the dev and
sec domains see clock edges while their resets are asserted. The minimum
length of the power-on reset counts from the start, so it includes that
pulse. A four-state simulation that starts
every register unknown cannot form that pulse under a constant reset, so
there the power-on reset begins with ``rst_core_n`` alone for a few cycles. ``dev_phase`` and ``sec_phase`` are low during the pulse.

A core reset clears the PASID table, the TDI state (every TDI leaves RUN with
epoch 0), TIMEOUT, the TDI streams, the counters and every request in
flight. An OST entry whose Translation Request has been transferred on
``tlp_tx`` and whose completion has not been transferred on ``tlp_rx``, up
to and including the edge that takes the reset, is held through the reset
with its tag. It is released when that completion reaches check 1 after
the reset, where it is dropped and counted. No completion of a
request sent before the reset is therefore taken for a later request. Every
other entry is freed, and its generation advances when it is next
allocated. After release the block clears the valid bit of all 256 sets
(256 clk_core cycles), and the lookup ports stay not ready until that walk
has finished (STATUS ready). The power-on reset frees every entry and clears
the generations.

A dev reset alone resets the lookup port registers and the AXI4-Lite slave.
Lookups accepted before it are not answered, though their requests still
complete and fill the cache. Any invalidation drain waiting on the ports is
taken as done on both ports at one edge.

A sec reset alone resets the security port. An operation that the core has
already started completes, but is not acknowledged.

While a domain is in reset its ports accept nothing and give no response or
acknowledge: ready, rsp_valid, bvalid, rvalid, awready, wready, arready and
sec_ack are low. The resets may be released in any order. A port may be used
from the first cycle after its domain's release, the cycle that ends on the
domain's third clock edge after the input rises (the fourth if the
synchronizer's first stage resolves late), and the lookup ports once ready
rises. A pulse on ``tlp_tx_np_credit`` before that cycle is lost, so the
controller must grant its credits after it.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a hit and a fill of the same set in the same slot window
     - the lookup gets the translation either way; whether as a hit or
       after a replay is free
   * - two misses on one page of one handle
     - one Translation Request; both are answered from the translation
   * - the same page missed on both ports in one dev cycle
     - as two misses on one page; the order of the two responses is free
   * - an Invalidate Request against an accepted completion of its range
     - the fill is dropped; its waiters replay and miss again; a lookup
       after the Invalidate Completion misses
   * - an Invalidate Request against a request in flight of its range
     - the request is discarded and its completion, when it comes, is
       dropped; waiters replay as fresh misses
   * - leave RUN against a fill of that TDI
     - the fill is dropped; waiters are answered NOT_RUN
   * - leave RUN against lookups of that TDI in S2 to S4
     - none of them hits under the old epoch or allocates a request; they
       are answered NOT_RUN
   * - a rebinding against lookups and fills of the old handle
     - lookups in the pipeline or waiting are answered REBOUND; fills are
       dropped; lookups taken after the command has completed use the new
       handle
   * - a completion after its request timed out or was discarded
     - dropped by check 1 and counted; the entry is held until then, so no
       other request can have taken its tag
   * - a completion received before the timeout and then held in the block
       (behind other completions or an Invalidate Request) past it
     - checked as usual; the timer stopped when it was received
   * - lookups of a page whose request waits for credit or for
       ``tlp_tx_ready``
     - no timeout and no second request; all are answered from its
       completion
   * - a duplicate completion
     - dropped (the first retired the entry); one that comes after the
       entry's generation has come round again is outside the contract
   * - a 2 MiB fill into a set holding a 4 KiB entry it covers
     - the 4 KiB way is cleared; a lookup matches one way
   * - a lookup of a TDI not in RUN
     - NOT_RUN, no request
   * - a Translation Request waiting for credit against an Invalidate
       Completion
     - the completion is sent first; posted traffic never waits behind a
       request without credit
