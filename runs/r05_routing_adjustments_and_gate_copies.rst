r05: routing adjustments, clock gate copies and a whole sign-off
================================================================

Both revisions of commit ``b69b893`` (RTL of ``65ebea4``) ran from synthesis
to GDS with 7 threads through the tree and 5 from global route on. The run
tried three changes at once:

- Global route held back 60 % of Metal2, 40 % of Metal3, 15 % of Metal4 and
  5 % of Metal5, against 5 % everywhere in r04.
- Each stage clock gate was copied once for every group of up to eight of
  its registers (``flow/gate_clone.tcl``), before placement repair.
- The SRAM clock root split its 14 paths over two buffers, and the shift
  mode constraints dropped the hold check on the clock crossings.

.. image:: img/r05_final_routed.png
   :width: 600

Routing
-------

With 40 % on Metal3, one GCell overflowed on each revision at the mouth of
the channel between the third and fourth macros of row A, and global route
stopped::

  Metal5          401146        180282           44.94%             1 /  0 /  1
  [ERROR GRT-0116] Global routing finished with congestion.

The run was taken up again from the tree with 35 % on Metal3. Global route
then finished without overflow, and detailed route converged for the first
time. Violations after each pass on the base::

  19869  4248  3828  36  6  6  0   (then antenna repair)  526  30  37  0  27  2  1  0

The final revision reached zero after 8 passes as well, and detailed route
took about 25 minutes on each revision. The adjustments are kept.

Clock gate copies
-----------------

The copies were made before the resizer, which buffered their enable nets
for fanout only, so the placed figure fell from -0.46 to -3.58 ns on the
base. After the tree and repair the copies' enables were at -0.84 ns,
against -1.93 ns for the single fetch gate in r04, but the routed tree was
much worse:

===================================  ===============  ===============
figure (slow, routed, sign-off SDC)  base             final
===================================  ===============  ===============
clk register latency, min / max      2.16 / 4.19      2.16 / 3.72
clk skew at the registers            2.04 ns          1.55 ns
worst slew in the tree               1.45 ns          1.38 ns
SRAM clock ahead of the mean         0.71 ns          0.66 ns
setup WNS / TNS                      -4.99 / -2302    -2.86 / -800
hold WNS, slow / fast                -0.016 / -0.225  -0.342 / -0.146
code RAM inputs, setup               -1.84 ns         -2.01 ns
SRAM inputs, hold at fast            0.199 ns         0.279 ns
===================================  ===============  ===============

The worst clock slews were on the nets from three copies to their subtree
roots. Each copy had been placed at the centre of a group that held
registers on both sides of the middle macro row, for example
``u_read_gate.u_cell_clone_8`` at y = 518 um with six registers at 520 to
544 um and two at 275 um. The tree builder put the subtree root by the far
pair, 230 um away across the macro. The groups were formed by halving the
registers by count along the longer side, which never looked at gaps.

Fixes that followed, for the next run:

- The copies are made in the tree step's first hook, and their enables are
  buffered there, so that placement is judged on the logic alone.
- Groups are split at the widest gap over 10 um on either axis and are kept
  within 200 um, which also splits the widest register file bytes.

Sign-off of the final revision
------------------------------

The sign-off command ran whole on the final revision of this run. Compared
with r03, every check that the netlist reader had stopped now ran, and
structure, crossings, equiv, rtl, parasitics, power, ir, antenna and gatesim
passed (they failed only because their pending rows had nothing left to
fail). What remained:

- slack: setup -3.70 ns at slow on ``forward_b_writeback`` into the
  multiplier, where one net after antenna repair carried 404 fF on an
  ``o21ai_1`` (5.99 ns slew); hold -0.44 ns at slow.
- electrical: 269 slew and 177 capacitance misses at slow, and a fanout of 9
  on ``u_mem.u_ahb_sub.state[3]``. The flow repairs nothing after detailed
  route.
- clocks: typical clock-pin slew 383 ps, port-register skew 1.45 ns in shift
  mode, both under the copies above.
- routing and lvs: one VDD to VSS short on Metal5. The Metal5 straps
  overlapped the Metal5 pads of the other net's rail via stacks in 564
  places, because their offset put them 1 um off the midpoint between rails.
  Fixed in ``flow/pdn.tcl`` (offset 5.67 um, no overlap left on the
  floorplan).

- drc: the only rule broken was NW.b1 (264 markers, "Min. PWell width
  between NWell regions (different net) is 1.8 um"), all at y = 494.46 um,
  in the 1.44 um between the top of ``code_b0`` or ``code_b3`` and the key
  RAM standing on it. The key RAMs now start one row higher, 5.22 um above
  row B (``flow/macro_place.tcl``). DRC took 45 minutes.

The electrical and hold misses call for a repair stage on the routed
database. The verdict line::

  SIGNOFF FAIL melrose_final (not signed off): 14 passed; failed: gatesim, equiv, rtl, structure,
  crossings, antenna, power, ir, parasitics; open: routing, drc, lvs, slack, clocks, electrical, record

where every "failed" check failed only on its stale pending row.

Post-route repair trial
-----------------------

The post-route repair stage (``flow/eco.tcl``, ``make eco-REV``) was first
run on a copy of this run's final revision, with 4 threads, in 22 minutes.
It reads the flow's extracted parasitics over a global-route estimate, so
that nets the resizer changes are timed on a wire. On the changed nets that
estimate read about a third less capacitance than extraction where they
were over the limit, and on some SRAM outputs half (0.049 against
0.100 pF), so ``repair_design`` runs with 20 % margins and a buffer is put
after any driver and before any load still over its limit. Figures with the
flow's SDC and parasitics:

==========================================  ===============  ===============
figure                                      before           after
==========================================  ===============  ===============
setup WNS / TNS, slow                       -2.857 / -799.8  -1.473 / -402.5
hold WNS, slow / fast                       -0.342 / -0.146  +0.110 / +0.024
pins over the slew limit, slow / fast       142 / 3          0 / 0
pins over the capacitance limit             127 / 131        5 / 5
router violations at the end                0                0
instances                                   44,553           44,826
==========================================  ===============  ===============

Five nets stay slightly over 0.30 pF (and one SRAM output at 0.07 against
0.06 pF), because they were changed in the repair and timed on the
estimate. The clock tree cells were not touched. Not run on the repaired
database: the sign-off command, DRC and LVS.
