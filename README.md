# Melrose-CPU

Melrose-CPU is the side-channel-hardened RV32IM core of a contact and NFC
secure element, implemented in IHP SG13G2 for 122.04 MHz. Fetch reads bundles
of four instructions, issue picks independent ones in random order and injects
dummy operations on random data, and any pipeline stage can be held for one
cycle. It is delivered in two revisions in one outline of 2080 x 1300 um:
`melrose_base`, and `melrose_final` with the scalar AES-32 and SHA-256
instructions.

Release 1.2.1 (below) is the signed-off state of both revisions: one
`make signoff` from a clean checkout of the release line's commit
`11605f3` (run r24, `runs/r24_release_1.2.1_signoff.rst`) ended with
`MAKE SIGNOFF PASSED`, with `SIGNOFF PASS` on both revisions and the
locked limits.

Release 1.2 (design inputs of commit `cd978a1`, run r20) is release 1.1 with ECO 1, the fix
of the boot seed defect, made as a late change on release 1.1's closing
databases. One `make signoff` from a clean checkout of `cd978a1` ended with
`MAKE SIGNOFF PASSED`, and `signoff run --release` passes on both ECO
levels with the lock compared. Release notes: `doc/release.rst`.

Release 1.2 carries four RTL defects that show at the ports: a `wfi`
ended by an enabled interrupt returns to the `wfi`, a counter read misses
the two instructions still in the pipeline and a write is followed by
their increments, a key word read before a change of `test_mode` is
returned by key RAM loads in test mode, and a start request written in the
first `pclk` cycles after `rst_n` falls is lost. ECO 2 mends all four as a
late change on release 1.2's closing databases. It is release 1.2.1, made
on the release line, whose commits the main line holds as the second parent
of its merges of `release-1.2-eco2`. There `make signoff` rebuilds release
1.1's and 1.2's closing databases from their scripts, applies ECO 2 and
judges it at each revision's own level with the locked limits (runs r22,
`runs/r22_release_1.2.1.rst`, on `834043b`, and r24, on `11605f3`, both
from clean checkouts of the release line). Release notes:
`doc/release.rst`.

The main line is on its way to release 1.3, a new implementation of both
revisions in the same floorplan with a balanced `clk` tree and spare cells
(trials of r21, `runs/r21_clock_tree_trials.rst`). Its sources are release
1.2's with ECO 2's four mends (`aa50974`), and its testbench is the locked
one, which runs their tests. ECO 2's patches, stage and net finder stay in
the tree (`eco/eco2/`, `flow/eco2.tcl`, `flow/eco2.targets`,
`scripts/eco_find.py`) outside this line's build and CI, and run at the
release line's commit `834043b`. Release 1.3 is not signed off yet: no
`make signoff` has run from a clean checkout of its sources. In r27
(`runs/r27_main_signoff.rst`) the stages up to the GDS ran from a clean
checkout of `54f0ffc`, and `make signoff SIGNOFF_ARGS=--record` then ran
on `a346c97` in the same build folder from the repair round on (the
commits between change no input of the earlier stages). It ended with
`MAKE SIGNOFF PASSED`: `SIGNOFF PASS` on `melrose_base` and
`melrose_final` (29 passed each), own checks, hand-off read-back and
revision comparison passed. The post-route rounds time the nets that they change on the
flow's wire model (`3835bcd`; the platform's, which they read before,
took r26's base to -0.113 ns), and each last-violation round is timed on
the sign-off extraction and repeated where it misses (`a346c97`).

Release 1.1 (commit `c61c585`, run r18) carries the boot seed defect
(review row DR-39 against DR-8), and releases up to 1.2 the four defects
above.

| base, r18 | final, r18 |
|---|---|
| ![base revision, r18](runs/img/r18_base_routed.png) | ![final revision, r18](runs/img/r18_final_routed.png) |

| ECO 2 cells, base (r22) | ECO 2 cells, final (r22) |
|---|---|
| ![base, wfi gates](runs/img/r22_base_eco2_wfi.png) | ![final, wfi gates](runs/img/r22_final_eco2_wfi.png) |
| ![base, key capture gates](runs/img/r22_base_eco2_key.png) | ![final, key capture gates](runs/img/r22_final_eco2_key.png) |

