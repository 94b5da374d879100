Holbeach-ATC verification
=========================

The block is verified at its ports by one self-checking testbench,
``holbeach_atc_tb``, written from *Holbeach-ATC interface and behaviour*
without reference to the RTL. The bench plays every neighbour of the block:
the host behind the PCIe controller on the two TLP streams, a DMA engine on
each lookup port, an AXI4-Lite master and the security manager. A reference
model (``model/atc_model_pkg.sv``) says which responses the interface allows,
and every lookup response, Translation Request, Invalidate Completion,
register read and security acknowledge is checked as it happens.

Structure
---------

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``tb/holbeach_atc_tb.sv``
     - the design (``dut``), clk_core and scan_clk, the timing checks on
       dev and sec outputs, and the loop that steps the bench each cycle
   * - ``tb/atc_bench_pkg.sv``
     - class ``atc_bench``: the agents, the checkers and the tests
   * - ``tb/atc_tb_pkg.sv``
     - register offsets, reset lengths and the host's records
   * - ``model/atc_model_pkg.sv``
     - the reference model: host page table, binding and RUN histories,
       and the rule that judges a response

The bench drives clk_core at ``+period_ns`` (0.941 ns unless given) and
scan_clk at 5 ns, with ``scan_mode`` and ``scan_en`` held at 0. It steps every
agent a quarter period after each clk_core edge. A handshake at an edge is
judged from the outputs sampled one step earlier and the inputs the bench was
driving, which is what a neighbour's flop would capture.

The neighbours' divided clocks are built as *Holbeach-ATC integration notes*,
section Divided clocks, requires: a neighbour's clk_dev edge is the clk_core
edge that ends a cycle with ``dev_phase`` high, and its clk_sec edge the one
that ends a cycle with ``sec_phase`` high. The DMA engines and the AXI4-Lite
master act only at those dev edges and the security manager only at those sec
edges. Any change of a lookup port output, ``lkpN_inv_req`` or an AXI4-Lite
output at another instant fails the run, and so does a change of ``sec_ack``
or ``sec_ack_epoch`` away from a sec edge. Together with the checks that
``dev_phase`` alternates every cycle and ``sec_phase`` is high one cycle in
four, and only with ``dev_phase``, this checks the phase outputs against the
block's own divided clocks.

Agents
------

Host
  Takes Translation Requests and Invalidate Completions on ``tlp_tx`` with
  configurable back-pressure, and grants non-posted credits on
  ``tlp_tx_np_credit``. Each Translation Request is answered from the host
  page table after a random delay, so completions return out of order. A
  test can plan, per page, an ignored request, a held one, or a completion
  that fails one check (wrong stream, wrong sub-stream, T clear, integrity
  bad, unsupported request, abort). A share of completions is followed by a
  duplicate. Invalidate Requests are sent on ``tlp_rx`` in the order the test
  gives.
DMA engines
  Each port issues lookups from a directed queue, or one every dev cycle from
  a set of pages when streaming, with IDs unique among its lookups in
  flight. Each engine answers ``lkpN_inv_req`` with a one-cycle
  ``lkpN_inv_done`` after a delay the test sets, or holds it back.
AXI4-Lite master
  Runs the write and read channels independently, with address and data
  skew and ``bready``/``rready`` held low for a chosen number of cycles. A
  test can also stand the agent aside and send a list of accesses back to
  back: each channel presents its next beat at the edge that takes the last,
  ``bready`` and ``rready`` stay high, and the responses are checked in
  order.
Security manager
  Presents one request at a time and predicts ``sec_ack_epoch``.

Resets are driven by the tests. Each reset input passes a two-stage
synchronizer with no asynchronous set or reset, so a domain takes its reset
at the third edge of its clock after the input falls. From that edge until
the domain's second edge after release the bench requires its ports to be
closed: ``tlp_tx_valid`` and ``tlp_rx_ready`` low for the core domain, every
lookup port ready and response and every AXI4-Lite ready and valid low for
the dev domain, and ``sec_ack`` low for the sec domain. Under a core reset
the bench counts the dev and sec domains' own edges and checks them closed
from their own third edge after ``rst_core_n`` falls. The RTL closes them
earlier, at their first edge after the core domain's second edge, which the
check allows. The dev and sec ports are not checked at the release of a core
reset. Instead the lookup ports must stay not ready for the 256 cycles of
the clearing walk.
What an agent had in flight when its domain was reset is dropped, and a
response to a lookup taken before a dev or core reset fails the run. No
output is judged before the first power-on reset has been asserted for 16
cycles, so the bench may start from any register state. From 48 cycles after
each power-on reset no control output may be unknown.

Judging a lookup response
-------------------------

The model keeps the history of everything the bench did, each with the time
it started and the time the bench saw it finished:

- every version of every host mapping, with the time it was made and, per
  port, the time after which it may no longer be used;
- every binding entry's contents between binding commands, from the write of
  ``BIND_CMD`` to the STATUS read that shows the command done;
- every RUN change of every TDI, from the cycle ``sec_req_valid`` rose to the
  acknowledge;
- the completions that failed a check, and the requests the host ignored
  or held, with the time a held one was answered.

A response is allowed when some state that the ports let the block be in,
at some time between the edge at which the lookup was taken and the edge at
which the response was captured, gives that response. In detail:

.. list-table::
   :header-rows: 1

   * - status
     - allowed when
   * - OK
     - a binding of the lookup's (PASID, function) may have been in place,
       its TDI may have been in RUN, and a usable version of the page's
       mapping allows the access and gives exactly the translated page
   * - NO_PERMISSION
     - as for OK, but a usable version denies the access, or no mapping
       covers the page
   * - NO_BINDING
     - at some time in the window no binding was certainly in place
   * - NOT_RUN
     - a binding that may have been used had a TDI that may have been out
       of RUN
   * - COMPLETION_ERROR
     - a completion for the same (PASID, function, page) failed a check in
       the window
   * - TIMEOUT
     - the host ignored or held a request for the page for at least the
       programmed timeout after the request's transfer on ``tlp_tx``, and
       the response comes no earlier than that
   * - REBOUND
     - the lookup's binding was rewritten while it waited

