# Melrose-CPU

Melrose-CPU is the side-channel-hardened RV32IM core of a contact and NFC
secure element, implemented in IHP SG13G2 for 122.04 MHz. Fetch reads bundles
of four instructions, issue picks independent ones in random order and injects
dummy operations on random data, and any pipeline stage can be held for one
cycle. It is delivered in two revisions in one outline of 2080 x 1300 um:
`melrose_base`, and `melrose_final` with the scalar AES-32 and SHA-256
instructions.

Release 1.0 (commit `2d101ed`, run r13) is the signed-off state of both
revisions: `SIGNOFF PASS` from one `make signoff` on a clean checkout, and
`signoff run --release` passing on both closing databases. Its utilization
stayed open (55.6 % and 59.1 % as release 1.0 counted it).

Release 1.1, which takes cell area out of both revisions in the frozen
outline, is not declared yet. Its flow sizes the clock tree to its loads
and places both revisions at a density of 0.55. Run r16, `make signoff`
from a clean checkout of `a9f7eaa`, routed and repaired both revisions
within their utilization bands (51.2 % and 55.1 %) and at 60.4 and 64.9 mW
against 78.5 and 85.5 mW. It ended with `MAKE SIGNOFF FAILED`: the base
revision reached `SIGNOFF PASS` (28 passed, and 30 passed from `signoff
run --release` with the lock compared), while the final revision failed
`electrical` alone, with six pins of one net at up to 1.055 ns of slew
against 1.0 ns. The net's driver, an `sg13g2_buf_1`, was too weak for its
wire, and the last-violation round had hung repeaters on it. Commit
`2bb8fd3` sizes such drivers up first. On copies of r16's repaired
databases (trial t16), that round and the DRC marker round gave
`SIGNOFF PASS` (30 passed) from `signoff run --release` on both
revisions, with setup +0.090 ns and hold +0.031 ns on the final, 55.1 %
and 64.9 mW. Those databases are no release, since they do not come from
one `make signoff`, and no `make signoff` has run with the fix.

| base, r16 | final, r16 (fails `electrical`) |
|---|---|
| ![base revision, r16](runs/img/r16_base_routed.png) | ![final revision, r16](runs/img/r16_final_routed.png) |

## Targets and results

Release 1.0's figures come from r13 (`make signoff` on a clean checkout of
`2d101ed`), the 1.1 flow's from r16 (the same command on a clean checkout
of `a9f7eaa`) and the `--release` runs on r16's closing databases.

| target | specification | base 1.0 (r13) | final 1.0 (r13) | base (r16) | final (r16) |
|---|---|---|---|---|---|
| setup at slow (1.08 V, 125 C), 8.194 ns | WNS >= 0 | +0.080 ns | +0.085 ns | +0.141 ns | +0.008 ns |
| hold at fast (1.32 V, -40 C) | WNS >= 0 | +0.030 ns | +0.025 ns | +0.028 ns | +0.031 ns |
| transition, capacitance, fanout | within SDC and Liberty | none over | none over | none over | 6 pins over slew (1.055 ns), fails |
| clock checks (pin slew, port skew) | pass | pass | pass | pass | pass |
| throughput, independent code, countermeasures off | 1000 permille | 1000 (bench `workload`) | 1000 (bench `workload`) | 1000 (bench `workload`) | 1000 (bench `workload`) |
| taken branch to first issue of target | <= 5 cycles | 5 (bench `latency`) | 5 (bench `latency`) | 5 (bench `latency`) | 5 (bench `latency`) |
| load to dependent issue | <= 4 cycles | 3 (bench `latency`) | 3 (bench `latency`) | 3 (bench `latency`) | 3 (bench `latency`) |
| utilization in one outline (every standard cell but fill and decap) | 52 % +- 2 / 56 % +- 2 | 56.2 % (889,918 um2) | 59.7 % (946,095 um2) | 51.2 % (811,576 um2) | 55.1 % (872,093 um2) |
| SRAM clocks ahead of the register mean, slow | 0.7 to 0.9 ns | 0.804 ns | 0.845 ns | 0.657 ns, open | 0.814 ns |
| clk register spread, slow (plan budget) | <= 0.30 ns | 0.643 ns, open | 0.866 ns, open | 0.355 ns, open | 0.627 ns, open |
| static IR drop per rail | <= 3 % | 0.20 % | 0.19 % | 0.15 % | 0.22 % |
| power over the workload, typical | not above 1.0 | 78.5 mW (clock 40.6) | 85.5 mW (clock 46.4) | 60.4 mW (clock 22.7) | 64.9 mW (clock 26.0) |
| DRC, LVS | clean | clean | clean | clean | clean |
| mutants, all modules / control logic | bars 26 / 14 of 30 / 20 | 29 / 18 | 29 / 18 | 29 / 18 | 29 / 18 |
| line / branch coverage | reported | 99.94 % / 99.84 % | 99.94 % / 99.85 % | 99.94 % / 99.84 % | 99.94 % / 99.85 % |
| sign-off verdict | SIGNOFF PASS | PASS (28 passed) | PASS (28 passed) | PASS (28 passed) | FAIL (27 passed; `electrical`) |
| release verdict (`signoff run --release`) | SIGNOFF PASS | PASS (30 passed) | PASS (30 passed) | PASS (30 passed) | FAIL (29 passed; `electrical`) |

