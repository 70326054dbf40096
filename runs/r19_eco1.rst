r19: ECO 1 on release 1.1
=========================

ECO 1 (plan, Expander and Late changes) applied to release 1.1's closing
databases of both revisions. The start databases are r18's (variant
``eco_drc``, copied unchanged from r18's build folder), so this is a
development run of the ECO targets on the committed flow, not the clean
checkout ``make signoff`` of a release. Threads were pinned at 4 for the
flow steps (``NUM_CORES=4``) and 5 for each sign-off run.

Bounds from the resynthesis
---------------------------

``make eco1-synth-REV`` synthesized the patched copy with release 1.1's
settings (42,962 cells on the base against 42,490, since ABC restructures
the whole netlist). ``scripts/eco_cone.py`` then compared both syntheses on
2\ :sup:`20` random vectors with matched register outputs, before the ECO
ran. On both revisions it found exactly the five registers that the RTL
patch changes, with no register added or removed
(``runs/r19_eco1_cone_REV.txt``)::

  changed: u_ctrl.apb_prdata[1]$_DFFE_PN0P_
  changed: u_rng.boot_failed$_DFFE_PN0P_
  changed: u_rng.booting$_DFFE_PN1P_
  changed: u_rng.ent_ready$_DFF_PN0_
  changed: u_rng.seeded$_DFFE_PN0P_

=====================  =========  =========
bound (goal, max)      base       final
=====================  =========  =========
``cells_added``        282        291
``cells_removed``      272        281
``nets_rerouted``      771        789
``cells_moved``        0          0
=====================  =========  =========

Run on the same netlist twice, the script fails (``ECO CONE FAILED: no
changed register found``), and ``scripts/eco_nets.py`` fails on a file
without a DEF section.

The ECO stage
-------------

``flow/eco1.tcl`` finds the five registers by name and puts 14 gates in
front of their ``D`` pins (15 on the base, below). ``booting`` is held inverted by its register
(mapped from a set register onto a reset flop), so its gate works on that
polarity. The ID decode takes ``apb_psel``, ``apb_penable``,
``apb_pwrite`` and ``apb_paddr`` at the outputs of their input buffers, and
``apb_pready`` at its register. On the base the input buffer of
``apb_paddr[4]`` already drives 8 loads, the Liberty fanout limit, so the
stage puts a buffer of its own on that port (``eco1_apb_paddr_4_input_buffer``,
sg13g2_buf_1). No start cell moved, and none was removed.

- ``eco1_boot_refused`` (nand3b_1) gives ``~(apply & refuse & booting)``,
  and ``eco1_boot_refused_buffer`` (buf_4) drives it to the four gates
  below.
- ``eco1_seeding_stop`` (and2_1) clears the ``ent_ready`` register on a
  refusal, ``eco1_booting_hold`` (and2_1) keeps ``booting`` (inverted
  register), ``eco1_boot_failed_set`` (nand2b_1) sets ``boot_failed``, and
  ``eco1_seeded_keep_gate`` (or2_1) with ``eco1_seeded_hold`` (and2_1)
  holds ``seeded``.
- ``eco1_access_phase_gate`` (and2_1), ``eco1_address_low_gate``,
  ``eco1_address_mid_gate``, ``eco1_read_free_gate`` (nor4_1),
  ``eco1_id_match_gate`` (and4_1) and ``eco1_id_read`` (nand3_1) decode a
  read of ``ID``, ``psel & ~pwrite & ~(penable & pready) & paddr ==
  0x018``, and ``eco1_id_bit_set`` (nand2b_1) captures bit 1 as 1 on it.
- ``eco1_apb_paddr_4_input_buffer`` (buf_1), on the base only, see below.

The stage's timing at the five endpoints, on the sign-off extraction with
the new nets on placement estimates (slow for setup, fast for hold, ns)::

  before u_rng.ent_ready$_DFF_PN0_/D: setup 1.359 hold 0.363     (base)
  after  u_rng.ent_ready$_DFF_PN0_/D: setup 1.249 hold 0.332
  before u_rng.boot_failed$_DFFE_PN0P_/D: setup 1.882 hold 0.262
  after  u_rng.boot_failed$_DFFE_PN0P_/D: setup 1.781 hold 0.301
  before u_rng.ent_ready$_DFF_PN0_/D: setup 1.229 hold 0.359     (final)
  after  u_rng.ent_ready$_DFF_PN0_/D: setup 1.117 hold 0.274

No timing repair was needed on the new cells. The new cells draw 5.0 uW
(base) and 3.0 uW (final) at slow with the default activity, in the
stage's own power report, which sets the power goals at release 1.1's
figure plus 0.01 mW.

``flow/eco_close.tcl`` then locked every start cell, legalized the new ones
(largest move 17.7 um), took the wires off the nets whose pins changed (40
on the base and 39 on the final, 15 and 14 of them new),
routed (four detailed-route iterations to 0 violations), and repaired one
antenna on the base with a diode (``ANTENNA_193``). ``scripts/eco_nets.py``
compared the DEF with release 1.1's (``runs/r19_eco1_changes_REV.txt``):

=========================  ====================  ====================
figure                     base                  final
=========================  ====================  ====================
cells added                16 (15 and a diode)   14
cells removed, moved       0, 0                  0, 0
nets routed again          50                    50
of these ripped up only    10                    11
=========================  ====================  ====================

The nets ripped up without a change of pins lie beside the new wires, and
on the final revision include one clock net (``clknet_leaf_154_clk_regs``),
whose cells, places and sinks are unchanged. The DRC marker round
(``make eco1-drc-REV``) found the sign-off deck clean on both, so
``eco1_drc`` is ``eco1`` unchanged.

