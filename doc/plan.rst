Holbeach-ATC plan
=================

Holbeach-ATC is the address translation cache behind the accelerator's single
Gen6 x16 port. The device's DMA engines present untranslated addresses on two
lookup ports on clk_dev. One lookup pipeline on clk_core serves both ports
from a 4-way, 256-set cache held in eight 256x64 SRAMs. A miss goes out as an
ATS Translation Request on the 256-bit TLP transmit stream, and the
completion comes back on the receive stream, is checked against its IDE
stream, T bit, integrity status and epoch, and fills the cache. The security
manager takes TDIs in and out of RUN on a port clocked by clk_sec, and the
host invalidates ranges with ATS Invalidate Requests.

The block is built in ASAP7 as one flat level, ``holbeach_atc``, of about
80,000 synthesized cells at PASID_ENTRIES = 32 and ten macros (the first
estimate was 50,000; see Size below for why it was corrected). It abuts the PCIe controller's hard macro and the
fabric bridge along its north edge. What the block does at its ports and
registers is given in *Holbeach-ATC interface and behaviour*. This document
gives how it is built and the sizes and margins behind that.

The figures here are derived from the design and the kit's views. They are not
measured. Measured figures come from the run records in ``runs/``, each
named by the run that made it, and replace the derived ones as runs are
made. Every figure that rests on the SRAM and register-file views, which exist
for the typical corner only, is marked as an estimate.

Clocks
------

clk_core comes from the controller's clock root. clk_dev and clk_sec are made
on the block by dividing clk_core by 2 and by 4, and their rising edges are
aligned to clk_core rising edges. scan_clk is used in shift mode only.

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - setup uncertainty (3%)
     - hold uncertainty
     - contents
   * - clk_core
     - port ``clk_core``
     - 941 ps (1.0625 GHz)
     - 28.2 ps
     - 8 ps
     - pipeline, PASID table, TDI state, miss handling, TLP streams
   * - clk_dev
     - divide-by-2
     - 1,882 ps
     - 56.5 ps
     - 8 ps
     - lookup port registers, AXI4-Lite slave
   * - clk_sec
     - divide-by-4
     - 3,764 ps
     - 112.9 ps
     - 8 ps
     - security port registers
   * - scan_clk
     - port ``scan_clk``
     - 5,000 ps
     - 150 ps
     - 8 ps
     - every flop, in shift mode

Timing uses 5% OCV early and late on cells and nets. The SRAM and register
file views get 10%, because they exist at the typical corner only.

Core logic learns the phase of the divided clocks by reading the divider
registers as data on clk_core, so the phase that the logic uses can never
disagree with the clocks. The same phase drives two registered outputs,
``dev_phase`` and ``sec_phase``, which the neighbours use to align their own
divided clocks (see *Holbeach-ATC interface and behaviour*, section Clocks
and phase).

Crossings
~~~~~~~~~

Every path between clk_core and clk_dev or clk_sec is timed in func mode as
an ordinary synchronous path at its true edge pairs. There is no false path
and no multicycle path between these clocks. The timer takes every core edge
as a possible launch, so the tightest pair is one core period (941 ps) in both
directions, and we design every crossing as a one-core-period path. No path
goes directly between clk_dev and clk_sec.

The logic itself is more generous than the timer assumes. A core register
that feeds the dev domain is loaded only at a dev edge (its enable is high in
the core cycle that ends on that edge) and then holds for a whole dev cycle,
so the dev register that samples it sees a value that has been stable for two
core periods. A dev register read by the core is consumed exactly once. We
still close every crossing at one core period, because a multicycle path
would need its own proof and the sign-off runs the crossings at their true
ratio.

For setup, a crossing has 941 ps less the capturing clock's setup
uncertainty and less the arrival difference between the two clocks at its
flops (at most 80 ps). What is left covers clock-to-output, logic, wire and
setup.

.. list-table::
   :header-rows: 1

   * - captured on
     - uncertainty
     - left of 941 ps
   * - clk_core
     - 28.2 ps
     - about 833 ps
   * - clk_dev
     - 56.5 ps
     - about 805 ps
   * - clk_sec
     - 112.9 ps
     - about 748 ps

Hold is checked at the pair of coincident edges, where the arrival difference
appears in full. The 80 ps limit on that difference keeps hold repair at the
crossings small.

Divided-clock latency
~~~~~~~~~~~~~~~~~~~~~

clk_core insertion is capped at 350 ps to match the controller. The divided
clocks must land within 80 ps of clk_core at every crossing flop, yet they
start behind their dividers. The divider registers are therefore clocked from
the root buffer, ahead of the core tree, so that clk_dev and clk_sec get a
head start equal to the depth of the core tree. Their start-up delay (root
buffer, divider clock-to-output and the bypass mux where the generated clock
is defined) is about 130 ps, an estimate to be replaced by the first clock
tree run.

.. list-table:: Budget of the dev and sec trees below the bypass mux
   :header-rows: 1

   * - clk_core insertion at the crossing flops
     - divided clock must land at
     - tree below the mux (with 130 ps start-up)
   * - 350 ps (cap)
     - 270 to 420 ps (430 is over the 420 ps cap)
     - 140 to 290 ps
   * - 300 ps
     - 220 to 380 ps
     - 90 to 250 ps

A divider clocked from a core leaf would start near 350 ps plus its own
clock-to-output and mux delay, which is already at the edge of the 80 ps
window before any tree is built. Flops use LVT cells. The clock path, from
the root mux to the leaf buffers and the clock gates, uses SLVT cells: an
LVT tree of this size measured 372 ps in the first whole sign-off, over the
cap, and the SLVT tree about 60 ps less (runs records of the clk_core
insertion attempts). The dividers are now clocked from the port, ahead of
the root mux, through a buffer of their own.