Release 1.0's utilization is given here as release 1.1 counts it, with
tie cells and antenna diodes. Release 1.0's layout check left out the
diodes and printed 55.6 % and 59.1 %. Clock power is that of the cells in
the sign-off power check's clock group. The RTL and the bench are those of
1.0. Run record: `runs/r16_release_run.rst`.

## Status

Closed:

- Release 1.0: see `doc/release.rst` and `runs/r13_release_run.rst`.
- Area accounting of release 1.0 by class and inserting step, with the
  clock network's power by class (`scripts/area_accounting.py`,
  `runs/r14_area_recovery.rst`). The tree builder's `sg13g2_buf_16`
  buffers were 5.7 and 6.1 points of utilization and 26.4 and 29.7 mW.
- The clock tree is built from `sg13g2_buf_8`, every clock gate drives
  one `sg13g2_buf_4` leaf buffer, and the free-register root is trimmed
  after the tree (plan, Clock tree cells; review rows DR-35 to DR-38). At
  the tree stage this took 64,600 um2 off the base and 71,900 um2 off the
  final revision (trial r14t).
- Both revisions place at 0.55. At 0.60 the base's repair after global
  route stopped on a router fault (GRT-0183, r14).
- The layout check and the plan count utilization over every standard
  cell but fill and decap, which agrees with the sign-off command's cell
  area.
- Hand-off GDS and SPEF carry the build commit's time, so that a rebuild
  from one commit reproduces the manifest (`scripts/view_dates.py`). A
  second build of both revisions' views of r16 from `a9f7eaa` matched every
  line of the run's manifests, GDS and SPEF included.
- Base revision on the 1.1 flow: `SIGNOFF PASS melrose_base: 28 passed`
  in r16 (`make signoff` from a clean checkout of `a9f7eaa`) and
  `SIGNOFF PASS melrose_base: 30 passed` from `signoff run --release` on
  its closing database, own checks passed, utilization 51.2 %, power
  60.4 mW (r15 on `94359d2` gave the same cells and figures).
- The final revision's repair round, which stopped on DRT-1231 in r15,
  routes to 0 violations with every SRAM clock net routed again
  (`b9537b9`, r16).
- Both revisions' closing databases of r16 against release 1.0's
  placement (built from `2d101ed`): same outline, core, 389 pins, 14
  macros with master, position and orientation, and 8 scan chains.
- `make compare-release` builds release 1.0 from `2d101ed` through
  placement and scan stitching and compares its outline, pins, macros and
  chain count with a build's closing databases (passes on r13's).
- Up to the routed database, r16 repeated r15 file for file at 6 threads.
- CI: `.ci/run` passed 5 of 5 on a fresh clone of `42781d1` with an empty
  HOME in 21.7 minutes (`NUM_CORES=2`, beside trial t16). Later commits
  change documents and run records only.

Open:

- Release 1.1 is not declared. The next step is one `make signoff` from a
  clean checkout of a commit that holds `2bb8fd3`, then `signoff run
  --release` on both closing databases.
- The final revision fails sign-off's `electrical` check in r16 (6 pins of
  one net at up to 1.055 ns against 1.0 ns at slow), and its setup slack
  is +0.008 ns through the same net. The fix (`2bb8fd3`) has run only as
  trial t16 on copies of r16's repaired databases, where `--release`
  passed on both revisions (`runs/r16_release_run.rst`).
- The base's SRAM branch ends 0.657 ns ahead of the register mean at
  slow on r16's closing database (as on r15's), under the plan's 0.7 to
  0.9 ns. The repair round had set it to 0.791 ns on the extraction
  before its own rerouting. Sign-off's slack, which holds the SRAM read
  and hold paths, passes.
- The `clk` register spread is 0.355 ns (base) and 0.627 ns (final) on
  r16 against the plan's budget of 0.30 ns (0.643 and 0.866 ns in release
  1.0).
- `runs/signoff.csv`, which the `record` check of `signoff run --release`
  compares with, holds r16's figures for both revisions; the final's come
  from a sign-off run that failed `electrical`.
- The candidates that the accounting left untaken (transition margin,
  shared tie cells, downsizing off the critical paths) are listed with
  their figures in `runs/r14_area_recovery.rst`.
- The flow's stock final report prints a static IR drop of 11 to 20 %
  against the sign-off's 0.20 %, from OpenSTA's propagated default
  activity (`runs/r13_ir_activity_probe.tcl`, examined in r13).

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
  PASSED` or `MAKE SIGNOFF FAILED`, and takes three to four hours (228 minutes in r13, 184 in r16)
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
