# Melrose-CPU

Melrose-CPU is the side-channel-hardened RV32IM core of a contact and NFC
secure element, implemented in IHP SG13G2 for 122.04 MHz. Fetch reads bundles
of four instructions, issue picks independent ones in random order and injects
dummy operations on random data, and any pipeline stage can be held for one
cycle. It is delivered in two revisions in one outline of 2080 x 1300 um:
`melrose_base`, and `melrose_final` with the scalar AES-32 and SHA-256
instructions.

Release 1.1 (commit `c61c585`, run r18) is the signed-off state of both
revisions: `SIGNOFF PASS` from one `make signoff` on a clean checkout, and
`signoff run --release` passing on both closing databases. It takes cell
area out of both revisions in the frozen outline of release 1.0, so that
utilization is within its band on both (51.2 % and 55.1 % against 52 % and
56 % +- 2), and power over the workload falls from 78.5 to 60.4 mW on the
base and from 85.5 to 64.9 mW on the final revision. The RTL, the
testbench, the constraints, the floorplan, the pins and the macros are
those of release 1.0 (commit `2d101ed`, run r13), which still builds from
its commit. Release notes: `doc/release.rst`.

| base, r18 | final, r18 |
|---|---|
| ![base revision, r18](runs/img/r18_base_routed.png) | ![final revision, r18](runs/img/r18_final_routed.png) |

## Targets and results

Release 1.0's figures come from r13 (`make signoff` on a clean checkout of
`2d101ed`), release 1.1's from r18 (the same command on a clean checkout of
`c61c585`) and the `--release` runs on r18's closing databases.

| target | specification | base 1.0 (r13) | final 1.0 (r13) | base 1.1 (r18) | final 1.1 (r18) |
|---|---|---|---|---|---|
| setup at slow (1.08 V, 125 C), 8.194 ns | WNS >= 0 | +0.080 ns | +0.085 ns | +0.141 ns | +0.090 ns |
| hold at fast (1.32 V, -40 C) | WNS >= 0 | +0.030 ns | +0.025 ns | +0.028 ns | +0.031 ns |
| transition, capacitance, fanout | within SDC and Liberty | none over | none over | none over | none over |
| clock checks (pin slew, port skew) | pass | pass | pass | pass | pass |
| throughput, independent code, countermeasures off | 1000 permille | 1000 (bench `workload`) | 1000 (bench `workload`) | 1000 (bench `workload`) | 1000 (bench `workload`) |
| taken branch to first issue of target | <= 5 cycles | 5 (bench `latency`) | 5 (bench `latency`) | 5 (bench `latency`) | 5 (bench `latency`) |
| load to dependent issue | <= 4 cycles | 3 (bench `latency`) | 3 (bench `latency`) | 3 (bench `latency`) | 3 (bench `latency`) |
| utilization in one outline (every standard cell but fill and decap) | 52 % +- 2 / 56 % +- 2 | 56.2 % (889,918 um2) | 59.7 % (946,095 um2) | 51.2 % (811,525 um2) | 55.1 % (871,906 um2) |
| SRAM clocks ahead of the register mean, slow (plan) | 0.7 to 0.9 ns | 0.804 ns | 0.845 ns | 0.831 ns | 0.814 ns |
| clk register spread, slow (plan budget) | <= 0.30 ns | 0.643 ns, open | 0.866 ns, open | 0.355 ns, open | 0.627 ns, open |
| static IR drop per rail | <= 3 % | 0.20 % | 0.19 % | 0.15 % | 0.22 % |
| power over the workload, typical | not above 1.0 | 78.5 mW (clock 40.6) | 85.5 mW (clock 46.4) | 60.4 mW (clock 22.7) | 64.9 mW (clock 26.0) |
| DRC, LVS | clean | clean | clean | clean | clean |
| mutants, all modules / control logic | bars 26 / 14 of 30 / 20 | 29 / 18 | 29 / 18 | 29 / 18 | 29 / 18 |
| line / branch coverage | reported | 99.94 % / 99.84 % | 99.94 % / 99.85 % | 99.94 % / 99.84 % | 99.94 % / 99.85 % |
| sign-off verdict | SIGNOFF PASS | PASS (28 passed) | PASS (28 passed) | PASS (28 passed) | PASS (28 passed) |
| release verdict (`signoff run --release`) | SIGNOFF PASS | PASS (30 passed) | PASS (30 passed) | PASS (30 passed) | PASS (30 passed) |

Release 1.0's utilization is given here as release 1.1 counts it, with
tie cells and antenna diodes. Release 1.0's layout check left out the
diodes and printed 55.6 % and 59.1 %. Utilization and cell area are the
layout check's. The two rows marked plan are budgets of the plan
(sections Clocks and Budgets), which the sign-off command does not judge.
Clock power is that of the cells in the sign-off power check's clock
group. Run record: `runs/r18_release_run.rst`.

## Status

The figures here come from commit `c61c585` (r18) unless another run is
named. Later commits change documents and run records only.

Closed:

- Release 1.1: `make signoff` from a clean checkout of `c61c585` (r18, 174
  minutes at 6 threads a revision) ended with `MAKE SIGNOFF PASSED`, both
  revisions at `SIGNOFF PASS` (28 passed), own checks, hand-off read-back
  and revision comparison passed. `signoff run --release` on both closing
  databases, with the lock compared: `SIGNOFF PASS` (30 passed) on both.
