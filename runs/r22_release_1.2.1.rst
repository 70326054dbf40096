r22: release 1.2.1
==================

``make signoff NUM_CORES=6 SIGNOFF_ARGS=--release`` from a clean checkout of
the release line's commit ``834043b``, with the lock beside the checkout,
ran from 15:47 to 21:07 (320 minutes) and ended with ``MAKE SIGNOFF
FAILED``. One command rebuilt release 1.1's and release 1.2's closing
databases of both revisions, applied ECO 2 to both and judged each
revision's ECO 2 database at its own level with ``--release``. Every check
passed but ``record``, on one figure: the excepted endpoints, which the two
new scan flops raise by two. That figure was recorded (``2bfab4c``) and
``signoff run --release`` was run again on r22's databases.

The four defects
----------------

Release 1.2's RTL has four defects that show at the ports (review rows
DR-40 to DR-43). ``eco/eco2/rtl.patch`` mends them in the copy in
``build/eco2/source``, after ECO 1's patches.

- ``wfi`` with ``mstatus.MIE`` set. A barrier at the head of the window was
  an interrupt point, so the interrupt that ended the wait was taken in
  front of the ``wfi``. A waiting ``wfi`` is now never a point, and the slot
  after an issued ``wfi`` is one until a later slot issues.
- Counter reads. A CSR instruction read ``retired_count`` in EX while
  retirements are counted in WB. It now issues only once the read and
  execute stages are empty, and a write of ``minstret`` or ``minstreth``
  clears the writer's own retire bit.
- Key captures in test mode. The capture registers loaded the key macro
  output, which keeps the last word read in functional mode. They now take
  0 while ``test_mode`` is high.
- Start requests at a ``clk`` reset. The ``pclk`` side dropped a request at
  the first edge at which it saw the core reset. It now keeps it until a
  copy that carries it is acknowledged, and takes it up again when the
  reset clears a copy that left at most two ``pclk`` edges earlier
  (``copy_recent``, two ``pclk`` registers in place of
  ``core_reset_last``).

The tests are in the locked testbench (``tb/melrose_tb_mends.svh``, cases
``wakeups`` and ``counters``, called from ``traps`` and ``resets``), so
ECO 2 has no test patch. On release 1.2's RTL the bench fails ``traps`` at
the ``wfi`` (``mepc`` 0x40 where 0x44 is expected) and ``resets`` at the
first key RAM load in test mode. With only those two mends in, it fails at
the first counter read and at a start request 3.7 ns after the fall of
``rst_n`` (``runs/r22_tests_on_1.2.txt``).

Release 1.1's and 1.2's databases
---------------------------------

The DRC marker rounds found all four rebuilt databases equal to the
released ones, so none ran the deck (r20 ran it on the same databases)::

  eco_fix of melrose_base is the released database: no deck run
  eco_fix of melrose_final is the released database: no deck run
  eco1 of melrose_base is the released database: no deck run
  eco1 of melrose_final is the released database: no deck run

Each line means that the database's GDS, dated by the commit that dates
the release's views, has the checksum of that release's manifest
(``doc/release.rst``). The check was not tried on a database that differs.

ECO 2
-----

``scripts/eco_find.py`` found the nets by their function over the
registers of release 1.2's routed netlist (base)::

  wake: _13324_ inverted depth 4 driver _46320_ (sg13g2_nor2_2)
  interrupt_hold: _13329_ inverted depth 8 driver _46325_ (sg13g2_o21ai_1)
  csr_busy: _13490_ true depth 3 driver _46486_ (sg13g2_a21o_1)
  core_reset_for_pclk: _28810_ true depth 1 driver _62946_ (sg13g2_inv_1)
  copy_launch: _28802_ inverted depth 3 driver _62932_ (sg13g2_nand2_1)

``flow/eco2.tcl`` added 151 cells on the base and 152 on the final, in
free sites, and removed two (the ``csr_busy`` driver and
``core_reset_last``). On the base they are 73 for the key captures (64
gates, nine ``test_mode`` buffers), 19 for the ``wfi``, 13 for the
counters, 8 gates and the two scan flops for the start request, and 36
taps and inverters on the nets that the gates read. It moved no start cell
and routed 359 and 363 nets again. The bounds come from the changed
registers' fan-in cones in release 1.2's synthesis and the patched copy's
(``scripts/eco_cone.py``)::

  base   cone before: 2450 cells, 3099 nets   after: 2565 cells, 3215 nets
         bound cells_added 2565, cells_removed 2450, nets_rerouted 6314
  final  bound cells_added 5232, cells_removed 4960, nets_rerouted 12293

The sign-off deck found ``eco2`` clean on both revisions, so ``eco2_drc``
is a copy of it.

Sign-off
--------

=============================  ============  ============  ============  ============
figure                         base 1.2      final 1.2     base 1.2.1    final 1.2.1
=============================  ============  ============  ============  ============
setup WNS at slow, ns          +0.141        +0.090        +0.149        +0.121
hold WNS at fast, ns           +0.028        +0.031        +0.028        +0.031
cell area, um2                 811,685       872,053       813,325       873,688
utilization (layout check)     51.3 %        55.1 %        51.4 %        55.2 %
power over the workload, mW    60.385        64.880        60.364        64.848
static IR drop, worst rail     0.15 %        0.22 %        0.155 %       0.218 %
cells added / removed / moved  15 / 0 / 0    14 / 0 / 0    151 / 2 / 0   152 / 2 / 0
nets routed again              50            50            360           364
clk spread, SRAM offset, ns    0.355, 0.831  0.627, 0.814  0.355, 0.832  0.626, 0.814
coverage, lines / branches     99.94/99.84   99.94/99.85   99.94/99.84   99.94/99.85
mutants, all / control         29/30, 18/20  29/30, 18/20  29/30, 18/20  29/30, 18/20
=============================  ============  ============  ============  ============

The 1.2 columns are r20's. Nets routed again are sign-off's figure (the
stage's own list counts one fewer). Sign-off of the make run::

  SIGNOFF FAIL melrose_final (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults
          fail excepted_endpoints: 604, recorded as 602 (within 0.02)
  SIGNOFF FAIL melrose_base (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults
          fail excepted_endpoints: 608, recorded as 606 (within 0.02)

Own checks on both ECO 2 databases: ``X CHECK PASSED`` (patched RTL),
``FLOORPLAN CHECK PASSED``, ``LAYOUT CHECK PASSED``, ``SCAN SHIFT PASSED``,
the strict antenna deck, ``HAND-OFF CHECK PASSED`` and three times
``REVISION COMPARISON PASSED`` (the two revisions, and each ECO 2 database
against release 1.2's). The sign-off DRC took 20 and 21 minutes in this
run, against 66 in r20.

After the record of ``2bfab4c``, ``signoff run signoff/melrose_REV.toml
--release -D build=BUILD`` on r22's databases, lock compared::

  SIGNOFF PASS melrose_base: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS melrose_final: 31 passed; not applicable: rebuilt, levels, faults

That run read the patched copy of another checkout of the line, which
equals r22's copy file for file (``diff -r``).

Not run or open
---------------

- The release run itself ended with ``MAKE SIGNOFF FAILED`` on the record.
  The release verdict above comes from a second run on its databases, not
  from one command on a clean checkout.
- ``ID`` keeps release 1.2's values, so software cannot tell release 1.2.1
  from 1.2.
- The rest of ``runs/signoff.csv`` still holds release 1.1's figures for
  these levels, all within the record's 2 %.