Clock tree targets
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - target
     - value
   * - clk_core insertion
     - at most 350 ps
   * - clk_dev and clk_sec insertion
     - at most 420 ps
   * - skew within each domain
     - at most 80 ps
   * - arrival difference at every flop on a clk_core/clk_dev or
       clk_core/clk_sec path
     - at most 80 ps
   * - port registers against their clock's mean arrival
     - within 5% of the period (47 ps core, 94 ps dev, 188 ps sec)

SRAM and register-file clock pins hang on the register tree of clk_core, not
on a tree of their own. Clock gates (ICG, with SE on ``scan_en``) gate the
PASID table entries, the TDI state and the CSR banks.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_mode``
     - ``scan_en``
     - clocks
   * - func
     - 0
     - 0
     - clk_core at the root, clk_dev and clk_sec from the dividers
   * - shift
     - 1
     - 1
     - scan_clk at the root, both bypass muxes pass the root, every flop on
       scan_clk

In shift mode the root mux selects scan_clk and the bypass muxes behind the
dividers select the same root, so every flop shifts on one clock and the
clock gates are held open. The functional ports are then timed against
scan_clk at a fifth of its period. The muxes, dividers, clock gates and reset
synchronizers are instantiated cells behind the wrappers ``atc_clock_mux``,
``atc_clock_divider``, ``atc_clock_gate`` and ``atc_reset_sync``. Each
generated clock is defined on its bypass mux output, not on the divider
register, because the tree builder cannot start a tree at a register output.
The constraints for both modes are kept in ``constraints/``.

Resets
------

The three active-low reset inputs, their minimum lengths, what each does alone
and the order of release are given in *Holbeach-ATC interface and behaviour*,
section Resets. Here is how they are built.

Each input is synchronized into its own domain by ``atc_reset_sync`` and is
then used as a synchronous reset, because the kit's scan flops have no
asynchronous reset. The synchronizer is two flops on the domain's clock, and
neither has an asynchronous set or reset, so the synchronized reset changes
only at the domain's clock edges. It reaches every register of the domain as
an ordinary single-cycle path, and the whole domain takes the reset at one
edge, the third after the input falls. The constraints bound the raw input
only to the first stage, and sign-off times the synchronized reset to every
consumer like any other path. The core's synchronized reset is also ORed
into the dev and sec resets, so those domains take a core reset at their
first edge after the core's synchronizer asserts, about when the core domain
does. The core reset input also feeds the dev and sec synchronizers, which
hold those domains in reset until their own second edge after it rises. A
core reset thus resets the whole block while every clock keeps running.

The dividers must keep running through every reset, or the dev and sec
registers would freeze with whatever their last edge left on the ports and
never take their own reset. A fourth synchronizer detects the power-on reset
(all three inputs asserted together) and gives the dividers a reset pulse of
4 core cycles at its start. After the pulse the dividers run, so the dev and
sec domains see edges while their resets are still asserted. The phase
outputs are low during the pulse.

The SRAMs keep their contents through a reset. After a core reset the block
writes the valid bit of all four ways of a set in one slot, 256 sets in 256
core cycles, and the lookup ports stay not ready until the walk is done.
Without the walk, a new binding could match an old tag.

A core reset keeps the OST entries that still owe a completion from the
host. An entry owes one from the moment its request goes to the transmit
queue until a completion with its tag reaches the check, and the reset
empties the transmit queue and the receive path. So, as the reset takes
effect, an entry stays held, with its generation and tag, if its request
has left on ``tlp_tx`` and no completion with its tag has been taken from
``tlp_rx``, and every other entry becomes free with its generation due to
advance at its next allocation. A held entry is released, as without a
reset, when its completion comes. The block notes a request one cycle after
it leaves and a completion two cycles after it arrives, so a transfer on
the edge that takes the reset is noted while the reset is asserted. The
registers that note them have no reset, and the entries keep owing a
completion through the first two cycles of the reset and decide from the
third. The held count that the lookup ports use is cleared by the reset and
rebuilt afterwards by a scan of one entry a cycle, which ends long before
the clearing walk lets the ports take lookups. The power-on reset frees
every entry and clears the generations, which is why the host must have
discarded the block's outstanding requests before one (see *Holbeach-ATC
integration notes*).

Pipeline
--------

The pipeline has one slot each core cycle, and each slot makes one access to
each of the eight cache SRAMs. Slots alternate by phase. The core cycle that
starts on a dev edge belongs to lookup port 0, and the next one to port 1. A
replayed lookup uses its own port's slot. Fills, invalidation walks and
sweeps take slots from the ports.

.. list-table::
   :header-rows: 1

   * - stage
     - clock
     - work
   * - P
     - dev
     - lookup port register, the output of a two-entry skid buffer
   * - S1
     - core
     - slot select and arbitration between the two ports, replays, fills and
       walks. The set index (page bits [19:12]) goes straight to the SRAM
       address pins, and the SRAMs take it at the end of S1.
   * - S2
     - core
     - SRAM read and PASID search. The four tag words, the four translation
       words, and the handle and TDI from the binding are registered.
   * - S3
     - core
     - the TDI's live epoch and RUN state are selected, then the tag, handle,
       TDI, size-masked page and epoch are compared for four ways. The hit
       vector and the four translation words are registered.
   * - S4
     - core
     - way select and permission check. The live epoch, RUN state and the
       handle's binding are checked again before a miss allocates or joins a
       request. The response is formed for the port's core response
       register.
   * - R
     - dev
     - response register, loaded at the next dev edge

