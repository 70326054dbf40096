Melrose-CPU integration notes
=============================

Melrose-CPU is delivered as one hard block in two revisions, ``melrose_base``
and ``melrose_final``. Both have the same outline, pins, macro placement,
supply straps and scan chains, so either can be placed in the chip without a
change to the chip's floorplan. The ports and registers are specified in
``doc/interface.rst``, and the floorplan, clocking and budgets are derived in
``doc/plan.rst``.

Figures measured on a layout are marked with the run that made them. They
stand in tables generated from that run (section Measured figures), so that a
later run replaces them with one command (section Rebuilding the views). The
present figures come from run r18, the release run of release 1.1
(``make signoff`` as one command from a clean checkout of commit
``c61c585``); both revisions are at ``SIGNOFF PASS`` there (see
``README.md``).
Figures in the text that name another run are that run's.

Outline and pins
----------------

The die is 2080 x 1300 um with its origin at the lower left corner. Every pin
is a 0.3 x 1.0 um rectangle that touches the die edge, on Metal4 on the north
and south edges and on Metal3 on the east and west edges. The chip connects to
a pin from outside the outline, on the pin's layer.

=====  ====  =========  =============================================================
edge   pins  layer      ports
=====  ====  =========  =============================================================
north  226   Metal4     AHB-Lite manager and subordinate, over the middle of the edge
east   26    Metal3     ``irq``, ``alarm``, ``clk``, ``rst_n``
south  18    Metal4     ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
west   117   Metal3     APB, entropy link, ``pclk``, ``presetn``
=====  ====  =========  =============================================================

The pin table below gives each bus as a run of pins at a fixed pitch. It is
generated from the routed database, and the revision comparison
(``make compare-revisions``) holds both revisions to the same pins.

.. include:: integration_pins.rst

Clocks
------

============  ==========================  ==========  ===========================================
clock         frequency                   pin edge    source
============  ==========================  ==========  ===========================================
``clk``       122.04 MHz (8.194 ns)       east        the chip's clock tree, 9 x 13.56 MHz
``pclk``      32 MHz (31.25 ns)           west        the free-running oscillator, asynchronous
                                                      to ``clk``
both          25 MHz (40 ns), in shift                  the tester
============  ==========================  ==========  ===========================================

Each clock has one tree inside the block, built from its pin. The chip sees
the block's clock pin as one sink with a long insertion delay, given at each
corner in the table Clock arrival inside the block. The port budgets count
from the mean arrival at the block's registers, so the chip must balance the
registers that talk to the block against that mean, at the slow and at the
fast corner.

- The registers on port paths lie within the spread given by the farthest
  port register in that table. Our sign-off holds them to 0.5 ns of the mean for
  ``clk`` and to 0.94 ns (3 % of the period) for ``pclk``, which the chip can
  take as the spread it must balance against.
- The 14 SRAM clock pins hang on an early branch of the ``clk`` tree, planned
  0.7 to 0.9 ns ahead of the register mean at slow. No port reaches an SRAM
  pin without a register, so the branch does not show at the boundary. The
  clock reports of r18 measured the branch at 0.831 ns (base) and
  0.814 ns (final) ahead of the register mean at slow, with the flow's own
  extraction of the closing database.
- Each clock pin is timed as driven by an ``sg13g2_buf_8``. A weaker driver
  slows the clock edge at the block's root buffer and adds to the insertion
  delay.
- ``pclk`` and ``clk`` have no phase relation. Every crossing between them is
  inside the block.

Resets
------

Both resets are active low, assert asynchronously, and are released through
two-flop synchronisers inside the block. The chip may assert or release them
at any time, with no relation to either clock. Both clocks must run during
either reset and while the block leaves it, because each domain clears its
half of the crossings from the other's reset through synchronisers.

=============  ==========  ==============  ==========================================  ==========================================
reset          domain      minimum length  clears                                      leaves running
=============  ==========  ==============  ==========================================  ==========================================
``rst_n``      ``clk``     100 ns          core, expander, the core side of both AHB   APB registers and ``ALARM``
                                           ports, CSRs, both register files, pending
                                           alarms, the ``clk`` halves of both
                                           crossings
