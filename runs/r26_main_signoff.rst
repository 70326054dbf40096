r26: make signoff on the main line, with the top tree routed again
==================================================================

``make signoff SIGNOFF_ARGS=--record`` (6 threads a revision, the
Makefile's default) on ``904d3d8``, with the lock beside the checkout,
started at 21:52 from r25's databases up to the routed database of each
revision (variant ``base``). Their inputs have the same content at
``904d3d8`` as in r25: the commits since r25 change post-route stages,
run records and documents only. The build folder's files were given one
date, after the checkout's, so that the flow took them as built. The
repair round (variant ``eco``) and all stages after it ran in this run.

Cause of r25's open nets
------------------------

After r25's repair round, the sign-off extraction read 53 (base) and 54
(final) nets of the top ``clk`` tree and its tap stages open, though the
round's detailed route reported no violation. All of them carry the wire
rule ``CLK_TOP`` (double width and spacing, ``flow/clock_top.tcl``).
The guides of ``clk_top_port_1_out`` were the same before and after the
round, and its wire lost its 199 um Metal5 trunk; on the final revision
``clk_top_11101_out`` kept 0.8 um of its 304.1 um (path lengths of the
two databases' DEF).

The trial ``runs/r26_ndr_reroute_trial.sh`` (the platform's gcd, 4
threads) shows the same on a small design. 40 nets get a rule of double
width and spacing and are routed from scratch; then an incremental global
route with no edits and a detailed route run on that database, as in the
post-route rounds. Extracted with the platform's OpenRCX rules::

  route.spef: 0 of 430 nets open
  keep.spef: 9 of 430 nets open _003_ _021_ _027_ _028_ _052_ clknet_0_clk clknet_3_3__leaf_clk net131 net86
  reroute.spef: 0 of 430 nets open

``keep`` runs the round as ``flow/eco_close.tcl`` did in r25;
``reroute`` removes the ruled nets' wires before detailed route.
``904d3d8`` does the same in ``flow/eco_close.tcl``, before each detailed
route of a round (the first, and the one after antenna repair). Which
step of the router loses the wires was not established.

Repair round
------------

The round's resizer steps give r25's figures (log excerpts, base then
final)::

  Tap balance on extraction round 0: stage 0.100 ns, 35 taps padded, 51 stages in all
  repaired slow: setup WNS 0.055 TNS 0.0, hold WNS 0.157 TNS 0.000
  repaired fast: setup WNS 2.889 TNS 0.0, hold WNS 0.032 TNS 0.000
  Nets on a non-default rule routed again: 153
  [INFO GRT-0015] Inserted 2 diodes.
  Nets on a non-default rule routed again: 242

  Tap balance on extraction round 0: stage 0.100 ns, 39 taps padded, 52 stages in all
  repaired slow: setup WNS 0.179 TNS 0.0, hold WNS 0.202 TNS 0.000
  repaired fast: setup WNS 2.873 TNS 0.0, hold WNS 0.040 TNS 0.000
  Nets on a non-default rule routed again: 168
  [INFO GRT-0015] Inserted 4 diodes.
  Nets on a non-default rule routed again: 259

Each detailed route ended with no violation, and took 15 to 19 minutes.
The sign-off extraction of the round's result (``signoff run --only
parasitics``) passed on the final revision and read one net open on the
base, the spare tie net ``spare_x11_y02_tielo_0_net`` that r25 found open
before the round as well.

Last-violation round
--------------------

The base revision's round routed the spare tie net again; its
extraction and the final revision's then passed (``parasitics``, 3 of 3
items on each). The round's own view (log excerpts, base then final)::

  before slow: setup WNS -0.122 TNS -0.1, hold WNS 0.190 TNS 0.000
  setup_repaired slow: setup WNS 0.055 TNS 0.0, hold WNS 0.190 TNS 0.000
  Port test_mode now drives eco_port_drive_1
  Far-end loads moved behind a repeater: 3
  Nets that the extraction reads open, routed again: 1

  before slow: setup WNS 0.167 TNS 0.0, hold WNS 0.183 TNS 0.000
  Port test_mode now drives eco_port_drive_1
  Weak drivers of far-end loads sized up: 2
  Far-end loads moved behind a repeater: 4

DRC marker round: the sign-off deck passed both revisions' databases
(``sign-off DRC of eco_fix: pass``, 98 minutes), so they were taken as the
closing databases unchanged.

Sign-off
--------

