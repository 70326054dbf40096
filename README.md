# Melrose-CPU

Melrose-CPU is the side-channel-hardened RV32IM core of a contact and NFC
secure element, implemented in IHP SG13G2 for 122.04 MHz. Fetch reads bundles
of four instructions, issue picks independent ones in random order and injects
dummy operations on random data, and any pipeline stage can be held for one
cycle. It is delivered in two revisions in one outline of 2080 x 1300 um:
`melrose_base`, and `melrose_final` with the scalar AES-32 and SHA-256
instructions. The base revision is at `SIGNOFF PASS` (run r09, after the
last-violation round). The final revision is not signed off, and release
1.0 is not declared: the final revision of the closing run did not get
through global route (see Open).

![base revision routed and repaired, run r09](runs/img/r09_base_routed.png)

## Targets and results

Base figures come from the closing run r09 (`runs/r09_closing_run.rst`):
`make signoff` as one command from a clean checkout of commit `1c98506`,
whose RTL holds the post-freeze changes listed there, followed by the
last-violation round (`make eco-fix-melrose_base`, commit `e07378c`, the
same RTL) and a whole sign-off run on its database from a clean checkout
of commit `277d777` (`runs/signoff.csv`). The final revision of that RTL
stopped at global route, so its figures come from r08d
(`runs/r08_wire_model_transition_and_skew.rst`), built on the RTL before
this round's changes, with the sign-off command's slack, electrical and
clock checks only. Bench figures are from the RTL and bench of the
current commit.

| target | specification | base | final | run |
|---|---|---|---|---|
| setup at slow (1.08 V, 125 C), 8.194 ns | WNS >= 0 | +0.106 ns in sign-off, before and after the last-violation round | -0.096 ns in sign-off | r09 / r08d |
| hold at slow and fast | WNS >= 0 | -0.007 ns at fast (1 endpoint) in r09; +0.008 ns after the last-violation round | +0.030 ns | r09 / r08d |
| transition, capacitance, fanout | within SDC and Liberty | 20 pins over 1.0 ns in r09; none after the last-violation round | 18 pins over 1.0 ns | r09 / r08d |
| clock checks (pin slew, port skew) | pass | pass | pass | r09 / r08d |
| throughput, independent code, countermeasures off | 1000 permille | 1000 | 1000 | bench `workload` |
| taken branch to first issue of target | <= 5 cycles | 5 | 5 | bench `latency` |
| load to dependent issue | <= 4 cycles | 3 | 3 | bench `latency` |
| size (plan: about 30,000 / 32,500 instances) | reported | 48,657 placed, 30,529 logic cells | not routed on this RTL | r09 |
| utilization in one outline | 52 % / 56 % | 55.0 % | not routed on this RTL | r09 |
| SRAM clocks ahead of the register mean, slow | 0.7 to 0.9 ns | 0.794 ns | 0.890 ns (flow extraction) | r09 / r08d |
| clk register spread, slow (plan budget) | <= 0.30 ns | 0.671 ns | not routed on this RTL | r09 |
| static IR drop per rail | <= 3 % | 0.18 % | not routed on this RTL | r09 |
| power over the workload, typical | reported | 82.2 mW (clock 44.6) | not routed on this RTL | r09 |
| DRC, LVS | clean | clean | not routed on this RTL | r09 |
| sign-off verdict | SIGNOFF PASS | PASS (after the last-violation round) | not run | r09 |
| port budgets (AHB 3.7, entropy 3.3, irq/alarm 2.9, APB 15, scan 10 ns) | met | sdc and constrained pass | not routed on this RTL | r09 |

## Status

Closed:

- The specification (`doc/plan.rst`, `doc/interface.rst`), the review table
  (`doc/design_review.rst`, DR-1 to DR-21 and DR-30 to DR-34), integration
  and verification notes.
- Full-size RTL of both revisions. All twelve bench runs pass on both
  revisions at the current commit; mutants 27 of 30 and 18 of 20 in
  control logic; coverage 99.94 % of lines and 99.84 % of branches.
- The base revision of r09: floorplan, power grid, scan, clock tree with
  skew pads and the early SRAM branch, global and detailed route with no
  overflow and no violation, the repair on the sign-off command's
  parasitics, GDS. Its sign-off run gave OPEN with 26 checks passing; only
  slack (hold, -6.9 ps on one scan input) and electrical (20 slew pins)
  failed. Setup passes in sign-off for the first time (+0.106 ns; -1.71 ns
  in r07). The scripted last-violation round on that database
  (`make eco-fix-melrose_base`) mended both: hold +0.008 ns, no pin over
  any slew, capacitance or fanout limit. The whole sign-off run on the
  repaired database then gave `SIGNOFF PASS melrose_base: 28 passed; not
  applicable: lock, frozen, rebuilt, levels, faults, record` (that
  checkout held no locked copy to compare, and `signoff lock` passes in the
  project; record was written by the run itself). The own checks on it pass, utilization aside
  (pending).