The SRAM output changes at the next read, one slot later, so its words must
be registered at the end of S2. The PASID search (a compare over every
binding) and the epoch select cannot both fit in S2 at the slow corner, so S2
registers only the handle and the TDI, and the epoch and RUN select moves
into S3 beside the tag compare. The TDI state is placed beside the PASID table
for the same reason.

Hit latency
~~~~~~~~~~~

Latency is counted as in *Holbeach-ATC interface and behaviour*, section
Latency and throughput, from the core edge at which the request is taken into
P to the core edge at which ``lkpN_rsp_valid`` rises. The core response
register loads only at dev edges, as every core-to-dev transfer does. The
table follows one uncontended hit on each port, taken into P at core edge 0.

.. list-table:: Registered at each core edge
   :header-rows: 1

   * - core edge
     - clk_dev edge
     - port 0
     - port 1
   * - 0
     - yes
     - P
     - P
   * - 1
     -
     - S1 (SRAMs take the address)
     -
   * - 2
     - yes
     - S2
     - S1
   * - 3
     -
     - S3
     - S2
   * - 4
     - yes
     - S4, core response register
     - S3
   * - 5
     -
     -
     - S4
   * - 6
     - yes
     - R, ``lkp0_rsp_valid`` rises
     - core response register
   * - 7
     -
     -
     -
   * - 8
     - yes
     -
     - R, ``lkp1_rsp_valid`` rises

Port 0 takes 6 core cycles. Port 1 enters S1 one cycle later, and its S4
result, ready at edge 5, waits one more cycle for the dev edge, so it takes 8.
The limit is 10 on either port.

The RTL does a little better on port 1. Its slot is reserved in port 0's
slot, a cycle ahead, and its response register is loaded between two dev
edges, so an uncontended hit on either port takes 6 core cycles (the
testbench figure ``hit_latency_cycles``, sign-off bench at ``828466e``).

Why the read, compare and select stay in S2, S3 and S4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Because responses load at dev edges, latency grows in steps of two core
cycles. One more core stage leaves port 1 at 8 and takes port 0 to 8. Two or
three take both ports to 10. A fourth takes port 1 to 12, over the limit.

We keep that room for wire. The set index runs from S1 under the north-east
pins to the address pins of all eight SRAMs in the south band, about 270 um
Manhattan to way 0 (estimate from the outline), and the response comes back
from the way pairs to the north-east. Placement may show that either path
needs a register. Splitting the read, compare or select would spend the same
room, and it would also lengthen the window between a lookup's read of a set
and its decision in S4. A fill, an invalidation, a purge or a handle
retirement can change what the lookup read in that window, and every stage
added there needs its own check or bypass.

Memories
--------

.. list-table::
   :header-rows: 1

   * - macro
     - instances
     - size (um)
     - use
   * - fakeram_256x64
     - 4
     - 16.72 x 42.0
     - tag array, one per way
   * - fakeram_256x64
     - 4
     - 16.72 x 42.0
     - translation array, one per way
   * - fakeregfile_128x64
     - 1
     - 8.36 x 33.6
     - outstanding-request table (OST), indexed by the low 7 bits of the
       request's tag
   * - fakeregfile_64x64
     - 1
     - 8.36 x 28.0
     - replay queue, a FIFO of missed lookups

The 256x64 macros have one read-write port, so each slot is either a read or
a write of a given SRAM. Both clock pins of each two-clock register file are
driven by clk_core, since the table and the queue are written and read by
core logic. The macros are instantiated only through ``atc_sram_256x64``,
``atc_regfile_128x64`` and ``atc_regfile_64x64``. The register-file models
shipped with the kit have the wrong ports, so the project keeps its own
simulation models. The SRAM read delay in the typical view is 218 ps from the
clock (240 ps with the 10% derate), an estimate.

.. list-table:: Tag word
   :header-rows: 1

   * - bits
     - field
     - width
   * - [0]
     - valid
     - 1
   * - [37:1]
     - page, address bits [56:20]
     - 37
   * - [44:38]
     - handle
     - 7
   * - [48:45]
     - TDI
     - 4
   * - [52:49]
     - epoch
     - 4
   * - [54:53]
     - size (0 4 KiB, 1 2 MiB, 2 1 GiB)
     - 2
   * - [58:55]
     - permissions (read, write, execute, privileged)
     - 4
   * - [63:59]
     - spare
     - 5

The set index supplies address bits [19:12], so the tag holds 59 of 64 bits.
A large page is compared under its size (bit 20 is ignored for 2 MiB, bits
[29:20] for 1 GiB). Note that a large entry is filled into the set of the
address that missed, so it serves only lookups with the same bits [19:12].
Other parts of the same large page fill their own sets.

.. list-table:: Translation word
   :header-rows: 1

   * - bits
     - field
     - width
   * - [51:0]
     - translated page, address bits [63:12]
     - 52
   * - [63:52]
     - attributes
     - 12

No attribute reaches a port, so the 12 attribute bits are spare.

.. list-table:: OST word
   :header-rows: 1

   * - bits
     - field
     - width
   * - [44:0]
     - page, address bits [56:12]
     - 45
   * - [48:45]
     - TDI
     - 4
   * - [52:49]
     - epoch
     - 4
   * - [60:53]
     - IDE stream
     - 8
   * - [63:61]
     - sub-stream the request left on
     - 3

