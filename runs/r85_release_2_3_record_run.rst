r85: release 2.3's first record run, stopped
============================================

``r85`` was ``make signoff-fast-spares SIGNOFF_FLAGS=--record`` in the
working checkout at ``e840d17``, on ``r84``'s layout, which it did not build
again. It was stopped 80 minutes in, while the routed constraints audit
still ran, once two checks had failed, so that the layout could change; it
wrote no record rows. Its lines::

  FAIL  slack        34 of 36 items passed, 420 s
        fail setup/func/SS: -0.003928 ns (at least 0), tlp_rx_valid to
          u_completion_parser/input_slot[1][21]$_DFFE_PP_/D; 1 of 35827 endpoints miss
        fail hold/func/FF: -0.003938 ns (at least 0), u_clock_reset/u_dev_divider/
          u_divider_reg/QN to u_core/g_way[3].u_tag_ram/u_macro/addr_in[0]; 3 of 35823 endpoints miss
  FAIL  mutants      1 of 2 items passed, 2548 s

Every other check that had ended passed: lock, placement, size, structure,
grid, design, crossings (the new synchronizers included), lvs, electrical,
parasitics, corners, equiv, bench, macros, coverage, power, rtl, drc,
gatesim, ir and routing.

Slack. The setup path runs from the receive stream's valid through four
hold buffers into the receive register's enable; the hold paths run from
the dev divider's register, clocked at the root, into way 3's tag RAM
address. Both were left from the repair at global route, since the ECO
stage repaired shift mode alone. The ECO stage now runs a func-mode round
first, with margins of 20 ps for setup and 5 ps for hold (the flow read the
hold paths 7.8 ps short). It repaired 8 setup and 23 hold endpoints with
282 hold buffers and no DRC violation. A margin of 25 ps for hold had taken
9,598 hold buffers for 7,964 endpoints and was not kept. Sign-off's slack
and electrical checks on the new layout passed (36 of 36, 13 of 13)::

  func  SS setup +8.4 ps   hold +38.9 ps
  func  FF setup +217.1    hold  +3.6
  shift SS setup +19.8     hold +38.9
  shift FF setup +354.9    hold +16.2

Mutants. 25 of 30 over all modules were caught (at least 26); the draw's
mutant of one set's victim reset survived a check of set 5 alone. The
bench's victim check after a core reset now covers every set, and a run of
bench, coverage and mutants of the same configuration on ``b3e880e``
caught 26 of 30 and 17 of 20 in control logic.

The record run on the new layout is ``r86`` (``runs/r86_release_2_3_record_run.rst``).
