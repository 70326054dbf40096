r28: make signoff from a clean checkout of the main line, with the memory check
===============================================================================

``make signoff SIGNOFF_ARGS=--record`` (6 threads a revision, the
Makefile's default) ran on a clean clone of ``84ad2b3`` with the lock
beside it (``signoff lock``: ``LOCK PASS``) and an empty build folder,
from 2027-01-01 20:27 to 2027-01-02 01:48 UTC (320 minutes), in one command, and ended
with ``MAKE SIGNOFF PASSED``. The machine has 15 cores and 47 GiB of memory
(``MemTotal`` 49,487,512 kB); ``disk-check`` read 120 GB free and
``mem-check`` 46 GiB of memory available.

``84ad2b3`` adds ``mem-check`` to ``make signoff``: the closing stage
runs both revisions' sign-off runs, hand-off views, clock reports and own
checks side by side, and their memory adds up. The run now checks first
that ``SIGNOFF_MIN_MEM_GB`` (44 GiB) are available. ``make mem-check
SIGNOFF_MIN_MEM_GB=1000`` fails (``mem-check: 46 GiB of memory available,
make signoff needs 1000 GiB``, exit 2), and with the default it passes.
Nothing else in the flow changed from r27's commits, and no limit, margin
or check changed.

Memory
------

``runs/r28_mem_sample.sh`` sampled the run's process session every 5 s
(3,819 samples): the summed resident set of its processes, and the
machine's ``MemTotal - MemAvailable``. Pages shared between processes
count once per process in the first, so it bounds the run's need from
above. Its output::

  samples 3819
  peak session rss 32.45 GiB at 2027-01-02T00:22:19Z (python3:5.36 python3:5.06 cc1plus:3.87)
  peak machine used 32.01 GiB at 2027-01-02T00:22:19Z

The stages up to the last-violation rounds stayed under 12.8 GiB. The
peak falls in the closing stage, with both revisions' sign-off runs, their
hand-off views' second extraction and own checks side by side: the
summed resident set was over 28 GiB from 00:14:50 to 00:25:05 and over 30
GiB in 14 samples; the two largest processes were the sign-off runs'
Python processes at about 5 GiB each. The samples' time base is UTC, as in
this record. From 00:16 to 00:18 one OpenROAD process outside the run
wrote the layout pictures below; it counts in the machine column only.
The run's need, 32.45 GiB at most, is within the 44 GiB that
``mem-check`` asks for. A machine with 23 GiB or less cannot hold it.

Stages up to the GDS
--------------------

===================  ==============  ==============
stage ends at        base            final
===================  ==============  ==============
synthesis            20:29           20:30
global placement     20:37           20:37
clock tree           20:50           20:51
global route         21:14           21:17
detailed route       22:35           22:40
GDS                  22:40           22:45
===================  ==============  ==============

Global route ended with no overflow (``Total ... 0 / 0 / 0``) and detailed
route with no violation (``DRT-0199 Number of violations = 0``) on both
revisions. The stages took 12 to 18 minutes longer than r27's, on
another machine, with CI running at ``nice 19`` beside them from 20:28 to
20:47.

Repair round
------------

The repair round on the sign-off extraction of the routed database (log
excerpts of ``6_0_eco.log``, base then final)::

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

These are r27's lines to the digit. The sign-off extraction of the result
read setup -0.059 ns at slow on the base and +0.166 ns on the final, and
the base's spare tie net open (``parasitics`` failed there, as in r27),
which the last-violation round routes again.

Last-violation rounds
---------------------

One round on each revision; its own view (``6_0_eco_fix_1.log``), then the
sign-off command's checks on its routed result (log excerpts, base then
final)::

  before slow: setup WNS -0.059 TNS -0.1, hold WNS 0.184 TNS 0.000
  [INFO RSZ-0040] Inserted 1 buffers.
  [INFO RSZ-0051] Resized 2 instances: 2 up, 0 up match, 0 down, 0 VT
  [INFO RSZ-0043] Swapped pins on 2 instances.
  setup_repaired slow: setup WNS 0.054 TNS 0.0, hold WNS 0.184 TNS 0.000
  Port test_mode now drives eco_port_drive_1
  Cells added by the repair of the port drivers' nets: 3
  Far-end loads moved behind a repeater: 7
  Nets that the extraction reads open, routed again: 1
  figures: period_ns=8.194 setup_slack_ns=0.044691 hold_slack_ns=0.015309
  Last-violation round 1, sign-off parasitics electrical slack: pass pass pass

  before slow: setup WNS 0.166 TNS 0.0, hold WNS 0.188 TNS 0.000
  setup_repaired slow: setup WNS 0.166 TNS 0.0, hold WNS 0.188 TNS 0.000
  Port test_mode now drives eco_port_drive_1
  Cells added by the repair of the port drivers' nets: 4
  Far-end loads moved behind a repeater: 1
  Nets that the extraction reads open, routed again: 0
  figures: period_ns=8.194 setup_slack_ns=0.16451 hold_slack_ns=0.031338
  Last-violation round 1, sign-off parasitics electrical slack: pass pass pass

