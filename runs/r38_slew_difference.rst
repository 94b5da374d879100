r38: the slew difference between the flow and sign-off
======================================================

In the speed grade's layouts ``r29`` to ``r33``, sign-off's electrical check
read nine slews over the 320 ps limit at SS, on the output of one INVx1
(``rebuffer1479``) and the inputs of the eight inverters that it drives
(six INVx4, two INVx2), while the flow's own repair passed them and
``SLEW_MARGIN = 20`` did not clear them. This run finds why. The INVx1 sits
in the buffer tree of ``scan_en`` (``scan_en``, three BUFx6f, then the
INVx1), and both modes hold ``scan_en`` and ``scan_mode`` by case analysis
(0 in func mode, 1 in shift mode).

Cause
-----

The flow's timer gives a net behind a case-analysis constant no transition.
The driver's slew is 0 and each load sees only the slew that the wire adds
(42 ps on ``r31``'s worst pin), so every design repair of the flow, at
placement, after global route and in the ECO round, passes the whole
``scan_en`` tree, in either mode and whatever ``SLEW_MARGIN`` says.
Sign-off's timer (OpenROAD's, in sign-off's own script) works out the slew
of every pin, constants or not, and checks it against Liberty's limit.

With the constants lifted, the flow's timer reads the same slews as
sign-off's on the same parasitics: within -0.4 to +1.2 ps over the 400
worst pins of ``r31``. Libraries, limits and the way slew is measured are
the same on both sides. Both load the kit's SS NLDM views of LVT, RVT and
SLVT with the SRAM views (sign-off's copies of the sequential views differ
from the kit's only in one clock-gate ``when`` string). Both take the 320 ps limit from
Liberty (``max_transition`` and ``default_max_transition`` of the SS
libraries), and neither the constraints nor the limits file sets one. Both
report the larger of the rise and fall slew at each pin from the reduced
RC network. The parasitics differ by a few per cent, and that is what
``SLEW_MARGIN`` should cover.

Sign-off is right. Case analysis fixes a value for timing one mode, but
``scan_en`` switches on silicon at every change between shift and capture,
and the Liberty tables are characterized for input slews up to 320 ps. A
360 ps edge puts every delay and power figure of the cells behind it out of
their tables. The flow must therefore repair these nets too.

Comparison on ``r31``
---------------------

Sign-off's output folder of the ``r31`` check still held the layout that it
judged (DEF written back from its database) and its extraction
(``parasitics/SS.spef``). Every figure below is on that one layout, func
mode, at SS, in ps. The flow's timer loaded the flow's two corners as the
flow does. "Held" is the mode's constraints as written, and "lifted" is the
same with ``unset_case_analysis`` on ``scan_en`` and ``scan_mode``.

.. list-table:: Slew on the same pins, ``r31``'s layout
   :header-rows: 1

   * - timer
     - parasitics
     - constants
     - ``rebuffer1479/A``
     - ``rebuffer1479/Y``
     - ``rebuffer1484/A`` (worst)
   * - sign-off's
     - sign-off's extraction
     - held
     - 78.0
     - 357.4
     - 360.6
   * - flow's
     - sign-off's extraction
     - held
     - 46.1
     - 0.0
     - 42.1
   * - flow's
     - sign-off's extraction
     - lifted
     - 78.1
     - 357.0
     - 360.2
   * - flow's
     - placement estimate
     - lifted
     - 80.5
     - 350.3
     - 352.2
   * - flow's
     - global-route estimate
     - lifted
     - 88.4
     - 350.2
     - 352.0
   * - flow's
     - flow's extraction (the ECO round's)
     - lifted
     - 83.1
     - 366.4
     - 369.5
   * - sign-off's
     - flow's extraction
     - held
     - 83.0
     - 366.9
     - 369.9
   * - sign-off's
     - placement estimate
     - held
     - 80.4
     - 350.5
     - 352.5

Sign-off's own script, copied to a scratch folder with only the SPEF path
and output folder changed and run as its command line shows
(``openroad -no_splash -no_init -threads 1 -exit sta.tcl``), read 369.9 ps
on the flow's extraction, the same as the shorter script that gave the
other rows, which in turn reads sign-off's 360.6 ps exactly on sign-off's
extraction.

.. list-table:: The net behind the INVx1 (``net1480``), ``r31``'s layout
   :header-rows: 1

   * - parasitics
     - wire cap (fF)
     - of it coupling (fF)
     - driver to farthest load (ohm)
   * - sign-off's extraction
     - 7.81
     - 4.42
     - 1,525
   * - placement estimate
     - 7.52
     - 0
     - 1,340
   * - global-route estimate
     - 7.52
     - 0
     - 1,335
   * - flow's extraction
     - 8.45
     - 2.55
     - 1,506

The driver is INVx1_ASAP7_75t_R at (133, 47) um, and its eight loads lie
5 to 35 um north of it. Their pin capacitance is 15.24 fF (rise), and the
limit at every pin is 320 ps.

Rebuilt case
------------

``6f1b276`` (``r31``'s settings) was built again in a scratch clone into an
empty build folder with ``make grade-flow NUM_CORES=8``. The first start
stopped at global route, because that commit's hook reads the congestion
report, which the router writes only when an edge is over. The check that
``01e9e87`` added (does the report exist) was applied in the clone, and the
flow ran again from the start (final DEF ``33e8dd2adbda...``). ``r31``'s
flow log names no thread count, so it ran at that commit's default of four,
and this layout differs from it (26 port buffers put back against one). The
same tree and the same nine pins failed::

  signoff run signoff/holbeach_atc_fast.toml --only electrical --out ... \
    -D layout=build/fast/flow/results/asap7/holbeach_atc/eco -D synth=build/fast/flow/synth/holbeach_atc.v
  FAIL  electrical   11 of 13 items passed, 295 s
        fail slew/func/SS: 9 pins over; worst rebuffer1484/A 0.3344 ns (at most 0.32), rebuffer1478/A 0.3343 ns (at most 0.32)
        fail slew/shift/SS: 9 pins over; worst rebuffer1484/A 0.3344 ns (at most 0.32), rebuffer1478/A 0.3343 ns (at most 0.32)

(The first sign-off start failed at once for want of ``build/fast/design.json``,
which ``make grade-design`` made. In the second, the timing runs ended with
empty logs and no report, and a third start in a new folder gave the lines
above.)

.. list-table:: ``rebuffer1484/A`` as each step of the rebuilt flow saw it (ps)
   :header-rows: 1

   * - where
     - parasitics
     - held
     - lifted
   * - repair after global route (func)
     - global-route estimate
     - 32.7
     - 348.2
   * - ECO round (shift)
     - the round's own extraction
     - 30.7
     - 340.6
   * - final layout (func)
     - sign-off's extraction
     - 30.8
     - 334.1
   * - sign-off (func and shift)
     - sign-off's extraction
     - 334.4
     -

Fix
---

The low-power variant can take three new scripts and keep every file that
releases 1.0 to 2.0 read. ``flow/scripts/held_ports_lp.tcl`` holds one
proc, ``with_held_ports_timed``, which finds the input ports that
case analysis holds, lifts their constants, runs the repair given to it and
sets the constants again, also when the repair fails.
``flow/scripts/post_global_route_lp.tcl`` runs the grade's hook after global
route (port buffers, design repair, incremental route, overflow check)
inside it, and ``flow/scripts/eco_repair_lp.tcl`` does the same for the ECO
round's design repair. Only ports are handled, since the project's
constraints set case analysis on nothing else. The variant's settings take
them as follows (release 2.1's settings, ``flow/config_fast_lp.mk``, now
do so, from run ``r44`` on):

.. code-block:: make

   # Timing repair
   # The design repairs after global route and in the ECO round lift the
   # case-analysis constants on scan_en and scan_mode, because the timer
   # gives the nets behind them no transition. On the same layout the flow's
   # extraction then read slews at most 9.3% under sign-off's.
   export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/post_global_route_lp.tcl
   export ECO_PRE_REPAIR_TCL = $(FLOW_DIR)/scripts/eco_repair_lp.tcl
   export SLEW_MARGIN = 10

The variant's make include must also list the three scripts among its hook
files, so that a change to them starts the layout again.

The scripts were tried three ways, each on a layout that had failed:

* On ``r31``'s layout with sign-off's extraction, the ECO round's repair
  under the proc found one slew violation and swapped ``rebuffer1479`` to
  INVx1_ASAP7_75t_SL, and the constants were back afterwards. Sign-off's
  timer then read 257.8 ps at ``rebuffer1484/A`` (the flow's 257.6).
* On the rebuilt layout, the ECO round's repair on the round's own
  extraction, in shift mode, made the same swap at ``SLEW_MARGIN`` 0 and
  5. Sign-off's timer on sign-off's extraction of the unchanged wires read
  238.5 ps.
* ``6f1b276`` was built again with only the hook after global route
  replaced by ``post_global_route_lp.tcl`` (at eight threads, final DEF
  ``986bd6d0995e...``). Its repair made the swap and put a buffer behind
  the INVx1, and sign-off's electrical check passed, with the nine pins at
  179.6 ps at most and the worst slew of the layout at 212.0 ps
  (``_121203_/B``)::

    PASS  electrical   13 of 13 items passed, 314 s

That run's hook differed from the final scripts only in comments, the
report line and the way it finds its folder. The final scripts were run
once more on ``r31``'s layout, the proc's failure path with a stand-in for
the grade's hook that stops with an error.

Margin
------

With the constants lifted, the remaining difference is the parasitics.
Over the 400 worst slews of each layout (by sign-off), the flow's timer on
each set of the flow's parasitics read, against sign-off:

.. list-table:: Flow's slew over sign-off's, same pins
   :header-rows: 1

   * - layout
     - parasitics
     - median
     - lowest
     - highest
   * - ``r31``
     - sign-off's extraction
     - -0.0 ps
     - -0.4 ps
     - +1.2 ps
   * - ``r31``
     - placement estimate
     - -5.1%
     - -29.2%
     - +30.8%
   * - ``r31``
     - global-route estimate
     - +5.0%
     - -9.7%
     - +13.4%
   * - ``r31``
     - flow's extraction
     - +3.8%
     - -4.8%
     - +11.4%
   * - rebuilt
     - flow's extraction
     - +3.5%
     - -9.3%
     - +11.0%

The ECO round repairs last, on the flow's extraction. That extraction read
at most 5.2% under sign-off on internal nets and up to 9.3% under on the
nets of output port buffers (``output1252/Y``, 177.1 against 195.3 ps), so
a margin of 10% keeps every measured pin under the limit in sign-off. The
20% margin of the grade's settings was a guess against the case-analysis
fault and did nothing for it. Outside the ``scan_en`` tree no slew on these
layouts exceeds 212 ps, so the margin costs little area at present.

What was not done
-----------------

* The scripts were not run in the low-power variant's flow, nor in release
  2.0's. The whole grade flow was run with them only at ``6f1b276``, and
  there only the hook after global route (that commit's ECO round has no
  hook for its repair).
* Only the electrical check was run on the rebuilt layouts. Their setup
  and hold were not checked, and the swap to SLVT adds one cell to the
  SLVT count.
* The after-repair figures on ``r31`` and the rebuilt layout (257.8 and
  238.5 ps) use the extraction from before the swap, whereas the ECO round
  routes the touched nets again. Only the full flow run was judged on its
  own extraction.
* Why the flow's extraction reads the output port nets up to 9.3% low was
  not found. The margin was derived from two layouts and 800 pins.
* The repairs at placement and after the clock tree still do not see the
  held trees. The two hooks above catch them later.