| ECO 1 cells, base (r19) | ECO 1 cells, final (r19) |
|---|---|
| ![base, ID gates](runs/img/r19_base_eco1_id.png) | ![final, ID gates](runs/img/r19_final_eco1_id.png) |

| release 1.3 trial, base (r21, clock tree stage) | release 1.3 trial, final (r21) |
|---|---|
| ![base, top tree, taps and spare groups](runs/img/r21_base_clock_tree.png) | ![final, top tree, taps and spare groups](runs/img/r21_final_clock_tree.png) |
| ![base, spare group x07_y03](runs/img/r21_base_spare_group.png) | ![final, spare group x07_y03](runs/img/r21_final_spare_group.png) |

| main line closing database, base (r27) | main line closing database, final (r27) |
|---|---|
| ![base revision, r27](runs/img/r27_base_closing.png) | ![final revision, r27](runs/img/r27_final_closing.png) |

## Targets and results

Release 1.2.1's figures come from r22: `make signoff NUM_CORES=6
SIGNOFF_ARGS=--release` on a clean checkout of `834043b` with the lock
beside it. r24, the same command on a clean checkout of `11605f3`, gave the
same figures to the digits shown. Release 1.2's come from r20 (`make signoff` on a clean checkout
of `cd978a1`, then `--release` on its ECO databases).

| target | specification | base 1.2 (r20) | final 1.2 (r20) | base 1.2.1 (r22) | final 1.2.1 (r22) |
|---|---|---|---|---|---|
| setup at slow (1.08 V, 125 C), 8.194 ns | WNS >= 0 | +0.141 ns | +0.090 ns | +0.149 ns | +0.121 ns |
| hold at fast (1.32 V, -40 C) | WNS >= 0 | +0.028 ns | +0.031 ns | +0.028 ns | +0.031 ns |
| transition, capacitance, fanout | within SDC and Liberty | none over | none over | none over | none over |
| clock checks (pin slew, port skew) | pass | pass | pass | pass | pass |
| throughput, independent code, countermeasures off | 1000 permille | 1000 | 1000 | 1000 | 1000 |
| taken branch to first issue of target | <= 5 cycles | 5 | 5 | 5 | 5 |
| load to dependent issue | <= 4 cycles | 3 | 3 | 3 | 3 |
| utilization in one outline (every standard cell but fill and decap) | 52 % +- 2 / 56 % +- 2 | 51.3 % (811,685 um2) | 55.1 % (872,053 um2) | 51.4 % (813,325 um2) | 55.2 % (873,688 um2) |
| SRAM clocks ahead of the register mean, slow (plan) | 0.7 to 0.9 ns | 0.831 ns | 0.814 ns | 0.832 ns | 0.814 ns |
| clk register spread, slow (plan budget) | <= 0.30 ns | 0.355 ns, open | 0.627 ns, open | 0.355 ns, open | 0.626 ns, open |
| static IR drop per rail | <= 1 % for the block | 0.15 % | 0.22 % | 0.155 % | 0.218 % |
| power over the workload, typical | not above 1.2 plus the new cells | 60.385 mW | 64.880 mW | 60.364 mW (at most 60.41) | 64.848 mW (at most 64.90) |
| DRC, LVS, antenna | clean | clean | clean | clean | clean |
| mutants, all modules / control logic | bars 26 / 14 of 30 / 20 | 29 / 18 | 29 / 18 | 29 / 18 | 29 / 18 |
| line / branch coverage | reported | 99.94 % / 99.84 % | 99.94 % / 99.85 % | 99.94 % / 99.84 % | 99.94 % / 99.85 % |
| cells added / removed / moved, nets routed again (ECO goals) | within the resynthesis bounds, moved 0 | 15 / 0 / 0, 50 | 14 / 0 / 0, 50 | 151 / 2 / 0, 360 (bounds 2565 / 2450 / 0, 6314) | 152 / 2 / 0, 364 (bounds 5232 / 4960 / 0, 12293) |
| `ID` | unchanged from 1.2 | 0x4D43_0102 | 0x4D43_0103 | 0x4D43_0102 | 0x4D43_0103 |
| release verdict (`signoff run --release`, lock compared) | SIGNOFF PASS | PASS (31 passed) | PASS (31 passed) | PASS (31 passed) | PASS (31 passed) |

Utilization and cell area are the layout check's. The two rows marked plan
are budgets of the plan (sections Clocks and Budgets), which the sign-off
command does not judge; ECO 2 moves no clock cell (frozen item
`clock_tree`) and the clock reports of r22 read the figures above. Power is
the sign-off power check's over the workload. Run records:
`runs/r20_release_1.2.rst`, `runs/r22_release_1.2.1.rst`.

## Status

Release 1.2.1's figures come from the release line's commits `834043b`
(r22) and `11605f3` (r24), whose sign-off figures are the same. Release 1.2's figures come
from commit `cd978a1` (r20), release 1.1's
from `c61c585` (r18). After `cd978a1`, `19f9829` adds the clock reports of
the ECO levels, and the commits up to `7e6bb5f` change documents, run
records and `runs/signoff.csv` only. The main line after them is listed
under Main line below; its flow and sign-off figures come from r27: the
stages up to the GDS on `54f0ffc`, all later ones on `a346c97`.

Closed:

- The main line's closing databases of r27 (stages up to the GDS on
  `54f0ffc`, the rest on `a346c97`): `SIGNOFF PASS` on both revisions
  (29 passed), own checks, hand-off read-back and revision comparison,
  `MAKE SIGNOFF PASSED` (`runs/r27_main_signoff.rst`). r26's misses are
  mended: setup on the base (`3835bcd`, `a346c97`) and slew behind
  `test_mode`'s port driver (`b99844e`).
- Sign-off of release 1.2.1 (r24, release line `11605f3`): one `make
  signoff NUM_CORES=6 SIGNOFF_ARGS=--release` from a clean checkout, with
  the lock beside it, ended with `MAKE SIGNOFF PASSED` in 207 minutes:
  `SIGNOFF PASS` on both revisions (31 passed), own checks, hand-off
  read-back and the three revision comparisons, with r22's figures. Its
  hand-off manifest is in `doc/release.rst` (Views of release 1.2.1).
- Release 1.2.1 (r22, release line `834043b`): `make signoff` on a clean
  checkout rebuilt releases 1.1 and 1.2 (GDS equal to their manifests),
  applied ECO 2 (151 and 152 cells added, 2 removed, none moved) and judged
  both revisions: 30 checks passed on each, `record` failed on the excepted
  endpoints alone, which the two new scan flops raise by two. After they
  were recorded (`2bfab4c`), `signoff run --release` on r22's databases
  with the lock compared: `SIGNOFF PASS` on both revisions (31 passed). Own checks, hand-off read-back
  and the comparisons with release 1.2 passed in r22.
- The main line's sources carry ECO 2's mends (`aa50974`), and the locked
  testbench passes on them and fails on release 1.2's RTL.
- Release 1.1: `make signoff` from a clean checkout of `c61c585` (r18, 174
  minutes at 6 threads a revision) ended with `MAKE SIGNOFF PASSED`, both
  revisions at `SIGNOFF PASS` (28 passed), own checks, hand-off read-back
  and revision comparison passed. `signoff run --release` on both closing
  databases, with the lock compared: `SIGNOFF PASS` (30 passed) on both.
- Release 1.2 (r20): `make signoff NUM_CORES=6 SIGNOFF_ARGS=--record` from
  a clean checkout of `cd978a1`, with the lock beside it, ended with `MAKE
  SIGNOFF PASSED` after 333 minutes: `SIGNOFF PASS` on `melrose_base`
  and `melrose_final` (29 passed) and on the two ECO levels (30
  passed), own checks, hand-off read-back
  and the revision comparisons (ECO against ECO, each against release 1.1)
  passed. `signoff run --release` on both ECO databases, lock compared:
  `SIGNOFF PASS` (31 passed). The rebuilt release 1.1 databases and
  the ECO databases are byte for byte those of r18 and r19, release 1.1's
  views equal its manifest in all 16 lines on both revisions, and release
  1.2's views equal r19's manifests in all 16 lines on both revisions, GDS and SPEF included.
- ECO 1 (r19, the development run on r18's databases): the RTL, test and
  model patches, the ECO stage and its levels; no start cell moved, 15 and
  14 cells added, 50 nets routed again on each, timing equal to release
  1.1's.
- ECO 1's test patch fails on release 1.1's RTL in the cases of the defect
  (`runs/r19_eco1_tests_on_1.1.txt`) and passes on the patched RTL, in the
  gate simulation and with coverage and mutants at the revisions' bars.
- Utilization within its band on both revisions (51.2 % and 55.1 %), power
  not above release 1.0's (60.4 against 78.5 mW, 64.9 against 85.5 mW).
- Area accounting of release 1.0 and 1.1 by class and inserting step
  (`scripts/area_accounting.py`, `runs/r14_area_recovery.rst`, tables in
  `doc/release.rst`).
- Hand-off GDS and SPEF carry the time of the last commit that changed
  their design inputs, so that a build from any commit with the same
  inputs reproduces the manifest (release 1.1's views date by `c61c585`).
- CI of release 1.2: `.ci/run` passed 9 of 9 on a fresh clone of
  `ac69fd0` with an empty HOME in 19.3 minutes (`NUM_CORES=6`), with the
  ECO levels' `lock,design,bench` and `--early` on the patched copy's
  synthesized netlist (earlier on `653b0ce`: 9 of 9 in 24.5 minutes beside
  the r19 runs).

Open:

- `ID` keeps release 1.2's values, so software cannot tell release 1.2.1
  from 1.2. Release 1.2.1's views were written in r22 and r24, but only
  r24's manifest was kept, so no second build has been compared with it.
- The `clk` register spread is 0.355 ns (base) and 0.627 ns (final) in
  r18 against the plan's budget of 0.30 ns (0.643 and 0.866 ns in release
  1.0). Sign-off's slack, port skew and clock-pin slew pass.
- The final revision carries 2,028 skew pads after the clock tree (29,437 um2,
  6.1 mW) in r18, against 1,376 in release 1.0 and 897 on the base
  revision (area tables in `doc/release.rst`).
- Hold slack at fast is +0.028 ns (base) and +0.031 ns (final) in r18 and
  r20: it passes, with little room for skew that an integration adds.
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
- The release line's `signoff/pending` keeps its `tool:` row:
  `signoff run --early` on a synthesized netlist, whose scan chains are
  not stitched, still fails `exceptions` on the scan input and scan output
  false paths, which `signoff help early` says it leaves unjudged for
  unstitched chains (signoff 1.6d, run r23,
  `runs/r23_early_tool_retry.txt`). The main line runs `--early` only on
  placed databases, with stitched chains.
- No `make signoff` has run from a clean checkout of the main line's
  sources: r27 ran its stages up to the GDS on `54f0ffc` and the rest on
  `a346c97` (see Main line). Release 1.3 is
  signed off once such a run ends with `MAKE SIGNOFF PASSED`; it would
  take about five hours at 6 threads a revision (r27: 121 minutes to the
  GDS, 183 from the repair round to the end).
- The repair round's own view still reads setup better than the
  extraction of its routed result (base of r27: +0.055 against -0.059
  ns), since the nets that it changes are timed on their global route;
  the last-violation rounds take what it leaves (one round on each
  revision in r27).
- Hold at fast on the base revision's closing database is +0.015 ns in
  r27 (sign-off): it passes, with little room for skew that an
  integration adds.
- Why detailed route loses wires of nets on a non-default rule that are
  already routed is not established; the post-route rounds route those
  nets again from their guides (`904d3d8`).
- `make image-REV` writes no picture where the folder `build/flow` does
  not exist, and still ends with status 0.
- The four-state reset check runs on the RTL only. On a netlist it reports
  X on the subordinate's response registers and one scan output, which
  have no reset by design.
- Release 1.3's trials (r21): setup after the repair at global route is
  -0.347 ns (base) and -0.209 ns (final), where release 1.2 had +0.003 and
  -0.002 ns. Release 1.2's tree on the same placed base gave -0.110 ns, so
  the new tree costs about 0.24 ns there, for a reason not yet established.
  In 7 (base) and 10 (final) of the regions with gated and free registers
  their means differ by more than 0.05 ns (at most 0.080 ns). The SRAM
  branch root ladder has one step of 0.103 ns, over the plan's 0.1 ns.
  On r27's closing databases the clock reports read a `clk` register
  spread of 0.196 ns (base) and 0.247 ns (final) and an SRAM clock offset
  of 0.760 and 0.781 ns at slow.

Main line after release 1.2, towards release 1.3:

- `fc96a07` applies ECO 1's RTL, model and test patches once to `rtl/`,
  `model/` and `tb/`. The testbench now equals the locked one byte for
  byte, and `signoff lock` passes.
- `18ff6a7` retires the ECO levels, their stage and patches, and the ECO
  steps of `make signoff` and `make ci`. The `tool:` row of
  `signoff/pending` for `--early` on the ECO levels' synthesized netlist
  went with them, so `signoff/pending` is empty. The generic ECO targets
  were tried with a scratch ECO whose patch takes the RTL back to release
  1.1: `eco-source`, `eco-synth-melrose_base` and `eco-cone-melrose_base`
  found exactly ECO 1's five registers, with r19's bounds mirrored (272
  cells added, 282 removed, 771 nets). `eco-nets-REV` has not run, since
  it needs a routed database.
- Global placement now stops at an overflow of 0.19
  (`GLOBAL_PLACEMENT_ARGS` in `flow/common.mk`). Release 1.2's placement
  ended at 0.21 on both revisions, reverted there on divergence right after
  its last timing-driven repair (r18). On the merged netlist no revert
  came: in the trials of r21 the base spread on to 0.10 and the repair
  after placement was adding 8,000 buffers (+9 % of cell area) when it was
  stopped, and the final revision ran past 17,000 iterations at an
  overflow of 0.34 to 0.38. Stopped at 0.19, the repair after placement
  inserted 1,200 and 1,213 buffers (+0.6 %), as r18's 1,134 on the base.
- `aa50974` applies ECO 2's RTL and model patches once to `rtl/` and
  `model/`, and copies the locked testbench, which now runs the tests of
  the four mends in `traps` and `resets`. `signoff lock` passes, and
  `signoff run signoff/melrose_REV.toml --only
  lock,design,bench,mutants,coverage` passes all five checks on both
  revisions (`SIGNOFF PARTIAL`, as for any `--only` run): bench 16 of 16
  (IPC 1000 permille, taken branch 5, load use 3 cycles), mutants 29 of 30
  and 18 of 20, coverage 99.94 % (base) or 99.95 % (final) of lines and
  99.84 % or 99.85 % of branches (`doc/verification.rst`, section Boot
  seed check). On release 1.2's RTL the same bench fails `traps` and
  `resets` on both revisions (`runs/r22_tests_on_1.2.txt`).
- CI (`.ci/run` with an empty build folder and HOME, `NUM_CORES=6`): on
  `5d2c6cb` it was stopped after 34 minutes with 4 of 5 steps passed and
  the final revision's placement still running (see Open). CI now places
  both revisions side by side and stops a placement after 15 minutes. On
  `1b28108`, with `GLOBAL_PLACEMENT_ARGS=-overflow 0.19` set in the
  environment, it passed 5 of 5 in 11.7 minutes. On `777f165`, with no
  setting in the environment, it passed 5 of 5 in 15.8 minutes beside a
  `make signoff` run of the release line. On `2ac01fa`, on an otherwise
  idle machine, it passed 5 of 5 in 21.8 minutes, on `91c8aa3` in
  19.9 minutes, and on `a346c97` in 19.7 minutes beside r27's sign-off.
- `536eeaf` puts release 1.3's `clk` tree and spare cells into the flow
  (plan, Clock tree structure and Spare cells; review rows R13-1 to
  R13-5), and the commits after it keep the top tree's wire rule through
  global routing. In the trials of r21 on placement, with the flow of
  `536eeaf`: 42 and 44 clock regions, tap means within 0.105 and 0.092 ns
  of each other after the tap balance, a `clk` register spread of 0.236 ns
  (base) and 0.267 ns (final) at slow on placement estimates with no leaf
  pad (release 1.2: 897 and 2,028 pads), 99 spare groups with every
  standard cell within 151 um of one, and 51.30 % and 54.10 % utilization
  at the clock tree stage (r18 at the same stage: 50.26 % and 53.97 %).
  `signoff run --early` passes its four checks on both revisions with the
  spares in.
- r25 (`runs/r25_main_signoff.rst`) ran `make signoff
  SIGNOFF_ARGS=--record` on these sources, restarting a stage where a
  commit changed it. On `990d691` the repair round stopped at its first
  resizer command (`EST-0104`, inconsistent parasitics state);
  `0a8ba50` clears the estimator's record of edited nets in
  `load_parasitics`, and both revisions' repair rounds then ran through.
  The base revision's global route ended one Metal5 wire over capacity
  in the fetch channel (`GRT-0116`); `64de860` holds back no Metal5 there
  (`MELROSE_METAL5_ADJUSTMENT`), and the base then routed with no
  overflow. Detailed route ended with no violation on both revisions.
  `80654a3` makes the last-violation round route again the nets that the
  sign-off extraction reads open (`scripts/open_nets.py`).
- r26 (`runs/r26_main_signoff.rst`) ran `make signoff
  SIGNOFF_ARGS=--record` on `904d3d8` from r25's routed databases, whose
  inputs are unchanged. r25's open nets of the top `clk` tree (53 on the
  base, 54 on the final) all carry the wire rule `CLK_TOP`: detailed
  route on an
  already routed database does not keep such nets connected, as the
  trial `runs/r26_ndr_reroute_trial.sh` shows on the platform's gcd (0
  nets open after the first route, 9 after a round with no edits, 0 when
  the ruled nets' wires are removed first). `904d3d8` removes them before
  each detailed route of a post-route round. In r26 the sign-off
  extraction then found no open net after either round but the base's
  spare tie net, which the last-violation round routed again. The sign-off
  deck passed both revisions' last-violation databases, which became the
  closing databases. Their sign-off failed `electrical` on both revisions
  (slew behind `test_mode`'s port driver, up to 1.477 and 2.146 ns) and
  `slack` on the base (setup -0.113 ns); `b99844e` and r27 mend both.
- r27 (`runs/r27_main_signoff.rst`) found the cause of r26's setup miss
  on the base: the post-route rounds read the platform's stock wire model
  (`setRC.tcl`) for the nets that the resizer changes, which on r27's
  routed base read the long nets of the worst path at 47 to 65 % of the
  extracted capacitance, where the flow's `flow/wire_rc.tcl` reads 93 to
  108 % (`runs/r27_wire_model_check.tcl`). `3835bcd` has them read the
  flow's. `a346c97` times each last-violation round's routed result with
  the sign-off command (`parasitics`, `electrical`, `slack`) and runs
  another round where one fails, and lets the sign-off run's own DRC
  decide on the DRC markers in place of a separate DRC marker round. In
  r27 the extraction of the repair round's result read setup -0.059 ns
  on the base (r26: -0.122 ns); one last-violation round took it to
  +0.045 ns at sign-off (r26: -0.113 ns), with `electrical` passing on
  both revisions (`b99844e`'s repair of `test_mode`'s port driver net).
  The closing databases then passed: `SIGNOFF PASS` on both revisions
  (29 passed), setup +0.045 and +0.165 ns at slow, hold +0.015 and
  +0.031 ns at fast, utilization 52.4 % and 54.6 %, power 58.760 and
  59.811 mW, no sign-off DRC marker; own checks, hand-off read-back and
  revision comparison passed, and `make signoff` ended with `MAKE
  SIGNOFF PASSED`. `runs/signoff.csv` holds r27's figures of both
  revisions.

## Tools

The project needs the sign-off command `signoff`, which is the project's
sign-off (only `SIGNOFF PASS` is signed off), OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys (with read_slang), Verilator,
Icarus Verilog, KLayout, Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`.
`make signoff` needs 25 GB of free disk under the build folder and 44 GiB
of available memory, and checks both before it starts; it runs both
revisions side by side at `NUM_CORES` (6) threads each.

