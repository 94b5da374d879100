r88, r89, r91 and r92: release 2.3's record runs on the new layout, its views and its release run
=================================================================================================

r88
---

``make signoff-fast-spares SIGNOFF_FLAGS=--record`` in a clean clone of
``303ea94`` with the lock copied in, on the layout that the clone had built
(final DEF ``65fbbab2...``; the ECO round ran again there, to the same DEF).
Alone on the machine, 69 minutes to the verdict::

  PASS  slack        36 of 36 items passed, 702 s
  PASS  mutants      2 of 2 items passed, 2656 s
  FAIL  clocks       14 of 16 items passed, 4141 s
        fail slew/func/TT: 66.023 ps (at most 60),
          u_core/u_pasid_table/g_entry[3].pasid_r[0]$_DFFE_PP_/CLK; 21 of 16986 pins over
        fail slew/shift/TT: the same
  FAIL  goals        5 of 6 items passed, 0 s
        fail cell_area_um2: 14810 (at most 14122)
  N/A   record       24 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL holbeach_atc_fast_spares (not signed off): 26 passed;
    failed: clocks, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed: setup +29.6 / +149.1 / +211.0 ps in func mode at
SS / TT / FF and +33.0 / +239.9 / +340.0 ps in shift mode, hold +37.2 /
+25.7 / +16.1 ps in both, static IR drop 1.87%, power 76.89 mW with
22.64 mW outside the memories (goal 27.9), mutants 28 of 30 over all modules
and 17 of 20 in control logic. The record rows in ``runs/signoff.csv`` are
this run's.

Own checks, as far as they ran:

.. list-table::
   :header-rows: 1

   * - own check
     - result
   * - clock trees, SS and FF, func and shift
     - passed. Latest sink at SS: clk_core 337.7 ps (368.4 in ``r86``),
       clk_dev 346.1, clk_sec 303.3 ps; mean 319.1 / 340.6 / 302.7 ps; skew
       39.7 / 26.2 / 5.2 ps; scan_clk skew 67.3 ps at SS, 57.5 ps at FF
   * - crossing arrivals
     - passed: 35.3 ps at SS, 26.8 ps at FF over 1,544 flops
   * - SLVT at 35%
     - passed: 13.8%
   * - scan trace and shift, four-state start of the netlist, clock bad
       cases, floorplan and its bad case
     - passed
   * - equivalence of the final netlist with the patched RTL
     - failed: no answer within 1,200 s, as in ``r86``
   * - the equivalence bad case, SLVT at 20%, the spare inventory and its
       bad cases, the metal-only stage's bad edit lists
     - not run to the end: a layout build of the next commit was started
       in the same checkout while they ran, and the run was stopped. The
       spare checks ran on ``r89``'s layout instead

The clock slew. The three gates behind the 21 pins are ICGx1 cells whose
buffer the tree step had taken out, since their registers lay within the
new 20 um (up to 19.6 um). With sign-off's TT extraction of this layout,
three gates read over 60 ps at their registers (66.4, 65.7, 61.2 ps) and 27
more over 50 ps. ICGx2 in place of ICGx1 on the 114 gates that drive
registers over 12 um away left none over 55 ps there.

r89
---

``b92ebc7``: the ECO round now sets every clock gate that drives registers
alone, one of them over 12 um away, to ICGx2 before its repair
(``eco_gate_drive.tcl``). Built in a clean clone of ``b92ebc7``.

``make signoff-fast-spares SIGNOFF_FLAGS=--record`` in a clean clone of
``b92ebc7`` with the lock copied in, its build folder a link to an empty
folder of its own. The clone built the layout from the committed files
(final DEF ``3e74a597...``; the ECO round set 114 clock gates to ICGx2 and
ended at +33.2 ps setup and +16.4 ps hold by its own timing). The
equivalence trials of ``r90`` ran beside it on three to six threads. 70
minutes to the verdict::

  PASS  slack        36 of 36 items passed, 406 s
  PASS  mutants      2 of 2 items passed, 2677 s
  PASS  clocks       16 of 16 items passed, 4224 s
  FAIL  goals        5 of 6 items passed, 0 s
        fail cell_area_um2: 14815 (at most 14122)
  N/A   record       24 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL holbeach_atc_fast_spares (not signed off): 27 passed; failed: goals;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

The clocks check passed: the worst clock-path slew is 52.8 ps at TT (limit
60; 66.0 ps in ``r88``). Every other check passed too: setup +28.9 / +148.9
/ +209.8 ps in func mode at SS / TT / FF and +33.1 / +240.0 / +340.1 ps in
shift mode, hold +37.1 / +25.6 / +15.9 ps in both, static IR drop 1.86%,
power 76.89 mW with 22.65 mW outside the memories (goal 27.9), 105,114
cells, 62.4% utilization, mutants 28 of 30 over all modules and 17 of 20
in control logic. Only the cell area goal failed, 14,815.0 um2 against
14,122.29. The record rows in ``runs/signoff.csv`` are this run's.

