Whole sign-off of 5565847 from a clean checkout
===============================================

``make signoff`` ran as one command in a fresh clone of ``5565847`` (``r19``
plus the divider registers' clock buffer, the new bench sequences and the
record file), into an empty build folder, at eight threads. It took 9,797 s:
about 5 minutes to the ECO round's GDS, 27 minutes for every check but the
constraints audit, and 9,440 s until the audit's four checks reported (about
two and a half hours, in two passes over the 832 data ports of each mode),
then 5 minutes of the project's own checks. ``make views views-readback``
followed in the same checkout and passed.

Verdict: SIGNOFF FAIL, with 25 checks passed and three failed.

- clocks: 16 of 17. Both ``tree`` items pass now that the divider registers
  have their own buffer; the one failure is the pending row for them, under
  which nothing fails any more ("remove the row"). The row went in the
  commit that records this run.
- record: 15 of 16. Every figure lies within 2% of ``runs/signoff.csv``, but
  four figures of the constraints audit are not in it, because the record
  run left out the audit. This stays open in ``signoff/pending``.
- mutants: the unmutated bench failed again on the check's own build of the
  RTL ("second Translation Request for page 002000000057 while request 19 is
  in flight", in most of the 12 runs). That build lacked the always block that
  writes ``u_miss_table.hint_q``, although its input file was identical to
  that of the record run, whose build passed. The check alone passed at
  ``cbcb7b2`` (26 of 30, 15 of 20). It stands in ``signoff/pending`` as a
  ``tool:`` row.

Main figures (sign-off): setup slack func +43.2, +222.1, +289.0 ps and shift
+13.5, +265.6, +403.4 ps (SS, TT, FF); hold func +40.1, +24.9, +15.3 ps and
shift +40.1, +24.9, +15.7 ps; port skew at most 39.8 ps and clock slew at
most 42.3 ps; IR drop 1.06% (VDD) and 0.99% (VSS); power 75.4 mW (TT,
workload run); 78,977 cells, buffers and ties aside; cell area 12,516 um2,
55.6% of the core; wire 841,872 um; DRC, LVS and routing clean; coverage
99.6% of lines and 98.7% of branches; gatesim 24 of 24; sdc 21 of 21,
constrained 19 of 19, exceptions 3 of 3. Global route ended with one edge
over by one track, and detailed routing had no violation.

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
     - 328.4 / 27.5
     - 324.2 / 15.0
     - 283.0 / 10.9
     - 33.6
     -
   * - FF, func
     - 225.8 / 22.5
     - 214.3 / 11.4
     - 185.3 / 8.3
     - 31.7
     -
   * - SS, shift
     -
     -
     -
     -
     - 73.3
   * - FF, shift
     -
     -
     -
     -
     - 56.7

SLVT was 3.9% of the cells, the 16 chains held all 13,747 scan flops and
shifted clean, and the four-state start passed.

Not made: the release run (``signoff run --release``), which is another
whole run of about two and a half hours, and a record run with the audit.
