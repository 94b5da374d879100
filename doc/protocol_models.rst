Protocol models
===============

The miss, fill, invalidation, purge and rebinding rules of the block were model-checked in Murphi before the RTL, with the Rumur checker (Debian package ``rumur``). There are two models in ``protocol/``. ``make model`` generates C from each with Rumur, compiles it with ``cc -O2 -mcx16`` and runs it with four threads. The target fails when a model reports an error, when a run passes five minutes, or when the log lacks Rumur's ``No error found`` line. Generated C, binaries and logs go to ``build/protocol``.

Both models are small on purpose: one set, two pages, two ways, two OST entries, two handles, one TDI, and one-bit epochs and generations that wrap. Every switch in a model's constant block names a rule that we had to decide. Setting the switch to false brings back the counterexample that it was added for.

Message model
-------------

``protocol/atc_messages.m`` follows the messages between the DMA engines, the block, the host and the security manager, with each block action taken as one step. It contains:

* the two lookup ports, with a window between the binding search (S2) and the decision (S4) in which other messages can arrive,
* the OST with generations, stale and drop marks, and the replay queue, where a miss joins any request in flight for its page (a place for every entry),
* Translation Requests, which need a non-posted credit, and Translation Completions on an unordered receive link, with duplicates,
* the host page table, which can remap a page or merge both pages into one large page and then sends an Invalidate Request,
* the invalidation buffer, walk, fill drain, the drain handshake with both engines (``lkpN_inv_req``, ``lkpN_inv_done``) and the Invalidate Completion,
* epoch advance on leaving RUN, the purge acknowledge and the sweep,
* rebinding with handle retirement,
* a completion timeout that may fire at any step while a request is sent, and the core reset as one step.

The checks are:

.. list-table::
   :header-rows: 1

   * - check
     - meaning
   * - ``hit returns another binding's translation``
     - an OK response carries a translation of another PASID
   * - ``hit returns an invalidated translation``
     - an OK response carries a translation whose Invalidate Completion the host has taken
   * - ``hit returns a translation from an old epoch``
     - an OK response while the TDI is out of RUN, or with data fetched before the last epoch advance
   * - ``no invalidated translation held after its completion``
     - no bound way, accepted fill or engine holds a translation after its invalidation completed
   * - ``a fill comes only from its own request``
     - an accepted fill is for the request's PASID and covers its page
   * - ``one tag a page in a set``
     - no two valid ways of one handle overlap, large pages included
   * - unexpected message
     - an Invalidate Completion without a request, a buffer or queue overflow, a full OST at a miss
   * - liveness and deadlock
     - every lookup is answered, every purge and invalidation is acknowledged, and every retired handle returns to the pool

Pipeline model
--------------

``protocol/atc_pipeline.m`` follows the core pipeline cycle by cycle for one port: S1 slot selection, the S2 SRAM access, the S3 compare against the live epoch and RUN state, and S4 way select, response and miss handling, with the response register behind S4. Fill, walk and sweep each take a read slot and a later write slot, and a write waiting for its slot takes S1 ahead of anything else. Otherwise the model lets S1 take any ready source in any cycle (port lookup, replay head, fill read, walk read, sweep read or nothing), which covers every fixed arbitration order. The OST with its join search, the replay queue, TDI state, invalidation engine and the engine drain are all cycle-accurate. Lookups are admitted only while the replay queue and OST have room for every lookup already in the pipeline, as in the plan.

The checks are the data, duplicate-tag, overflow and liveness checks of the message model, applied at each clock edge.

Sizes and run figures
---------------------

The models as first written did not finish within five minutes at the sizes we wanted, so the committed constants are cut down. The committed figures are from ``make model`` (``rumur --threads 4 --deadlock-detection stuck``, then ``cc -O2 -mcx16 ... -lpthread``, run under ``timeout 300``), 3 minutes 37 seconds in all. The other rows are runs of the same models with the constants changed as shown and a 200 to 300 second limit.

.. list-table::
   :header-rows: 1

   * - model and constants
     - states
     - rules fired
     - seconds
     - result
   * - messages, committed: 2 lookups, 1 remap (5 mappings), 1 epoch advance, 1 binding write, no duplicate, no core reset
     - 5,839,864
     - 22,557,733
     - 112
     - no error
   * - pipeline, committed: 2 lookups, 1 remap, 1 epoch advance, no liveness properties
     - 8,566,288
     - 129,660,510
     - 91
     - no error
   * - messages, committed constants with 1 core reset
     - about 10.5 million
     -
     - 240
     - no safety error, liveness proof stopped unfinished
   * - messages, committed constants with 2 epoch advances (epoch wrap)
     - about 11.7 million
     -
     - 240
     - no safety error, liveness proof stopped unfinished
   * - messages, committed constants with 2 binding writes (rebinding)
     - over 39 million
     -
     - 240
     - stopped unfinished
   * - messages, 3 lookups, 2 epoch advances, 2 binding writes, 1 duplicate, 1 core reset, 1 remap
     - over 55 million
     -
     - 300
     - stopped unfinished
   * - pipeline, 2 lookups, 1 remap, 1 epoch advance, with liveness properties
     - 8.6 million
     -
     - 240
     - no safety error, liveness proof stopped unfinished
   * - pipeline, 3 lookups, 2 epoch advances, 1 remap
     - over 26 million
     -
     - 280
     - stopped unfinished