The OST word is full at 64 bits.

.. list-table:: Replay-queue word
   :header-rows: 1

   * - bits
     - field
     - width
   * - [44:0]
     - page, address bits [56:12]
     - 45
   * - [45]
     - port
     - 1
   * - [53:46]
     - lookup ID
     - 8
   * - [56:54]
     - access
     - 3
   * - [63:57]
     - OST index
     - 7

The replay word is also full. It holds no PASID or function. A replay takes
its handle and TDI from the OST entry, and a replay that misses again as a
fresh miss finds the PASID and function for its Translation Request by
searching the binding table on the handle, which a live handle matches in
exactly one entry.

Flops beside the macros
~~~~~~~~~~~~~~~~~~~~~~~

State that must be seen every cycle, or by many entries at once, lives in
flops.

.. list-table:: OST entry state in flops
   :header-rows: 1

   * - field
     - bits
     - use
   * - state
     - 3
     - free, unsent, sent, accepted, resolved, held, lagging (see below)
   * - transmitted
     - 1
     - the request has left on ``tlp_tx``, which starts the timer
   * - received
     - 1
     - a completion with the entry's tag has been taken on ``tlp_rx``,
       which stops the timer
   * - owed
     - 1
     - the transmit queue has taken the request, and no completion with its
       tag has been checked yet
   * - outcome
     - 3
     - what the waiters get once resolved (filled, replay, or an error
       status)
   * - waiter count
     - 7
     - 0 to 64
   * - handle
     - 7
     -
   * - TDI
     - 4
     -
   * - age
     - 2
     - ticks of the shared timeout timer since the request was transmitted
   * - generation
     - 7
     - upper half of the tag
   * - first waiter
     - 12
     - port, lookup ID and access of the lookup that allocated the entry
   * - total
     - 48
     - 6,144 flops for 128 entries

The first waiter's fields let the fill answer it without reading the replay
queue.

An entry is unsent from its allocation until the request builder's transmit
queue takes its request, and then sent. From then on it owes a completion
until one with its tag has been checked. Its age counts ticks only while it
is transmitted and not received. The timeout timer ticks once every TIMEOUT x
64 core cycles, so an entry whose completion has not been received retires at
its second tick after transmission, between one and two timeouts after it,
and a wait for credit, for ``tlp_tx_ready`` or inside the completion path
never counts. An entry whose completion passes its checks is accepted while
its fill is in progress, and resolved while its waiters are answered or
replay. Discards (invalidation, purge, rebinding, handle retirement) and
timeouts resolve an entry at once. An entry that still owes a completion when
its waiters have left goes to held, and stays held until a completion with
its tag reaches check 1, through a core reset too (see Resets). Every
other entry goes to lagging when its waiters have left, and a held entry
when it is released. A lagging entry is free, and its generation advances at
its next allocation. The tag is the generation above the index.

.. list-table:: Other state in flops
   :header-rows: 1

   * - state
     - flops
   * - in-flight page table, 64 x (handle, page), for whichever entry of
       the place is in flight
     - 3,328
   * - PASID table at 64 entries, 64 x (valid, PASID, function, TDI,
       handle)
     - 2,560
   * - handle pool, 128 x 2 bits (free, bound, retiring, sweeping)
     - 256
   * - TDI state, 16 x (RUN, epoch, IDE stream)
     - 208
   * - epoch values that may still hold entries, 16 x 16
     - 256
   * - round-robin replacement, 256 sets x 2 bits
     - 512
   * - Invalidate Request queue, 8 x 95 bits
     - 760
   * - non-posted credit count
     - 8

Misses and fills
----------------

A lookup that misses in S3 is checked again in S4 against the live epoch,
the RUN state and its handle's binding. It then looks for a request of the
same handle and page in the in-flight page table. If it finds one, it joins
that request as a waiter. If not, it allocates an OST entry, whose request
takes the entry's place in the table. Either way it enters the replay queue.
A port accepts a lookup only while the replay queue and the OST have room for
every lookup already in the pipeline, so a miss never finds them full.

The in-flight page table has 64 places, one for each pair of OST entries
(entries i and i + 64 share place i mod 64). That is as many as the replay
queue's 64 lookups, which bound the requests in flight, because the lookup
that allocates an entry waits in the replay queue until the entry resolves.
An entry is allocated only while its partner is not in flight, so every
request in flight has its place, and every miss either joins the request in
flight for its (handle, page) or sends its own. Allocation is round-robin,
the next usable entry (free, and its partner not in flight) after the last
one allocated, so that an index comes round only after many allocations.

The request builder takes an unsent entry's request only with a non-posted
credit in hand. The next entry's OST word is read while the previous request
is still offered, then its binding, so one Translation Request can go out
every three core cycles. The entry's timer starts when
``tlp_tx`` takes the request.

The completion parser checks completions one at a time, as the interface
lists, in three core cycles: the tag, then the OST word read, then the
translation prepared at the page size that the cache will keep. An accepted
completion is handed to one of two fill contexts, and each context takes two
slots. The read slot reads the set through S2 to S4 and compares every way
under the larger of the cached and the incoming page size. The write slot
writes the victim (the way with the same page, else a free way, else the
round-robin victim) and clears every other way that overlaps the new entry.
Each way has its own SRAM, so the write and the clears happen in one slot.
The write slot is the first waiter's port slot. It checks the live epoch and
whether an Invalidate Request has dropped the fill, and answers the first
waiter from the completion's translation. That translation and the answer are
carried to S2 and S4 in registers, so a context is free as soon as its write
slot is granted. The two contexts overlap, except that two fills of one set
go in order: the younger reads the set only after the older has written it.

