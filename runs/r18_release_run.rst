r18: release 1.1
================

``make signoff NUM_CORES=6 SIGNOFF_ARGS=--record`` from a clean checkout
of commit ``c61c585``, started at 00:51, ended at 03:46 (174 minutes)
with ``MAKE SIGNOFF PASSED``. This is the release run of release 1.1.

Run r17, the same command on ``ae8e9ac`` (the flow with the weak-driver
fix but without the SRAM branch trim below), was started 20 minutes
earlier and stopped in detailed routing at 01:27, since the two runs
together asked for 24 threads on 15 cores. It decided nothing.

Up to the routed database (``base/6_final.odb``) both revisions are the
same files as in r16 (same checksums of ``3_place.odb``, ``4_cts.odb``,
``5_2_route.odb`` and ``6_final.odb``), and so is the repair round's
trim of the SRAM branch (0.791 ns on the base, 0.857 ns on the final, in
the round's own reading).

SRAM branch after the repair round
----------------------------------

On r16's closing base the SRAM clocks came 0.657 ns ahead of the register
mean at slow, under the plan's 0.7 to 0.9 ns (release 1.0: 0.804 ns). The
repair round trims the branch on the extraction of the database it
starts from and read 0.791 ns after its last step. It then routes every
SRAM clock net again, since one of them changed (``b9537b9``), and the
extraction of the new wires moved the offset by 0.13 ns. On the final
revision the same rerouting moved it by 0.04 ns.

The last-violation round, which is timed on the extraction of the
repaired database, now reads the offset again and, where it lies outside
0.7 to 0.9 ns, takes out or adds one stage at the branch root
(``c61c585``, ``flow/eco_fix.tcl``). Only the root's own nets change, so
the SRAM clock nets keep their wires. Its log on the base of r18::

  SRAM clock offset on the repaired extraction 0.682 ns
  Taking out clk_sram_eco_stage_1 behind clk_sram_root
  SRAM clock offset 0.860 ns

The round reads 0.025 ns more than the clock report, which loads one
corner a session (0.682 against 0.657 ns on the same database). The final
revision read 0.840 ns and was left as it was.

Trial t17 ran the new round on copies of r16's repaired databases, with
``make eco-fix-REV`` at 4 threads and the sign-off command's parasitics,
electrical, slack and clocks checks on the result. Its figures equal
r18's rounds below: the base's clock report read 0.831 ns at slow, setup
+0.141 ns and hold +0.028 ns, the final's +0.090 and +0.031 ns. Its DRC
marker rounds were stopped unfinished to free the cores for r18.

Repair rounds
-------------

Slow corner for setup, fast for hold, ns, the flow's timing on the sign-off
command's extraction:

================================================  ==============  ==============
figure                                            base            final
================================================  ==============  ==============
repair round: setup, hold before                  +0.138, -0.004  +0.098, +0.007
repair round: setup, hold after                   +0.138, +0.031  +0.098, +0.031
last-violation round: setup, hold before          +0.141, +0.028  +0.090, +0.031
SRAM branch stage taken out                       1               0
weak drivers sized up                             1               4
far-end loads moved behind a repeater             6               2
sign-off DRC of the last-violation round          clean           clean
================================================  ==============  ==============

Sign-off
--------

``make signoff``'s sign-off runs (``--record``, no lock in the checkout)::

  SIGNOFF PASS melrose_base: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
  SIGNOFF PASS melrose_final: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
  REVISION COMPARISON PASSED
  MAKE SIGNOFF PASSED

``signoff run --release`` from the project checkout (lock compared) on the
two closing databases (variant ``eco_drc``), with r18's recorded figures
in ``runs/signoff.csv``, 12 minutes each::

  SIGNOFF PASS melrose_base: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS melrose_final: 30 passed; not applicable: frozen, rebuilt, levels, faults

The hand-off views of both revisions were written and read back (``HAND-OFF
CHECK PASSED`` on both, the views' netlist and SPEF timed flat within
0.1 ps of sign-off's slack), and the
own checks passed on both: four-state reset, floorplan and layout, scan
shift through the 8 chains, stricter antenna deck.

=============================================  =====================  =====================
figure (closing database)                      base                   final
=============================================  =====================  =====================
setup at slow (sign-off)                       +0.141 ns              +0.090 ns
hold at fast (sign-off)                        +0.028 ns              +0.031 ns
cell area, utilization (layout check)          811,525 um2, 51.2 %    871,906 um2, 55.1 %
power over the workload, typical (sign-off)    60.4 mW, clock 22.7    64.9 mW, clock 26.0
static IR drop, worst rail (sign-off)          0.15 %                 0.22 %
clk register spread at slow (clock report)     0.355 ns               0.627 ns
SRAM clocks ahead of the register mean, slow   0.831 ns               0.814 ns
mutants caught, all / control                  29 of 30, 18 of 20     29 of 30, 18 of 20
=============================================  =====================  =====================

Against r16 the base lost 51 um2 (811,576 to 811,525 um2): the pad
behind the SRAM branch root and three cells of the last-violation round.
On the final revision the weak-driver sizing took away the six slew
misses and the +0.008 ns path, and the last-violation round placed 3
cells instead of 18 (872,093 to 871,906 um2).

Views
-----

A second build of both revisions' views from another clean checkout of
``c61c585`` on r18's closing databases (``make handoff-REV
BUILD_DIR=... HANDOFF_DIR=...``, 2 threads, 7 minutes each) gave
manifests equal line for line to the run's, GDS and SPEF included. The
manifests are in ``doc/release.rst``.

Floorplan against release 1.0
-----------------------------

``scripts/compare_revisions.py --labels 2d101ed r18`` of release 1.0's
placement (built from ``2d101ed`` by ``make compare-release`` in r13's
build folder) against r18's closing databases: die, core, 389 pins, 14
macros with master, position and orientation, and 8 scan chains the same
on both revisions (``REVISION COMPARISON PASSED`` twice).

Area and power by class
-----------------------

``scripts/area_accounting.py`` with the per-instance power of the
``--release`` runs, set beside release 1.0's (r13) by
``scripts/area_compare.py``. The tables are in ``doc/release.rst``. The
largest change is the tree builder's buffers: 90,130 to 22,101 um2 and
26.4 to 15.5 mW on the base, 97,025 to 21,582 um2 and 29.7 to 15.1 mW on
the final. The builder's delay buffers (7,711 and 7,575 um2) and the hold
repair after global route are gone on the base. The skew pads went down
on the base (14,239 to 13,020 um2) and up on the final (19,973 to
29,437 um2, 2,028 cells), where they draw 6.1 mW against 7.6 mW.

Not run
-------

- ``make compare-release`` on r18's build. The comparison above read the
  release 1.0 placement that it built in r13's build folder.
- Trial t17's DRC marker rounds, stopped to free the cores. r18's rounds
  ran in full.
- A rebuild of release 1.0 from ``2d101ed``.
