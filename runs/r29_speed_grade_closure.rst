r29 to r34 and r36: the speed grade's layouts, from release 1.1's settings to closure
=====================================================================================

Each run below is a whole layout of the grade, from synthesis at 833 ps to
the ECO round, in release 1.0's outline. Synthesis gave 81,015 cells with
13,759 registers (area 16,499 um2, against 79,765 and 16,388 at 941 ps), a
starting utilization of 52.3% in the given core (release 1.0: 51.9%, limit
56%), and the same netlist in every run. The runs were judged by the flow's
global route and ECO logs, then by sign-off's slack and electrical checks
(``signoff run signoff/holbeach_atc_fast.toml --only slack,electrical``,
pointed at the run's layout with ``-D layout=... -D synth=...``). Runs
``r32``, ``r33`` and ``r34`` were made in scratch build folders at six
threads; ``r34``'s settings were then run in ``build/fast`` at the pinned
eight threads and gave the same final DEF (sha256 ``7132d7832ab5...``).

.. list-table::
   :header-rows: 1

   * - run
     - change
     - global route, edges over
     - setup SS (ps)
     - hold (ps)
     - electrical
   * - r29
     - release 1.1's settings in the given outline
     - 7 first, 1 after repair
     - +13.1
     - +15.1
     - 9 slews over (342.6 ps), axil_awvalid without a port buffer
   * - r30
     - M4 to M7 keep 10% in reserve, not 15%
     - 0
     - +15.1 (flow, shift)
     -
     - not run
   * - r31
     - port buffers put back and held after global route
     - 0
     - -26.0 (shift, 309 endpoints)
     - +15.6
     - 9 slews over (360.6 ps)
   * - r32
     - slew repaired 20% under the limit
     - 1 after repair, the flow stops
     -
     -
     -
   * - r33
     - M5 straps at 10.8 um (scratch)
     - 0
     - -108.2 (shift, 1,575 endpoints)
     - +16.9
     - 9 slews over (335.2 ps); drop 1.18%
   * - r34
     - the flow repairs against shift mode's divider bound
     - 0
     - +42.5
     - +16.1
     - pass

``r29``. Setup and hold passed at once, in both modes and at every corner:
the plan's measures (synthesis and repair at 833 ps, SLVT by slack) were
enough for every class that failed on release 1.1's layout. The SLVT share
rose from 3.9% to 20.7%. Three things were left. Global route ended with one
edge over capacity (seven before the repairs) at (92.3, 81.5) um, among the
miss table's registers, the spot that release 1.0 also left open. Nine input
pins behind one INVx1 (``rebuffer1479``, which drives eight inverters)
reached 342.6 ps of slew at SS against 320 ps. And the repair after the clock
tree had rebuilt the logic behind ``axil_awvalid`` with the port's buffer
inside it, so that the port met an AND gate directly.

``r30``. The overflowed edges were horizontal, on M2, M4 and M6, while M4 to
M7 were 21 to 43% used. With a reserve of 10% on M4 to M7 the first global
route and every incremental one after the repairs ended with no edge over.

``r31``. A hook at the end of global route puts a buffer back on each
signal port that meets logic directly (one, ``axil_awvalid``), holds every
port buffer against later removal, repairs slew, and stops the flow if the
last incremental route leaves any edge over. The port check then passed,
but the ECO round closed shift mode only to -26.0 ps, from the divider
register ``u_clock_reset/u_dev_divider/u_divider_reg`` into the miss table,
and the nine slews stood at 360.6 ps.

``r32`` (four runs). Slew repair 20% under the limit (``SLEW_MARGIN``), and
two settings that changed nothing and were dropped: a global-placement
option that reads congestion from the router gave a byte-identical result,
and an area price for the repairs given as an environment variable was not
read (the ECO's repair still priced 1% of the period at 1.2% of area). Each
of these runs ended global route with one edge over at (92.3, 80.9) um, and
the hook stopped the flow there. Routing every net again from scratch in
the hook gave a clean table but a report that still named the edge, so that
was dropped too. The edge lies beside an M5 strap column, whose via stacks
down to the M2 rails take horizontal tracks (the runs record of global-route
overflow for release 1.0 found the same).

``r33``. Half as many M5 straps (10.8 um apart) took the edge away, and
static drop rose from 1.06% to 1.18% (sign-off's ir check passed, power
83.9 mW). But shift mode now missed by 108.2 ps on 1,575 endpoints. The
worst path shows why::

  u_clock_reset/u_dev_divider/u_divider_reg/QN (DFFHQNx3_ASAP7_75t_SL)      0.0659
  u_clock_reset_u_dev_divider_u_divider_reg_tap529/Y (BUFx3_ASAP7_75t_R)     0.1136
  hold24556/Y, hold24557/Y (BUFx4_ASAP7_75t_R)                              0.2206
  rebuffer7637/Y (BUFx3_ASAP7_75t_R)                                        0.2675
  hold21734/Y ... hold21739/Y, hold24969/Y                                  0.5466
  ... 14 gates ...
  u_core/u_miss_table/owner_answered_q[85]$_SDFFE_PP0P_/D                   0.9092
  max_delay 0.833, setup 0.032, slack                                      -0.1082

The divider registers are clocked at the root, ahead of the core tree, so in
func mode their paths gain the tree's depth for setup and need it as delay
for hold. The flow repairs func mode only, and its hold repair put that
delay on the stem that every divider path shares (about 350 ps at SS). In
shift mode the same paths are bounded to one core period with clock latency
left out, and the stem's delay counts in full.

``r34``. The flow now reads a constraints file made of the grade's func
constraints and shift mode's bound on the divider paths
(``constraints/holbeach_atc_fast_flow.sdc``), so that the repairs keep
those paths under 833 ps while they pad hold, and the ECO round repairs
slew again on its own extraction. Sign-off reads the func and shift
constraints unchanged. Global route ended clean with no port buffer to put
back, and the ECO's shift-mode repair ended at +50.9 ps (flow extraction)::

  PASS  electrical   13 of 13 items passed, 322 s
  PASS  slack        42 of 42 items passed, 322 s
  figures: period_ns=0.833 setup_slack_ns=0.042521 hold_slack_ns=0.016133

The nine slews were gone in ``r34``, but not through the measures aimed at
them: the ECO's slew repair found nothing to do, which means the flow's own
timing still read those pins under 256 ps where sign-off read 335 to 360 ps.
The netlist simply changed around them. That difference between the flow's
slew and sign-off's was not explained, and it stays a weakness of the flow.

``r36``. The whole sign-off of ``r34``'s layout (``r35``, the record run)
was under way when the own checks ran on its extraction. All passed but the
clock check, which failed scan_clk's skew in shift mode::

  scan_clk    13769    227.3    294.3    313.6     86.3
  FAIL: SS shift: scan_clk skew 86.3 ps is over 80 ps

The earliest registers are clk_sec's 22. In func mode their tree starts
behind the sec divider and its bypass mux, and the landing step of the
clock-tree hook had left them 37 ps ahead of clk_core's mean, inside its
tolerance of 30 ps (in the flow's estimate). In shift mode the bypass mux
takes the root directly, so the divider's delay drops out and they come
about 60 ps earlier still. With the tolerance at 15 ps the landing step put
one more pad in front of clk_sec's tree, and nothing else moved much (run in
a scratch folder at the pinned eight threads; own checks on sign-off's
extraction of that layout, ``--only slack,electrical``):

.. list-table::
   :header-rows: 1

   * - figure
     - ``r34``
     - ``r36``
   * - scan_clk skew, shift, SS / FF (ps)
     - 86.3 / 68.3
     - 63.5 / 53.5
   * - clk_sec mean arrival, func, SS (ps)
     - 261.3
     - 281.1
   * - clk_core insertion, func, SS / FF (ps)
     - 317.8 / 220.1
     - 316.0 / 218.8
   * - crossing arrival difference, SS / FF (ps)
     - 36.1 / 35.7
     - 34.7 / 22.2
   * - setup / hold, worst of all (ps)
     - +42.5 / +16.1
     - +43.6 / +16.5
   * - electrical
     - pass
     - pass

Every other own check passed on ``r36`` as on ``r34``: crossing arrival,
SLVT share, scan trace and shift through 16 chains with all 13,749 scan
flops on them (release 1.1's two response registers included), four-state
from all X on the netlist, equivalence of the final netlist with the
patched RTL, and the bad cases of each. The floorplan check was run on
``r34``'s placed layout only; ``r36`` changes nothing before the clock tree.

What was not run: sign-off's other checks on ``r29`` to ``r33``, and the
clock insertion and skew checks on any run before ``r34``.