The remap is what makes the message model large: without it the committed constants give 34,688 states in 1 second.

What the models leave out
-------------------------

* More than one set, so set-index aliasing and the clearing walk after a core reset are not modelled.
* Page sizes in the pipeline model (the message model has one large page covering both pages).
* Permission checks and access types.
* The second port in the pipeline model, and the phase of the slots.
* Dev and sec resets alone. The core reset is in the message model but not in the committed run.
* Rebinding, the epoch wrap and duplicate completions in the committed message run (the rules are in the model, with their budgets set to none).
* Liveness in the pipeline model.
* More than one outstanding Invalidate Request from the host.
* Completion stream, T bit and integrity errors, which end like a timeout (an error to every waiter). Status codes are merged into one error outcome.
* Clock crossings and the AXI4-Lite and security ports' handshakes.
* The completion timer's start and stop. A timeout may fire at any step while a request is sent (or served, in the pipeline model), which covers any timer, but neither model has the transmit queue or a completion waiting inside the block.
* Held entries. Both models free the entry of a timed-out or discarded request once its waiters have left, and the message model loses the old completion at the generation wrap (``LATE_COMPLETION_BOUNDED``), so the rule that holds such an entry until its completion has been checked is not in either model.
* Discarding at once. An invalidated request keeps a drop mark in both models, and a purged one a stale mark, and it resolves only when its completion comes or it times out, where the design retires both at once. The message model retires a rebound handle's requests at once, as the design does.
* The in-flight page table's 64 places, each shared by entries i and i + 64, and round-robin allocation. Both models search every OST entry for a join and allocate the lowest free entry.
* The two fill contexts and the three-cycle completion check. The pipeline model has one set, where fills go in order as in the design, so one fill at a time is between its read and write slots (``ONE_FILL_AT_A_TIME``). Overlapping fills of different sets are not modelled, and a completion is checked in one step.
* The reset synchronizers. The message model's core reset is one step, as every core register takes it at one edge.

Findings
--------

Each finding is a rule for the specification and the RTL. Where a run showed the counterexample, the table says so; otherwise the rule came from writing the model and has no trace yet.

.. list-table::
   :header-rows: 1

   * - finding
     - source
     - rule
   * - A completion that was late for a timed-out request, with a core reset in between, fills a later request on the same OST entry. The reset advanced the generation a second time, so the tag came round.
     - message model trace (``LATE_COMPLETION_BOUNDED`` off)
     - Generations alone only help if a tag cannot recur within a completion's lifetime. The OST allocates entries round-robin, not lowest free first, so an index is reused only after many allocations. An entry that retires before a completion with its tag has been checked is held until that completion comes, so no completion of a retired request can match another request. A core reset keeps held, with its tag, every entry whose request has left and whose completion has not been taken in, so the rule holds across a core reset too. The model does not hold entries and loses the late completion at the wrap instead.
   * - A fill's answer to its first waiter is formed in S4, two cycles after the write slot. With a leave-RUN in between it returned an old-epoch translation.
     - pipeline model trace (``S4_CHECKS_HIT_EPOCH`` off)
     - S4 checks the live epoch and RUN state for every OK response, hits and fill answers alike, and answers ``STATUS_NOT_RUN`` when they fail. The plan checked only misses there.
   * - Two fills for the same page read the set before either wrote it, chose different ways, and left one tag in two ways.
     - pipeline model trace (``ONE_FILL_AT_A_TIME`` off)
     - Two fills of one set go in order: the younger reads the set only after the older has written it. The in-flight page table also keeps matching a request until its fill has been written. The model has one set, so in it every fill read waits for the previous fill write.
   * - An Invalidate Request for a PASID that was just rebound walks only the new handle, so the retired handle's ways keep a translation that the host has invalidated.
     - message model trace, with an earlier form of the data check
     - Every hit checks that its handle is still bound (not only a miss), so the retired handle's ways cannot be reached, and the sweep clears them before the handle is reused.
   * - A request for a small page can be answered with a large page that covers an invalidated page next to it.
     - message model (``INV_MATCHES_ANY_SIZE``), no trace run
     - An Invalidate Request discards every in-flight request of its handles, whatever its page, since the completion's size is not known yet (the models drop-mark them). Accepted fills are matched by their own size.
   * - A lookup that read the set before the walk's write can still be in S3 or S4, or in the response register, when the engines are asked to drain.
     - pipeline model (``INV_WAITS_FOR_PIPELINE``), no trace run
     - ``lkpN_inv_req`` is raised only once every lookup and fill answer that entered S1 before the walk's write slot has been presented on its port.
   * - The purge acknowledge waited for S2 to S4 to hold no lookup of the TDI, which a saturated port can keep from happening.
     - decided while writing the pipeline model
     - The acknowledge waits only for lookups that were in S2 to S4 when the epoch advanced. Later lookups see the new epoch at S3.
   * - The first waiter is answered by its fill, but its replay-queue entry is still in the FIFO.
     - decided while writing both models
     - The entry carries a first-waiter bit. When it reaches the head and its request was filled, it is dropped without taking a slot.
   * - A core reset clears the invalidation buffer, so a buffered Invalidate Request is never answered.
     - decided while writing the message model
     - The integration notes state that a core reset loses buffered Invalidate Requests and the host must send them again. The model's host does so.
   * - A stale or drop-marked request could still be joined, so a new lookup would wait on a request whose fill cannot land.
     - decided while writing the message model
     - A discarded request retires at once and leaves the in-flight page table. In the models, stale and drop-marked requests leave the join search at once.