A version is usable on a port from the time the host made it until it is
retired on that port. An invalidation retires the versions that it replaced
at the edge at which that port first sees ``lkpN_inv_req`` for it, since the
block answers every lookup that entered the pipeline before the walk's last
slot ahead of the drain request. A purge that came with a new page table
retires the old versions at ``sec_ack``, a rebinding at the STATUS read that
shows the command done. Every translated page is unique to its version, and
a completion that the block must drop (a duplicate, a stale tag, a request
discarded by an invalidation, purge, rebinding or core reset) carries a page
that no version has, so a fill from it shows as soon as it is used.

Four allowances are written into the model, each where the interface names
no output that marks the event:

.. list-table::
   :header-rows: 1

   * - allowance
     - cycles
     - reason
   * - completion error or timeout against the lookup's request edge
     - 32
     - a lookup taken just after a failing completion may still join its
       request in S2 to S4
   * - old epoch after ``sec_ack``
     - 4
     - a hit that left S4 just before the advance reaches the response
       register one dev cycle later
   * - old handle after the STATUS read shows a binding command done
     - 8
     - the read's data may overtake a hit that left S4 just before the
       handle retired
   * - timeout upper bound
     - 40
     - the entry retires no later than twice the programmed time after the
       request's transfer on ``tlp_tx``, plus the response path

Other checks
------------

.. list-table::
   :header-rows: 1

   * - check
     - rule (*Holbeach-ATC interface and behaviour*, section)
   * - every lookup taken is answered once, within twice the timeout plus
       6,000 cycles, and no response comes for an ID not in flight
     - Lookup ports
   * - Translation Request format, IDE stream of the binding's TDI,
       sub-stream 1, T set, reserved bits zero
     - Translation Request and Completion
   * - a Translation Request is offered only with a credit granted and not
       used, and never for a TDI out of RUN
     - Translation Request and Completion; Security port
   * - no second request for a page of a handle while one is in flight, and
       no OST index reused while its request is in flight (before its
       completion, discard or timeout)
     - Lookup flow; Translation Request and Completion
   * - a Translation Request on an OST index never repeats the tag of the
       last request on that index, because every retirement advances the
       generation
     - Translation Request and Completion
   * - after a binding write, ``BIND_HANDLE`` holds no handle of another valid
       binding, and a binding read of the entry returns that handle
     - AXI4-Lite registers
   * - STATUS bit 2 (handle pool empty) reads 0 until 128 binding writes with
       valid set have been made since the power-on reset
     - AXI4-Lite registers
   * - a held ``tlp_tx`` beat and a held ``axil_bvalid`` or ``axil_rvalid``
       stay unchanged until taken
     - Translation Request and Completion; AXI4-Lite registers
   * - Invalidate Completion fields, stream, sub-stream 0, T set, in the
       order the requests arrived, and only after both ports' done
     - Invalidation
   * - ``lkpN_inv_req`` rises only for an executed Invalidate Request and
       falls in the cycle after its done
     - Invalidation
   * - ``sec_ack`` one cycle, only for a request presented, with the epoch
       predicted (advanced by one for leave RUN, unchanged otherwise)
     - Security port
   * - register reset values, field widths, read-only and unmapped
       addresses, partial strobes, counters
     - AXI4-Lite registers
   * - every write and read response code, and a read answered SLVERR
       returns 0
     - AXI4-Lite registers

Release 1.1 answers SLVERR to an access that the register map does not
serve, where release 1.0 answers OKAY to every access, and both releases use
this bench. Every response code is compared with the bench function
``expected_response``. While the constant ``SLVERR_RESPONSES`` at the top of
``tb/atc_bench_pkg.sv`` is 0 (release 1.0), it gives OKAY for every access.
Set to 1, it gives SLVERR for an offset that holds no register, a write to a
read-only register, a read of ``BIND_CMD`` and a write whose ``wstrb`` is
not 4'hf, and OKAY otherwise, with address bits [1:0] ignored. The release
1.1 copy of the bench differs from this one only in that constant.

Runs
----

The bench has twelve runs, each a ``+test=`` plusarg. That is as many as
sign-off takes, so a run may chain tests with ``+``. Every test starts with a
power-on reset, and all but ``registers`` then program the TDI streams, a
timeout and a few bindings. Every test ends by draining every lookup and
checking that every executed Invalidate Request was completed. The review
findings are those of *Holbeach-ATC design review*.

