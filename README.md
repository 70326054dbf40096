# Melrose-CPU

Melrose-CPU is the side-channel-hardened RV32IM core of a contact and NFC
secure element, implemented in IHP SG13G2 for 122.04 MHz. Fetch reads bundles
of four instructions, issue picks independent ones in random order and injects
dummy operations on random data, and any pipeline stage can be held for one
cycle. It is delivered in two revisions in one outline of 2080 x 1300 um:
`melrose_base`, and `melrose_final` with the scalar AES-32 and SHA-256
instructions. Both revisions are at `SIGNOFF PASS` (28 passed each): the
base after its last-violation round (run r11b), the final after a further
round that routed again the nets at its one DRC marker (run r11c), and
`signoff run --release` passes on both. Release 1.0 is not declared: the closing state
comes from `make signoff` on one commit up to the repair (r11) and from the
closing steps run again on its databases from later commits (r11b, r11c),
not from one command.

| base, r11b | final, r11c |
|---|---|
| ![base revision, r11b](runs/img/r11_base_routed.png) | ![final revision, r11c](runs/img/r11c_final_routed.png) |

## Targets and results

Layout figures come from the closing run r11 (`runs/r11_closing_run.rst`):
`make signoff` from a clean checkout of commit `74901d1` through synthesis,
placement, tree, routing and the repair, and its continuation r11b from a
clean checkout of commit `acde49d` (the last-violation round, the sign-off
runs, views and own checks on r11's databases); the final revision's DRC,
sign-off verdict and layout picture come from r11c, a DRC marker round on
r11b's database from a clean checkout of commit `a8d6354`. Bench, mutant and coverage
figures are those of r11b's sign-off runs, whose checkout holds the bench of
the current commit.

| target | specification | base | final | run |
|---|---|---|---|---|
| setup at slow (1.08 V, 125 C), 8.194 ns | WNS >= 0 | +0.080 ns | +0.085 ns | r11b |
| hold at fast (1.32 V, -40 C) | WNS >= 0 | +0.030 ns | +0.025 ns | r11b |
| transition, capacitance, fanout | within SDC and Liberty | none over | none over | r11b |
| clock checks (pin slew, port skew, SRAM offset) | pass | pass | pass | r11b |
| throughput, independent code, countermeasures off | 1000 permille | 1000 | 1000 | bench `workload`, r11b |
| taken branch to first issue of target | <= 5 cycles | 5 | 5 | bench `latency`, r11b |
| load to dependent issue | <= 4 cycles | 3 | 3 | bench `latency`, r11b |
| size (plan: about 30,000 / 32,500 instances) | reported | 42,490 synthesised, 48,862 placed | 45,573 synthesised, 53,282 placed | r11b |
| utilization in one outline | 52 % / 56 % | 55.6 % (880,572 um2 of cells) | 59.1 % (936,521 um2 of cells) | r11b |
| SRAM clocks ahead of the register mean, slow | 0.7 to 0.9 ns | 0.805 ns | 0.845 ns | r11b clock report |
| clk register spread, slow (plan budget) | <= 0.30 ns | 0.644 ns | 0.866 ns | r11b clock report |
| static IR drop per rail | <= 3 % | 0.20 % | 0.19 % | r11b |
| power over the workload, typical | reported | 78.5 mW (clock 40.6) | 85.5 mW (clock 46.4) | r11b |
| DRC, LVS | clean | clean | clean (r11c; r11b had one M2.b marker) | r11b |
| sign-off verdict | SIGNOFF PASS | PASS (28 passed) | PASS (28 passed), r11c | r11b |

## Status

Closed:

- The specification (`doc/plan.rst`, `doc/interface.rst`), the review table
  (`doc/design_review.rst`, DR-1 to DR-21 and DR-30 to DR-34), integration
  and verification notes.
- Full-size RTL of both revisions, with the ports' behaviour in reset
  (DR-31 to DR-33). All twelve bench runs pass on both revisions; mutants
  29 of 30 over all modules and 18 of 20 in control logic (survivors 17, 95
  and 100, argued equivalent at the ports in `doc/verification.rst`);
  coverage 99.94 % of lines and 99.84 % of branches.
- The base revision: r11's placement, tree, global and detailed route (no
  overflow, no violation) and repair (two delay stages taken out ahead of
  the free registers), then r11b's last-violation round and its sign-off
  run: `SIGNOFF PASS melrose_base: 28 passed; not applicable: lock,
  frozen, rebuilt, levels, faults, record` (DRC 0 in 43 minutes). Own
  checks pass: scan shift through all 8 chains, the four-state reset
  check, the layout check (utilization open, pending), the stricter
  antenna deck, and the clock report (no clock pin over 1.0 ns in either
  mode at three corners).
