Holbeach-ATC design review
==========================

The plan was reviewed before design work by reviewers who had no part in it
and had only the requirements and the plan. Each finding below was worked
through the plan as a concrete case, and the plan now carries its fix. No
target was relaxed. Findings R12 to R17 were raised later against the
reviewed design and were adopted the same way.

A cell names the testbench run that checks the fix, with the rule that it
checks, or the layout run whose record in ``runs/`` gives the figure.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - R1
     - An OST entry times out and is reused for another page on the same
       stream and epoch. The old completion then carries a matching tag and
       fills the new page with the wrong translation. A duplicate completion
       does the same.
     - high
     - Each entry has a 7-bit generation, sent above the index in the 14-bit
       tag and advanced at every retirement, so a completion with another
       generation is dropped as an unknown tag. An entry that retires before
       a completion with its tag has been checked (timeout or discard) is
       held and not allocated again until that completion reaches the tag
       check, through a core reset too (R14). A late completion therefore
       never matches a later request, whatever the host's completion
       latency. The
       timer runs only from the request's transmission to its completion's
       receipt, so a request held back by credit or by ``tlp_tx_ready``, or
       a completion waiting inside the block, causes no timeout. ATS allows
       no duplicate completion, and one is dropped unless its entry's
       generation has come round again.
     - Bench tests ``late_completion`` and ``completion_timer`` (run
       ``+test=completions+completion_timer+late_completion``), and
       ``+test=protocol``. A completion delivered after its request timed
       out, however many requests came between, and a duplicate completion
       fill nothing and are counted in DROP_COUNT. A request held back by
       credit or by a stalled transmit stream, or whose completion waits
       inside the block, does not time out.
   * - R2
     - Asserting ``rst_core_n`` stopped clk_dev and clk_sec. The dev and sec
       registers kept their last values (``lkp0_req_ready``,
       ``lkp0_rsp_valid``, ``axil_bvalid`` high) and could not take their
       synchronous reset.
     - high
     - The dividers are no longer reset by the core reset, only at the start
       of the power-on reset (final form in R12). The core reset also drives
       the dev and sec synchronizers, and its minimum length covers four sec
       cycles.
     - Runs ``+test=resets+reset_assertion`` and ``+test=reset_lengths``. A core reset alone in mid-traffic, at its minimum
       length, with assertions that no port takes a transfer and no response
       or acknowledge is given during the reset. Four-state simulation after
       the power-on reset shows no unknown control output.
   * - R3
     - The tag SRAMs keep valid bits, handles and epochs through a core
       reset, while the PASID table and the epochs restart. A new binding
       with the same handle and epoch 0 hits an old tag.
     - high
     - After a core reset the block clears the valid bit of all 256 sets,
       four ways in one slot, and the lookup ports stay not ready until the
       walk ends.
     - Run ``+test=resets+reset_assertion``. Fill, core reset, bind a different PASID, look up
       the old page, and see a miss. No lookup is taken before STATUS ready.
   * - R4
     - A binding entry is rewritten for another PASID while a request is in
       flight and keeps its handle. The old completion fills under the new
       binding, or the new binding's miss joins the old request.
     - high
     - Every binding takes a fresh handle from a pool of 128. The retired
       handle's requests are discarded at once and leave the in-flight page
       table, and the handle returns only when no request is left and a
       sweep has cleared it.
     - Run ``+test=rebind+pool_empty`` (its ``rebind`` part). Rebind with a request in flight. The late completion
       fills nothing, the waiters get REBOUND and the new binding gets its
       own translation.
   * - R5
     - A completion is accepted and its fill reads the set. An Invalidate
       Request for the same page walks that set and finds nothing, and the
       fill then writes the page after the Invalidate Completion has gone
       out.
     - high
     - Accepted fills carry a drop mark that an invalidation or a handle
       retirement can still set. The write slot checks it and the live
       epoch, and the Invalidate Completion waits for every fill accepted
       before the request.
     - Run ``+test=invalidation``. A completion for a page followed on the next beat
       by an Invalidate Request covering it. A lookup of the page after the
       Invalidate Completion misses.
   * - R6
     - A lookup in S2 when its TDI leaves RUN has registered the old epoch.
       It hits one cycle late, or misses and allocates under the old epoch
       after the drain check, so the purge is acknowledged with an old-epoch
       request outstanding.
     - high
     - S2 registers only the handle and TDI. S3 selects the live epoch and
       RUN state, S4 checks them again before a miss allocates, and the
       acknowledge also waits until S2 to S4 hold no lookup of the TDI.
     - Run ``+test=purge`` and ``+test=protocol``. Purge while both ports hit and miss on the TDI in
       every cycle. Assertions that no hit follows the advance and that no
       old-epoch request is outstanding at the acknowledge.
   * - R7
     - An Invalidate Request for one page discards all of the handle's
       requests in flight, and every waiter on them fails, although their
       pages are still mapped.
     - high
     - Waiters of a request discarded by an invalidation replay as fresh
       misses. Error statuses remain only for stream, sub-stream, T bit,
       integrity, completion status, epoch, timeout and rebinding.
     - Run ``+test=invalidation``. Invalidate an unrelated page of a PASID with many
       misses outstanding. No lookup gets an error status.
   * - R8
     - Both ports saturated with 10% misses. Each waiter's replay took a slot,
       and a sweep after a purge took one slot in 16 for 4,096 cycles, more
       than the allowance of one lookup per core cycle less fills and
       invalidations.
     - medium
     - One of the fill's two slots answers the first waiter, so a single
       miss costs only its fill. Sweeps use idle slots and force one slot in
       16 only when an epoch value or a handle would otherwise be reused with
       entries left. A further waiter's replay is not removed, because its
       first pass gave no response and each port returns one response each
       dev cycle. The interface states that cost.
     - Run ``+test=workload``, in the sustained workload.
       ``bench_lookup_rate_pct`` at least 100 with hits only, and the
       mixed-traffic rate against one lookup per core cycle less fill and
       invalidation slots.
   * - R9
     - Nothing outside the block can tell which core edge is a divided-clock
       edge. With the fabric's half-rate clock one core period off, the
       lookup inputs miss by about 30 ps, and the AXI4-Lite and security
       budgets go negative.
     - high
     - Registered outputs ``dev_phase`` and ``sec_phase`` are high in the
       core cycle that ends on each divided-clock rising edge. The
       neighbours align to them, and core logic reads the phase from the
       divider registers.
     - Run every run (dev-domain outputs change only on the neighbour clock edges built from ``dev_phase``) and ``+test=registers+responses`` (its ``registers`` part). The testbench checks both outputs, and the phase
       that core logic uses, against clk_dev and clk_sec. The phase outputs
       are also timed in func mode at sign-off.
   * - R10
     - The PASID search over every binding, followed by the 16-way epoch
       select with the TDI state far to the west, comes to about 1,000 to
       1,080 ps at SS in RVT against 941 ps.
     - medium
     - S2 registers the handle and TDI. The epoch and RUN select moves into
       S3 beside the tag compare, and the TDI state is placed beside the
       PASID table.
     - Runs ``r04`` and ``r09`` (runs record of the first placements): the
       worst S2 path, the PASID search into ``s3_handle``, is -31.9 ps at
       global placement and met after the flow's repair.
   * - R11
     - Scaled from the kit, an RVT clock tree of about 50,000 cells lands
       near 385 ps, over the 350 ps cap on clk_core, with nothing left for
       the divided clocks' start-up delay of about 130 ps.
     - medium
     - LVT clock buffers and flops. The dividers are clocked from the root
       buffer, ahead of the core tree.
     - Runs ``r04`` to ``r10`` (runs record of the clock trees). LVT
       buffers did not reach the cap: clk_core lands at 372 ps in ``r10``,
       listed in ``signoff/pending``. The divided clocks meet theirs, and
       the crossing-arrival difference is 35.8 ps.
   * - R12
     - Asserting all three resets together also reset and stopped the
       dividers, so clk_dev and clk_sec had no edges and the dev and sec
       domains were never reset.
     - high
     - The dividers get only a 4-cycle reset pulse at the start of the
       power-on reset and then run. The minimum length of the power-on reset
       counts from its start and includes the pulse.
     - Run ``+test=reset_lengths``. Power-on reset at its minimum length from a random
       state. Every dev and sec register is known afterwards, and the phase
       outputs are low only during the pulse.
   * - R13
     - A lookup already in S2 to S4 when its handle retires misses and
       allocates or joins a request under that handle. The request fills
       after the retirement sweep has passed, and the entry is live when the
       handle is given to a new binding.
     - high
     - S4 checks that the handle is still bound before a miss allocates or
       joins, and answers REBOUND otherwise. The retirement sweep starts only
       when S2 to S4 hold no lookup of the handle and its requests are gone.
     - Run ``+test=rebind+pool_empty`` (its ``rebind`` part) and ``+test=protocol``. Rebind while both ports miss on the old binding in
       every cycle. Assertion that no OST entry and no cached entry of a
       handle exists when it returns to the pool.
   * - R14
     - A core reset cleared the tag generations. A completion for a request
       sent before the reset matched the tag of a new request on the same
       entry and filled the wrong page.
     - high
     - A core reset keeps held every OST entry whose request has left on
       ``tlp_tx`` and whose completion has not been taken from ``tlp_rx``,
       with its generation, until that completion reaches the tag check,
       where it is dropped. Every other entry is freed, and its generation
       advances at its next allocation. Transfers on the edge that takes the
       reset are noted by registers without a reset, and the entries decide
       from the reset's third cycle. The held count is rebuilt after the
       reset by a scan that ends before the lookup ports take lookups. Only
       the power-on reset frees every entry and clears the generations, so
       the host's outstanding requests must have been discarded before a
       power-on reset, as the integration notes require.
     - Bench test ``late_completion_reset`` (run
       ``+test=late_completion_reset``): a request timed out, and one in
       flight, at a core reset of minimum length, then allocations at full
       rate well past the point where the tag would come round, then the
       old completion, which is dropped and counted. Runs
       ``+test=resets+reset_assertion`` and ``+test=protocol``; bench test
       ``reset_assertion`` checks the edge at which each domain takes its
       reset.
   * - R15
     - An Invalidate Completion was sent while a DMA engine could still use a
       translation that it had received before the invalidation.
     - high
     - Each lookup port has a drain handshake (``lkpN_inv_req``,
       ``lkpN_inv_done``) that must finish on both ports before the
       completion. A dev reset counts as done.
     - Runs ``+test=invalidation`` and ``+test=resets+reset_assertion``. With ``lkpN_inv_done`` held back on one port, no
       Invalidate Completion is sent until both ports have answered. A dev
       reset during the drain releases it.
   * - R16
     - An Invalidate Request on ``tlp_rx`` waited for its completion to go out
       on ``tlp_tx``, while ``tlp_tx`` held a Translation Request waiting for
       non-posted credit that could come only after ``tlp_rx`` moved.
     - high
     - Invalidate Requests are buffered 8 deep, so ``tlp_rx`` never waits for
       ``tlp_tx``. A Translation Request is offered only with a non-posted
       credit in hand (``tlp_tx_np_credit``). The Invalidate Queue Depth of 8
       is advertised by the top level.
     - Run ``+test=invalidation``. No credit granted and 8 Invalidate Requests
       outstanding, with ``tlp_rx`` ready throughout and every Invalidate
       Completion sent. Assertion that no Translation Request is offered
       without a credit.
   * - R17
     - A 2 MiB fill went into a set that held a 4 KiB entry inside the same
       page, so one lookup matched two ways.
     - high
     - The fill compares under the larger of the two sizes and clears every
       other way that overlaps the new entry.
     - Run ``+test=misses+fill_rate+misses_in_flight``. A 4 KiB fill, then a 2 MiB fill covering it in the
       same set, and the reverse order. Assertion that no lookup matches more
       than one way.