.. list-table::
   :header-rows: 1
   :widths: 18 52 15 15

   * - run
     - what it checks
     - interface section
     - finding
   * - ``+test=workload``
     - both ports offered a lookup every dev cycle: 1,000 dev cycles of hits
       on a filled cache (``lookup_rate_pct``, one lookup per core cycle
       required), uncontended hit latency on each port, then 1,000 dev
       cycles with 6% misses, completions 30 to 120 core cycles after their
       requests and one 4 KiB invalidation against one lookup per cycle
       less two slots per fill, one per further waiter and one per set
       walked; HIT_COUNT over the hit window
     - Latency and throughput
     - R8
   * - ``+test=misses+fill_rate+misses_in_flight``
     - random traffic with completions out of order and duplicates, pages
       of 4 KiB, 8 KiB, 16 KiB, 2 MiB, 4 MiB, 1 GiB and 4 GiB, every
       permission case, NO_BINDING, NOT_RUN without a request, one request
       for several waiters on both ports in one dev cycle, a 2 MiB fill
       into a set holding a 4 KiB entry it covers and the reverse, more
       pages in one set than ways, HIT_COUNT and MISS_COUNT; then
       ``fill_rate``: both ports offer a lookup every dev cycle on 32 cached
       pages, with 20% and then 50% of the lookups missing on pages not
       cached, and every request is answered 50 core cycles after it
       leaves. The rate over 5,000 core cycles must be within 5 points of
       the slot cost 1 / (1 + 2m), with one request per miss. Then
       ``misses_in_flight``: the same at 10% misses with round trips of 50
       and 640 core cycles and at 5% with 640, each within 5 points of the
       slot cost, the 640-cycle rate at 10% within 5 points of the 50-cycle
       one, and MISS_COUNT rising by one per request
     - Lookup flow; Latency and throughput; Requests that meet
     - R17, T1
   * - ``+test=completions+completion_timer+late_completion+late_completion_reset``
     - each failing completion check on both ports' waiters, a tag never
       issued, a duplicate carrying another page, the timeout bounds,
       DROP_COUNT, and twice the completion of a timed-out request
       delivered after 140 further requests. Its entry is held until that
       completion comes and is not reused, so the loop that waits for a new
       request on the entry ends after 140 requests, and the case of a
       stale completion meeting a new request on its entry no longer
       occurs. Then ``completion_timer`` at a timeout of 128 core cycles:
       with no credit granted, a lookup is not answered for 600 cycles and
       no request is sent, and once credit comes one request is sent and
       the lookup gets OK; a request offered on a stalled ``tlp_tx`` for
       900 cycles, with a second lookup of its page taken on the other port
       meanwhile, neither answered during the stall and both answered OK
       from one request, DROP_COUNT unchanged; 13 completions taken on
       ``tlp_rx`` while an Invalidate Request for a binding with an entry in
       every set keeps the block busy, each lookup whose completion came
       within the timeout answered OK. Then ``late_completion``: a request
       times out with its completion kept by the host, 16,500 further
       requests are answered two cycles after they leave (about 130
       allocations of every other entry), none may use the held OST index
       or tag, and the late completion is dropped (DROP_COUNT up by one)
       and its page then misses and fills from its own request. Then
       ``late_completion_reset``, twice, with the request timed out and with
       it in flight when a core reset of 32 cycles comes: the host holds
       the request's completion, binding 0 is written again and its TDI
       enters RUN, both ports miss at full rate with every other request
       answered two cycles after it leaves, until a request carries the old
       tag or 16,800 requests have left, and then the old completion is
       sent. It must be dropped (DROP_COUNT up by one), a request that
       carried the old tag must be answered from its own completion, and
       the old page then misses and fills from its own request. Last, a
       request whose completion the host holds at a power-on reset after
       that traffic: the first request on each OST index after the reset
       must carry generation 0, and all 128 indices, the held one among
       them, must be allocated within 256 requests
     - Translation Request and Completion; Resets
     - R1, R14, T1
   * - ``+test=invalidation``
     - no credit ever granted: the request waits while 8 Invalidate
       Requests are taken and completed; 8 taken while ``tlp_tx`` is
       stalled; 4 KiB, 64 KiB, 2 MiB, 4 KiB inside 2 MiB and PASID-less
       1 GiB ranges; a completion followed on the next beat by an
       invalidation of its page; an unrelated invalidation with 20 misses
       held; a request in flight discarded; done held back on one port;
       dropped Invalidate Requests; INVALIDATE_COUNT
     - Invalidation; Requests that meet
     - R5, R7, R15, R16
   * - ``+test=purge``
     - leave RUN while both ports hit and miss on the TDI every dev cycle,
       with the host's requests for it answered only after the acknowledge;
       operations 2 and 3; leave RUN on a TDI not in RUN; 18 purges of one
       TDI with pages cached under every epoch and looked up when the epoch
       value comes round; then each of the 16 TDIs in turn purged 16 times
       back to back while port 1 hits on every dev cycle, so that the sweep
       gets only port 0's slots, and a page filled in set 255 under the
       first epoch must miss once the TDI is in RUN again
     - Security port
     - R6
   * - ``+test=rebind+pool_empty``
     - binding read-back and distinct handles; rewriting a binding with 8
       misses held (REBOUND, late completions dropped, new PASID's own
       translation); rewriting while both ports hit and miss on it every cycle,
       then rebinding another entry until the retired handle comes back and
       looking up the old page under the new PASID; a binding moved to another
       TDI; after a second power-on, handles walked up the pool while both
       ports hit, one binding keeping handle 121 while another takes and
       retires the handles above it, and both looked up after the sweep has
       freed them; then ``pool_empty``: with both ports hitting on every slot,
       so that the sweep gets no idle slot, one binding is rewritten until it
       holds handle 57 and others are rewritten until STATUS shows the pool
       empty, which must not come before every handle has been given out; a
       binding write with the pool empty reads busy, ``BIND_CMD`` written twice
       while it is busy, and the write done once a handle returns; the pool
       walked empty again, every handle given checked against those of every
       valid binding; the pool refilled once the ports go idle, and every
       binding read back and used
     - AXI4-Lite registers; Requests that meet
     - R4, R13
   * - ``+test=registers+responses``
     - every register, widths, read-only and unmapped addresses, partial
       strobes, a write and read issued together, channel skew and
       back-pressure, TDI_RUN against the security port, phase output counts, a
       sec reset released at each core cycle of a clk_sec period (the
       acknowledge of the next request falls on the same sec edge), and an ID
       read with ``scan_mode`` high and ``scan_en`` low, which must take as
       many scan_clk edges as it takes clk_dev edges in functional mode; then
       ``responses``: the response to a read and a write of every register,
       offsets 0x00C, 0x024, 0x028, 0x03C, 0x084, 0x0C0, 0x0FC, 0x110, 0x200,
       0x7F0 and 0xFFC read and written, writes to each read-only register, a
       read of ``BIND_CMD``, the 15 strobe patterns short of 4'hf written to
       TIMEOUT, BIND_PASID, a TDI stream, ``BIND_CMD``, ID and an unmapped
       offset, address bits [1:0] set, ``BIND_CMD`` values other than 1 and 2,
       a command at index 40, with every register read back unchanged after the
       accesses that must have no effect; accesses back to back with AW and W
       together, W three cycles behind AW and AW three behind W; accesses in
       the first dev cycle after a dev reset; and ``BIND_CMD`` written back to
       back behind another
     - AXI4-Lite registers; Clocks and phase; Resets
     - R9
   * - ``+test=resets+reset_assertion+stale_tag_reuse``
     - each reset alone in mid-traffic with an access in the first cycle
       after it; dev reset with requests in flight that still fill; dev
       reset during a drain; sec reset with a purge in flight; core reset
       with a request outstanding, a new PASID on the old page, and the old
       completion arriving when a new request holds its OST index; then
       ``reset_assertion``, with each input falling at 0.07, 0.38, 0.62 or
       0.93 of a core cycle in turn: ``rst_dev_n`` in each core cycle of a
       clk_dev period while both ports stream hits, the ports still ready
       after the first two clk_dev edges and closed after the third;
       ``rst_sec_n`` in each core cycle of a clk_sec period with an
       acknowledge due at the first or second clk_sec edge, which must
       still come with the predicted epoch, and no acknowledge after the
       third; ``rst_core_n`` with a Translation Request offered on a stalled
       ``tlp_tx``, which must stay offered through the second core edge and
       be withdrawn with ``tlp_rx_ready`` low after the third, the dev ports
       closed after their own third edge; and a lookup after the resets;
       then ``stale_tag_reuse``, 21 core resets, each with a Translation
       Request offered on a stalled ``tlp_tx``, so that the reset frees its
       entry and the first miss after it takes the entry under the next
       generation, with the old tag's completion taken on ``tlp_rx`` at one
       offset from -4 to 16 core cycles from the new lookup's acceptance in
       each: the old completion must be dropped and counted once, and the
       new lookup, which the host leaves unanswered, must be answered
       TIMEOUT. The run checks that the offsets taken cover -2 up to the new
       request's transfer on ``tlp_tx``, which brackets the allocation
     - Resets; Translation Request and Completion
     - R2, R3, R14, R15, T4, T5
   * - ``+test=reset_lengths``
     - power-on reset at 40 cycles; core, dev and sec resets and all three
       at their minimum lengths at each core cycle of a clk_sec period with
       traffic in flight; dev and core resets in each cycle of a lookup and
       of an AXI4-Lite read; sec and core resets in each cycle of a
       security request; all three in mid-traffic
     - Resets
     - R2, R12
   * - ``+test=protocol``
     - the testbench cases of *Protocol models*, section
       Testbench cases: consecutive OST indices for 130 single misses
       after the power-on reset, each request's generation counting the
       earlier requests on its index (``ost_round_robin``), one response
       each for two waiters
       (``first_waiter_replay_skip``), a rewritten binding with hits in
       flight, lookups through a rebinding and an invalidation
       (``invalidate_after_rebind``), hits in every stage at an
       invalidation (``invalidate_drain_order``), an invalidation overtaking
       a completion that brings a larger page
       (``invalidate_next_to_small_request``), two fills into one set and
       two for one page on consecutive beats
       (``back_to_back_fills_same_set``), a first waiter's completion at 16
       offsets around a purge (``fill_answer_across_leave_run``,
       ``hit_across_leave_run``), a purge acknowledged within 1,000 cycles
       with both ports saturated (``purge_under_saturation``), the
       completion of a timed-out request delivered after 200 further
       lookups, and again after a core reset once a new request holds its
       OST index (``late_completion_after_reuse``; without the core reset
       the entry is held and no longer reused, so the first case now checks
       only the drop), and a core reset with Invalidate
       Requests buffered (``core_reset_with_buffered_invalidate``)
     - Requests that meet; Invalidation; Resets
     - R1, R6, R13, R14
   * - ``+test=random +seed=1``
     - random traffic on four bindings with duplicates, back-pressure,
       credit changes, faults and ignored requests, interleaved with
       invalidations of every range, purges, rebindings and counter reads
     - all
     - all
   * - ``+test=tables``
     - a completion followed by an Invalidate Request for another page
       of its PASID, on every OST entry, each fill answering its lookup
       once; two 4 KiB pages of one set that differ only in address bit
       37; 16 requests held and a 17th page missed three times, with 17
       requests sent; two pages missed twice each on alternate slots for
       100 rounds; every OST entry retired by a failed completion; every
       OST index in turn holding a request with a second miss on its
       page, in rounds that aborted fillers move onto indices not yet
       reached; two rounds of 16 held requests and 8 pages missed twice,
       with 24 requests sent; binding commands at indexes 32 and 40; all
       32 bindings written, read back and used; 200 rebindings at random
       while both ports hit, each checked for a fresh handle that reads
       back the same. The rounds with held requests were written for a
       full in-flight page table, in which a second miss met an
       untracked request or was deferred. The table now has a place for
       every request in flight and no miss is deferred, so those rounds
       no longer reach that case, and every second miss joins its page's
       request
     - AXI4-Lite registers; Lookup flow; Invalidation
     - R4, R13

