Release 1.0: whole sign-off with the release bars, ce55ee3
==========================================================

``make signoff SIGNOFF_FLAGS=--release`` ran as one command in a fresh
clone of ``ce55ee3`` (the record of ``r21`` and an empty
``signoff/pending``), into an empty build folder, at eight threads, in the
project's usual place, so that the lock check compared the project with the
locked limits. It took 8,847 s: about 10 minutes to the ECO round's GDS,
about 31 minutes for every check but the constraints audit (the mutant
check last, at 1,865 s), the audit's four checks at 8,484 s, then the
project's own checks. ``make views views-readback views-readback-bad``
followed in the same checkout and passed (exit status 0).

The final DEF was byte for byte that of ``r20`` and ``r21``.

Verdict, with the release bars applied (report: ``release`` true,
signoff 1.6d)::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  mutants      2 of 2 items passed, 1865 s
  PASS  exceptions   3 of 3 items passed, 8483 s
  PASS  clocks       16 of 16 items passed, 8483 s
  PASS  constrained  19 of 19 items passed, 8483 s
  PASS  sdc          21 of 21 items passed, 8484 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS holbeach_atc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The five checks not applicable, in the run's words::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  N/A   antenna      the kit has no antenna rules
  N/A   levels       no macro is a hardened block with a gds and no netlist
  N/A   faults       no [[fault]] is listed for this run

Figures (identical to ``r21``): setup slack func +43.2, +222.1, +289.0 ps
and shift +13.5, +265.6, +403.4 ps (SS, TT, FF); hold func +40.1, +24.9,
+15.3 ps and shift +40.1, +24.9, +15.7 ps; port skew at most 39.8 ps, clock
slew at most 42.3 ps; IR drop 1.06%; power 75.4 mW; 79,561 synthesized
cells, 78,977 in the layout with buffers and ties aside; cell area
12,516 um2 (55.6% of the core); wire 841,872 um; DRC, LVS and routing
clean; coverage 99.6% of lines and 98.7% of branches; mutants 26 of 30 and
15 of 20; gatesim 24 of 24; 57,374 timed endpoints.

Own checks, all passed, with the figures of ``r21``: clk_core latest
arrival 328.4 ps (SS) and 225.8 ps (FF); skew 27.5 / 15.0 / 10.9 ps (core,
dev, sec, SS); crossing difference 33.6 / 31.7 ps over 1,517 flops; scan_clk
skew 73.3 / 56.7 ps; SLVT 3.9%; 16 chains of 13,747 scan flops traced and
shifted; four-state start clean. Each planted bad case failed.

Views read back in this checkout: LEF 261.900 x 132.030 um with 1,005
signal pins (846 north, 159 west) and 24 M7 shapes each for VDD and VSS;
GDS with the 10 memory cells present and empty; the func SS model in a
small top +595.2 ps setup and +78.5 ps hold, the shift SS model +4,534.2 ps
and +82.8 ps, 835 of 1,003 data ports timed; SPEF on the netlist with 230
unannotated drivers, all without a load; both SDCs with nothing unmatched.
``sram_power.txt`` gives the verdict PASS.

Still open beside the verdict (none is a sign-off check): global route ends
with one edge one track over (``r18``, ``r23``); scan_clk skew in shift
mode keeps 6.7 ps to its limit; the PASID table's state-read mutant
survives. The mutant check's read of the RTL went wrong in the whole runs
``r19`` and ``r20`` and right in ``r21`` and here.
