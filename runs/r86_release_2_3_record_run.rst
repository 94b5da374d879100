r86 and r87: release 2.3's record run, and the layout built again
=================================================================

r86
---

``make signoff-fast-spares SIGNOFF_FLAGS=--record`` in a clean clone of
``1692ae4``, its build folder a link to an empty folder of its own and the
lock copied in. The clone had built the layout again from the committed
files, to the same final DEF as the working checkout (``0a56a692...``), byte
for byte. A first start stopped after six minutes: the machine ran out of
memory while the project's CI ran beside it, and the rtl check's reader was
killed (``yosys exited with -9``). The run was started again alone, and took
89 minutes to the sign-off's verdict and 17 more for the own checks::

  PASS  slack        36 of 36 items passed, 815 s
  PASS  mutants      2 of 2 items passed, 2767 s
  PASS  clocks       16 of 16 items passed, 5342 s
  FAIL  goals        5 of 6 items passed, 0 s
        fail cell_area_um2: 14676 (at most 14122)
  N/A   record       24 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL holbeach_atc_fast_spares (not signed off): 27 passed; failed: goals;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed. Setup at SS was +8.4 ps in func mode and +19.8 ps
in shift mode, hold at FF +3.6 and +16.2 ps, the clock-path slew 50.9 ps at
TT (limit 60), static IR drop 1.47% on VDD and 1.88% on VSS, power 77.5 mW
with 23.26 mW outside the memories (goal 27.9). The mutant check, with the
bench of ``1692ae4``, caught 26 of 30 over all modules and 17 of 20 in
control logic, the same seven survivors as before the two tests added since.

Four own checks failed:

- Clock tree: clk_core's latest sink came to 368.4 ps at SS with late
  derates (limit 350), mean 343.3 ps. clk_dev (354.8 ps), clk_sec
  (349.8 ps), the skews and both modes at FF passed.
- Spare inventory: three grid groups' clk_dev flops had no clk_dev register
  within 10.8 um (11.0, 11.0 and 12.0 um), and the cell area outside the
  spares was 14,356.5 um2 against the plan's 13,802.7 um2.
- Equivalence of the final netlist with the patched RTL: no answer within
  its 1,200 s, with 2,129 registers of the layout
  paired with none of the RTL's. Sign-off's own equivalence check (6 of 6)
  and gate-level simulation (24 of 24) passed on the same netlist. The bad
  case still failed as it must, on ``axil_bresp[1]``.
- The spare check's bad cases: the outside-area case looked for release
  2.2's bound (12,855.2 um2) in the check's output and missed it, since the
  check now names release 2.3's. Its expected lines name 13,802.7 um2 since
  ``baf070d``.

The crossing arrivals (17.9 ps at SS, 22.8 ps at FF over 1,544 flops), the
SLVT share (13.0%, limit 20%), the scan trace and shift, the four-state
start of the netlist, the floorplan and every bad case passed.

Cell area. The goal of 14,122.29 um2 was set before the layouts, from the
growth of synthesis's own area (7.37%). The layout grew 11.7% over release
2.2's: 16,513 scan flops (6,019 um2), 668 um2 of hold buffers and 796 um2 of
buffers from timing repair. No change of the flow was found that would take
550 um2 out and keep timing, so the goal stays as set and stays missed.

Clock tree. The late sinks were spread over the whole tree: 2,297 sinks over
350 ps, 3,233 of those over 345 ps behind no clock gate. A typical path ran
root mux 56 ps, root buffer 82, four trunk levels to 228, two leaf levels to
300, then a clock gate (ICGx1, 25 ps) and the BUFx24 behind it (27 ps) to
368 ps. 502 gates with a sink over 345 ps kept that buffer, since one of
their registers lay over 12 um from the gate. On this layout with the
flow's own extraction, ICGx2 in place of ICGx1 took the latest sink from
364.1 to 358.3 ps only, so the tree itself had to come earlier.

r87
---

``make sp-flow`` with the tree built from clusters of up to 50 sinks within
60 um (30 within 45 before), and the buffer behind a clock gate taken out
where its registers lie within 20 um (12 before). Release 2.1's slew limit
held at 20 um: gates left with registers 20 to 27 um away had read up to
66.5 ps there. A trial with the clusters alone stopped at global route, six
edges a track into the reserve. With both, the flow's own extraction read::

                        r86 layout     r87
  clk_core first          310.7        294.0 ps
  clk_core mean           339.7        315.2
  clk_core last           364.1        332.3
  clk_dev last            351.1        342.8
  ECO round setup         +25.1        +30.5
  ECO round hold          +16.7        +16.7
  global route            2 edges      1 edge a track into the reserve

The spare flops' clocks are now chosen again after the spreading that
follows the groups, and a group's second clock only where one of its
registers lies 2 um inside the reach. 12 flops changed clock, and the spare
check found every flop within reach. The cell area came to 14,811.6 um2
(14,492.1 outside the spares), 136 um2 more than before, mostly hold
buffers: the area goal and the spare check's area bound stay missed.

Sign-off's slack check on this layout (``signoff run --only
slack,electrical``) failed by 1.4 ps at SS in func mode, on one endpoint::

  fail setup/func/SS: -0.001444 ns (at least 0), tlp_rx_valid to
    u_completion_parser/input_slot[0][46]$_DFFE_PP_/D; 1 of 35827 endpoints miss

The path runs from the port through three hold buffers, the input buffer and
a fanout of 35, then two more hold buffers, into a register whose clock
comes 39.5 ps before the register that sign-off's port budget counts from.
The ECO round's func pass had read it at +20.3 ps. A setup margin of 30 ps
in that pass (``07cf7b7``) resized 36 cells and took sign-off's reading only
to -0.95 ps. The cause was the order of the ECO round's script: it read the
constraints before the parasitics, so the port budgets took their reference
pin from wires estimated by placement, about 30 ps from where sign-off puts
it. The round now reads the constraints again once the extraction is in
(``303ea94``). The base layout is unchanged (``03c32ba4...`` before the ECO
round); the ECO round ended at +33.3 ps of setup and +16.9 ps of hold, and
sign-off's slack and electrical checks passed (36 of 36, 13 of 13)::

  setup/func/SS  +29.6 ps   tlp_rx_valid to u_completion_parser/input_slot[0][46]
  hold/func/FF   +16.1 ps   u_completion_parser/queue_slot[3][44] to queue_slot
  setup/shift/SS +33.0 ps   dev divider to u_core/u_replay_queue/count_q[6]

A clean clone of ``1977a60`` had built the same final DEF as the working
copy of these settings (``6e37a053...``), byte for byte. The final DEF of
``303ea94`` is ``65fbbab2...``; the whole record run on it is ``r88``.
