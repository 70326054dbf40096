r14: area recovery, accounting and first attempts
=================================================

Release 1.0 (commit ``2d101ed``, run r13) leaves utilization open on both
revisions. This record accounts for the cell area of r13's closing
databases, and follows the attempts to take area out in the frozen outline.

Accounting of r13
-----------------

``scripts/area_accounting.py`` reads every stage database of a build and
counts each cell of the closing database at the first stage whose database
holds its name, with the inserting step split by instance name where one
stage has several (tree builder, skew pads, SRAM branch, hold repair).
Power is the sign-off command's per-instance power over the workload at
typical (``power/instances.tsv`` of r13's sign-off run), so the clock
network's share can be read by class. Points are of the core area free of
macros, 1,583,699 um2. The tables below are the script's output on r13's
build (``--results build/REV/results/ihp-sg13g2/REV --power
build/signoff/REV/power/instances.tsv``).

Base revision::

  class                                                  cells        um2  points      mW
  scan flops and other sequential cells                   5216     331522   20.93   20.72
  synthesized logic                                      24192     280142   17.69    3.36
  port buffers and timing-driven placement                9078      92823    5.86    3.47
  clock tree, builder buffers                             1987      90130    5.69   26.38
  clock tree, skew pads                                    981      14239    0.90    6.27
  slew, capacitance and fanout repair at placement        1185      10589    0.67    0.04
  tie cells                                               1347       9776    0.62    0.00
  clock gate copies                                        274       8451    0.53    1.27
  antenna diodes, SRAM nets                               1480       8056    0.51    0.00
  clock tree, builder delay buffers                        170       7711    0.49    3.87
  repair after global route (design and setup)             425       6566    0.41    0.09
  hold repair after the tree                               379       6180    0.39    0.07
  clock gates                                              163       5028    0.32    0.34
  synthesized logic, buffers                               903       5011    0.32    0.14
  clock tree, builder dummy loads                          334       3896    0.25    0.90
  hold repair after global route                           198       3233    0.20    0.08
  clock tree, SRAM branch                                   83       2134    0.13    1.34
  repair after the tree (design and setup)                 148       1856    0.12    0.16
  antenna diodes, router                                   237       1290    0.08    0.00
  post-route repair                                         43        617    0.04    0.10
  last-violation round                                      28        408    0.03    0.00
  clock tree, sink and fanout buffers                       11        259    0.02    0.11
  standard cells, fill and decap aside                   48862     889918   56.19   68.73
  of which above the smallest size of the function        8423     130096    8.21
  core area free of macros 1583699 um2

Final revision::

  class                                                  cells        um2  points      mW
  scan flops and other sequential cells                   5271     335161   21.16   20.95
  synthesized logic                                      26299     302892   19.13    3.45
  port buffers and timing-driven placement               10673     108960    6.88    4.36
  clock tree, builder buffers                             2139      97025    6.13   29.71
  clock tree, skew pads                                   1376      19973    1.26    7.61
  tie cells                                               1347       9776    0.62    0.00
  slew, capacitance and fanout repair at placement        1138       9660    0.61    0.02
  clock gate copies                                        273       8421    0.53    1.26
  antenna diodes, SRAM nets                               1496       8143    0.51    0.00
  clock tree, builder delay buffers                        167       7575    0.48    4.04
  clock tree, builder dummy loads                          411       6073    0.38    1.66
  hold repair after the tree                               365       5960    0.38    0.11
  synthesized logic, buffers                              1032       5715    0.36    0.15
  repair after global route (design and setup)             307       5213    0.33    0.09
  clock gates                                              163       5028    0.32    0.34
  hold repair after global route                           170       2776    0.18    0.03
  clock tree, SRAM branch                                  109       2511    0.16    1.47
  repair after the tree (design and setup)                 198       2366    0.15    0.22
  antenna diodes, router                                   263       1432    0.09    0.00
  post-route repair                                         51        749    0.05    0.10
  clock tree, sink and fanout buffers                       13        394    0.02    0.14
  last-violation round                                      21        292    0.02    0.00
  standard cells, fill and decap aside                   53282     946095   59.74   75.71
  of which above the smallest size of the function        9884     144423    9.12
  core area free of macros 1583699 um2

The script's total (889,918 um2 on the base) equals the sign-off command's
``cell_area_um2``. The layout check of r13 counted 880,572 um2, since it
left out the 1,717 antenna diodes (9,346 um2). It now counts every standard
cell but fill and decap, as the plan's formula does, which puts r13 at
56.2 % (base) and 59.7 % (final) against the 55.6 % and 59.1 % printed in
release 1.0.

What the table says, largest class first, leaving out the sequential cells
and the synthesized logic that the RTL fixes:

- Timing-driven global placement keeps the buffers of its first repair,
  made at an overflow of 0.63 (``3_3_place_gp.log``: 6,758 buffers in
  1,594 nets, ``+12.8 %`` of area in total). These are 9,078 cells and
  5.9 points on the base, 6.9 on the final.
- The tree builder chose ``sg13g2_buf_16`` for every buffer, since the
  flow gave it no list. With its delay buffers and dummy loads that is
  6.4 points on the base and 7.0 on the final, and 31.2 and 35.4 mW, about
  40 % of the block's power. 1,311 of the base's 1,987 builder buffers sit
  in three-buffer subtrees under the 437 clock gates, most of which drive
  2 to 8 registers.
- The skew pads are 0.90 and 1.26 points and draw 6.3 and 7.6 mW.
- Hold repair is 0.59 and 0.56 points, tie cells 0.62 (one per tied pin,
  most of them on the SRAMs' test inputs), SRAM antenna diodes 0.51.
- 8.2 and 9.1 points are area above the smallest size of each cell's
  function, most of it the tree's ``sg13g2_buf_16``.

The target is about 6 % less cell area on the base, 62,000 um2, which puts
the base at 52.3 % and the final, at 1.0635 times the base, at 55.6 %.

Attempt 1, at placement (r14p): repair on the final placement
-------------------------------------------------------------

The placer's first repair works on cells that are still far from their
final places, so ``GPL_KEEP_OVERFLOW = 0`` was tried on the base: the
timing-driven iterations repair virtually and discard their buffers, and
the placement repair stage then buffers the converged placement. Judged at
the end of placement, it added 10,212 buffers there and came out larger,
749,015 um2 against r13's 732,600 um2 at ``3_place``. Rejected at
placement.

Attempt 2, the clock tree (r14t)
--------------------------------

Trials of the tree stage on r13's placed databases (``do-4_1_cts``, 4
threads), figures at the end of that stage:

============================================  ==========  ==========  ==========  ==========
trial                                         base um2    final um2   base WNS    final WNS
============================================  ==========  ==========  ==========  ==========
r13, builder's own choice (buf_16)            867,806     926,574     -0.899      -0.620
t1, ``CTS_BUF_LIST = sg13g2_buf_8``           823,723     868,083     -0.673      -
t5, buf_8, one buf_4 under each clock gate,   803,209     854,700     -0.615      -0.545
free-register root trimmed
============================================  ==========  ==========  ==========  ==========

With a single leaf buffer under each gate, the gated registers came 0.6 ns
before the free ones, because the builder's delay stages ahead of the
free-register root were still there (t4: 2.69 against 3.35 ns). Those
stages are now trimmed at the tree stage as on extraction, and the two
groups' means then came within 0.05 ns (2.87 and 2.92 ns). The pads still
rise from 981 to 1,932 on the base and from 1,376 to 2,028 on the final,
since the spread inside the groups is 0.66 ns before padding. Hold at the
tree stage stays at +0.030 (base) and +0.026 ns (final).

The cell choice and structure are in the plan (Clock tree cells), with the
review rows DR-35 to DR-38.

Run r14: ``make signoff`` on the new tree, stopped at the base's global route
-----------------------------------------------------------------------------

``make signoff NUM_CORES=6 SIGNOFF_ARGS=--record`` from a clean checkout of
``188bf74`` (the tree of t5, at the common placement density of 0.60 for
the base and 0.55 for the final). Synthesis, placement and the tree of
both revisions matched the trials to the figure. The final revision went
through global route with no overflow, repaired setup there to -0.002 ns
(r13: -0.002) with 59 hold buffers (r13: 170), routed, and read +0.098 ns
of setup and +0.007 ns of hold on the sign-off extraction before its
repair round, with the free and gated registers' means at 2.543 and
2.537 ns. The run was stopped there, once the base's fault below had a
fix, and the final's figures come again from r15.

The base stopped in the repair after global route::

  [ERROR GRT-0183] Net net30397: heap underflow during 3D maze routing.
  Error: global_route.tcl, 121 GRT-0183

The fault repeated in a session of its own on r14's ``4_cts.odb`` at 4
threads (trial g1), which shows the net: a buffer ``wire30412`` that the
repair put at (111.8, 472.5) um, in the strip west of ``code_b0``, on a
net from the fetch channel at (689.8, 257.0) to four loads above
``code_b1`` at x 690 to 722 um. Its global route had gone round the row B
macros through the west strip, and the incremental maze route of the new
net then stopped the router. Three trials from the same database:

=====  ================================================  ============================================
trial  change                                            result
=====  ================================================  ============================================
g2     ``repair_design -max_wire_length 3000``            the same fault on the same net
g3     that repair on placement estimates                a crash in the next legalization, inside
                                                         the router's callback (``addDirtyNet``)
g4     no resistance-aware routing                       no fault; setup repaired only to -0.638 ns
                                                         at global route (r13: -0.122)
=====  ================================================  ============================================

None of these was kept. The base was then placed again from r14's
floorplan at the final revision's density of 0.55 (trial r14g): its
tree needed 897 skew pads in place of 1,932, setup at the tree stage was
-0.396 ns in place of -0.615, and global route ended with no overflow, no
fault and setup repaired to +0.003 ns (from -0.607), with hold at
+0.031 ns. Cell area was 725,613 um2 after global placement and 795,948
um2 after the tree (45.8 % and 50.3 %). Both revisions now place at 0.55
(commit ``94359d2``).

Candidates not taken
--------------------

- Transition margin. On r14g's globally placed base, the placement repair
  stage inserted 1,134 buffers in 155 nets at the 20 % slew and
  capacitance margin and 1,068 in 129 nets without it (``repair_design``
  on ``3_3_place_gp.odb``, 2 threads), so the margin alone adds 66
  buffers there, about 0.05 points. Most of that stage's buffers serve
  fanout. The margin stays. The repair inside timing-driven global
  placement, which keeps far more buffers, was not measured at a
  different margin.
- Tie cells (0.62 points). Most drive the SRAMs' test inputs, one cell
  per pin beside it, with no antenna diode on those nets. Sharing them
  would save up to about 0.45 points, and was not needed for the band.
- A scripted downsizing of cells off the critical paths (8.2 and 9.1
  points above the smallest size of each function in r13, most of it the
  tree's ``sg13g2_buf_16``, which the new tree removes). Not built.