Trials that failed
------------------

- The first stage named four new nets like the cells that drive them
  (``eco1_access_phase`` and so on). The sign-off extraction then read a
  node ``eco1_access_phase:10`` as a pin of the cell, and the parasitics
  check failed on those nets ("no or partial parasitics"). The cells now
  carry a ``_gate`` suffix, and the plan's method says why.
- The second stage drove the boot refusal net straight from the
  ``nand3b_1``, the only size of that cell. Its loads lie up to 500 um
  apart, and the final revision's sign-off read 1.181 ns of slew at slow on
  all five pins of the net against the limit of 1 ns. The buffer above
  fixed it. The base run of that stage was stopped before its electrical
  check.
- The third stage's base took ``apb_paddr[4]`` at its input buffer, which
  then drove 9 loads against the limit of 8 (sign-off electrical, fanout,
  every mode and corner). The stage now adds a buffer on a port whose input
  buffer is at the limit. On the final revision no port is, so its third
  stage would repeat the second, and its database is the second's.

Sign-off
--------

Each ECO level's sign-off ran with ``--record`` on the ECO stage's
database (variant ``eco1``) while its DRC marker round ran beside it. Both
rounds found the deck clean and copied ``eco1`` to ``eco1_drc`` unchanged
(``cmp`` of ``6_final.odb`` and ``6_final.gds``: equal), and the
``--release`` runs then read ``eco1_drc``, from the project checkout so that
the lock is compared::

  SIGNOFF PASS melrose_base_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS melrose_final_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS melrose_base_eco1: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS melrose_final_eco1: 31 passed; not applicable: rebuilt, levels, faults

The frozen check (start: release 1.1's ``eco_drc`` database)::

  pass ports 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes,
       clock_tree 0 changes, placement 0 changes      (both revisions)

Timing, before (r18, release 1.1) and after (r19), sign-off figures:

==================================  ====================  ====================
figure (r18 -> r19)                 base                  final
==================================  ====================  ====================
setup at slow, ns                   +0.141 -> +0.141      +0.090 -> +0.090
hold at fast, ns                    +0.028 -> +0.028      +0.031 -> +0.031
cells added, removed, moved         15, 0, 0              14, 0, 0
nets routed again                   50                    50
cell area, um2                      811,525 -> 811,685    871,906 -> 872,053
utilization (layout check)          51.2 -> 51.3 %        55.1 -> 55.1 %
power over the workload, mW         60.383 -> 60.385      64.880 -> 64.880
IR drop, worst rail                 0.15 -> 0.15 %        0.22 -> 0.22 %
==================================  ====================  ====================

The worst paths are those of release 1.1, since no new cell lies on them.
Equivalence proves every register's next state against the patched
synthesis (5,216 and 5,271 registers) and ``rtl`` against the patched RTL.
The bench passes 16 of 16 on both levels and the gate simulation 24 of 24,
coverage is 99.94 % of lines on both, and mutants catch 29 of 30 (18 of 20
in control logic).

Own checks on ``eco1_drc`` (the base's on ``eco1``, the same files): scan
shift through all 8 chains, the four-state reset check on the patched RTL,
the layout check (utilization 51.3 % and 55.1 %, macros, pins) and the
strict antenna check passed on both. ``make compare-revisions-eco1``
passed its three comparisons (the two ECO databases, and each against its
release 1.1 database): same outline, core, 389 pins, 14 macros and 8 scan
chains of the same lengths.

Views
-----

``make handoff-REV_eco1`` wrote the views of both ECO databases, and
``make check-handoff-REV_eco1`` read them back (``HAND-OFF CHECK PASSED``
on both). Their GDS and SPEF are dated by ``a2db1c3``, the last commit of
the ECO levels' design inputs. These manifests come from one build each and
are not yet shown to reproduce on a rebuild.

Release 1.1's views of the base revision, built from this checkout (after
``68d4044``) on r18's closing database into a scratch folder, matched all
16 lines of r18's manifest in ``doc/release.rst``, GDS and SPEF included,
since they are now dated by ``c61c585``, the last commit of their design
inputs. The final revision's were not rebuilt.

Layout around the change
------------------------

The new cells are highlighted. The expander gates sit beside their
registers in the channel left of the SRAM macros, and the ID gates beside
``apb_prdata[1]`` near the west edge.

.. image:: img/r19_base_eco1_rng.png
.. image:: img/r19_base_eco1_id.png
.. image:: img/r19_final_eco1_rng.png
.. image:: img/r19_final_eco1_id.png

Not run or open
---------------

- ``make signoff`` from a clean checkout, which rebuilds release 1.1's
  databases and applies ECO 1 to both revisions as one command, was not
  run. Release 1.2 is not declared on this run.
- The final revision's database comes from the stage of ``2f36ece``.
  ``a2db1c3`` adds a buffer only on a port whose input buffer is at the
  fanout limit, and no port of the final revision is (at most 4 loads), so
  that stage would write the same database; it was not rerun.
- The clock reports (SRAM branch offset, register spread) were not run on
  the ECO databases. The frozen ``clock_tree`` item passes, and one clock
  net of the final revision (``clknet_leaf_154_clk_regs``) was routed
  again by the router.
- The four-state reset check on the ECO's netlist instead of the patched
  RTL: on release 1.1's netlist it already reports X on ``s_hreadyout``,
  ``s_hresp`` and one ``scan_out`` bit, whose registers have no reset by
  design (interface, AHB-Lite subordinate), so it cannot pass on a netlist
  and is not part of the ECO targets. The check runs on the patched RTL.