The TDI streams are chosen so that every bit of the IDE stream is set for
one of TDIs 1 to 3 and clear for another.

``pool_empty`` relies on the sweep getting no slot while both ports hit, so
that no retired handle returns until the pool is empty. The pool then runs
empty after 124 binding writes besides the four standard bindings. Every
handle has to be given out before the pool can be empty, so the kept binding
reaches handle 57 under any allocation order, unless one of the four
standard bindings holds it (the run then fails). The binding write made with
the pool empty waited 4,048 cycles, one sweep pass at one slot in 16.
Measured with ``signoff run --only design,bench`` on the release 1.0 RTL,
``+test=rebind+pool_empty`` ran 41,950 core cycles in 0.71 s, of which
``pool_empty`` takes 26,170, and ``+test=registers+responses`` ran 11,096
core cycles in 0.15 s. The twelve runs together took 4.2 s.

Faults found
------------

``+test=tables`` found that a binding read (``BIND_CMD`` = 2) at index 32
returned the PASID, control and handle of whichever entry the Translation
Request builder had last read, not zeros (cycle 10,688 of the run,
``BIND_PASID`` read ``0x202``, the PASID of binding 1). The core now gives
zeros for an index outside the table, and the run passes.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run
     - meaning
   * - ``lookup_rate_pct``
     - ``+test=workload``
     - lookups taken per core cycle, in percent, over 1,000 dev cycles of
       hits on both ports
   * - ``hit_latency_cycles``, ``max_hit_latency_cycles``
     - ``+test=workload``
     - the largest uncontended hit latency in core cycles, from the edge
       that takes the request into the port register to the edge at which
       ``lkpN_rsp_valid`` rises
   * - ``mixed_rate_pct``
     - ``+test=workload``
     - lookups taken per core cycle, in percent, with misses, fills and one
       invalidation
   * - ``mixed_bound_pct``
     - ``+test=workload``
     - the rate the interface allows in that window
   * - ``rate_miss_20_trip_50_pct``, ``rate_miss_50_trip_50_pct``
     - ``+test=misses+fill_rate+misses_in_flight``
     - lookups taken per core cycle, in percent, over 5,000 core cycles
       with both ports offering a lookup every dev cycle, 20% or 50% of
       them misses, and a completion round trip of 50 core cycles
   * - ``rate_miss_10_trip_50_pct``, ``rate_miss_10_trip_640_pct``,
       ``rate_miss_5_trip_640_pct``
     - ``+test=misses+fill_rate+misses_in_flight``
     - the same at 10% misses with round trips of 50 and 640 core cycles,
       and at 5% misses with 640