``presetn``    ``pclk``    100 ns          APB registers, ``ALARM``, the ``pclk``      the core with its settings in force. An
                                           halves of both crossings                    alarm transfer in flight is sent again
both           both        100 ns          all of the above
=============  ==========  ==============  ==========================================  ==========================================

The 100 ns covers three ``pclk`` periods, which the ``pclk`` side needs to see
a ``clk`` reset through its synchroniser. The full behaviour is in the
interface specification, section Resets and test mode.

- No port completes a transfer while the logic behind it is in reset. An
  APB access during ``presetn`` waits with ``apb_pready`` low and completes
  at the fourth ``pclk`` edge at which ``presetn`` is high. A subordinate transfer that meets
  ``rst_n`` ends with the AHB ERROR response and has not touched a RAM, so
  a chip DMA must treat ERROR as not done and may repeat the transfer once
  the core domain is out of reset.
- A manager transfer in flight when ``rst_n`` asserts runs to its end on
  the bus, and the core does not repeat it. The subordinate it addresses
  must therefore complete it as usual.
- The bus registers of both AHB ports have no reset and are set idle by the
  bus itself. The chip's AHB bus reset (HRESETn) must run with ``clk`` for
  at least five cycles at power-up and after every change of ``test_mode``,
  because scan loads these registers like any other.
- After ``rst_n`` the block raises ``ent_ready`` and needs twelve entropy words
  before it can run. The core then starts only when ``RUN`` is set over
  APB. A chip boot sequence therefore keeps the TRNG running, loads code
  through the subordinate, and then writes ``RUN``.
- One reset generator with a 100 ns minimum pulse can serve both resets.
- ``rst_n`` drops an alarm event that the ``pclk`` side has not yet sampled.
  A chip that resets the core in answer to an alarm must hold ``rst_n`` off
  for 17 ``clk`` cycles after the alarm output rises, so that the event
  reaches ``ALARM``. ``presetn`` never loses an event (interface
  specification, section Alarms).
- Every change of ``test_mode`` resets both domains. The tester or the chip
  must wait 24 cycles of the clock it applies after the change (960 ns at the
  25 MHz shift clock) before it shifts or runs.

Port timing
-----------

The budgets below are the chip's share, given in the block's constraints as
input and output delays. They count from the mean ``clk`` (or ``pclk``)
arrival at the block's registers, and the block meets the rest of the period.
Every minimum delay is 0 ns, so the chip must hold an input, and may expect
an output to hold, until that mean arrival.

=================================  ==========  ===============  ===============  ====================
interface                          clock       ``func``, in     ``func``, out    ``shift``, in and out
=================================  ==========  ===============  ===============  ====================
AHB-Lite manager and subordinate   ``clk``     3.7 ns           3.7 ns           10 ns
entropy link                       ``clk``     3.3 ns           3.3 ns           10 ns
``irq`` and ``alarm``              ``clk``     2.9 ns           2.9 ns           10 ns
APB                                ``pclk``    15 ns            15 ns            10 ns
``scan_in``, ``scan_out`` 0 to 6   ``clk``     not timed        not timed        10 ns
``scan_in``, ``scan_out`` 7        ``pclk``    not timed        not timed        10 ns
``scan_en``, ``test_mode``         both        held at 0        held at 0        held at 1
``rst_n``                          ``clk``     8.194 ns, max    no hold check    10 ns
``presetn``                        ``pclk``    31.25 ns, max    no hold check    10 ns
=================================  ==========  ===============  ===============  ====================

In ``shift`` the tester drives both clocks at 40 ns, and each side of the
boundary has a quarter of the period for scan routing. The resets are bounds
on the release only (``set_max_delay -ignore_clock_latency``), because both
are released through synchronisers.

- Inputs are timed as driven by an ``sg13g2_buf_2`` and outputs with a 20 fF
  load. A longer wire or a heavier load needs a buffer on the chip's side.
- Every output comes from a register, except ``s_hreadyout`` and ``s_hresp``
  in the first cycle of a data phase, which pass one gate after a register.
  The block's budget covers that gate.
- ``irq`` is level-sensitive and sampled in ``clk``. An asynchronous source
  must be synchronised to ``clk`` on the chip's side first. The same holds for
  the TRNG if it is not clocked by ``clk``.