- Utilization within its band on both revisions (51.2 % and 55.1 %), power
  not above release 1.0's (60.4 against 78.5 mW, 64.9 against 85.5 mW).
- Area accounting of release 1.0 and 1.1 by class and inserting step, with
  the clock network's power by class (`scripts/area_accounting.py`,
  `runs/r14_area_recovery.rst`, tables in `doc/release.rst`).
- The clock tree is built from `sg13g2_buf_8`, every clock gate drives
  one `sg13g2_buf_4` leaf buffer, and the free-register root is trimmed
  after the tree (plan, Clock tree cells; review rows DR-35 to DR-38).
- Both revisions place at 0.55. At 0.60 the base's repair after global
  route stopped on a router fault (GRT-0183, r14).
- The layout check and the plan count utilization over every standard
  cell but fill and decap, which agrees with the sign-off command's cell
  area.
- The last-violation round sizes up weak drivers of far-end loads
  (`2bb8fd3`), which cleared the final revision's slew misses of r16, and
  trims the SRAM branch again on the extraction of the repaired database
  (`c61c585`), which brought the base's SRAM clocks from 0.657 ns (r16) to
  0.831 ns ahead of the register mean, inside the plan's 0.7 to 0.9 ns.
- Where a repair round routes one SRAM clock net again, it routes all 14
  again (`b9537b9`, DRT-1231 in r15).
- Hand-off GDS and SPEF carry the build commit's time, so that a rebuild
  from one commit reproduces the manifest (`scripts/view_dates.py`). A
  second build of both revisions' views of r18 from another clean checkout
  of `c61c585` matched every line of the run's manifests, GDS and SPEF
  included.
- Both revisions' closing databases of r18 against release 1.0's
  placement (built from `2d101ed`): same outline, core, 389 pins, 14
  macros with master, position and orientation, and 8 scan chains.
- Up to the routed database, r18 repeated r16 file for file at 6 threads.
- CI: `.ci/run` passed 5 of 5 on a fresh clone of `c61c585` with an empty
  HOME in 19.8 minutes (`NUM_CORES=2`, beside r18), and again on a fresh
  clone of `08b6f54` in 24.3 minutes (`NUM_CORES=4`).

Open:

- The `clk` register spread is 0.355 ns (base) and 0.627 ns (final) in
  r18 against the plan's budget of 0.30 ns (0.643 and 0.866 ns in release
  1.0). Sign-off's slack, port skew and clock-pin slew pass.
- The candidates that the accounting left untaken (transition margin,
  shared tie cells, downsizing off the critical paths) are listed with
  their figures in `runs/r14_area_recovery.rst`.
- The flow's stock final report prints a static IR drop of 10 to 20 %
  against the sign-off's 0.15 to 0.22 %, from OpenSTA's propagated default
  activity (`runs/r13_ir_activity_probe.tcl`, examined in r13).
- The repair round's own trim of the SRAM branch is measured before it
  routes the SRAM clock nets again, so the last-violation round has to
  correct it. A step at the branch root moves the offset by 0.16 to
  0.25 ns, against a range 0.2 ns wide.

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
  (variant `eco`), `eco-fix-REV`, the last-violation round on the
  extraction of that result (variant `eco_fix`), and `drc-round-REV`, the
  sign-off DRC of that database with the nets at its markers routed again
  where it has any (variant `eco_drc`, the closing database).
  `handoff-REV` (or `make handoff` for both) writes the hand-off views (GDS,
  LEF, Liberty, SPEF and the SDC of each mode at three corners, netlists with
  and without supplies, and a manifest) from it into `build/REV/handoff/`, and
  `check-handoff-REV` reads them back. `make compare-revisions` compares the
  two revisions' outline, pins, macros and scan chains. Results land under
  `build/REV/`.
- `make signoff` checks that 25 GB are free under the build folder, builds
  both revisions side by side from synthesis through the three closing
  rounds, then runs the sign-off command on each closing database, writes
  and reads back the hand-off views, reports the clock trees and runs the
  own checks, and compares the revisions. It ends with `MAKE SIGNOFF
  PASSED` or `MAKE SIGNOFF FAILED`, and takes three to four hours (228 minutes in r13, 174 in r18)
  on 6 threads a revision. `make integration-tables RUN=NAME` then writes
  the generated tables of `doc/integration.rst`.
- `make compare-release` (`RELEASE_REF`, default `2d101ed`) builds that
  release through placement and scan stitching under the build folder and
  compares its outline, pins, macros and scan chain count with this
  build's closing databases.
- `python3 scripts/area_accounting.py --results
  build/REV/results/ihp-sg13g2/REV --power
  build/signoff/REV/power/instances.tsv` counts a build's cell area and
  power by class and by the step that inserted each cell.
  `python3 scripts/area_compare.py --labels A B A.txt B.txt` sets two of
  its outputs side by side, as in the tables of `doc/release.rst`.
- Release 1.0 rebuilds from its commit in a work tree of its own:
  `git worktree add ../melrose-1.0 2d101ed`, then `make signoff` there.
  Its GDS and SPEF views carry the time they were written, so those two
  checksums differ from its manifest on a rebuild.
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