The base's repair round still reads 0.114 ns better in its own view than
the extraction of its result (+0.055 against -0.059 ns), as listed open
in the README.

Sign-off
--------

Each revision's last-violation database was copied as its closing
database (``eco_drc``), and the sign-off run, views, clock reports and own
checks ran on it, both revisions side by side. The sign-off DRC found no
marker on either, so no net was routed again (log excerpts, base then
final)::

  PASS  drc          3 of 3 items passed, 5892 s
  SIGNOFF PASS melrose_base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  sign-off DRC of eco_fix: pass
  HAND-OFF CHECK PASSED

  PASS  drc          3 of 3 items passed, 5567 s
  SIGNOFF PASS melrose_final: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  sign-off DRC of eco_fix: pass
  HAND-OFF CHECK PASSED

  REVISION COMPARISON PASSED
  MAKE SIGNOFF PASSED

Figures (sign-off, ``runs/signoff.csv``; layout check; clock reports),
base then final; each equals r27's to the digits shown, and
``runs/signoff.csv`` did not change:

- setup at slow +0.045 and +0.165 ns (0.044691 and 0.164508); hold at
  fast +0.015 and +0.031 ns (0.015309 and 0.031338);
- utilization 52.4 % (829,669 um2) and 54.6 % (864,315 um2), against 52
  and 56 % +- 2;
- power over the workload 58.760 and 59.811 mW; static IR drop 0.118 and
  0.130 % (base), 0.097 and 0.129 % (final) per rail;
- ``clk`` register spread at slow 0.196 and 0.247 ns (5,162 and 5,217
  registers), SRAM clock offset 0.760 and 0.781 ns;
- wire length 3,746,520 and 3,843,816 um; excepted endpoints 606 on both;
- mutants 29 of 30 and 18 of 20 on both; coverage 99.943 % and 99.945 %
  of lines, 99.843 % and 99.847 % of branches;
- 99 spare groups, every standard cell within 155.9 and 151.4 um of one.

Own checks on both closing databases: ``X CHECK PASSED``, ``FLOORPLAN
CHECK PASSED``, ``LAYOUT CHECK PASSED``, ``SCAN SHIFT PASSED``,
``antenna_strict: PASS``. The sign-off DRC took 98 and 93 minutes (r27:
87 and 83). The hand-off manifests are in ``doc/release.rst`` (Views of
release 1.3).

Not run
-------

- ``signoff run --release`` on the closing databases.
- A ``make signoff`` on a machine with less than 44 GiB of memory
  available: it stops at ``mem-check``.

CI: ``.ci/run`` on a fresh clone of ``84ad2b3`` (empty HOME and build
folder, ``NUM_CORES=6``, at ``nice 19`` beside this run's first stages)
passed 5 of 5 in 1160 s.

Layout pictures of the closing databases (``flow/save_image.tcl`` on
``eco_drc/6_final.odb``, scaled to 640 pixels wide with ImageMagick's
``convert``): ``runs/img/r28_base_closing.png``,
``runs/img/r28_final_closing.png``.