The review also corrected the uncontended hit latency to 6 core cycles on
port 0 and 8 on port 1. The testbench reports the largest hit latency seen as
``bench_max_hit_latency_cycles``, which must be at most 10.

Spare cells of release 2.2
--------------------------

The plan's section on spare cells was reviewed the same way, against the
requirements, release 2.1's layout scripts, settings and run records. Each
finding below is carried by release 2.2's settings, checks or runs.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - S1
     - Sign-off's cell area counts the spares, so release 2.1's area with 1%
       of spares fails the 12,855.2 um2 goal.
     - high
     - The configuration's goal is 12,855.2 um2 plus the inventory's area
       with its ties (319.59 um2). The cells outside the inventory, the
       spares' clock leaves and ``scan_en`` buffers among them, stay at most
       12,855.2 um2.
     - Own check ``sp-check-spares`` with its ``outside_area`` bad case, and
       the goal in the release run.
   * - S2
     - Release 2.1 kept only 30 ps of setup slack when it gave back sizes and
       SLVT, and a metal-only fix can't resize a cell or change its Vt.
     - high
     - One spare gate with its wire at the grid pitch was measured on
       release 2.1's layout (54 ps for the AO22 at 10.8 um, on average), and
       the giveback keeps that much. SLVT goes back before sizes so that the
       SLVT share stays within 17.9%.
     - Runs ``r51`` (the measurement) and ``r52`` to ``r59`` (the layouts),
       and the trial round's slack before and after its edits.
   * - S3
     - The channels between each way pair's SRAMs hold its S2 registers and
       tag compare, and the nearest rows north of the SRAM band are about
       44 um away.
     - medium
     - Each channel holds a group of the same mix, with two clk_core flops,
       half way up and clear of the halos and mouths.
     - Own check ``sp-check-spares`` (channel groups and their clocks), and
       the trial round's channel edits.
   * - S4
     - clk_dev spare flops under the lookup ports, beside clk_core registers,
       would make an unmeasured crossing for a later fix.
     - medium
     - Each spare flop takes the clock of most registers within 10.8 um, and
       the second flop the next clock where it holds a tenth of them. A group
       beside the security port holds a clk_sec flop.
     - Own check ``sp-check-spares`` (each flop's clock against the registers
       in its reach, a north group with both clocks) with its ``wrong_clock``
       and ``one_domain`` bad cases, and the clock checks, which count the
       spare flops.
   * - S5
     - A trial of buffers and inverter pairs alone can't fail on S2 to S4.
     - medium
     - The trial round cuts ties, puts a NAND2 and an inverter into a live
       path in place of a buffer, and moves a spare flop's D to a live net,
       in a channel, the north band and the centre, under the whole
       sign-off with base layers kept.
     - Trial round (``make signoff-fast-spares-trial``) and its record.
   * - S6
     - The kit has no 2:1 mux cell.
     - low
     - Each group has an AO22 and inverters for one.
     - Own check ``sp-check-spares`` (the group mix) with its
       ``missing_xor`` and ``mix_wrong`` bad cases.