Own checks:

.. list-table::
   :header-rows: 1

   * - own check
     - result
   * - clock trees, SS and FF, func and shift
     - passed. Latest sink at SS: clk_core 337.6 ps, clk_dev 346.0, clk_sec
       303.3 ps; mean 318.4 / 340.3 / 302.7 ps; skew 39.8 / 26.2 / 5.2 ps;
       clk_core's latest sink at FF 237.4 ps; scan_clk skew 67.3 ps at SS,
       57.3 ps at FF
   * - crossing arrivals
     - passed: 35.4 ps at SS, 26.6 ps at FF over 1,544 flops
   * - SLVT at 35%
     - passed
   * - scan trace and shift, four-state start of the netlist and their bad
       cases, clock bad cases, floorplan (59.1% starting utilization) and
       its bad case
     - passed
   * - SLVT at the own 20% bound, and its bad case
     - passed: 13.8%
   * - equivalence of the final netlist with the patched RTL
     - failed: the proof ended with no answer after 180 s, as in ``r86`` and
       ``r88``; open by the row ``fast-grade-final-eqcheck`` of
       ``signoff/pending`` since ``84db1de`` (the trials of ``r90``, in
       ``tools/README.rst``, give the cause). Its bad case passed: the
       planted fault was found on ``axil_bresp[1]``
   * - spare inventory
     - failed on the area outside the spares alone: 14,495.4 um2 against
       the own bound of 13,802.7 um2. The rest passed: 2,560 spare cells
       (2.44%) with 319.6 um2 (2.16%), 156 grid groups and 4 channel
       groups, 320 spare flops (clk_core 303, clk_dev 16, clk_sec 1), each
       on a chain and within 10.8 um of a register of its clock, and no row
       farther than 31.0 um from a spare (limit 34)
   * - the spare check's bad cases
     - failed: the case on release 1.0's layout looked for that layout's
       old cell count (93,501), but release 1.0's flow in this checkout
       lays out release 2.3's RTL (108,106 cells). Since ``1259934`` the
       case's lines leave the totals out, and ``make sp-check-spares-bad``
       on the same build then passed, every case failing as expected
   * - the metal-only stage's bad edit lists
     - passed


r91
---

``make views-fast-spares`` on ``r89``'s layout and sign-off extraction, in
the same clone at ``950cff0``. A first run at ``1259934`` built the views
and read each back (abstract, GDS, the timing models in a small top at SS
and FF in both modes, the parasitics of each corner, the constraints), and
every planted bad view failed as it must; only the comparison with release
1.0's abstract failed, since this checkout's release 1.0 flow now lays out
release 2.3's RTL on a larger outline (276.48 x 139.32 um against 261.9 x
132.03 um). Since ``950cff0`` the target builds release 1.0's layout from
tag ``v2.2`` in a worktree of its own; that build gave ``r22``'s final DEF
(``718c62c2...``) byte for byte, and the run printed::

  abstract: release 2.0's holbeach_atc.lef equals release 1.0's
  pin order: release 2.0's holbeach_atc_pins.txt equals release 1.0's
  abstract: a copy with moved pins differs, as it must
  abstract and pin order: release 2.3's equal release 1.0's, built at v2.2

(the first two lines are the shared recipe's, written for release 2.0).
The views are not committed; ``build/fast_spares/views`` holds them after
the target.

r92
---

``make signoff-fast-spares SIGNOFF_FLAGS=--release`` in the same clone at
``950cff0``, on ``r89``'s layout and with ``r89``'s record rows committed
(``c5f8e42``). A first start at 15:38 came from a dry run of the same
target (``make -n`` runs every recipe line that calls make, and this line
also runs sign-off); it was stopped after 30 minutes, and the run below
started from an emptied output folder. 86 minutes in all::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  slack        36 of 36 items passed, 605 s
  PASS  mutants      2 of 2 items passed, 3068 s
  PASS  clocks       16 of 16 items passed, 4510 s
  FAIL  goals        5 of 6 items passed, 0 s
        fail cell_area_um2: 14815 (at most 14122)
  PASS  record       26 of 26 items passed, 0 s
  SIGNOFF FAIL holbeach_atc_fast_spares (not signed off): 28 passed; failed: goals;
    not applicable: frozen, antenna, rebuilt, levels, faults

Under the release bars every check passed but the goals, and every figure
matched ``r89``'s record. The own checks gave the same results as
``r89``'s: all passed but the final netlist's equivalence (OPEN by its row)
and the spare check on the area outside the spares (14,495.4 um2 against
13,802.7), which has a row of ``signoff/pending`` since this run; the spare
check's bad cases passed at ``950cff0``.