Every further waiter replays in its own port's slot when it reaches the head
of the replay queue. The first waiter's own replay-queue word is dropped
without a slot when it reaches the head, since that lookup has been answered.

Example. Port 0 looks up address 0x12_3456_7000 (set 0x67) for a binding
with handle 17 and TDI 3 at epoch 6, and misses. No request of handle 17 for
that page is in flight, so OST entry 9, at generation 5, is allocated. The
request goes out with tag 0x289 (generation 5 above index 9) on TDI 3's IDE
stream, sub-stream 1. Two dev cycles later port 1 misses on the same page,
finds entry 9 in place 9 of the in-flight page table and joins as a second
waiter. The completion arrives with tag 0x289 on the same stream, sub-stream
2, T set, integrity clean and epoch 6 still current. The fill reads set 0x67
in one slot and writes the victim in port 0's next slot, which also answers
port 0. Entry 9 retires to generation 6. Port 1's waiter then replays in
port 1's slot and hits.

If the completion had a 2 MiB page (S set, address bits [19:12] all ones and
bit 20 zero), the fill compares set 0x67 under 2 MiB and clears a 4 KiB entry
of handle 17 for any page in that 2 MiB range, so a later lookup matches
exactly one way.

Invalidation
------------

Invalidate Requests wait in an 8-entry queue and are executed one at a time,
so ``tlp_rx`` never waits for ``tlp_tx``. An Invalidate Request first
discards the in-flight requests of its handles and marks their accepted fills
that overlap the range, then walks the cache. A large entry that overlaps
even a 4 KiB range can sit in any set, because it was filled into the set of
the address that missed. The walk therefore reads all 256 sets, and writes
back each set in which it clears a way, one more slot for each such set. When
the walk has ended, every fill accepted before the request has been written
or dropped, and the lookups in the pipeline have left it, the block raises
``lkp0_inv_req`` and ``lkp1_inv_req``. It sends the Invalidate Completion
once both ports have answered with ``lkpN_inv_done``.

Example. Take the miss example above at the point where OST entry 9 is still
in flight, and let an Invalidate Request for PASID 0x00042, function 3, 4 KiB
at 0x12_3456_7000, arrive on TDI 3's stream. Entry 9 is a request of handle
17, so it is discarded at once and leaves the in-flight page table, and its
two waiters replay as fresh misses rather than failing. Entry 9 owes a
completion, so it is held until that completion comes, fails check 1 and is
counted in DROP_COUNT. The walk reads the 256 sets. Had handle 17 also held a
2 MiB entry covering the page in some other set, the walk would clear it
there with one write slot. The Invalidate Completion goes out once both DMA
engines have answered the drain.

Purge, sweep and epoch wrap
---------------------------

Leave RUN clears the TDI's RUN state and advances its 4-bit epoch in the same
core cycle. Every S3 after that compares against the new epoch, so no entry
of the old epoch hits again. Every request of the TDI in flight is discarded
at once, and its waiters are answered NOT_RUN. A lookup already past S3
cannot allocate under the old epoch, because S4 checks the live epoch again.
The purge is acknowledged once no request of the TDI from the old epoch is in
flight and S2 to S4 hold no lookup of it.

The sweep engine reads the sets in idle slots and clears every entry whose
epoch is no longer its TDI's current one, and every entry of a retiring
handle. It writes a set back only when it clears a way. A full pass reads 256
sets. An epoch value of a TDI may still hold entries until a pass that
started after the TDI left that value has finished.

Example. TDI 3 goes from epoch 6 to 7 at a purge. Its entries of epoch 6 stop
hitting at once, and the sweep clears them in idle slots. Much later TDI 3
leaves RUN at epoch 15. The next value is 0, and if no full pass has started
and finished since TDI 3 left epoch 0, the advance waits. The sweep then takes
one slot in 16 until its pass ends, at most 4,096 core cycles (3.9 us) of
reads plus its write slots, and the acknowledge waits with it.

Rebinding
---------

Writing a binding through AXI4-Lite always takes a fresh handle from the pool
of 128 and retires the handle that the entry held. The retired handle's
requests in flight are discarded at once and leave the in-flight page table,
the handle's accepted fills are dropped, and the waiters are answered
REBOUND. A lookup of the old handle in S2 to S4 is answered REBOUND, because
S4 checks that the handle is still bound before it allocates or joins. The
handle is swept only once S2 to S4 hold no lookup of it and all its requests
have retired and their waiters have left, and it returns to the pool when the
pass ends. The table holds at most 96 bindings, so at least 32 handles are
free to cover retirements in progress (64 at the default of 64 entries).

Example. Binding entry 5 maps PASID 0x00042, function 3, to handle 17 and TDI
3. Software rewrites entry 5 for PASID 0x00043. The entry gets handle 40 from
the pool and lookups taken after the command completes use it. Handle 17's
request in entry 9 is discarded at once, and its waiters are answered
REBOUND. Its completion, when it comes, fails check 1 and is counted in
DROP_COUNT. Once no request of handle 17 is in flight and no lookup of it is
in S2 to S4, the sweep clears handle 17's ways, and handle 17 goes back to
the pool.

Throughput
----------

With hits only, the pipeline takes one lookup each core cycle, alternating
between the ports, so each port gets one response each dev cycle. The testbench
reports this as ``bench_lookup_rate_pct``, which must be at least 100.

The other work takes slots as follows.