- Correlation: the flow's wire model is fitted to the sign-off command's
  extraction (`runs/r07_timing_correlation.rst`), and the estimate after
  global route now comes within about 0.1 to 0.6 ns of sign-off, against
  3 to 4.5 ns in r07.
- Hand-off views of the base from r09 (`make handoff`), of the database
  before the last-violation round, read back against it without a
  difference (`make check-handoff`); their checksums are in
  `doc/release.rst`.
- Own checks on the base of r09: scan shift through all 8 chains, the
  four-state reset check, and the stricter antenna deck pass; the layout
  check fails on utilization alone (pending). The clock report reads the
  slew at every clock pin in both modes at three corners and fails over
  the 1.0 ns limit (none over).
- CI: bench, mutants and coverage of both revisions, the base through
  global placement with its floorplan checks, and the early sign-off of
  both levels (`.ci/run`). It passed 5 of 5 on a fresh clone of commit
  `cb42df9` with an empty HOME; later commits change documents only.

Open:

- The final revision of r09 stopped at global route: the repair's 256
  buffers left GCells over capacity (`GRT-0116`), and two ways of letting
  detailed route take the overflow failed and were taken out. It is not
  routed on the current RTL, and its slack and electrical rows stay in
  `signoff/pending`. Its last routed figures (r08d, older RTL) are -0.096
  ns setup and 18 slew pins in sign-off, with no DRC, LVS or power run. A
  trial at a placement density of 0.55 (r10t, current RTL) got through
  global route without overflow at -0.063 ns and was stopped there.
- The hand-off views, the integration figures of `doc/integration.rst`
  (still r07's) and the revision comparison need both revisions of one run.
- Utilization: the base fills 55.0 % against 52 % +- 2 (pending); the
  skew pads, the transition limit and the repair after global route added
  about 4 points since r07. The final revision cannot reach 56 % in the
  same outline (pending since r07).
- The clk register spread is 0.671 ns on the routed base against the
  plan's budget of 0.30 ns; the pads hold it to 0.27 ns below the 99th
  percentile after the tree, and the rest comes from registers outside the
  padded leaf nets and from routing.
- After r09, the AHB ports and the APB port were changed for their
  behaviour in reset (DR-31 to DR-33, with bench parts that check them).
  No layout has been built from that RTL yet.
- Mutants: five survivors per revision (3 of 30 drawn over all modules, 2 of
  20 in control logic), argued equivalent or without a test,
  in `doc/verification.rst`.
- Release 1.0 is not declared, and `signoff run --release` was not run.

## Tools

The project needs the sign-off command `signoff`, which is the project's
sign-off (only `SIGNOFF PASS` is signed off), OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys (with read_slang), Verilator,
Icarus Verilog, KLayout, Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`.

## Use

- Test command, as CI runs it: `make ci`.
- Flow stages of a revision (`melrose_base` or `melrose_final`): `make
  synth-REV`, `floorplan-`, `place-`, `cts-`, `grt-`, `route-`, `gds-`, then
  `eco-REV`, the post-route repair on the sign-off command's extraction
  (variant `eco`), and `eco-fix-REV`, the last-violation round on the
  extraction of that result (variant `eco_fix`, the closing database).
  `handoff-REV` (or `make handoff` for both) writes the hand-off views (GDS,
  LEF, Liberty, SPEF and the SDC of each mode at three corners, netlists with
  and without supplies, and a manifest) from it into `build/REV/handoff/`, and
  `check-handoff-REV` reads them back. `make compare-revisions` compares the
  two revisions' outline, pins, macros and scan chains. Results land under
  `build/REV/`.
- `make signoff` builds both revisions side by side from synthesis through
  both repair rounds, then runs the sign-off command on each closing
  database, writes and reads back the hand-off views, reports the clock
  trees and runs the own checks, and compares the revisions. It ends with
  `MAKE SIGNOFF PASSED` or `MAKE SIGNOFF FAILED`. `make integration-tables
  RUN=NAME` then writes the generated tables of `doc/integration.rst`.
- Bench programs: `python3 model/gen_cases.py` regenerates `tests/cases/`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/base/` and `rtl/final/` hold the revision's crypto unit |
| `tb/` | self-checking top-level testbench, and the benches of the own scan and reset checks |
| `model/` | instruction-level reference model, assembler, bench program generator |
| `tests/cases/` | generated bench programs and expected manager traffic |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS configuration and the floorplan, pin, macro, grid, scan, clock, routing, repair and report hooks |
| `scripts/` | the own checks (floorplan and layout, scan shift, four-state reset, revision comparison, hand-off read-back), timing correlation and wire calibration |
| `signoff/` | sign-off configuration per revision, locked limits, pending items |
| `designs/` | design files of both revisions |
| `doc/` | plan, interface, design review, integration and verification notes |
| `runs/` | run table and run records |