- The final revision: r11b's sign-off gave 27 passed and one DRC marker
  (M2.b, Metal2 space 0.21 um, at 1749.60, 876.29), which the router's
  checker had not flagged. The scripted DRC marker round
  (`make drc-fix-melrose_final`, variant `eco_drc`) routed the 119 signal
  nets at the marker again, and the whole sign-off run on it gave
  `SIGNOFF PASS melrose_final: 28 passed` (r11c; setup +0.085 ns, hold
  +0.025 ns, DRC 0 in 37 minutes). Its own checks (scan shift, four-state reset,
  layout, stricter antenna deck), clock report and views were run again on
  r11c's database and pass (`HAND-OFF CHECK PASSED`).
- `signoff run --release` on both closing databases (base `eco_fix`,
  final `eco_drc`, checkout of `a8d6354`): `SIGNOFF PASS melrose_base: 29
  passed` and `SIGNOFF PASS melrose_final: 29 passed`.
- Correlation: the flow's wire model is fitted to the sign-off command's
  extraction (`runs/r07_timing_correlation.rst`). The repair stage now
  also takes the tree builder's delay stages out ahead of the free
  registers on that extraction (two on the base, one on the final), which
  took the base's setup before repair from -0.172 to -0.034 ns.
- CI: bench, mutants and coverage of both revisions, the base through
  global placement with its floorplan checks, and the early sign-off of
  both levels (`.ci/run`). It passed 5 of 5 in 17.5 minutes on a fresh
  clone of commit `6a15653` with an empty HOME; the later commits change
  only the last-violation round and add the DRC marker round (neither
  reached by CI), the integration tables, run records and documents.

Open:

- One command: `make signoff` from a clean checkout ran through the repair
  of both revisions in r11, but was stopped after the base's last-violation
  round had broken the netlist's port (fixed in `acde49d`). The closing
  steps were then run as r11b on r11's databases, so the closing state does
  not yet come from one command on one commit, and the DRC marker round
  (r11c) is a further step outside `make signoff`.
- Utilization (pending): the base fills 55.6 % against 52 % +- 2 and the
  final 59.1 % against 56 % +- 2 (r11b). The skew pads, the 1.0 ns
  transition limit and the repairs after global route add about 4 points
  to the base; the final revision adds about 6 % of cell area, not 8 %, so
  both ranges cannot hold in one outline.
- The clk register spread misses the plan's budget of 0.30 ns: 0.644 ns on the base and 0.866 ns on the final
  (r11b, slow). The repair now brings the free and gated registers' means
  together (base 2.662 against 2.648 ns), but the leaf nets of each group
  still spread by about 0.4 ns after routing, and the clock-gate copies
  with no tree below them stay the earliest.
- Release 1.0 is not declared: both revisions are at `SIGNOFF PASS`, and
  `signoff run --release` passes on both, but not from one `make signoff`
  on one commit, so the release run that the README's figures must be
  compared with has not been made. The integration tables and the revision comparison of
  `doc/integration.rst` are r11b's; some figures in its text still name
  r07.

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
- `make drc-fix-REV` routes again the signal nets at the markers of the
  closing database's sign-off DRC run (`build/signoff/REV`) and writes the
  variant `eco_drc`; `make signoff-REV VARIANT=eco_drc` judges it. It is not
  part of `make signoff`.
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