- Each alarm output is high for one ``clk`` cycle per event. A receiver on
  another clock must stretch or synchronise it, or read the sticky ``ALARM``
  register over APB instead.

The Liberty views carry no derate and no clock uncertainty. The chip applies
its own, and the view's arcs are then derated as one cell. On the output
ports this gives the flat block's slack exactly. On the input ports the
view's setup and hold values are timing checks, which a cell derate does not
touch, so the view reads the input slack better than the flat block does, by
about 5 % of the clock insertion delay and the internal path together. On the
ten ports that the read-back times (``make check-handoff``), run r13
measured up to 0.22 ns on setup and 0.17 ns on hold at slow on the
base, and up to 0.28 ns and 0.19 ns on the final revision. The chip should therefore
sign off with the block flat (its netlist, SPEF and SDC), and keep a margin at
the block's inputs where it times with the Liberty views.

Power
-----

The block's supply pins are vertical TopMetal1 straps, 3 um wide, from about
7 um to 1289 um in y. There are 27 for ``VDD``, centred at x = 66.78 +
75.6 k um, and 27 for ``VSS``, centred at x = 28.98 + 75.6 k um (k = 0 to 26),
so the two nets alternate every 37.8 um. Below them the block uses Metal1
rails and horizontal Metal5 straps, which also feed the SRAMs. TopMetal2
belongs to the chip, and the block has no shape on it.

The chip connects with horizontal TopMetal2 straps that cross every TopMetal1
strap, with vias at the crossings. The block's IR analysis assumed these
straps and fed the grid at a point on each crossing:

=======  =========================================  ============
net      TopMetal2 strap centres (y)                feed points
=======  =========================================  ============
``VDD``  75.6 + 151.2 n um (n = 0 to 8)             243
``VSS``  151.2 n um (n = 1 to 8)                    216
=======  =========================================  ============

The points are listed in the sign-off configurations (``[power]``) and are
regenerated by ``make power-sources-REVISION`` for another strap pitch
(``CHIP_STRAP_PITCH`` and ``CHIP_STRAP_OFFSET``). A chip grid with fewer
crossings raises the block's drop, and the analysis must then be run again
with the chip's points.

- Static IR drop is limited to 3 % per rail in total. The drops of the block
  and of the chip add, so the limit is shared out: 1 % per rail for the
  block, from the crossings to its cells, and 2 % for the chip, from its
  supply to the crossings. The block's measured drop is in the table Power and
  static IR drop.
- The chip's TopMetal2 straps must keep the kit's wide-line spacing (TM2.bR).
  Where a line is wider than 5 um and runs beside another for more than
  50 um, the gap is at least 5 um.
- The supply current follows from the workload power in the same table, at
  1.2 V. Against the 25 mA planned, the workload drew about 50 mA (base,
  60.4 mW) and 54 mA (final, 64.9 mW) in run r18, 38 % and 40 % of it
  in the clock tree.

Layers and keep-outs
--------------------

================  ====================================  =======================================
layer             in the block                          for the chip over the block
================  ====================================  =======================================
Metal1            rails, cells                          obstructed
Metal2 to Metal4  signal routing, pins                  obstructed, pins reached at the edge
Metal5            signal routing, supply straps         obstructed
TopMetal1         supply pins (the straps above) only   free between the straps, at the kit's
                                                        spacing to them
TopMetal2         nothing                               free, with TM2.bR kept
================  ====================================  =======================================

- The LEF abstract obstructs Metal1 to Metal5 over the whole outline, so the
  chip routes nothing across the block below TopMetal1. The signal pins are
  reached only at the edge.
- Each signal pin of the LEF carries the antenna values of its net inside
  the block: the gate area behind an input (``ANTENNAGATEAREA``), the
  diffusion of the driver and of any diode (``ANTENNADIFFAREA``), and the
  block's own metal on the net per layer (``ANTENNAPARTIALMETALAREA``), so
  the chip's antenna check and repair see the whole net. The metal areas
  are summed over the routed segments, which overlap at their joints, so
  they are slightly high.
- The chip should still run the kit's antenna check on its merged GDS,
  since the router's check reads only this summary of the block. Where the
  chip's wire to an input is long, an ``sg13g2_antennanp`` beside the pin on
  the chip's side protects the gates behind it.

Scan and test mode
------------------