The workload run is a few thousand core cycles long and its activity is the
one used for power.

The rates with misses below come from a bench run of the repaired RTL at
941 ps, made before the release run and without a run number, in which
every run passed. The release run's figures will be the reference. The
bench's notes give one decimal, and its figure lines round to a whole
percent.

.. list-table::
   :header-rows: 1

   * - test
     - misses
     - round trip (core cycles)
     - rate (%)
     - slot cost (%)
   * - ``fill_rate``
     - 20%
     - 50
     - 71.4
     - 71.4
   * - ``fill_rate``
     - 50%
     - 50
     - 50.0
     - 50.0
   * - ``misses_in_flight``
     - 10%
     - 50
     - 83.3
     - 83.3
   * - ``misses_in_flight``
     - 10%
     - 640
     - 79.4
     - 83.3
   * - ``misses_in_flight``
     - 5%
     - 640
     - 90.9
     - 90.9

At a 640-cycle round trip and 10% misses the rate is 3.9 points under its
50-cycle value, inside the 5 points that the test allows.

Scan shift and four-state checks
--------------------------------

Two short simulations of our own sit beside the bench. One shifts data
through every scan chain of the final netlist, and the other starts the RTL
from all X and checks that the power-on reset leaves no control output
unknown. Both use the kit's RVT cell models, copied at run time under the
LVT and SLVT names, with timing off.

Scan shift
~~~~~~~~~~

``make check-scan-shift`` first traces the chains in the final netlist
(``scripts/scan_chains.py``). Each chain is followed from ``scan_in[i]``
through buffers, inverters and lockup latches to the next scan flop's SI pin,
and on to ``scan_out[i]``. The kit's SDFH flops have only QN, so the data
inverts at every flop, and the buffers and inverters that repair put on the
chain add their own inversions. The trace fails if a chain breaks, branches
or ends on another chain's output, if a scan flop is on no chain or on two,
or if two chains differ in length by more than 2 flops.

The testbench (``tests/scan/scan_shift_tb.sv``) holds ``scan_mode`` and
``scan_en`` high, clk_core low and the resets released, and runs scan_clk at
5 ns from an all-X start. At each falling edge it records every
``scan_out`` bit and drives a new random bit into every ``scan_in``, for the
longest chain plus 256 cycles. For each chain it then finds the smallest
delay at which ``scan_out`` repeats ``scan_in``, with one fixed inversion, on
every cycle from that delay to the end (at least 64 cycles). That delay must
equal the traced length and the inversion the traced polarity. The memories
are empty modules, because shift never reaches them.

In the model copies each flop's QN changes one 10 ps step after its clock.
Without that step a zero-delay simulation could let a flop's new output reach
the next flop of its chain before a longer branch of the clock tree has
clocked that flop. The run below also passed without the step.

Results on the final netlist of run ``r10`` (13,747 scan flops, 91,372
cells):

.. list-table::
   :header-rows: 1

   * - chain
     - flops
     - inverters on the chain
     - lockup latches
     - polarity at ``scan_out``
     - measured length
     - result
   * - 0
     - 860
     - 10
     - 1
     - true
     - 860
     - pass
   * - 1
     - 860
     - 6
     - 1
     - true
     - 860
     - pass
   * - 2
     - 860
     - 0
     - 0
     - true
     - 860
     - pass
   * - 3 to 15
     - 859 each
     - 0 to 92 (always even)
     - 0
     - inverted
     - 859 each
     - pass

The simulation of 1,116 scan_clk cycles took 2.3 s and 380 MB, and the
whole target 4.5 s. The placed netlist of the same run (``SCAN_NETLIST``
set to ``build/flow/placed.v``) passed with the same lengths and no
inverters on any chain yet.

``make check-scan-shift-bad`` makes a copy of the netlist by the rule in
``tests/cases/scan_shift_bad.sed``, which ties the SI pin of the first scan
flop in the file low. On ``r10`` that cut chain 8 after 721 flops and left
138 flops on no chain. The trace of the copy failed on both, and the shift of
the copy, judged against the intact netlist's lengths, reported chain 8 as
broken and the other 15 as passing.

The check leaves out shift timing (the cells have no delays, so hold on the
chain paths and the lockup latches' purpose are left to sign-off's timing in
shift mode), the capture cycle, and the scan_en tree. It uses one seed.

Four-state start
~~~~~~~~~~~~~~~~

