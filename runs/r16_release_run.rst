r16: make signoff of the 1.1 flow, and the weak-driver fix
==========================================================

``make signoff NUM_CORES=6 SIGNOFF_ARGS=--record`` from a clean checkout
of commit ``a9f7eaa`` (the flow of ``b9537b9``: r15's flow with every SRAM
clock net routed again where one is), started at 19:46, ended at 22:50
(184 minutes) with ``MAKE SIGNOFF FAILED``: the base revision at
``SIGNOFF PASS``, the final revision at ``SIGNOFF FAIL`` on ``electrical``
alone. Release 1.1 is therefore not declared on this run.

Up to the routed database (``base/6_final.odb``) both revisions are the
same files as in r15 (same checksums of ``4_1_cts.odb``, ``5_2_route.odb``
and ``6_final.odb``), so r15's flow figures stand for r16 up to routing
(``runs/r15_release_candidate_run.rst``).

Repair rounds
-------------

Slow corner for setup, fast for hold, ns, the flow's timing on the sign-off
command's extraction:

================================================  ==============  ==============
figure                                            base            final
================================================  ==============  ==============
repair round: setup, hold before                  +0.138, -0.004  +0.098, +0.007
repair round: setup, hold after                   +0.138, +0.031  +0.098, +0.031
repair round's detailed route (violations)        0               0
last-violation round: setup, hold before          +0.141, +0.028  +0.090, +0.031
far-end loads moved behind a repeater             9               17
sign-off DRC of the last-violation round          clean           clean
================================================  ==============  ==============

The final revision's repair round, which had stopped on DRT-1231 in r15,
routed to 0 violations with every SRAM clock net routed again.

Sign-off
--------

``make signoff``'s sign-off runs (``--record``, no lock in the checkout)::

  SIGNOFF PASS melrose_base: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
  FAIL  electrical   17 of 19 items passed, 298 s
          fail slew/func/slow_1p08V_125C: 6 pins over; worst ANTENNA_209/A 1.055 ns (at most 1), eco_repeater_4/A 1.048 ns (at most 1)
          fail slew/shift/slow_1p08V_125C: 6 pins over; worst ANTENNA_209/A 1.055 ns (at most 1), eco_repeater_4/A 1.048 ns (at most 1)
  SIGNOFF FAIL melrose_final (not signed off): 27 passed; failed: electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

``signoff run --release`` from the project checkout (lock compared) on the
two closing databases (variant ``eco_drc``), with r16's recorded figures
in ``runs/signoff.csv``, 16 and 17 minutes::

  SIGNOFF PASS melrose_base: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF FAIL melrose_final (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults

The hand-off views of both revisions were written and read back (``HAND-OFF
CHECK PASSED`` on both), the revisions compared (``REVISION COMPARISON
PASSED``), and the own checks passed on both: four-state reset, layout,
scan shift through the 8 chains, stricter antenna deck.

=============================================  =====================  =====================
figure (closing database)                      base                   final
=============================================  =====================  =====================
setup at slow (sign-off)                       +0.141 ns              +0.008 ns
hold at fast (sign-off)                        +0.028 ns              +0.031 ns
cell area, utilization (layout check)          811,576 um2, 51.2 %    872,093 um2, 55.1 %
power over the workload, typical (sign-off)    60.4 mW                64.9 mW
clk register spread at slow                    0.355 ns               0.627 ns
SRAM clocks ahead of the register mean, slow   0.657 ns               0.814 ns
worst clock-pin slew at slow                   0.154 ns               0.153 ns
=============================================  =====================  =====================

The final's sign-off setup slack (+0.008 ns, from
``u_execute.u_mul.bit_propagate[19]`` to a register file entry) is
0.08 ns below the flow's +0.090 ns on the extraction before the
last-violation round. The path runs through the net below: 0.81 ns in its
driver ``fanout33136`` and 0.62 ns in the repeater ``eco_repeater_4``
that the round placed on it.