=================  =========  =====================================================
port               direction  use
=================  =========  =====================================================
``scan_in[7:0]``   in         chain inputs
``scan_out[7:0]``  out        chain outputs
``scan_en``        in         shift enable, also forces every clock gate on
``test_mode``      in         test mode
=================  =========  =====================================================

Chain ``N`` runs from ``scan_in[N]`` to ``scan_out[N]``. Chains 0 to 6 hold
``clk`` registers and chain 7 the ``pclk`` registers. No chain crosses a clock
domain, and there are no lockup latches. The chain count is frozen between
revisions, while the lengths differ (table Scan chain lengths).

To shift, the tester:

- holds ``test_mode`` and ``scan_en`` high, and ``rst_n`` and ``presetn`` high
  unless a reset is intended,
- drives ``clk`` and ``pclk`` at 25 MHz, each side of the boundary having
  10 ns of the 40 ns period,
- waits 24 clock cycles (960 ns at 25 MHz) after every change of
  ``test_mode`` before it shifts or runs.

While ``test_mode`` is high the key RAM is never enabled, and the internal
resets follow ``rst_n`` and ``presetn`` directly. The SRAMs are not on the
chains and their BIST ports are tied off. The code and data RAMs can be
tested through the subordinate port. The key RAM can be tested only by a
program on the core.

Spare cells
-----------

From release 1.3 the block carries groups of spare cells for changes that
fit in metal. Each group sits at a point of a 150 um grid over the core
and holds two inverters, two NAND2, two NOR2, an AND2, an OR2, a MUX2, an
XOR2, an AOI21, an ``sg13g2_buf_4`` and a reset scan flop. Every input is
tied through the group's own tie cells and every output is open. The
spare flop is clocked by ``clk`` from its clock region's tree, with ``D``
and the scan pins low and ``RESET_B`` high, and is in no scan chain.
``make spare-list-REVISION`` writes the list of spare cells with their
locations (``build/flow/REVISION_spare_cells.txt``). Names give the group's
grid position and the function, for example ``spare_x07_y03_nand2_a``.

A metal-only change is made as follows:

- The changed logic is mapped onto the cells of the nearest group that has
  them free. The inputs that the change uses are taken off their tie net
  and joined to the new signals, and the outputs are joined to their loads.
  Only the wires of those nets change.
- A change through the spare flop moves only its ``D`` and ``Q`` nets. Its
  clock already comes from the tree, so the tree stays as it is, and the
  flop stays out of the scan chains.
- The detour through a group costs setup slack: at the worst reach of
  150 um about 0.56 ns at slow with a size-1 gate driving the wire out and
  back, or 0.24 ns when it drives the group's ``sg13g2_buf_4``, which then
  drives the long wire (plan, Spare cells). A path with less slack than
  that needs a change in all layers.
- A tie cell that loses all its loads can stay. Hold on the changed paths
  is checked at fast, and a delay that it needs comes from a spare buffer
  or from the change's own wire.

Hand-off views
--------------