``make check-four-state`` simulates the RTL with the kit's models for the
cells that it instantiates (clock muxes, divider and phase flops, clock gate,
reset synchronizers), our register-file models, and a copy of the kit's
256x64 SRAM model. That model ORs the write data into the old word, so the
copy is corrected to write the word. Every register starts at X. All inputs
other than the clocks and resets are held at known idle values, and
clk_core runs at 941 ps.

The resets follow ``tests/four_state/power_on.seq``. A power-on reset that
asserts all three inputs at once from an all-X start leaves the dividers
unknown, because the pulse counter that resets them is still X when the
pulse is due. The sequence therefore asserts ``rst_core_n`` alone first, so
that the power-on detector and the counter settle, and then all three
together for the minimum length of *Holbeach-ATC interface and behaviour*,
section Resets.

.. list-table::
   :header-rows: 1

   * - step
     - asserted
     - clk_core cycles
     - outputs judged
   * - 1
     - ``rst_core_n``
     - 8
     - no
   * - 2
     - all three
     - 40
     - no
   * - 3
     - none (clearing walk)
     - 300
     - yes
   * - 4
     - ``rst_dev_n``
     - 8
     - yes
   * - 5
     - none
     - 40
     - yes
   * - 6
     - ``rst_sec_n``
     - 16
     - yes
   * - 7
     - none
     - 40
     - yes
   * - 8
     - ``rst_core_n``
     - 32
     - yes
   * - 9
     - none
     - 300
     - yes

From step 3 on, the testbench reads every control output 10 ps before each
rising and falling edge of clk_core and fails if any bit is X or Z. The 24
control outputs are ``dev_phase``, ``sec_phase``, ``tlp_tx_valid``,
``tlp_rx_ready``, ``lkpN_req_ready``, ``lkpN_rsp_valid``, the three bits of
``lkpN_rsp_status`` and ``lkpN_inv_req`` for both ports, ``axil_awready``,
``axil_wready``, ``axil_bvalid``, ``axil_arready``, ``axil_rvalid``,
``axil_bresp``, ``axil_rresp`` and ``sec_ack``.

On the RTL of commit ``9f217b0`` none of them was unknown at any of the
1,472 edges. The simulation took 0.4 s.

``make check-four-state-bad`` runs the sequence in
``tests/cases/four_state_bad.seq``, which asserts all three resets at time 0.
20 of the 24 outputs were unknown at every judged edge, all but the two core
handshakes and the two AXI4-Lite response codes, because the dev and sec
domains never saw a known clock. The divider phase assertions in the RTL
fired as well. As a probe outside the make targets, a copy of the security
port whose ``sec_ack`` was not reset made ``sec_ack`` unknown at 23 edges
after release, and the check failed.

The check judges only the control outputs listed above, with idle inputs
and no traffic. A register that is not reset but takes a known value before
the reset ends is not found. The netlist is not run in four states.

Release 1.1
-----------

Release 1.1 is release 1.0 with the SLVERR responses, made as an ECO on the
routed layout (*Holbeach-ATC interface and behaviour*, AXI4-Lite registers).
Its RTL, its copy of this bench and its copy of the interface document come
from one patch on copies of the sources, and the bench copy differs from
this bench only in ``SLVERR_RESPONSES``. It is verified as release 1.0 is,
through its own sign-off configuration:

- the bench, coverage, mutants and gate-level simulation of the ECO's
  configuration run the patched bench on the patched RTL and on the ECO's
  netlists;
- sign-off's equivalence compares the ECO's final netlist with the patched
  RTL's synthesized netlist, and its RTL check with the patched RTL itself;
  ``make eco-eqcheck`` proves the same netlist equal to the patched RTL with
  the project's equivalence tool, and ``make eco-eqcheck-bad`` shows release
  1.0's final netlist differing from that RTL on ``axil_bresp[1]``;
- the scan chains are traced and shifted through the ECO's final netlist;
- the four-state check runs on the patched RTL and on the ECO's final
  netlist with the kit's cell models (``make check-four-state-netlist``),
  and its bad sequence fails on the netlist too.

The four-state run of the netlist found a fault in the first version of the
change. The error bits loaded the decode of the address registers whenever
no response was out, and those registers have no reset, so both response
codes were unknown from reset until the first access. The bits now load only
while an access is held. The run is part of ``make signoff-eco``.

The two response registers are plain flops on no scan chain, so the scan
chains and their lengths are those of release 1.0.

Surviving mutants
-----------------

