r27: make signoff on the main line with the flow's wire model in the post-route rounds
=====================================================================================

The run started at 06:19 on a clean clone of ``54f0ffc`` with the lock
beside it and an empty build folder: ``make signoff
SIGNOFF_ARGS=--record`` (6 threads a revision, the Makefile's default).
Synthesis, floorplan, placement, clock tree, global and detailed route and
the GDS of both revisions ran in it, from 06:19 to 08:20. It was stopped at
08:53 in the repair round, once the cause below was found, and its
checkout was brought to ``a346c97``. The commits between change no input
of the stages up to the GDS (``git diff --stat 54f0ffc a346c97``:
``Makefile`` targets from the repair round on, ``flow/eco_open.tcl``,
``flow/eco.tcl``, ``flow/eco_fix.tcl``, ``flow/clock_tree_report.tcl``,
``flow/ci_checks.tcl``, ``README.md``, ``runs/signoff.csv``). ``make -n
gds-REV`` then had nothing to run, and ``make signoff
SIGNOFF_ARGS=--record`` started again at 08:54 in the same build folder,
from the repair round. So every stage after the GDS ran on ``a346c97``;
this is not a run from a clean checkout of ``a346c97``.

Stages up to the GDS
--------------------

===================  ==============  ==============
stage ends at        base            final
===================  ==============  ==============
synthesis            06:21           06:21
global placement     06:28           06:29
clock tree           06:40           06:41
global route         07:02           07:04
detailed route       08:10           08:15
GDS                  08:15           08:20
===================  ==============  ==============

Global route ended with no overflow and detailed route with no violation
on both revisions. The repair round's first steps read r26's figures
(base: 35 taps padded, setup -0.112 ns at slow on the extraction before
the repair); the databases were not compared with r25's.

Cause of the base revision's setup miss
---------------------------------------

Every post-route round opens the routed database with
``flow/eco_open.tcl``. At ``54f0ffc`` it sourced the platform's stock
``setRC.tcl``, while the flow's own stages read the calibrated
``flow/wire_rc.tcl`` (``LAYER_PARASITICS_FILE``, through ORFS's
``load.tcl``). The resizer times every net that it changes on that wire
model, over the sign-off extraction that the round reads for the rest.

``runs/r27_wire_model_check.tcl`` opens the routed base of this run as
the rounds do and times the worst setup path at slow three ways (log
excerpt; the path is ``u_issue.pending[28]`` to
``u_decode.decoded_instruction[12]``)::

  before slow: setup WNS -0.111 TNS -0.2, hold WNS 0.078 TNS 0.000
  -0.1110   slack (VIOLATED)        # sign-off extraction
  stock_grt slow: setup WNS 0.126 TNS 0.0, hold WNS 0.081 TNS 0.000
  0.2548   slack (MET)              # every net on the platform's setRC.tcl
  calibrated_grt slow: setup WNS -0.376 TNS -0.9, hold WNS 0.080 TNS 0.000
  -0.3761   slack (VIOLATED)        # every net on flow/wire_rc.tcl

On the path's long nets the stock model reads about half the extracted
capacitance, and the flow's model within 8 % (pF at the driver, slow)::

  driver          extraction   setRC.tcl   wire_rc.tcl
  place21558/X    0.1084       0.0700      0.1013
  place21557/X    0.1784       0.0888      0.1845
  place21357/X    0.1678       0.0810      0.1751
  place21356/X    0.2408       0.1516      0.2595
  place20767/X    0.3514       0.1645      0.3635

So a resize, pin swap or buffer on a long net read as a gain that the
routed result did not keep. In r26 both rounds on the base read +0.055 ns
after their setup repair, and the extraction of their results -0.122 and
-0.113 ns. The flow's model reads the short nets high (the path as a
whole -0.376 ns), which makes the repair do more than it needs, not less.

``3835bcd`` makes ``flow/eco_open.tcl`` source ``LAYER_PARASITICS_FILE``,
and ``flow/clock_tree_report.tcl`` (reports before routing) and
``flow/ci_checks.tcl`` with it. ``a346c97`` makes ``eco-fix-REV`` time
each last-violation round's result with the sign-off command (``--only
parasitics,electrical,slack``) and run another round on that result where
one of them fails, up to three; and ``closing-REV`` takes the sign-off
run's own DRC in place of a separate DRC marker round, which ran the same
deck on the same GDS before it (98 minutes in r26).

Repair round
------------

Log excerpts, base then final::

  Tap balance on extraction round 0: stage 0.100 ns, 35 taps padded, 51 stages in all
  before slow: setup WNS -0.112 TNS -0.1, hold WNS 0.157 TNS 0.000
  repaired slow: setup WNS 0.055 TNS 0.0, hold WNS 0.157 TNS 0.000
  repaired fast: setup WNS 2.889 TNS 0.0, hold WNS 0.032 TNS 0.000
  Cells added 166, resized or moved 11, reconnected 151, removed 1

  Tap balance on extraction round 0: stage 0.100 ns, 39 taps padded, 52 stages in all
  before slow: setup WNS -0.913 TNS -0.9, hold WNS 0.001 TNS 0.000
  repaired slow: setup WNS 0.179 TNS 0.0, hold WNS 0.202 TNS 0.000
  repaired fast: setup WNS 2.856 TNS 0.0, hold WNS 0.040 TNS 0.000
  Cells added 150, resized or moved 9, reconnected 145, removed 0