Each revision has its own set of views, built from its closing database by
``make handoff-REVISION`` into ``build/REVISION/handoff`` (``HANDOFF_DIR``,
in which ``REVISION`` stands for the revision's name). Nothing in the set is
committed.

=======================  ==================================================================
file                     contents
=======================  ==================================================================
``melrose.gds``          the full layout, SRAMs included
``melrose.lef``          outline, signal pins with their antenna values, ``VDD`` and
                         ``VSS`` pins on TopMetal1, obstructions on Metal1 to Metal5
``melrose_slow.lib``     Liberty timing model at slow (1.08 V, 125 C), functional mode
``melrose_typ.lib``      the same at typical (1.2 V, 25 C)
``melrose_fast.lib``     the same at fast (1.32 V, cells at -40 C and SRAMs at -55 C, the
                         nearest views the kit offers)
``melrose.v``            netlist for simulation and timing, without supplies and fill cells
``melrose_lvs.v``        netlist for LVS, the same with ``VDD`` and ``VSS``
``melrose_slow.spef``    parasitics at slow, typical and fast
``melrose_typ.spef``
``melrose_fast.spef``
``melrose_func_*.sdc``   constraints of the functional mode as the sign-off reads them, at
                         slow, typical and fast
``melrose_shift_*.sdc``  the same for scan shift
``MANIFEST``             size and SHA-256 of every file above, the database and the commit
=======================  ==================================================================

- Each Liberty view is written in an OpenROAD session with only its corner
  loaded. With several corners loaded, the fast view would carry the slow
  clock-to-output times and hide hold misses at the chip.
- The Liberty views are written without the inputs' driving cells and the
  outputs' loads, which would otherwise be counted into every arc, and hold
  no derate or uncertainty (section Port timing). The chip sets its own.
- The SPEF files are the sign-off command's own extraction of the closing
  database, with the kit's OpenRCX rules and the sign-off via resistances,
  scaled per corner as its timing check reads them (capacitance x 1.12 at
  slow and x 0.88 at fast). The chip's flat timing then reads the block as
  our sign-off did. The flow's extraction has one corner only.
- Both netlists keep the antenna diodes, which the SPEF names, and leave out
  the fill cells, which hold no devices.
- The port delays of the SDC refer to the register nearest the mean clock
  arrival (``-reference_pin``), and that register differs between corners.
  Each corner therefore has its own SDC of each mode. One written at slow
  and read at fast was 18 ps off the sign-off's setup slack in run r07.
- ``make check-handoff-REVISION`` reads the set back. It compares the LEF and
  the GDS (outline, every pin's layer and position, the supply pins, the
  pins' antenna values and labels) and the netlists' cells with the routed
  database. It times the
  netlist with the SPEF and the SDC of each mode at slow and fast and holds
  the worst slack to the sign-off command's on the same database. It times
  one input and one output of each interface through the Liberty views in a
  trial top against the flat block, at every corner. It runs no LVS or DRC,
  which the sign-off command runs on the database and its GDS.

Rebuilding the views
--------------------

The views come from a clean checkout and the installed tools:

- ``make closing-melrose_base`` runs the flow to GDS, the post-route repair
  (flow variant ``eco``) and the last-violation rounds (``eco_fix``), each
  timed by the sign-off command's extraction, and copies the result as the
  closing database (``eco_drc``). The sign-off command, the views, the
  clock report and the own checks run on it; where the sign-off DRC has
  markers, the nets at them are routed again and all of these run again.
  The same holds for ``melrose_final``.
- ``make handoff`` writes both revisions' views, and ``make check-handoff``
  reads them back.
- ``make compare-revisions`` compares the outline, every pin, every macro
  and the scan chain count of the two closing databases.
- ``make signoff`` runs all of this for both revisions, then the sign-off
  command and the project's own checks.
- ``make integration-tables RUN=NAME`` regenerates the pin table and the
  measured figures of this note from the closing databases, the views and the
  landed sign-off reports (``SIGNOFF_DIR``, default ``build/signoff``).

A run kept in another folder is read with ``BUILD_DIR``, for example
``make handoff BUILD_DIR=$HOME/runs/r13/build``.

Base and final revisions
------------------------

Nothing differs at the boundary. The outline, every pin position, the SRAM
placement and orientation, the supply straps and the scan chain count are
equal, and the revision comparison shows it. On the closing databases of
run r13 (``make compare-revisions``, variant ``eco_drc`` of both
revisions, a step of ``make signoff``) it read, with ``REVISION COMPARISON
PASSED``:

==============================  ===========================================
item                            base and final
==============================  ===========================================
die                             (0, 0) to (2080, 1300), same
core                            (10.08, 7.56) to (2069.76, 1288.98), same
pins                            389, each with the same name, layer and
                                position
macros                          14, each with the same master, position
                                and orientation (code row A and key RAMs
                                MX, code row B and data row R0)
scan chains                     8 on both, all closed; chains 0 to 6 hold
                                721 or 722 registers on the base and 729 or
                                730 on the final, chain 7 153 on both
==============================  ===========================================

- The final revision executes the scalar AES-32 and SHA-256 instructions. The
  base revision traps on them as illegal instructions.
- The ``ID`` register tells them apart (see ``doc/interface.rst``).
- The netlists, the antenna values of the LEF pins, the timing values in the
  Liberty views, the parasitics, the clock insertion delay and the supply
  current differ. The chip's timing must
  be checked again with the final revision's views when it is swapped in.

Measured figures
----------------

.. include:: integration_figures.rst