The draw follows the RTL, so the repair of late completions across a core
reset gave a new one. On it, bench, coverage and mutants of release 2.3's
configuration (run outside CI at four jobs, ``r114``) first caught 27 of 30
over all modules and 17 of 20 in control logic, with survivors 17, 18, 27,
93, 98 and 106. Mutant 18 stops the power-on synchronizer's second register,
so that a power-on reset is taken as a core reset alone and frees no held
entry. ``late_completion_reset`` now ends with a request held at a power-on
reset after traffic, and fails with the mutant applied by hand to a scratch
copy of the RTL ("first Translation Request on OST index 0 after the
power-on reset carries generation 10"). The same run on the new bench
(``r115``) caught 28 of 30 and 17 of 20, and left these five, which the
run of bench, coverage and mutants on the bench with ``stale_tag_reuse``
(``r123``, six jobs, outside CI) left again:

.. list-table::
   :header-rows: 1

   * - mutant
     - why it survives
   * - 17, sec divider ``rising`` inverted
     - as for mutant 17 of the draw below
   * - 27, outcome of one OST entry at allocation
     - as for the outcome at allocation in release 1.0's draw below
   * - 93, TDI drain count advanced by one
     - as for mutant 93 of the draw below
   * - 98, the reset's third cycle never seen by the owed flags
     - an entry that is not held after a core reset keeps its owed flag,
       and an old completion matched on the edge that allocates the entry
       again marks the new request received, so that its timer never runs.
       ``stale_tag_reuse`` meets that edge at one offset of its sweep
       (offset 3, on OST index 7). With the assignment of ``reset_seen_q``
       removed by hand from a scratch copy of the RTL, which leaves every
       entry's owed flag uncleared, the test fails there ("that lookup,
       which the host leaves unanswered, was not answered TIMEOUT within
       912 cycles"), on the RTL and on the patched copy at 941 and 833 ps,
       and it passes on the RTL. Sign-off's mutant 98 still survives the new
       bench (``r123``), and its run of the resets run with the mutant on
       passes. Where in the 128 entries' logic the drawn mutant acts was not
       found, so why the sweep misses it is not known
   * - 106, third-recent join
     - as for mutant 105 of the draw below

Release 2.3's draw
~~~~~~~~~~~~~~~~~~

Release 2.3's configuration draws its own 50 mutants from the repaired and
patched RTL. A run of bench, coverage and mutants of that configuration on
``b3e880e`` caught 26 of 30 over all modules and 17 of 20 in control logic.
Two of the draw's mutants survived earlier forms of the bench and are caught
there: one entry's generation step (bit 3 of ``gen_q + 1`` inverted), by
``ost_round_robin`` over two passes of the table, and one set's victim reset,
by the victim check after a core reset over every set. Seven survived that
run. Two of them, 27 and 14 below, now fail a test written for them, and the
other five change nothing that *Holbeach-ATC interface and behaviour* pins
down at the ports. The numbers are those of the draw.

The two new tests were run outside sign-off, on a scratch copy of the
patched RTL with the one mutant applied by hand and the RTL's assertions
off, in both simulators with seed 1. The mutated netlist of the draw shows
where each mutant acts, and the copy changes only that place. Both runs also
pass on the unmutated RTL at 941 ps and 833 ps, patched and unpatched. With
the new bench, sign-off's mutant check in the CI run of ``1977a60`` (``make
sp-function``) caught 28 of 30 over all modules and 17 of 20 in control
logic, and left mutants 17, 26, 93, 105 and 109.

Mutant 27 holds one OST entry at SENT. In the mutated netlist the stuck
condition reaches only entry 40's change from SENT to ACCEPTED when its
completion is accepted. The entry then stays SENT until its fill is written,
and an Invalidate Request of its handle in that window discards it as a
request in flight, even when the range does not cover its page. The fill is
still written and answers the lookup, and the lookup then replays from the
queue and is answered a second time. ``tables`` now runs its completion and
unrelated Invalidate Request on all 128 OST entries, with the Invalidate
Request one to three cycles behind the completion, and fails unless every
OST index took part. With entry 40 mutated, ``+test=tables`` fails at cycle
13,956 with "port 0 answered ID 30 with no lookup in flight". The same change
on entries 41 and 42 fails it too.

Mutant 14 inverts the pass end in TDI 8's oldest-epoch register, which then
takes the pass's snapshot at every other update of the TDI bank. The
snapshot is taken when a pass starts, so TDI 8 may advance onto an epoch
value while the pass that clears its older entries is still running, and an
entry cached 16 purges earlier hits again. ``purge`` now ends with the epoch
wrap on every TDI in turn while port 1 hits, as the run table says. With TDI
8 mutated, ``+test=purge`` fails at cycle 27,702 with "port 0 lookup 4222
(PASID 08008 func 07 page 0120000008ff access 0, taken at 27694) answered OK
page 00000b7240000: no usable version allows it". The same change on TDIs 1
and 15 fails it too.

.. list-table::
   :header-rows: 1

   * - run
     - core cycles before
     - core cycles now
     - wall time now, 941 ps
   * - ``+test=tables``
     - 68,584
     - 84,318
     - 3.2 to 3.6 s
   * - ``+test=purge``
     - 13,840
     - 39,502
     - 1.9 to 2.8 s

The cycle counts are those of the runs' closing lines. The wall times come
from a build outside sign-off on a loaded machine, where the twelve runs
together took 17.6 s.

These five survive, for the reasons given:

.. list-table::
   :header-rows: 1

   * - mutant
     - why it survives
   * - 17, sec divider ``rising`` inverted
     - the flag tells the TDI state which core edges are clk_sec edges.
       ``sec_phase`` and clk_sec come from the divider's next level, so
       they are unchanged. The acknowledge register then changes at clk_sec
       edges instead of between them, and in zero-delay simulation the
       security port takes the new value at that same edge. Operation 2 is
       still acknowledged 12 core cycles after it is presented, as
       ``reset_assertion`` checks, and in the ``purge`` run and a probe of
       200 back-to-back purges every ``sec_ack`` came at the same cycle with
       and without the mutant. In silicon the security port would take the
       value from before that edge, and the acknowledge would come one
       clk_sec cycle later. Only a simulation with delays would show it
   * - 26, outcome of OST entry 127 at allocation
     - as for the outcome at allocation in release 1.0's draw below
   * - 93, TDI drain count advanced by one
     - the drain takes four core cycles instead of three, and the
       acknowledge register still changes before the same clk_sec edge, so
       every purge of the ``purge`` run was acknowledged at the same cycle.
       In the probe of 200 back-to-back purges, the first advance that
       waited for the sweep was acknowledged one clk_sec cycle later, and
       the purges behind it moved with it. The interface bounds no purge
       latency
   * - 105, third-recent join
     - a lookup three slots behind a miss on its page joins that miss's
       request through this compare. The in-flight page table gives the
       same join in the lookup's S3, unless the request has resolved in the
       two cycles since the miss left S4. The lookup then sends a request of
       its own, which the interface allows for a miss on a page with no
       request in flight
   * - 109, port 1 push
     - as for port 1 push in release 1.0's draw below

Both new tests rest on bench timing that the interface does not give. The
wrap reaches the fault only while a sweep pass on port 0's slots (about 540
core cycles in the run) outlasts 16 purges (about 380), and only if each
TDI's first purge starts a pass, for which the test waits 600 cycles between
TDIs. The ``tables`` loop places each entry's Invalidate Request at one
offset only. If these stop holding the runs still pass, but no longer reach
the case.

