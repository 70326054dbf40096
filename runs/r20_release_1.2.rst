r20: release 1.2
================

``make signoff NUM_CORES=6 SIGNOFF_ARGS=--record`` from a clean checkout
of commit ``cd978a1``, with the lock beside the checkout, started at 20:10
and ended at 01:43 the next day (333 minutes) with ``MAKE SIGNOFF PASSED``. This is the release
run of release 1.2: one command rebuilt release 1.1's closing databases of
both revisions, applied ECO 1 to both and judged all four levels.

Release 1.1's databases
-----------------------

Both revisions' closing databases (variant ``eco_drc``) came out the same
files as r18's (equal checksums of ``6_final.odb``), and so did their
hand-off views: each revision's manifest, built at ``cd978a1`` and dated
by ``c61c585``, equals release 1.1's manifest in ``doc/release.rst`` in
all 16 lines, GDS and SPEF included. Sign-off of both, now with the lock
compared::

  SIGNOFF PASS melrose_final: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS melrose_base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  HAND-OFF CHECK PASSED      (both)

The sign-off DRC took 66 minutes of each revision's run (3,970 s on the
base), the longest single check.

ECO 1
-----

The patched copy's synthesis and the cone bounds equal r19's (the
netlists differ only in the source paths of their attributes): the same
five changed registers and bounds of 282 / 272 / 771 (base) and
291 / 281 / 789 (final). The ECO stage wrote the same databases as r19,
``6_final.odb`` and ``6_final.def`` of variant ``eco1`` equal byte for
byte on both revisions, and ``scripts/eco_nets.py`` the same change
reports (``runs/r19_eco1_changes_REV.txt``). On the final revision this
also shows what r19 only reasoned: the stage of ``a2db1c3`` writes the same
database as that of ``2f36ece``.

Both DRC marker rounds found the sign-off deck clean, so ``eco1_drc`` is
``eco1`` unchanged (``cmp`` of ``6_final.odb`` and ``6_final.gds``), and
equal to r19's. Sign-off of the four levels in the run (``--record``; the
recorded figures are r19's and r18's to the last digit, so
``runs/signoff.csv`` did not change)::

  SIGNOFF PASS melrose_final: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS melrose_base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS melrose_final_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS melrose_base_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
  HAND-OFF CHECK PASSED      (four times)
  REVISION COMPARISON PASSED (four times)
  MAKE SIGNOFF PASSED

The own checks passed on both ECO databases: ``SCAN SHIFT PASSED``,
``X CHECK PASSED`` (patched RTL), ``LAYOUT CHECK PASSED``,
``antenna_strict: PASS``. The four revision comparisons are the two
release 1.1 revisions, the two ECO databases, and each ECO database
against its release 1.1 database.

``signoff run --release`` on each ECO database, started as soon as its DRC
marker round had written ``eco1_drc`` (beside the run's own sign-off; 14
minutes each), with the lock compared::

  SIGNOFF PASS melrose_final_eco1: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS melrose_base_eco1: 31 passed; not applicable: rebuilt, levels, faults

Frozen, goals and record passed on both (6, 9 and 21 items). Sign-off
figures: setup +0.141 and +0.090 ns, hold +0.028 and +0.031 ns, cell
area 8.1168e+05 and 8.7205e+05 um2 (the figures line), power 60.385 and
64.880 mW, as in r19.

Views of release 1.2
--------------------

``make handoff-REV_eco1`` wrote the views of both ECO databases and
``make check-handoff-REV_eco1`` read them back (``HAND-OFF CHECK PASSED``).
The manifests (``design inputs of a2db1c3, built at cd978a1``) equal r19's
in all 16 lines on both revisions, GDS and SPEF included: a rebuild from a
clean checkout reproduces the views of release 1.2, whose checksums are
in ``doc/release.rst``.

Clock reports on the ECO databases
----------------------------------

``make clock-report-REV_eco1`` (``19f9829``, run after ``make signoff``
on its databases) at slow in the functional mode::

  == melrose_base_eco1, func slow
  clock  corner   sinks   min_ns   max_ns  mean_ns  skew_ns
  clk    slow      5063    2.212    2.567    2.397    0.355
  pclk   slow       153    0.540    0.561    0.548    0.021
  sram   slow        14    1.511    1.611    1.566    0.099
  SRAM clock offset at slow: 0.831 ns before the register mean (0.786 to 0.885)
  == melrose_final_eco1, func slow
  clock  corner   sinks   min_ns   max_ns  mean_ns  skew_ns
  clk    slow      5118    2.146    2.772    2.464    0.627
  pclk   slow       153    0.580    0.611    0.589    0.031
  sram   slow        14    1.612    1.712    1.650    0.100
  SRAM clock offset at slow: 0.814 ns before the register mean (0.752 to 0.852)

The ``clk`` register spread and the SRAM branch offset equal release
1.1's (0.355 and 0.627 ns; 0.831 and 0.814 ns). ``pclk``'s latest arrival
moves by at most 1 ps. The reports are equal to those of the same target
on r19's databases.

Not run or open
---------------

- The four-state reset check runs on the patched RTL, not the ECO's
  netlists (``runs/r19_eco1.rst``, Not run or open).
- ``--early`` on the ECO levels' synthesized netlist, tried again with
  signoff 1.6d on r19's netlist: still ``OPEN`` on the scan port false
  paths (``constraints/melrose_func.sdc`` lines 93 and 96); the
  ``tool:`` row in ``signoff/pending`` stands.
- The ECO layout pictures were not drawn again, since the databases are
  r19's byte for byte (``runs/img/r19_REV_eco1_*.png``).
