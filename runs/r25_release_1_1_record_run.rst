r25: release 1.1 record run of ``b4b9d32``
==========================================

A release run compares its figures with ``runs/signoff.csv``, and the ECO's
configuration had no rows there, so its figures were recorded first:
``make signoff-eco SIGNOFF_FLAGS=--record`` in a clean clone of ``b4b9d32``,
into an empty build folder, in the project's usual place so that the lock
was compared. The target rebuilt release 1.0 from synthesis to its final
layout, applied the patch, ran the ECO round and then the whole sign-off of
the ECO's configuration and the own checks. It took 3 h 13 min (21:12 to
23:25), the constraints audit 7,398 s of it.

Release 1.0's final DEF came out as in ``r22`` (sha256 ``718c62c2...``), and
the round's DEF equalled the working build's (``bbfb2976...``).

The clone's bench was still release 1.0's: the bench's release switch and
the responses test landed after ``b4b9d32``. So the bench expected OKAY
everywhere, and every check that runs it failed on the first SLVERR, as it
should:

::

  FAIL  bench        15 of 16 items passed, 604 s
          fail run/test=registers: ... cycle 1292: axil_bresp not OKAY
  ERROR coverage     1 of 2 items passed, 70 s
  ERROR mutants      0 of 1 items passed, 1064 s
  FAIL  gatesim      22 of 24 items passed, 1103 s

The workload run passed, so the bench figures were recorded. The recorded
figures (18, the audit's four included) were committed with the ECO's rows
in ``runs/signoff.csv``.

One check failed on the layout itself:

::

  FAIL  clocks       14 of 16 items passed, 7398 s
          fail slew/func/TT: 68.179 ps (at most 60), u_csr/write_error$_SDFFE_PP0P_/CLK; 1 of 13761 pins over
          fail slew/shift/TT: 68.179 ps (at most 60), u_csr/write_error$_SDFFE_PP0P_/CLK; 1 of 13761 pins over

The round had joined ``write_error`` to the leaf of the nearest boundary
register, ``w_held``, but the register had been placed by its data
connections alone, away from that leaf's buffer. Every other clock pin of
the block is at most 45.4 ps at TT. The round now picks the leaf whose
buffer is nearest, and lets that buffer pull the register as four data
connections would. The record's figures do not depend on it beyond the
record's 2% (see ``r26``).

Everything else passed: frozen (8 of 8), equiv, rtl, slack (42 of 42),
electrical, crossings, power, IR, DRC, LVS, routing, the audit's sdc,
constrained and exceptions, the goals (9 of 9, the ECO's five included) and
all 13 own checks of ``make signoff-eco``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (``r22``)
     - ``r25``
   * - setup / hold, worst of both modes and three corners
     - +13.5 / +15.3 ps
     - +13.5 / +13.7 ps
   * - synthesized cells
     - 79,561
     - 79,765
   * - cell area
     - 12,516.3 um2
     - 12,520.9 um2
   * - wire length
     - 841,872 um
     - 843,388 um
   * - power
     - 75.44 mW
     - 75.45 mW
   * - timed endpoints
     - 57,374
     - 57,382
   * - cells added, removed, resized, moved; nets routed again
     - 
     - 50, 2, 0, 0; 90 (goals 60, 2, 0, 0, 120)