Release 1.0's draw
~~~~~~~~~~~~~~~~~~

The sign-off mutant run of this bench, in the whole sign-off of ``r21``
(``c8c6ef8``), caught 26 of 30 mutants over all modules and 15 of 20 in
control logic, and left the nine survivors below (``r13``, with the bench
before the pool-empty check, caught 14 of 20 in control logic). The binding command capture (``!cfg_ack`` stuck at 1, which
runs a binding write twice and takes two handles) is caught since by the
pool-empty check: it was run by hand on a mutated copy of the RTL, with the
RTL's assertions off as in the mutant run, and failed in both simulators,
and the sign-off's mutant run of the new bench no longer lists it.

For the PASID table's state read (bit 2 of a constant index inverted), the
mutated netlist of the sign-off's mutant run shows which read it is. At the
end of a sweep pass, handle 57 is released on the state of handle 61
instead of its own. Handle 57 then stays in the sweep when 61 is not swept
with it, and goes back to the pool while still bound when 61 is. The last
sequence of ``rebind`` kept handle 121 bound while 125 was swept, which is
another read. ``pool_empty`` keeps handle 57 bound while every other handle
is retired and a sweep pass frees them, then gives out every free handle
again and checks each against the handles of the valid bindings. A copy of
the RTL in which the release of handle 57 reads handle 61, with the RTL's
assertions off, fails ``pool_empty`` in both simulators (cycle 20,766 of the
test: binding 17 given handle 57, which binding 8 holds), while ``rebind``
still passes on it. The sign-off's mutant run of the bench with
``pool_empty``, on the release 1.0 RTL and with the same draw
(``signoff run --only design,bench,mutants``, 717 s), caught it in
``+test=rebind+pool_empty`` with the same message (cycle 36,375 of that
run), and caught 27 of 30 mutants over all modules and 15 of 20 in control
logic. The test is written for the drawn handle and bit. The same change on
another handle is caught only if that handle is bound while its partner is
swept.

These eight survive, for the reasons given:

.. list-table::
   :header-rows: 1

   * - place
     - why it survives
   * - sec divider ``rising`` inverted
     - as for mutant 17 of release 2.3's draw above: in zero-delay
       simulation no acknowledge moves
   * - OST entry owner port held during a core reset
     - no entry is in flight after a core reset, so the value is never read
   * - OST entry outcome at allocation
     - the mutation only lets the timeout branch write the entry's outcome
       in the cycle it is allocated. That branch needs the entry in flight,
       and an entry is allocated only while free or lagging (the RTL asserts
       it), so the outcome written at allocation is never replaced
   * - TDI drain count advanced by one
     - lengthens the purge drain by a cycle, which the interface allows
   * - ``tr_live`` in the request pointer
     - changes only the order of Translation Requests waiting for credit,
       which the interface leaves free
   * - timeout age limit
     - an entry times out at age 1, so the age never reaches 2 while the entry
       is in flight
   * - third-recent join
     - in release 1.0's design, a request that a miss allocated was already
       in the 16-place in-flight page table when a later lookup reached S3,
       so the join mattered only for a miss that the full table deferred
   * - port 1 push
     - port 1's register also loads from the pins in a cycle that takes no
       request, but its valid bit falls in that cycle. The core reads the
       register only in a slot reserved while it was valid, so the loaded
       value is never used

Not tested
----------

- Scan capture and test patterns. Shift is run only by the scan shift check
  above, without timing.
- Scan of release 1.1's two response registers, which are on no chain.
- More than 8 Invalidate Requests outstanding, and more than 255 credits,
  which are outside the contract.
- A request that the host never answers keeps its entry held until the
  power-on reset. That no request takes the held entry is tested for one
  entry at a time (``late_completion``, ``late_completion_reset``), and the
  rate with many entries held is not measured.
- A core reset with many entries held or in flight. The scan that rebuilds
  the held count after it rests on the RTL's assertions that the count
  equals the held entries once the scan ends and that nothing is allocated
  before, in every run that resets the core.
- The fourth clock edge of a domain after its reset input falls, in
  ``reset_assertion``. That test checks the ports at the third edge itself
  and hands the domain to the bench's closed-port check after the second,
  which then applies from the fifth. The other reset tests check from the
  third edge on.
- A write to BIND_CMD while a command is busy is made with the pool empty
  (``pool_empty``) and back to back behind another (``responses``). A second
  command carried out after the first would write the same entry with the
  same contents, so the bench checks only the OKAY response, that busy falls,
  and that the entry reads back and translates. It cannot tell such a second
  command from none.
- With the pool empty, a binding write with valid clear, which takes no
  handle.
- Completions with S set whose page is larger than 1 GiB are tested at
  4 GiB only.
- The exact cycle of a purge's epoch advance and of a handle's retirement,
  which no output shows. The bench bounds them by the allowances above, so an
  OK response formed after the advance but presented before ``sec_ack``
  (``fill_answer_across_leave_run``, ``hit_across_leave_run``) is not told
  apart from a legal one. Only one presented after the acknowledge fails.
- The 1,000-cycle bound on a purge acknowledge under saturation is the
  bench's own. The interface gives no number.
- The OST allocation order is checked only where a test depends on it. The
  interface gives it as the next usable entry after the last one
  allocated, an entry being usable when it is free and its partner (the
  entry 64 above or below it) has no request in flight. Two checks rest on
  that rule: ``ost_round_robin``, which expects consecutive indices for
  single misses with no entry held, and the ``+test=tables`` rounds that
  place a request on every OST index, which fail if fewer than all 128
  carry one, so an entry that is never freed shows there. The loops in the
  ``completions``, ``resets`` and ``protocol`` tests that wait up to 140
  requests for a given index assume it too, but only note an index not
  reached. No test checks which entry is taken when the partner
  rule skips one. The generation check of ``ost_round_robin`` rests on
  every retirement since the power-on reset being that of a request, which
  holds because every allocation sends a request and no core reset comes
  before that sequence.