Testbench cases
---------------

Each case below comes from a finding above, and the testbench must run it.

.. list-table::
   :header-rows: 1

   * - case
     - scenario
     - expected outcome
   * - ``late_completion_after_reuse``
     - Time out a request and deliver its completion after many other requests. Repeat with a core reset after the timeout, delivering the old completion once a new request holds its OST index.
     - The old completion is dropped as an unknown tag, and every other request fills from its own completion.
   * - ``ost_round_robin``
     - Miss, complete and retire on one entry repeatedly with the rest of the OST free.
     - Consecutive requests use consecutive OST indices.
   * - ``fill_answer_across_leave_run``
     - Leave RUN in each of the three cycles between a fill's write slot and its answer in S4.
     - The first waiter gets ``STATUS_NOT_RUN``, never an OK response.
   * - ``hit_across_leave_run``
     - Leave RUN while hits of the TDI are in S3 and S4.
     - No OK response is formed after the epoch advance.
   * - ``back_to_back_fills_same_set``
     - Two completions for pages of the same set on consecutive beats, also for the same page after a drop.
     - The second fill read follows the first fill write, and no set holds one tag in two ways.
   * - ``invalidate_after_rebind``
     - Fill a page under a binding, rebind the PASID, invalidate the page, then look it up with a lookup that was accepted before the rebind.
     - The lookup gets ``STATUS_REBOUND``, never the invalidated translation.
   * - ``invalidate_next_to_small_request``
     - Miss on page P, invalidate the neighbouring page, and answer P's request with a large page that covers both.
     - The completion does not fill and the waiter replays as a fresh miss.
   * - ``invalidate_drain_order``
     - Invalidate Request while hits of the page are in S2 to S4 and in the response register.
     - Every such response is presented before ``lkpN_inv_req`` rises, and the Invalidate Completion follows both ``lkpN_inv_done``.
   * - ``purge_under_saturation``
     - Leave RUN with both ports looking up the TDI every cycle.
     - ``sec_ack`` comes within a bounded number of cycles after the last old-epoch request retires.
   * - ``first_waiter_replay_skip``
     - Two lookups miss on one page and the fill answers the first.
     - The first gets one response from the fill, the second one response from its replay, and neither gets a second.
   * - ``core_reset_with_buffered_invalidate``
     - Core reset with Invalidate Requests in the buffer.
     - No Invalidate Completion is sent for them, and a resent request is answered.

Open items
----------

The committed message run leaves out the core reset, rebinding, the epoch wrap and duplicate completions, and the committed pipeline run has no liveness check. The extra runs in the table explored the core reset and the epoch wrap without a safety error but did not finish their liveness proofs, and the rebinding run did not finish. So the rules about generations, rebinding and the epoch wrap rest on the counterexamples that led to them and have no complete clean run behind them. The ``INV_MATCHES_ANY_SIZE`` and ``INV_WAITS_FOR_PIPELINE`` rules have not been shown to fail with their switch off. The held entries, the completion timer, the in-flight page table's 64 places, the two fill contexts and the reset synchronizers are in neither model, and rest on the bench tests ``late_completion``, ``late_completion_reset``, ``completion_timer``, ``misses_in_flight``, ``fill_rate`` and ``reset_assertion``.