The final revision's slew misses
--------------------------------

All six pins are on one net. In the repaired database a ``sg13g2_buf_1``
(``fanout33136``, placed by the placement repair at (442.6, 903.4)) drives
a register's D input and two buffers beside it and, about 360 um away, the
buffer ``fanout33135`` and the diode ``ANTENNA_209``. The last-violation
round moved the four loads over 80 % of the limit behind an
``sg13g2_buf_4`` each, placed halfway to the driver: three of them land
beside the driver, and the diode 33 um from the far buffer stays on the
net. The driver then still drives the whole wire, now with four buffer
inputs on it, and reads 1.047 ns at its own output. A repeater cannot mend
a driver that is too weak for its wire.

The last-violation round now first sizes up, in place, every
``sg13g2_buf`` or ``sg13g2_inv`` below size 4 that drives such a load or
whose own output is over 80 % of the limit, and finds the far-end loads
again after that (commit ``2bb8fd3``, ``flow/eco_fix.tcl``).

Trial t16
---------

The fixed round (``make eco-fix-REV``, 6 threads) on copies of r16's
repaired databases of both revisions, then ``make drc-round-REV`` and the
sign-off command on its result:

================================================  ==============  ==============
figure                                            base            final
================================================  ==============  ==============
drivers sized up                                  1               4
far-end loads moved behind a repeater             6               2
electrical, slack (``--only``, variant eco_fix)   pass, pass      pass, pass
sign-off DRC of the round (DRC marker round)      clean           clean
setup, hold (sign-off)                            +0.141, +0.028  +0.090, +0.031
cell area (sign-off), utilization                 811,540 um2,    871,910 um2,
                                                  51.2 %          55.1 %
power over the workload, typical                  60.4 mW         64.9 mW
``--release`` on the trial's closing database     PASS (30)       PASS (30)
================================================  ==============  ==============

``signoff run --release`` from the project checkout (lock compared, r16's
recorded figures in ``runs/signoff.csv``) on the trial's closing databases
(variant ``eco_drc`` of the trial's build folder), 12 minutes each::

  SIGNOFF PASS melrose_base: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS melrose_final: 30 passed; not applicable: frozen, rebuilt, levels, faults

These databases come from r16's repaired databases and a round of the
later commit, not from one ``make signoff``, so they are no release. The
trial shows what the fixed round gives on the same input; the own checks,
views and clock reports were not run on them.

On the final revision ``fanout33136`` and ``fanout33142`` went from
``sg13g2_buf_1`` and ``place29575`` and ``place29781`` from ``sg13g2_buf_2``
to ``sg13g2_buf_4``; on the base ``fanout31232`` from ``sg13g2_buf_1``.

Views
-----

A second build of both revisions' views from another clean checkout of
``a9f7eaa`` on r16's closing databases (``make handoff-REV
BUILD_DIR=... HANDOFF_DIR=...``, 2 threads, 9 minutes each) gave manifests
equal line for line to the run's, GDS and SPEF included. The manifests are
in ``doc/release.rst``.

Floorplan against release 1.0
-----------------------------

``scripts/compare_revisions.py --labels 2d101ed r16`` of release 1.0's
placement (built from ``2d101ed`` by ``make compare-release`` in r13's
build folder) against r16's closing databases: die, core, 389 pins, 14
macros with master, position and orientation, and 8 scan chains the same
on both revisions (``REVISION COMPARISON PASSED`` twice).

Area and power by class
-----------------------

``scripts/area_accounting.py`` with the sign-off run's per-instance power,
set beside release 1.0's (r13) by ``scripts/area_compare.py``; the tables
are in ``doc/release.rst``. The base's closing database has the same cells
as r15's. On the final revision the tree builder's buffers went from
97,025 to 21,582 um2 and from 29.7 to 15.2 mW, and the skew pads rose from
1,376 to 2,028 cells (20.0 to 29.4 thousand um2) at 6.1 mW against 7.6 mW.
