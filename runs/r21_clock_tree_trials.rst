r21: clock tree and spare cell trials on placement
===================================================

Trials of release 1.3's ``clk`` tree and spare cells on both revisions of the
merged sources, through the clock tree stage, at ``NUM_CORES=6``. They were
run from the working tree while the flow scripts changed. The scripts of the
last trial are those of commit ``536eeaf``, apart from the pictures and the
spare list, which were run on its databases afterwards. Nothing here is
routed. The figures are on placement estimates at the slow corner, from the
flow's own logs (``4_1_cts.log``).

Placement
---------

The first placements of the merged netlist did not end as release 1.2's did.
Release 1.2's global placement stopped at an overflow of 0.21, reverted there
on divergence right after its second timing-driven repair (r18, both
revisions). On the merged netlist the base spread on to 0.10 and left about
22,000 pins over their slew or capacitance limit, and the repair after
placement had added 8,000 buffers (+9.1 % of cell area) when it was stopped.
The final revision ran past 17,000 iterations at an overflow of 0.34 to 0.38.
Placement now stops at 0.19 (``541da3b``). Both revisions then end right
after their second timing-driven repair (iterations 2,110 and 1,490), and the
repair after placement inserted 1,200 and 1,213 buffers (+0.6 %), as r18's
1,134 on the base.

Trials
------

Each trial built the tree on the same placed databases.

1. Regions by count only (31 and 32), free groups of a size-1 buffer ahead
   of an ``sg13g2_buf_8`` leaf. Free registers came 0.07 to 0.21 ns before
   the gated ones of the same region. Measured on the base, the gate and its
   ``sg13g2_buf_4`` leaf took 0.427 ns at slow and the free group's two
   stages 0.291 ns, so the free group's first stage became an
   ``sg13g2_dlygate4sd1_1``. One region of the final revision's north band
   spanned 1,700 um with 148 registers and spread them over 0.45 ns, so a
   region is now at most 400 um wide. The tap balance padded taps round
   after round, because each round took its target from the latest tap of
   that round. It now keeps the first round's target.
2. With those changes the spread was 0.314 ns (base) and 0.382 ns (final)
   after 26 and 253 leaf pads. The latest registers of both revisions sat
   under register file byte gates that had stayed where placement put them,
   up to 180 um from their registers. The gate's output slew was 0.295 ns
   and those registers came 0.16 ns after their region's mean. Every gate now moves to its
   registers' centre, whether or not it is cloned.
3. The flow of ``536eeaf``.

Trial 3
-------

=================================================  ==================  ====================
figure                                             base                final
=================================================  ==================  ====================
clock regions                                      42                  44
regions a row (fetch, core low, core high, north)  8, 16, 11, 7        10, 16, 9, 9
free register groups, registers                    414, 2,995          417, 3,039
clock gate copies added                            249                 269
top tree buffers, stages below the root            119, 11             151, 12
tap means after the local trees                    2.901 to 3.347 ns   2.925 to 3.402 ns
tap stages added by the balance                    98                  80
tap means after the balance                        3.278 to 3.383 ns   3.347 to 3.439 ns
leaf pads                                          0                   0
clk register spread                                0.236 ns            0.267 ns
gated and free register means                      3.312 and 3.334 ns  3.376 and 3.403 ns
SRAM branch root cell                              sg13g2_buf_1        sg13g2_dlygate4sd1_1
SRAM offset after the ladder                       0.842 ns            0.806 ns
setup WNS at the end of the stage                  -1.000 ns           -0.505 ns
hold WNS at the end of the stage                   +0.031 ns           +0.036 ns
=================================================  ==================  ====================

Lines from the base's log::

    Clock taps on placement, round 0: 5162 registers 2.842 to 3.377 ns, spread 0.535 ns, tap means 2.901 to 3.347 ns
    Tap balance on placement round 0: stage 0.100 ns, 39 taps padded, 98 stages in all
    Clock taps on placement, round 1: 5162 registers 3.201 to 3.437 ns, spread 0.236 ns, tap means 3.278 to 3.383 ns
    Register skew round 0: 3.201 to 3.411 ns (99th percentile), pad 0.120 ns, 0 leaf nets padded, 0 pads
    SRAM branch root sg13g2_buf_16: offset 1.029 ns
    SRAM branch root sg13g2_buf_8: offset 1.034 ns
    SRAM branch root sg13g2_buf_4: offset 0.977 ns
    SRAM branch root sg13g2_buf_2: offset 0.944 ns
    SRAM branch root sg13g2_buf_1: offset 0.842 ns
    SRAM branch root sg13g2_dlygate4sd1_1: offset 0.739 ns
    SRAM branch root sg13g2_dlygate4sd2_1: offset 0.660 ns

The per-tap tables before and after the balance are in
``runs/r21_taps_base.txt`` and ``runs/r21_taps_final.txt``. In the 23 and
24 regions with at least 8 gated and 8 free registers, the two means differ
by 0.035 and 0.041 ns on average after the balance, and by more than
0.05 ns in 7 and 10 regions (at most 0.066 and 0.080 ns).

