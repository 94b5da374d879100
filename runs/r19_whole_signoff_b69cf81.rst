Whole sign-off of b69cf81 from a clean checkout
===============================================

``make signoff`` ran as one command in a fresh clone of ``b69cf81`` (the
SLVT clock path, the bypass fix, the aligned grid vias and density 0.47),
into an empty build folder, at eight threads. It took 8,070 s:

.. list-table::
   :header-rows: 1

   * - step
     - took
   * - synthesis to the ECO round's GDS
     - about 3 min
   * - sign-off, every check but the constraints audit
     - 25 min (ir last at 1,494 s)
   * - constraints audit, func and shift at SS, one thread each
     - about 120 min; sdc, constrained, exceptions and clocks reported at
       7,791 s
   * - the project's own checks
     - about 4 min

The audit is the long step. It makes two passes over the 832 data ports in
each mode, at 3 to 30 ports a minute depending on the port group (the
lookup-port and reset groups are the slow ones). It finished this time, in
less than half the 300 minutes that ``patience = 5`` gives.

Verdict: SIGNOFF FAIL, with 25 checks passed.

- sdc (21 of 21), constrained (19 of 19) and exceptions (3 of 3) passed on
  the routed layout for the first time, so their ``tool:`` rows went.
- clocks: 14 of 16, open. Port skew and clock slew pass at every corner,
  but ``tree/func`` and ``tree/shift`` fail: "clk_core: drives 2 registers
  with no tree between". The two divider registers hang on the clk_core
  port net, ahead of the root mux, with nothing between; this had never been
  judged, because the audit had not finished before. Fixed in ``6d13073``
  with a clock buffer of their own beside the root mux (see below).
- mutants: error, "with no mutant on, run test=workload of holbeach_atc_tb
  does not pass on the RTL as Yosys reads it"; every bench run but the
  register runs stalled there (no Translation Request, lookup 0 not
  answered). The same check alone on the same checkout passed 2 of 2 in
  720 s (26 of 30 and 14 of 20 caught). The first run compiled its bench
  while another sign-off run compiled the same bench elsewhere on the
  machine; the cause was not established, and this is a listed weakness.
- record: no ``runs/signoff.csv`` yet.

Main figures (sign-off): setup slack +5.1 ps (shift mode, SS, a divider
register to a core register under the 941 ps bound), func setup +42.2 ps
(SS), hold +12.4 ps (func, FF), IR drop 1.06% (VDD) and 0.99% (VSS), power
75.5 mW (TT, workload run), 78,977 cells (buffers and ties aside), die
34,579 um2, wire 841,590 um, DRC, LVS and routing clean, coverage 99.6% of
lines and 98.7% of branches, gatesim 24 of 24.

The own checks all passed:

.. list-table:: Own clock checks, sign-off's extraction (ps)
   :header-rows: 1

   * - corner, mode
     - clk_core latest / skew
     - clk_dev latest / skew
     - clk_sec latest / skew
     - crossing worst (1,517 flops)
     - scan_clk skew
   * - SS, func
     - 332.7 / 29.1
     - 301.9 / 14.1
     - 284.8 / 12.6
     - 36.0
     -
   * - FF, func
     - 228.2 / 22.0
     - 199.4 / 10.7
     - 186.6 / 9.6
     - 34.4
     -
   * - SS, shift
     -
     -
     -
     -
     - 53.4
   * - FF, shift
     -
     -
     -
     -
     - 43.8

SLVT was 4.4% of the cells, the 16 scan chains held 859 or 860 flops
(13,747 in all) and shifted clean, and the four-state start passed.

The divider buffer (``6d13073``) was tried first from this run's placement
to the base final layout (flow extraction, SS): clk_core 326.0 ps, clk_dev
320.0 ps, clk_sec 280.9 ps, skew 26.4 ps, crossing worst 34.8 ps, scan_clk
skew 72.8 ps in shift mode, clk_core setup +30.8 ps, one overflow edge. The
scan_clk skew rose from 53.4 ps because the landing step now puts one pad in
front of the sec tree instead of two, and those pads also delay the sec
tree in shift mode. It stays under 80 ps, with less margin.

The record
----------

``runs/signoff.csv`` was then written by ``signoff run --record`` on this
run's layout, from a checkout of ``5c54501`` (the bench that catches the
binding-capture mutant), with every check but the four that wait for the
constraints audit, which record no figure. It took 1,818 s, and all 23 of
its checks passed, the mutants among them (26 of 30 over all modules, 15 of
20 in control logic), so the mutant error of the whole run did not come
back.