.. list-table::
   :header-rows: 1

   * - work
     - slots
   * - a miss with one waiter
     - its own first pass, plus the fill's two slots, one of which answers it
   * - each further waiter of the same request
     - one more slot of its own port, because its first pass gave no
       response and a port returns at most one response each dev cycle
   * - an invalidation
     - 256 read slots, plus one write slot for each set in which it clears a
       way
   * - the reset clearing walk
     - 256 slots, with the ports not ready
   * - the sweep
     - idle slots only, except one slot in 16 while an epoch value or a
       handle would otherwise be reused with entries left

With a fraction m of lookups missing and no joins, n lookups use about
n (1 + 2m) slots, so with both ports busy the rate is about 1 / (1 + 2m)
lookups a core cycle, one lookup per core cycle less the fill cycles. At 10%
misses that is 83% of the hit-only rate. A forced sweep costs 6.25% of the
slots for as long as it lasts, at most 4,096 core cycles a pass.

The slots let misses through at m / (1 + 2m) a core cycle, which is never
more than one in three core cycles. The completion path checks one
completion every three core cycles and the request path sends one request
every three, so neither sets the rate. The two fill contexts let the next fill
read its set while the previous one waits for its write slot, so the fill
slots themselves are the limit.

The replay queue holds 64 lookups, and every OST entry in flight or resolved
has at least one of them as a waiter, so at most 64 requests are in flight
and the in-flight page table's 64 places hold them all. A held entry has no
waiter and is not allocated, so a request that the host never answers takes
one entry out of use until the power-on reset. The ports take a lookup only while
the queue's words, the held entries, the lookups in the ports and in S1 to
S4, and the four that the ports may still take before their ready falls come
to at most 63, so a miss always finds a word and, with no more than 63
entries busy or held, a place with a free entry. At full rate about ten
words are kept for lookups on their way, so for a completion round trip of
L core cycles the ports sustain about 54 / L misses a core cycle before ready
falls. At 10% misses on both ports the rate stays within a few points of its
short-trip value up to about L = 560 core cycles (about 530 ns). Near L = 640
that bound comes down to the miss rate, and the rate falls several points
lower whenever misses bunch. The mixed workload in the testbench must state the round
trip that it uses.

Floorplan
---------

The outline is a 2:1 rectangle with the long edge on the north, where the
block abuts the controller and the fabric bridge.

.. list-table:: Core size
   :header-rows: 1

   * - item
     - value
   * - standard cells (estimate until the first synthesis gives A)
     - about 9,000 um2
   * - 8 x fakeram_256x64 at 16.72 x 42.0 um
     - 5,618 um2
   * - fakeregfile_128x64 at 8.36 x 33.6 um
     - 281 um2
   * - fakeregfile_64x64 at 8.36 x 28.0 um
     - 234 um2
   * - cells and macros
     - about 15,130 um2
   * - core at 52% starting utilization (15,130 / 0.52)
     - about 29,100 um2
   * - 2:1 core (W = sqrt(2 x 29,100))
     - 241 x 121 um, taken as 240 x 120 um
   * - utilization at 240 x 120 um (15,130 / 28,800)
     - 52.5%
   * - macro share of the core
     - 21%

The first synthesis gave A = 15,497 um2 at 32 entries and 16,377 um2 after
the testbench fixes, not 9,000, so the floorplan script made the core
259.7 x 129.6 um (run ``r10``), and the SRAM band is about a third of its
height rather than the 42 um of 120 shown in the estimate.

The floorplan script sizes the core from the synthesized cell area A as
(A + macro area) / 0.52 at the first placement, with scan flops in and before
the tree and repair, and snaps it to whole rows (0.27 um) and sites
(0.054 um). The die area joins the locked limits as a goal at RTL freeze.

Pins
~~~~

The four wide interfaces sit on the north edge, west to east: TLP transmit,
TLP receive, lookup port 0 and lookup port 1, each bus in ascending bit order.
Both neighbours' pin orders are frozen. The top-level port list gives these
counts.

.. list-table::
   :header-rows: 1

   * - interface
     - pins
     - edge
   * - ``tlp_tx_``
     - 271
     - north
   * - ``tlp_rx_``
     - 271
     - north
   * - ``lkp0_``
     - 152
     - north
   * - ``lkp1_``
     - 152
     - north
   * - north total
     - 846
     -
   * - ``axil_``
     - 106
     - west
   * - ``sec_`` request and acknowledge
     - 12
     - west
   * - clocks, resets, phase outputs
     - 7
     - west
   * - scan
     - 34
     - west
   * - west total
     - 159
     -

North pins are on the vertical layers M5 (track pitch 0.048 um) and M7
(0.064 um). With pins two tracks apart, the 240 um edge holds 240 / 0.096 =
2,500 pins on M5 and 240 / 0.128 = 1,875 on M7, or 4,375 in all. The 846 north
pins use 19% of that. Spread evenly over the edge they are 0.284 um apart,
about six M5 tracks. West pins are on M4 (0.048 um) and M6 (0.064 um), and the
120 um edge holds 2,187 at two tracks, of which the 159 west pins use 7%. The
edge has room. The difficulty is the depth behind it, because the eight cache
macros sit in the south band and the fill and compare paths cross the block.

Bands
~~~~~