Each detailed route ended with no violation. The sign-off extraction of
the result read the base's spare tie net ``spare_x11_y02_tielo_0_net``
open, as in r25 and r26, and no net of the final. Setup on that extraction
at slow, as the last-violation round reads it first: -0.059 ns on the base
(r26: -0.122 ns), +0.166 ns on the final.

Last-violation round
--------------------

One round on each revision; its own view, then the sign-off command's
parasitics, electrical and slack checks on its routed result (log
excerpts, base then final)::

  before slow: setup WNS -0.059 TNS -0.1, hold WNS 0.184 TNS 0.000
  [INFO RSZ-0040] Inserted 1 buffers.
  [INFO RSZ-0051] Resized 2 instances: 2 up, 0 up match, 0 down, 0 VT
  [INFO RSZ-0043] Swapped pins on 2 instances.
  setup_repaired slow: setup WNS 0.054 TNS 0.0, hold WNS 0.184 TNS 0.000
  Port test_mode now drives eco_port_drive_1
  Cells added by the repair of the port drivers' nets: 3
  Far-end loads moved behind a repeater: 7
  Nets that the extraction reads open, routed again: 1
  PASS  parasitics   3 of 3 items passed, 115 s
  PASS  electrical   19 of 19 items passed, 115 s
  PASS  slack        42 of 42 items passed, 115 s
  figures: period_ns=8.194 setup_slack_ns=0.044691 hold_slack_ns=0.015309
  Last-violation round 1, sign-off parasitics electrical slack: pass pass pass

  before slow: setup WNS 0.166 TNS 0.0, hold WNS 0.188 TNS 0.000
  Port test_mode now drives eco_port_drive_1
  Cells added by the repair of the port drivers' nets: 4
  Far-end loads moved behind a repeater: 1
  PASS  electrical   19 of 19 items passed, 138 s
  PASS  parasitics   3 of 3 items passed, 140 s
  PASS  slack        42 of 42 items passed, 141 s
  figures: period_ns=8.194 setup_slack_ns=0.16451 hold_slack_ns=0.031338
  Last-violation round 1, sign-off parasitics electrical slack: pass pass pass

On the base the round's own view read +0.054 ns after its repair and the
sign-off run +0.045 ns on its routed result (r26: +0.055 and -0.113 ns).
The repair round still reads 0.114 ns better in its own view than the
extraction of its result (+0.055 against -0.059 ns on the base). The nets
that a repair changes are timed on their global route.
``runs/r27_last_violation_view.tcl`` repeats the base's last-violation
round up to its setup repair (run from a scratch copy that sourced the
same flow files) and reports the worst path: after a pin swap at its load
took the net of ``place20663/X`` off the extraction, the estimate read
0.339 pF and 0.155 ns of wire delay there, against 0.326 pF and 0.208 ns
extracted. The repair round changes many more nets than the
last-violation round (166 cells added on the base, against 12).

Sign-off
--------

Each revision's last-violation database was copied as its closing
database (``eco_drc``), and the sign-off run, views, clock reports and own
checks ran on it. The sign-off DRC found no marker on either, so no net
was routed again (log excerpts, base then final)::

  PASS  drc          3 of 3 items passed, 5232 s
  figures: ... cell_area_um2=8.2967e+05 wire_length_um=3.7465e+06 power_mw=58.76 period_ns=8.194 setup_slack_ns=0.044691 hold_slack_ns=0.015309 ...
  SIGNOFF PASS melrose_base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  sign-off DRC of eco_fix: pass

  PASS  drc          3 of 3 items passed, 4985 s
  figures: ... cell_area_um2=8.6431e+05 wire_length_um=3.8438e+06 power_mw=59.811 period_ns=8.194 setup_slack_ns=0.16451 hold_slack_ns=0.031338 ...
  SIGNOFF PASS melrose_final: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  sign-off DRC of eco_fix: pass

  HAND-OFF CHECK PASSED      (both)
  REVISION COMPARISON PASSED
  MAKE SIGNOFF PASSED

The run from the repair round on took 183 minutes (08:54 to 11:57); the
stages up to the GDS had taken 121 (06:19 to 08:20). The sign-off DRC,
with the kit's extra rules on one core, took 87 and 83 minutes of it.

Figures (sign-off, ``runs/signoff.csv``; layout check; clock reports),
base then final:

- setup at slow +0.045 and +0.165 ns; hold at fast +0.015 and +0.031 ns;
- utilization 52.4 % (829,669 um2) and 54.6 % (864,315 um2), against 52
  and 56 % +- 2;
- power over the workload 58.760 and 59.811 mW;
- ``clk`` register spread at slow 0.196 and 0.247 ns (5,162 and 5,217
  registers), SRAM clock offset 0.760 and 0.781 ns;
- wire length 3,746,520 and 3,843,816 um; excepted endpoints 606 on both.

Own checks on both closing databases: ``X CHECK PASSED``, ``FLOORPLAN
CHECK PASSED``, ``LAYOUT CHECK PASSED``, ``SCAN SHIFT PASSED``,
``antenna_strict: PASS``.

Not run
-------

- ``make signoff`` from a clean checkout of ``a346c97`` in one command:
  this run's stages up to the GDS ran on ``54f0ffc``.
- The sign-off run with ``--release``.

Layout pictures of the closing databases (``flow/save_image.tcl`` on
``eco_drc/6_final.odb``, scaled to 640 pixels wide with ImageMagick's
``convert``): ``runs/img/r27_base_closing.png``,
``runs/img/r27_final_closing.png``.