Repairs of release 2.3
----------------------

The repaired completion timer, held entries, fill contexts, in-flight page
table and reset synchronizers were reviewed the same way, against the
requirements, the plan and the interface alone. Two of the findings were
faults of the reviewed plan, and the plan now carries their fix.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - T1
     - Entries 63 and 127 are held, 62 requests are in flight and the replay
       queue has room. A miss allocates entry 62, and the next miss, or a
       replay that misses again, finds entry 126 unusable because its
       partner is in flight, and no other entry usable.
     - high
     - The ports take a lookup only while the replay queue's words, the held
       entries, the lookups in the ports and S1 to S4, and the four the
       ports may still take come to at most 63. Every entry in flight or
       resolved has a waiter in the queue, so at most 63 entries are busy or
       held, and some place always has a free entry and none in flight.
     - RTL assertions that a miss allocates only a usable entry and that no
       word is written to a full replay queue, in every run; bench tests
       ``misses_in_flight`` and ``late_completion``.
   * - T2
     - A completion passes the tag check, and its request is discarded in
       the next cycle, before the fill context takes it. Nothing marks the
       completion, and it fills the cache and answers a waiter that also
       replays.
     - high
     - No change: the status check reads the entry again, and a discard in
       that cycle drops the completion. An accepted entry stays in flight
       while its fill is in progress, so a purge or a rebinding resolves it
       and its context drops the fill, and an invalidation whose range
       covers the page drops it.
     - ``+test=invalidation``, ``+test=purge``, ``+test=rebind+pool_empty``
       and ``+test=random +seed=1``.
   * - T3
     - A request offered on a stalled ``tlp_tx`` is discarded by a purge,
       and the purge is acknowledged. When ``tlp_tx_ready`` rises, the
       request still leaves on the TDI's stream.
     - medium
     - None in this release: the request carries no translation, and its
       completion is dropped at the tag check and releases the held entry.
       Listed as open in the README.
     - none
   * - T4
     - The core reset's synchronizer resolves late at release, so the first
       credit pulse in the cycle that ends on the third edge is lost, and a
       request never times out while it waits for credit.
     - medium
     - The interface gives the fourth edge when the first stage resolves
       late, and asks the controller to grant its credits after it.
     - Bench test ``reset_assertion`` (assertion side only).
   * - T5
     - The core reset drove the dev and sec synchronizers, so the dev
       domain took it at its own third edge, two to three core cycles after
       the core, and a lookup port could take a request for a core already
       in reset.
     - low
     - The core's synchronized reset is ORed into the dev and sec resets, so
       those domains take it at their first edge after the core's second.
     - Bench test ``reset_assertion``.