.. list-table::
   :header-rows: 1

   * - band
     - contents
   * - north, behind the pins
     - request builder under ``tlp_tx``, completion parser and Invalidate
       Request queue under ``tlp_rx``, lookup ports, slot arbiter, PASID
       table and TDI state under ``lkp0`` and ``lkp1``
   * - south, the full width
     - the eight cache SRAMs as four way pairs, way 0 at the west. In each
       pair the tag SRAM (FN) and the translation SRAM (N) face each other,
       so their M4 pin edges open onto a shared channel that holds the way's
       S2 registers and compare logic.
   * - west, above the south band
     - clock entry with its muxes and dividers next to the clock pins,
       AXI4-Lite slave and CSRs, security port, sweep engine, and the OST and
       replay-queue register files (FN, pin edges facing east)
   * - centre
     - S3 and S4, the fill path, the miss table and its in-flight page table

The south band is the 42.0 um macro height plus halos, which leaves about
75 um for the centre and the north band. Four way pairs at 60 um pitch leave
a channel of about 26 um between the two macros of a pair, before halos.
The macros keep orientations N and FN, since a rotated macro would put its M4
pins on a horizontal edge. Each macro gets a halo, and the channel mouths get
soft placement blockages. The floorplan script finds the macros and pins by
query and sets these values, and a CI check holds the placed design to them.

Signals route on M1 to M7. M8 and M9 belong to the chip grid.

Power grid
----------

The grid uses M1 rails, M2 followpins, M5 vertical and M6 horizontal straps,
and M7 vertical straps that carry the block's supply pins for the chip's M8
grid. The SRAMs get M5 straps over their M4 supply pins. The strap widths and
pitches are set in the grid script and recorded with the run that checks
them. The vias from the M5 straps down to the M2 rails of every row keep
their M3 and M4 pads on the routing tracks at minimum width, because wider
pads off the tracks overflowed the horizontal layers along every strap in
the request table's logic.

Static IR drop is judged at the typical corner from feed points where the
chip's M8 straps cross our M7 straps, and must stay within 3% of the supply on
VDD and on VSS, 21 mV at 0.70 V. The macros are taken at 1.5 mW for each
256x64 SRAM and 1.0 mW for each register file, 14 mW in all (about 20 mA),
and these figures are estimates. Sign-off adds them to what the macros'
Liberty already states, so the reported drop is on the safe side. The cell
power comes from the activity of the testbench's sustained workload.

The block is one flat level, so the whole 3% applies from the feed points
down. In the chip the drops of the levels add, and the drop of the chip grid
above the feed points comes on top of ours. The top level keeps its share
separately (see *Holbeach-ATC integration notes*).

Scan
----

Every functional flop becomes a scan flop after the floorplan, except the
reset synchronizers, which are never on a chain. There are 16 chains,
balanced within a few flops and stitched by placement after global placement.
At about 12,200 flops that is about 760 flops a chain, or 3.8 us a load at
scan_clk's 200 MHz. In shift mode every flop is clocked by scan_clk through
the bypass muxes. The core, dev and sec trees still differ below the muxes,
so a lockup latch goes where a chain passes from one tree to another. The
macros are not on a chain.

Size
----

.. list-table:: Planned size
   :header-rows: 1

   * - part
     - flops
     - cells
   * - lookup ports, stages S1 to S4, fill path
     - 1,500
     - 6,000
   * - PASID table and its search, 64 entries
     - 2,200
     - 6,400
   * - OST status and generations, in-flight page table, replay control,
       timeout
     - 5,100
     - 12,500
   * - TLP transmit and receive, builder, parser, invalidation
     - 1,900
     - 7,500
   * - TDI state, sweep, replacement state, CSRs, security port
     - 1,500
     - 6,500
   * - clock, reset, buffering, tree and hold repair
     -
     - 12,000
   * - total
     - about 12,200
     - about 50,500

The flop counts in Memories come out above two rows of this table. The
binding needs 40 bits an entry (2,560 flops at 64 entries), and the OST state
with the first waiter is 6,144 flops before the in-flight page table. The
table is an estimate, and the first synthesis replaces it.

The first synthesis gave 85,226 cells at 64 entries and 72,229 at 32, and
79,623 after the testbench fixes (runs record of the first synthesis). The
request table is most of the difference: about 6,000 flops of per-entry
state, three cells each with the kit's QN-only flops, and its 128-way reads.
PASID_ENTRIES is therefore 32, the setting nearest 50,000 cells.

PASID_ENTRIES moves the total by about 100 cells an entry. The first
synthesis at the default of 64 sets it to the value within 32 to 96 that
brings the count nearest to 50,000 cells. For example, 46,800 cells at 64
entries gives 64 + 32 = 96, and 53,000 cells gives 64 - 30 = 34. Throughput
does not depend on it. The locked cell limit is 100,000 cells; synthesis may
give up to 1.5 times that.

The size estimate is corrected to about 80,000 synthesized cells at
PASID_ENTRIES = 32 (79,623 in the first synthesis record). The outline was
frozen at RTL freeze from the 52% starting utilization: die 261.900 x
132.030 um, 34,578.7 um2.

Other targets
~~~~~~~~~~~~~

Setup and hold are met in both modes at SS with 5% OCV, and hold also at FF.
SLVT cells are at most 35% of the cells. Hit latency is at most 10 core
cycles, reported by the testbench as ``bench_max_hit_latency_cycles``.

Derived sizes and margins
-------------------------