The ladder's steps at the SRAM branch root were 0.005 to 0.103 ns on the
base and 0.005 to 0.103 ns on the final revision, where a whole stage is
worth 0.12 to 0.15 ns at that point. ``sg13g2_dlygate4sd3_1`` was dropped
from the ladder in trial 1, where it was 0.31 ns slower than the rung before
it.

Area at the clock tree stage against release 1.2's databases at the same
stage (plan, Sizes):

=========================================  ============  ============  ============  ============
cell area (um2)                            base, r18     base, r21     final, r18    final, r21
=========================================  ============  ============  ============  ============
builder buffers and dummy loads            25,610        7,448         24,984        7,167
skew pads                                  13,020        0             29,437        0
top tree and tap stages                    0             6,131         0             6,508
free register stages                       0             15,774        0             15,889
gated leaves, SRAM branch, sink buffers    9,215         8,117         8,797         8,352
spare cells and their tie cells            0             21,196        0             21,196
total standard cells                       795,948       812,416       854,700       856,856
utilization                                50.26 %       51.30 %       53.97 %       54.10 %
=========================================  ============  ============  ============  ============

Spare cells
-----------

99 groups of 18 cells each (13 spare cells, 4 ``sg13g2_tielo``, 1
``sg13g2_tiehi``) on both revisions, 21,196 um2. From
``scripts/spare_cells.py`` on the base's placed database::

    Standard cells: 43015, distance to the nearest group (Manhattan, um): median 67.3, 90 % 106.7, 99 % 131.7, max 151.4
      within 100 um:  85.47 %
      within 150 um: 100.00 %

``signoff run --early`` on the globally placed databases with the spares
in: ``SIGNOFF PARTIAL``, 4 passed on both revisions, ``constrained`` 19 of
19 and ``sdc`` 21 of 21. The floorplan check reports the 99 spare flops out
of the chains with their scan inputs tied low.

Pictures (clock tree stage): the whole die with the top tree's cells
and nets, the taps and the spare groups highlighted
(``runs/img/r21_base_clock_tree.png``, ``runs/img/r21_final_clock_tree.png``),
and the group in column 7, row 3 of the spare grid close up
(``runs/img/r21_base_spare_group.png``, ``runs/img/r21_final_spare_group.png``),
from ``make clock-image-REV`` with ``CLOCK_IMAGE_DB`` set to the clock tree
stage's database.

Global route
------------

The first global route of trial 3 ran with the top tree's rule taken off,
because the stage's hook removed every non-default rule, the builder's and
ours. The base then routed, and the final revision's incremental global
route after the repair of slew and capacitance stopped on one overflowed
GCell at the top edge of ``data3`` (GRT-0232, capacity 17, usage 18, AHB
nets). The hook now keeps ``CLK_TOP``. With the rule on Metal2 to Metal5
only, the global router of both revisions stopped on signal 11 in
``FastRouteCore::getWireResistance`` in its 20th extra iteration. The rule
now covers every routing layer, and both revisions route with no overflow
(base: Metal2 61.05 %, Metal3 59.12 %, Metal4 24.54 %, Metal5 30.40 %), the
final revision's incremental route included.

==================================================  ==============  ==============
after the repair at global route (flow's figures)   base            final
==================================================  ==============  ==============
setup WNS, violating endpoints                      -0.347 ns, 52   -0.209 ns, 91
release 1.2 (r18)                                   +0.003 ns, 0    -0.002 ns, 1
release 1.2's tree on this base placement           -0.110 ns, 19   not run
==================================================  ==============  ==============

The last row is a control run: the clock tree stage and global route of
``cd978a1`` on the same placed base database. Part of the loss is the new
placement (-0.110 against +0.003 ns) and part the new tree (-0.347 against
-0.110 ns). On the base's worst path at global route (from
``u_lsu.u_ahb_mgr.address_phase`` to ``u_issue.pending[17]``) the launch
clock arrives at 3.217 ns late and the capture clock at 2.903 ns early, and
the path shares only the chain up to the root, worth 0.067 ns of
reconvergence credit.

What failed or was not checked
------------------------------

- Setup after the repair at global route is -0.347 ns (base) and -0.209 ns
  (final), where release 1.2 had +0.003 and -0.002 ns.
- The control run shows the new tree costing about 0.24 ns on the base at
  that stage. Its cause is not established: the register latency is about
  0.35 ns higher, which adds about 0.035 ns of clock OCV, and release 1.2's
  unbalanced tree may have favoured the worst paths.

- Setup at the end of the clock tree stage is -1.000 ns on the base, where
  r18 had -0.396 ns. The register latency is about 3.3 ns against 2.9 ns.
- Nothing is detail-routed in this record. The spread on the extraction, the tap
  balance on it, the SRAM ladder after routing, the top tree's routing with
  its rule, equivalence with the spares in, and every sign-off check but the
  early ones are open.
- Per region, gated and free means still differ by more than 0.05 ns in 7
  and 10 regions.
