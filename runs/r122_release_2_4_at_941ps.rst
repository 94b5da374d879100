r122, r123: release 2.4 at the specification's 941 ps, and the new bench
=========================================================================

``make signoff`` laid out release 1.0's flow, which no longer serves the
checkout: on the repaired RTL its outline, sized from the starting
utilization, came to 38,669 um2 of die against the goal of at most 34,600
um2, and its cell, core and die areas lay far from release 1.0's record
rows. From ``041a4c3`` it rebuilds release 2.4's layout and runs the
grade's whole sign-off, the whole sign-off of the same layout against the
specification's own limits at 941 ps (``signoff/holbeach_atc.toml``), and
release 2.4's own checks.

r122
----

``make sp-flow`` in the working checkout of ``f4fee4b`` rebuilt release
2.4's layout: final DEF ``95f3811d...``, equal to ``r120``'s. On it we ran
``signoff/holbeach_atc.toml`` whole with ``--record`` at eight jobs, on the
sources before ``stale_tag_reuse``, and, since its constraints audit runs
about two hours, a second run of the same configuration with ``--record
--only placement,size,slack,power,routing,bench,goals`` to renew the record
rows that the configuration's layout moved. The timing of the whole run, at
941 ps with release 1.0's constraints, read from its reports:

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS / TT / FF (ps)
     - hold SS / TT / FF (ps)
   * - func
     - +141.0 / +260.8 / +322.2
     - +21.7 / +15.5 / +3.6
   * - shift
     - +163.6 / +370.0 / +476.3
     - +21.7 / +15.5 / +3.6

The second run passed all seven of its checks and renewed 19 record rows:
cell area 12,516.3 to 14,079.8 um2, synthesized cells 79,561 to 78,646,
setup slack +13.5 to +141.0 ps, hold slack +15.3 to +3.6 ps, power 75.44 to
69.93 mW and wire length 841,872 to 887,630 um, with the die and core areas
unchanged (34,578.7 and 33,732.4 um2) and the goals met. The whole run
passed the 16 checks that had reported (lock, placement, size, structure,
grid, design, crossings, lvs, equiv, parasitics, electrical, slack, corners,
bench, coverage, macros; rebuilt, frozen and antenna not applicable) and
was stopped in its constraints audit when the session ended, so mutants,
gatesim, ir, drc, rtl, clocks, sdc, constrained, exceptions and record have
no result at 941 ps. The record rows of timed and excepted endpoints come
from the audit and still hold release 1.0's figures (57,374 and 3,404;
release 2.4 gives 72,580 and 3,626 at the grade in ``r120``). They stand
open in ``tb/pending``.

r123
----

Lock, design, bench, coverage and mutants of the grade's configuration on
the bench with ``stale_tag_reuse`` (``f4fee4b``'s sources, six jobs, in a
separate clone): all passed, mutants 28 of 30 over all modules and 17 of 20
in control logic, with the same five survivors as ``r115`` (17, 27, 93, 98,
106). Sign-off's mutant 98 (``reset_settled_q`` stuck at 0 where it clears
the owed flag) passes ``stale_tag_reuse`` also when its run is repeated
alone at 941 ps and 833 ps, while a scratch copy with the assignment of
``reset_seen_q`` removed fails it at offset 3 on the RTL and on the patched
copy at both periods. Why the two differ was not found.