.. list-table::
   :header-rows: 1

   * - quantity
     - derived
     - limit or capacity
     - margin
   * - hit latency, port 0
     - 6 core cycles
     - 10
     - 4
   * - hit latency, port 1
     - 8 core cycles
     - 10
     - 2 (up to three more core stages)
   * - crossing setup budget
     - 941 ps less uncertainty less 80 ps
     - 748 ps (clk_sec capture) to 833 ps (clk_core capture) of path
     -
   * - dev and sec tree below the mux, at 350 ps core insertion
     - 140 to 290 ps (estimate)
     -
     -
   * - core outline
     - 240 x 120 um
     - 52% starting utilization
     - 52.5% (estimate until synthesis)
   * - north pins
     - 846
     - 4,375 at two tracks on M5 and M7
     - 3,529 (81% free)
   * - west pins
     - 159
     - 2,187 at two tracks on M4 and M6
     - 2,028 (93% free)
   * - tag word
     - 59 bits
     - 64
     - 5 bits
   * - translation word
     - 52 bits
     - 64
     - 12 bits
   * - OST word
     - 64 bits
     - 64
     - none
   * - replay-queue word
     - 64 bits
     - 64
     - none
   * - free handles
     - 128 - 96 bindings
     - 128
     - 32 (64 at the default)
   * - misses waiting
     - 64
     - replay queue
     - round trip up to about 560 core cycles at 10% misses
   * - static IR drop
     - from a run
     - 21 mV a rail at 0.70 V
     - from a run (macro power is an estimate)
   * - scan chain length
     - about 760 flops
     - 16 chains
     -

Speed grade at 1.2 GHz
----------------------

Release 2.0 is a faster grade of release 1.1 for a controller whose clock
root runs at 1.2 GHz. It has release 1.1's function, and release 1.0's
outline, pins, pin order and abstract, so that it drops into the same place
in the chip. Only the clocks change. The neighbours' input and output delays
keep their values in ps, so the share of each cycle left inside the block
shrinks.

.. list-table::
   :header-rows: 1

   * - clock
     - releases 1.0 and 1.1
     - speed grade
     - setup uncertainty (3%)
   * - clk_core
     - 941 ps (1.0625 GHz)
     - 833 ps (1.2 GHz)
     - 25.0 ps
   * - clk_dev, divide by 2
     - 1,882 ps
     - 1,666 ps
     - 50.0 ps
   * - clk_sec, divide by 4
     - 3,764 ps
     - 3,332 ps
     - 100.0 ps
   * - scan_clk
     - 5 ns
     - 5 ns
     - 150 ps

Hold uncertainty stays 8 ps, and every other target is release 1.0's. The
core outline is given (259.740 x 129.870 um), and synthesis at 833 ps gives
a starting utilization of 52.3% in it, against 51.9% for release 1.0 and a
limit of 56%.

The budgets below are what each path class has inside the block at SS,
before clock-to-output, logic, wire and setup. A crossing also loses the
80 ps that the clocks may differ at its flops. The SRAM read loses the
macro's clock-to-output, 240 ps with its 10% derate (an estimate). The
slack is the worst setup slack of the class in func mode at SS (shift mode
for the dividers) on the grade's final layout, from sign-off's extraction
(``make grade-path-classes`` on the release run ``r37``'s layout and
extraction, which are ``r36``'s). Each endpoint counts once, in
the class of its worst path, so a class whose endpoints are all reached
sooner by another class shows none.

.. list-table::
   :header-rows: 1

   * - path class
     - budget at 941 ps
     - budget at 833 ps
     - slack reached
   * - lookup port register (clk_dev) into the first core stage
     - 833 ps (941 less 28 less 80)
     - 728 ps
     - met; no endpoint's worst path is in this class
   * - SRAM read with tag and epoch compare and way select (S2 to S4)
     - 673 ps after the read in S2, 913 ps in S3 and S4
     - 568 ps and 808 ps
     - +52.6 ps
   * - fill path across the block (completion parser and miss table to
       the SRAM pins)
     - 913 ps
     - 808 ps
     - +52.0 ps at the SRAM pins, +47.2 ps in the miss logic
   * - crossings with clk_core, by capturing clock (core, dev, sec)
     - 833, 805 and 748 ps
     - 728, 703 and 653 ps
     - +177.9 ps
   * - divider paths in shift mode (one core period, clock latency left
       out)
     - 941 ps
     - 833 ps
     - +53.9 ps
   * - TLP streams (380 ps outside, clk_core)
     - 533 ps
     - 428 ps
     - +57.0 ps
   * - lookup ports (850 ps outside, clk_dev)
     - 976 ps
     - 766 ps
     - +329.8 ps
   * - AXI4-Lite (1,035 ps outside, clk_dev)
     - 791 ps
     - 581 ps
     - +170.2 ps
   * - security port (2,070 ps outside, clk_sec)
     - 1,581 ps
     - 1,162 ps
     - +762.8 ps
   * - other clk_core logic
     - 913 ps
     - 808 ps
     - +43.4 ps

Release 1.1's own layout, timed at the grade's clocks, missed by 33 to 62 ps
in every clk_core class and by 94.5 ps on the divider paths in shift mode
(run ``r28``). Each class misses by less than the 108 ps that the period
loses, so the logic depth fits and no RTL change is needed. Synthesis at
833 ps and repair with SLVT cells by slack (17.9% of the cells, against
3.9%, run ``r36``) closed them. The divider paths needed more. The divider registers are
clocked at the root, ahead of the core tree, so in func mode these paths
gain the tree's depth for setup and need it as delay for hold. The flow
repairs func mode only, and its hold repair put that delay on the stem that
all of them share, which shift mode counts in full. The flow therefore
reads shift mode's bound on these paths beside the func constraints
(runs ``r33`` and ``r34``).

Runs
----

Each figure above that is marked as derived or estimated is replaced by the
figure of a run when one is made. The table of runs and the record of each
run that decided something are kept in ``runs/``.