## Use

- Test command, as CI runs it: `make ci`.
- Flow stages of a revision (`melrose_base` or `melrose_final`): `make
  synth-REV`, `floorplan-`, `place-`, `cts-`, `grt-`, `route-`, `gds-`, then
  `eco-REV`, the post-route repair on the sign-off command's extraction
  (variant `eco`), and `eco-fix-REV`, the last-violation rounds on the
  extraction of that result (variant `eco_fix`): after each round the
  sign-off command's `parasitics`, `electrical` and `slack` checks judge
  its routed result, and another round runs where one fails, up to
  `ECO_FIX_ROUNDS` (3). `make closing-REV` runs these, copies `eco_fix`
  as the closing database (variant `eco_drc`) and runs the sign-off
  command, views, clock reports and own checks on it; where the sign-off
  DRC has markers, `drc-fix-REV` routes the nets at them again and all of
  these run again. `drc-round-REV` runs the sign-off DRC alone and the
  same fix, for a level whose sign-off runs apart.
  `handoff-REV` (or `make handoff` for both) writes the hand-off views (GDS,
  LEF, Liberty, SPEF and the SDC of each mode at three corners, netlists with
  and without supplies, and a manifest) from it into `build/REV/handoff/`, and
  `check-handoff-REV` reads them back. `make compare-revisions` compares the
  two revisions' outline, pins, macros and scan chains. Results land under
  `build/REV/`.