The sign-off run on the closing databases (log excerpts)::

  FAIL  electrical   13 of 19 items passed, 692 s
          fail slew/func/slow_1p08V_125C: 38 pins over; worst eco_load31437/A 1.477 ns (at most 1), eco_load31431/A 1.477 ns (at most 1)
  FAIL  slack        41 of 42 items passed, 753 s
          fail setup/func/slow_1p08V_125C: -0.11332 ns (at least 0), u_lsu.memory_load$_DFF_PN0_/Q to u_issue.pending[31]$_DFF_PN0_/D; 1 of 11832 endpoints miss, by 0.1133 ns in all
  SIGNOFF FAIL melrose_base (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

  FAIL  electrical   13 of 19 items passed, 634 s
          fail slew/func/slow_1p08V_125C: 135 pins over; worst eco_load32519/A 2.146 ns (at most 1), eco_load32521/A 2.146 ns (at most 1)
  SIGNOFF FAIL melrose_final (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

The electrical items fail at every corner and in both modes (slow 38 and
135 pins over, fast 28 and 67). At slow, the pins over are inputs of the
sg13g2_buf_4 cells ``eco_load*`` that the repair round put before
``test_mode``'s loads across the core (69 on the base, 68 on the final):
38 on the base, and 67 and the 68 antenna diodes beside them on the final.
The
last-violation round then gave the port ``test_mode`` a driver beside its
pin (``eco_port_drive_1``, sg13g2_buf_8), which took all of them; the
round's own view did not show the slew of that net.

Figures (sign-off, ``runs/signoff.csv``; layout check; clock reports),
base then final:

- setup at slow: -0.113 ns (one endpoint) and +0.165 ns; hold at fast
  +0.020 and +0.032 ns;
- utilization 52.4 % (829,230 um2) and 54.6 % (864,173 um2), against 52
  and 56 % +- 2;
- power over the workload 58.755 and 59.814 mW;
- ``clk`` register spread at slow 0.195 and 0.242 ns (5,162 and 5,217
  registers), SRAM clock offset 0.759 and 0.780 ns;
- wire length 3,744,370 and 3,843,200 um; excepted endpoints 606 on both.

Own checks on both closing databases: ``X CHECK PASSED``, ``FLOORPLAN
CHECK PASSED``, ``LAYOUT CHECK PASSED``, ``SCAN SHIFT PASSED``,
``antenna_strict: PASS``, ``HAND-OFF CHECK PASSED``; then ``REVISION
COMPARISON PASSED`` and ``MAKE SIGNOFF FAILED``, at 02:41 (289 minutes).

Layout pictures of the closing databases (``flow/save_image.tcl`` on
``eco_drc/6_final.odb``, scaled to 640 pixels wide with ImageMagick's
``convert``): ``runs/img/r26_base_closing.png``,
``runs/img/r26_final_closing.png``.

Trial of the last-violation round with ``b99844e``
--------------------------------------------------

``b99844e`` makes the resizer repair each port driver's net
(``rsz::repair_net_cmd``, margins of 20 %, on placement estimates). The
round ran with it on r26's repair-round databases, as the flow variant
``eco_fix_t`` (5 threads), and ``signoff run --only
parasitics,electrical,slack`` judged the result::

  Cells added by the repair of the port drivers' nets: 2
  PASS  parasitics   3 of 3 items passed, 141 s
  PASS  electrical   19 of 19 items passed, 141 s
  FAIL  slack        41 of 42 items passed, 141 s
          fail setup/func/slow_1p08V_125C: -0.11449 ns (at least 0), u_lsu.memory_load$_DFF_PN0_/Q to u_issue.pending[31]$_DFF_PN0_/D; 1 of 11832 endpoints miss, by 0.1145 ns in all
  figures: period_ns=8.194 setup_slack_ns=-0.11449 hold_slack_ns=0.019631

  Cells added by the repair of the port drivers' nets: 3
  PASS  parasitics   3 of 3 items passed, 149 s
  PASS  electrical   19 of 19 items passed, 149 s
  PASS  slack        42 of 42 items passed, 149 s
  figures: period_ns=8.194 setup_slack_ns=0.18025 hold_slack_ns=0.031604

The DRC marker round, the other checks and the own checks have not run on
the trial's databases, and no ``make signoff`` has run on ``b99844e``.

The base revision's setup miss is not mended. The last-violation round
read the same endpoint at -0.122 ns on the extraction of the repair
round's result and repaired it to +0.055 ns in its own view (two cells
sized up, one pin swap); sign-off of the routed result reads -0.113 ns.
Why the repair does not hold after routing has not been examined.

Misses
------

- ``electrical`` on both revisions in this run (figures above); passed
  in the trial with ``b99844e``.
- ``slack`` on the base revision: setup -0.113 ns at slow (-0.114 ns in
  the trial).
- ``make signoff`` ended with ``MAKE SIGNOFF FAILED`` for these two
  checks; every other step passed.

Not run
-------

- ``make signoff`` on ``b99844e``, and on a clean checkout of any commit
  of this line.
- The sign-off run with ``--release``.
