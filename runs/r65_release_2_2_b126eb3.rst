r65: release 2.2, the first release run of ``b126eb3``
=====================================================

``make signoff-fast-spares SIGNOFF_FLAGS=--release`` ran in a clean clone
of ``b126eb3`` into an empty build folder, with the lock compared. Its first
start stopped when the disk filled up during detailed routing; scratch
folders of earlier runs were removed, and it started again from an empty
build folder. It then rebuilt release 1.0's layout (``718c62c2...``, as
``r22``) and release 2.2's, to the same final DEF as ``r63`` and ``r64``
(``04703c33...``), and gave::

  ERROR mutants      0 of 1 items passed, 50 s
        error run: Yosys cannot read the RTL: 11. Executing OPT_CLEAN pass (remove unused cells and wires).
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF FAIL holbeach_atc_fast_spares (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed, and the record check found every figure within
2% of ``r64``'s. The mutant check's read of the RTL stopped in the middle
of a pass, with nothing after it in its log, at 16:02, the minute in which
free memory fell to 3 GB and the memory guard stopped the trial round's
sign-off (``r66``), which ran beside it. The check failed because it could
not run, not on the design; the run was repeated alone (``r67``).

The own checks that ran gave one failure, the clock tree check on clk_core's latest
sink (350.3 ps against 350 ps, as in ``r64``). The floorplan check and its
bad cases passed with the settings' include in its new form. The spare
check passed; its bad cases and the metal-only stage's bad edit lists were
still running when the clone's build folder was removed to start ``r67``,
so they have no result from this run.