- `make signoff` checks that 25 GB are free under the build folder and
  that 44 GiB of memory are available (`disk-check`, `mem-check`), builds
  both revisions side by side from synthesis through the closing
  rounds, then runs the sign-off command on each closing database, writes
  and reads back the hand-off views, reports the clock trees and runs the
  own checks, and compares the revisions. It ends with `MAKE SIGNOFF
  PASSED` or `MAKE SIGNOFF FAILED`. At 6 threads a revision r27 took 121
  minutes to the GDS and 183 from the repair round to the end; r18
  (release 1.1) took 174 in all.
  `make integration-tables RUN=NAME` then writes the generated tables of
  `doc/integration.rst`.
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
- A later ECO (plan, Late changes) is named by `ECO=NAME`: `make
  eco-source` copies `rtl tb tests model` into `build/NAME/source` and
  applies `eco/NAME/*.patch`, `eco-synth-REV` synthesizes the copy into
  `build/NAME/REV`, `eco-cone-REV` writes the ECO's bounds
  (`scripts/eco_cone.py`), and `eco-nets-REV` lists the cells and nets
  that the ECO's flow variant `NAME` changed against the closing database
  (`scripts/eco_nets.py`). ECO 1's and ECO 2's patches, stages and make
  files (`eco/`, `flow/eco1.tcl`, `flow/eco2.tcl`, `flow/eco2.targets`,
  `flow/eco_image.tcl`, `mk/eco1.mk`, `mk/eco2.mk`, `scripts/eco_find.py`)
  are kept outside this line's build and CI. They run at the release line's
  commit `834043b`, whose `make signoff` builds releases 1.1, 1.2 and
  1.2.1.
- Earlier releases rebuild from their own commits, in a checkout with no
  lock beside it, because the lock now holds the merged testbench, which
  no earlier release's testbench equals. The sign-off's lock check is then
  not applicable. For release 1.2: `git worktree add
  ../releases/melrose-1.2 cd978a1`, then `make signoff` there (`c61c585`
  for release 1.1, `2d101ed` for release 1.0). Release 1.0's GDS and SPEF
  views carry the time they were written, so those two checksums differ
  from its manifest on a rebuild.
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
| `signoff/` | sign-off configuration per revision, shared setup, locked limits, pending items |
| `designs/` | design files of both revisions |
| `eco/` | ECO 1's and ECO 2's RTL and model patches, merged into `rtl/` and `model/`, kept for the release line |
| `doc/` | plan, interface, design review, integration and verification notes |
| `runs/` | run table and run records |
