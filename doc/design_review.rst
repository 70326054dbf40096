Melrose-CPU design review
=========================

The plan (``doc/plan.rst``) was reviewed against the requirements before any
design work, by working concrete cases through it step by step and recomputing
its budgets. Only faults that could be shown with a failing case were kept.
The plan was then fixed, and no requirement was eased. The fixed plan was
reviewed again in the same way, which gave DR-13 to DR-18. The later
changes to the RTL were reviewed in the same way (DR-19 to DR-21 and DR-30
to DR-34). DR-31 to DR-33 are faults of the ports in reset that the review
of those changes found outside them. The clock tree of release 1.1 (plan,
Clock tree cells) was reviewed in the same way, which gave DR-35 to DR-38.
DR-39 is the boot seed defect of release 1.1, which leaves DR-8's failing
case open for a zero boot seed. Its fix, ECO 1 (plan, Expander and Late
changes), was reviewed in the same way, which gave ECO1-1 to ECO1-5. DR-40 to
DR-43 are four defects of release 1.2 at the ports, and ECO2-1 to ECO2-3
the faults of ECO 2's stage (release 1.2.1) that its development runs
found. ECO 1
was made on release 1.1's closing databases for release 1.2 (runs r19 and
r20), and its RTL, model and tests have since been merged into the sources,
so the rows name the testbench's own runs and cases. The plan of release
1.3 (a balanced clock tree and spare cells, plan sections Clock tree
structure and Spare cells) was reviewed in the same way, which gave R13-1 to
R13-5. Their rows name the trials of r21 on placement. The routed and signed
off figures come from release 1.3's own run, which has not been made yet.

Every row names the bench run or the flow or sign-off run that shows the fix.
Bench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - ``sb`` then ``sb`` to the same word one cycle later. The second merge
       reads the word before the first merge writes it, and the first byte is
       lost. A store two cycles behind meets the merge write on the single
       port, and ``sb`` then ``sw`` is undone the same way.
     - serious
     - Issue withholds every later load and store until the merge write can
       neither meet them on the port nor be read stale.
     - bench run ``stores``
   * - DR-2
     - A core ``sb`` reads word W, the subordinate writes W in the idle cycle
       before the merge write, and the core then writes back its old copy.
       The result matches neither order.
     - serious
     - The bank is locked against the subordinate from the merge read to the
       merge write. Subordinate sub-word writes use the bit mask.
     - bench run ``stores``
   * - DR-3
     - ``div a0`` then ``li a0, 0`` in a later slot. The ``li`` has no pending
       source, issues and writes 0, and the divide overwrites it about 34
       cycles later.
     - serious
     - A slot is not ready while its destination is pending in the scoreboard.
     - bench run ``hazards``
   * - DR-4
     - The divide's writeback cycle is reserved at issue, but a hold, a
       manager wait state or a subordinate stall moves another result into
       it, and two results meet on the port. Blocking issue for the
       reservation also pushes a branch target past 5 cycles.
     - serious
     - No reservation. The result waits in the divider's output register for
       the first free writeback cycle, with its destination pending.
     - bench runs ``hazards`` (holds at the highest rate) and ``latency``
   * - DR-5
     - The subordinate's relief holds ME, which stalls EX, so a taken branch
       takes 6 cycles. The subordinate's read in the held cycle also changes
       the macro output before the core load is captured, and the load
       returns the subordinate's word.
     - serious
     - Relief withholds memory issue for one cycle and never holds ME. Each
       bank's capture register loads only for a core read.
     - bench runs ``stores``, ``dma`` and ``latency``
   * - DR-6
     - Two subordinate violations 2 cycles apart toggle an alarm 0, 1, 0
       within 16.4 ns, less than a ``pclk`` period, and the APB status misses
       both about half the time. A reset of one domain alone makes the other
       half see a phantom toggle.
     - serious
     - A sticky pending bit per alarm in ``clk``, crossed by a four-phase
       handshake. Either reset clears both halves of every crossing.
     - bench run ``alarms``
   * - DR-7
     - Settings written twice (toggle back at 0), ``RUN`` set, then ``rst_n``
       alone. The core restarts at once with reset-value settings while APB
       reads them as on, and fetch overlaps the subordinate's code load.
     - serious
     - After its reset the ``clk`` side requests a full copy, ignores ``RUN``
       until it arrives, and starts only on a new 0 to 1 of ``RUN``.
     - bench run ``resets``
   * - DR-8
     - The expander starts from a fixed state after reset, so every choice
       repeats on every boot until the first reseed. An all-zero state keeps
       Xorshift at zero.
     - serious
     - No fetch after ``rst_n`` until every generator is seeded. A reseed
       never leaves the all-zero state. Starvation at boot keeps the core
       stopped with alarm 0.
     - bench run ``entropy``
   * - DR-9
     - A register file write gate drives 32 flip-flops. The Liberty fanout
       limit on clock nets is 8, and the clock-pin slew is about 0.39 ns
       against 150 ps at typical.
     - serious
     - Each gate drives at most 8 sinks or a buffered subtree built under it.
       Entries are gated in byte groups of 8.
     - sign-off ``clocks`` and ``electrical`` on the routed database, and our
       clock-slew measurement at every pin of the tree
   * - DR-10
     - Key RAMs at the top corners of the core band sit under the pin edges
       of ``data0`` and ``data3``, whose pins would face a pinless macro edge.
     - serious
     - Key RAMs at the bottom corners of the core band in MX, pins up, backs
       against row B.
     - floorplan check in CI (orientation, pin edges) and global route of the
       first placed database
   * - DR-11
     - The plan credited minus 0.74 ns of setup on the code RAM address (minus
       0.42 to 0.57 ns at real slews) and ignored the positive setup of
       ``A_MEN`` and ``A_REN``. A 0.4 ns early macro clock left the data and
       mask hold (0.91 to 0.96 ns at slow) negative. The register budget was
       given as 7.4 ns instead of about 6.7 ns.
     - minor
     - Enables from registered state, macro clocks 0.7 to 0.9 ns early, the
       remaining hold cells counted in the size, budgets restated.
     - sign-off timing at slow and fast (redirect path, SRAM pin hold)
   * - DR-12
     - A shadow entry costs about 110 instances, not 72, once tie cells and
       gates are counted, so ``SHADOW_ENTRIES`` moves the size more than
       planned.
     - minor
     - Figure corrected.
     - first synthesis, cell count against ``SHADOW_ENTRIES``
   * - DR-13
     - A random hold keeps a core load in ME with its word not yet captured.
       A DMA read of the same bank is granted in that cycle and replaces the
       macro output, and the load returns the DMA word.
     - serious
     - While a hold keeps a RAM read uncaptured, no other access starts on
       that macro, and the capture register loads when the stage advances.
       The same rule covers a bundle held in FD.
     - bench runs ``stores`` and ``dma``
   * - DR-14
     - A manager access is found in EX, two cycles after its issue. Issue
       cannot recall the two instructions behind it, which may be memory
       operations or may reach writeback while the manager load is still in
       its data phase.
     - serious
     - Memory operations behind a manager access wait in a queue, in order,
       with their destinations pending. A manager load's result waits for a
       free writeback cycle.
     - bench run ``hazards``
   * - DR-15
     - The fix of DR-6 clears both halves of a crossing on either reset. Done
       asynchronously, ``rst_n`` alone clears registers of the ``pclk`` half
       at any point of the ``pclk`` cycle while the running APB side reads
       them, and the reverse holds for ``presetn``.
     - serious
     - The other domain's half is cleared synchronously from a synchronised
       reset indication. Toggle paths are one flop longer, so the indication
       always comes first.
     - bench run ``resets``
   * - DR-16
     - With ``test_mode`` high, a tester shifts in a key RAM read, captures
       the word and shifts it out. It can also shift out the register files
       and capture registers left from functional operation.
     - serious
     - The key RAM is never enabled in test mode. Every change of
       ``test_mode`` resets both domains, register files included.
     - bench run ``resets`` and the scan shift simulation
   * - DR-17
     - Software writes ``RUN`` while the ``clk`` domain is still in reset.
       The copy with the start request is lost, the refresh copy carries
       none, and the core never starts.
     - serious
     - Start requests travel with copies. One written during a ``clk`` reset
       is kept and sent with the refresh copy. After ``rst_n`` alone the
       refresh copy carries none.
     - bench run ``resets``
   * - DR-18
     - Software clears an alarm bit. The clear reaches the ``clk`` side after
       a new event of the same alarm and erases it.
     - serious
     - The status bit lives in ``pclk``, where a set wins over a clear in the
       same cycle. A ``clk`` pending bit is cleared only when its event is
       taken into a transfer.
     - bench run ``alarms``
   * - DR-19
     - Registered write selects of the register file, with the holds drawn a
       cycle ahead. Worked through: the predicted write port of each cycle against
       the decoded port of the next for each source: writeback with
       and without a writeback or memory hold, a manager load arriving while
       an older result waits, a divide finishing into a busy port, a late
       trap and a redirect, ``HOLD_EN`` cleared between draw and hold, a
       ``rst_n`` release and a ``scan_en`` change. Each term equals the next
       cycle's by construction, and a divide that finishes never starts, so
       its destination is stable. The hold sequence is the draw sequence
       one cycle later with the same spacing, rate and random bits. No
       failing case was found.
     - none
     - none needed. The path from ``hold[4]`` and ``hold[5]`` through the
       grant and the address decode still exists and now ends at the 31
       select flip-flops, so its slack must be read in the next sign-off
       run.
     - bench runs ``hazards``, ``traps``, ``resets`` and ``timing`` through
       register contents. No bench check compares the prediction with the
       port directly (none yet).
   * - DR-20
     - Multiplier with its operands registered in EX, the rows reduced in ME
       and the add in WB. Worked through: holds of EX alone (ME and WB move on),
       of ME (EX stalls, WB takes a bubble) and of WB (all stall), bubbles
       between multiplies, and bypassed operands that change while EX is
       held. Every register loads on its own stage's advance, which an
       earlier stage's advance implies, so the terms in WB always belong to
       the instruction in WB and the latency is unchanged. No failing case
       was found.
     - none
     - none needed
     - bench runs ``hazards`` and ``latency`` (multiply results in every
       slot)
   * - DR-21
     - Alarm acknowledge raised at the edge that sets ``ALARM``. Worked
       through: ``presetn`` falling before the sample, between the sample and the set,
       within the three ``clk`` cycles in which the acknowledge is
       synchronised, and after it is seen, and ``rst_n`` before and after the
       sample. The reset indication reaches the ``clk`` side one flop before
       the acknowledge, so the bits return to pending whenever the bit was
       not set before the reset. A second transfer cannot start until the
       acknowledge falls, so no sample repeats without a reset. The latency
       bounds of the Alarms section (1 ``clk`` plus 4 to 5 ``pclk``, 8 ``clk``
       plus 15 ``pclk``, 275 ns after release) and the 96-cycle idle window
       still hold, the window with about 6 ``clk`` cycles to spare. No failing case was found.
     - none
     - none needed
     - bench run ``alarms`` (random ``presetn`` rounds with transfers in
       flight)
   * - DR-30
     - Registered subordinate write data, the late redirect select beside
       each code column and code relief. Worked through: a write ending with
       ``s_hwdata`` sampled only in the first data phase cycle, byte and
       halfword masks on both RAMs, ERROR then a new address phase in its
       second cycle, a read right after a write to the same word, the target
       registers against the execute target for every redirect kind (branch
       or ``jal`` with bit 1 set, ``jalr`` with bit 1 set, replay, a hold in
       EX, the manager ERROR ending, an interrupt), and ``fence.i`` after a
       code write. Without holds, the longest refusal that the cases build is five
       cycles (two refused cycles, the loads issued in them reaching EX, the
       second one faulting, and the capture of the vector read). A manager
       ERROR cannot extend it, because its trap comes a cycle after the data
       phase, into an empty EX. With one hold, a parked access held in EX
       bridges that cycle, and the trap's read and capture give seven
       refused cycles, still within six plus one. No deadlock was found
       between code relief and a waiting memory operation or barrier.
     - none
     - No failing case found.
     - bench run ``dma`` (branch-dense code, holds off at most 7 wait
       states, holds on at most 13)
   * - DR-31
     - ``presetn`` is held low while the APB bus runs, and software writes
       ``RESEED`` in that time. ``apb_pready`` is tied high and
       ``apb_pslverr`` is cleared by the reset, so the write completes without
       error, but the register stays at its reset value ``0x0000_0100``. A
       read in that time returns 0 without error. The port accepts transfers
       while the logic behind it is in reset.
     - serious
     - ``apb_pready`` comes from a register that ``presetn`` clears and that
       sets at the first ``pclk`` edge after the synchroniser releases the
       domain (P3). An access waits through the reset, takes its read data
       and error at P3 and completes at P4 (interface specification, section
       APB registers).
     - bench run ``resets``
   * - DR-32
     - ``rst_n`` is pulsed low while the DMA runs, and a word write to
       ``0x1000_0000`` falls in the pulse. ``s_hreadyout`` stays high, so
       the write completes with OKAY and no wait state, and the word keeps
       its old value. A read in that time returns 0 as OKAY. The interface
       calls this an ignored address phase, but the manager sees a finished
       transfer and cannot tell that its data was lost.
     - serious
     - The response flops and the record of an open data phase are out of
       every reset and see ``core_rst_n`` through two flops. A transfer that
       the core domain can no longer serve gets the two-cycle ERROR, after
       wait states if the core had taken it, with no RAM access. No alarm is
       raised, because the alarm logic is in reset. Transfers are served
       again from R5 (interface specification, section AHB-Lite
       subordinate).
     - bench run ``resets``
   * - DR-33
     - A core store to a peripheral is in its data phase with
       ``m_hready`` low when ``rst_n`` falls. The reset clears ``m_hwdata``
       from ``0xCAFE_F00D`` to 0 while the data phase is still open, and
       the peripheral writes 0 when it raises ``m_hready``. In a waited
       address phase the same reset turns ``m_htrans`` from NONSEQ to IDLE.
       Both break AHB-Lite, which keeps the transfer stable through its
       wait states.
     - serious
     - The bus registers are out of every reset, so a waited address or
       data phase keeps its values until ``m_hready`` ends it. An ownership
       flag that ``rst_n`` clears drops the response, also when the data
       phase ends after the release (interface specification, section
       AHB-Lite manager).
     - bench run ``resets`` (a store and a load with 12 wait states, ``rst_n``
       in the address cycle and in each wait state)
   * - DR-34
     - ``ent_ready`` held low through the core reset. Worked through:
       ``rst_n`` falling between edges (the flop clears at once), a word
       offered in every cycle of the reset, in the cycle after the
       synchroniser release (not taken) and in the second (taken), a reset
       during boot seeding and during a reseed (both restart at word 0 with
       a full seed), ``ENT_TIMEOUT`` counted from the rise, and a change of
       ``test_mode``. The ``irq`` inputs are levels and carry no transfer.
     - none
     - No failing case found.
     - bench run ``timing``, which offers words in every cycle of each core
       reset, and every run checks ``ent_ready`` in reset

   * - DR-35
     - The plan gave a leaf buffer only to the stage gates' copies. A
       register file byte gate that drives its 8 flip-flops and 50 to
       100 um of wire unbuffered reaches 143 to 191 ps of rising slew at
       typical, over the 150 ps limit, on about 1,500 clock pins.
     - serious
     - The plan now states what the flow builds: every clock gate, copies
       and byte gates alike, drives one ``sg13g2_buf_4`` (437 gates on the
       base).
     - sign-off ``clocks`` and ``electrical`` and the clock report of run r14
   * - DR-36
     - The cell table gave slews at typical only, while the 1.0 ns limit
       holds at every corner. An unbuffered gate reaches 296 ps at slow.
     - minor
     - Slow figures added to the table. Every buffered part stays under
       100 ps at slow.
     - clock report of run r14 (every tree pin, both modes, three corners)
   * - DR-37
     - The clock OCV line assumed 1.5 ns below the common point. With a
       trunk buffered every 100 um at about 0.12 ns a segment, far
       registers on different branches, and free against gated registers,
       share only the root about 2 ns above them, so the line is about
       0.2 ns.
     - minor
     - Budget line restated to about 0.2 ns, leaving about 6.65 ns for
       logic and wire.
     - sign-off ``slack`` of run r14 (setup at slow on the extracted layout)
   * - DR-38
     - Chains are stitched before the tree, so a shift link can join
       registers at the two ends of the skew window. At fast its hold
       margin of about 0.22 ns is short of about 0.25 ns of window,
       uncertainty and OCV.
     - minor
     - The plan states that the flow repairs hold on the shift paths
       (``scan_en`` free in the flow's constraints) and that those delay
       cells count in the size.
     - sign-off ``slack`` of run r14 (hold in ``shift`` at fast)
   * - DR-39
     - Four zero boot words for one generator. The generator refuses them
       and keeps its reset state, but ``SEEDED`` rises with the twelfth word
       and the core starts, so that generator repeats the same sequence on
       every boot, until the first reseed or for ever with ``RESEED`` at 0.
       Release 1.1 has this defect, and its ``timing`` run expects it.
     - serious
     - ECO 1 (release 1.2): a zero boot seed is refused, raises alarm 5 and
       fails the boot until the next core reset. ``SEEDED`` stays 0.
     - bench runs ``entropy`` (the boot seed cases) and ``timing`` (zero seed
       words), failing on release 1.1's RTL
       (``runs/r19_eco1_tests_on_1.1.txt``) and passing on the merged RTL,
       and sign-off of the ECO levels of release 1.2 in runs r19 and r20
   * - ECO1-1
     - ``RUN`` written at power-up, the link stuck at zero and all three boot
       seeds refused. If the boot ended at generator 2's apply anyway, the
       reseed timer would run, the first reseed's zero words would be
       accepted, ``SEEDED`` would rise and the armed start would start the
       core on the fixed states.
     - serious
     - A failed boot holds until the next core reset. No later word, reseed
       or start request starts the core, one armed before the failure
       included, and ``SEEDED`` reads 0.
     - bench run ``entropy``, case ``link stuck at zero, RUN armed``
       (``RUN`` and ``RESEED`` armed, three reseed intervals, then ``rst_n``
       and a good boot)
   * - ECO1-2
     - A new register taken from the synthesis before scan would be a plain
       flop in no chain, unseen by equivalence and the chain flush, and a new
       sink on a frozen tree whose leaves are at the fanout limit.
     - serious
     - The rule needs no new register (alarm 5 for each refused generator).
       A new register would be a scan flop spliced into its domain's chain
       and listed under the frozen ``clock_tree`` item's ``except``.
     - ``scripts/eco_cone.py`` in run r19 (no register added or removed),
       scan shift simulation on the ECO databases and the frozen check of
       runs r19 and r20
   * - ECO1-3
     - Rerunning the release rounds on the ECO database would trim the
       tree, pad the SRAM pins, change the SRAM branch root and move resized
       cells, failing the frozen ``placement`` and ``clock_tree`` items.
     - serious
     - ECO 1's stage (release 1.2, commit ``cd978a1``) runs none of them,
       leaves the tree as it is, and reroutes only the changed nets and
       those the router rips up, all counted.
     - sign-off of the ECO levels in runs r19 and r20 (``frozen``, goals
       ``cells_moved`` at 0 and ``nets_rerouted``)
   * - ECO1-4
     - Under the rule ``entropy`` waits for a ``SEEDED`` that never rises,
       its alarm 5 event is the boot refusal, and every run fails on the new
       ``ID``.
     - serious
     - The test patch changes ``entropy``, ``timing`` and the ``ID`` check,
       and the verification notes are corrected.
     - bench runs ``entropy`` (the boot seed cases and the zeroing reseed),
       ``timing`` (zero seed words) and the ``ID`` check of every run,
       failing on release 1.1's RTL (run r19) and passing on the patched RTL
       and in the gate simulation of the ECO levels (runs r19 and r20), and
       on the merged RTL
   * - ECO1-5
     - ``presetn`` alone 24 or more ``clk`` cycles after a refusal clears
       ``ALARM[5]``, and software then sees ``SYNCED`` only.
     - serious
     - No new status bit. The specification states the outcome, and the
       alarm port has given the event to the chip.
     - bench run ``entropy``, case ``presetn after a refusal`` (``presetn``
       alone about 24.75 cycles after the alarm edge)
   * - DR-40
     - ``wfi`` with ``mstatus.MIE`` set, and the enabled interrupt that ends
       the wait. The ``wfi`` is a barrier, so it is an interrupt point, and
       in the cycle in which ``wake`` rises the interrupt is taken in front
       of it. ``mepc`` is the ``wfi`` itself, and after ``mret`` the core
       waits again.
     - serious
     - A ``wfi`` is never an interrupt point. A wait that an enabled
       interrupt ends completes the ``wfi``, and the interrupt is taken on
       the next instruction (``mepc`` = pc + 4).
     - bench run ``traps``, case ``wakeups`` (16 rounds, the ``wfi`` in each
       slot, ``MIE`` set and clear), failing on release 1.2's RTL
       (``runs/r22_tests_on_1.2.txt``)
   * - DR-41
     - ``csrr minstret`` right behind other instructions. The CSR reads and
       writes ``retired_count`` in EX while retirements are counted in WB, so
       a read misses up to two older instructions and a write is followed
       by their increments. ``minstreth``, ``instret`` and ``instreth``
       share the cause.
     - serious
     - A CSR instruction issues only once the read and execute stages are
       empty, so every older instruction has been counted when it reaches
       EX, and a write of ``minstret`` or ``minstreth`` replaces the
       writer's own increment.
     - bench run ``traps``, case ``counters`` (reads 0 to 8 instructions
       apart, around a loop and after writes, upper halves at a carry, with
       the countermeasures off and on), failing on release 1.2's RTL
   * - DR-42
     - A key word read in functional mode, then ``test_mode`` raised. The
       macro output keeps the word, and the next key capture, from a core
       load or a scan capture cycle, copies it into a scan flop.
     - serious
     - No key capture takes a macro output while ``test_mode`` is high: a
       key RAM load in test mode returns 0.
     - bench run ``resets``, key RAM loads in test mode (both banks, word,
       half and byte, either bank last), failing on release 1.2's RTL
   * - DR-43
     - ``RUN`` written 34 to 62 ns after ``rst_n`` falls. The ``pclk`` side
       clears the request at the first edge at which it sees the core reset,
       and the reset also clears a copy that the ``clk`` side never
       acknowledged, so the core never starts.
     - serious
     - A request stays until a copy that carries it has been acknowledged.
       The reset clears the copy in flight, and its request is pending again
       if that copy left at most two ``pclk`` edges before the reset was
       seen. The ``clk`` side needs six cycles to commit a copy, so it cannot
       have acted on it. An older copy may have started the core, and its
       request is dropped, so the core never starts twice.
     - bench run ``resets``, start request sweep (writes from before the
       fall to after the release, entropy in every cycle), failing on
       release 1.2's RTL
   * - ECO2-1
     - The routed netlist keeps register names only, so the nets between
       registers that the mends must change cannot be found by name.
     - serious
     - ``scripts/eco_find.py`` finds each net by its function over register
       outputs (``flow/eco2.targets``) and fails unless exactly one net
       matches.
     - ECO stage of run r22 on both revisions, and ``equiv`` and ``rtl``
       of its sign-off
   * - ECO2-2
     - A new gate hung on a register output or a net at the fanout limit of
       8. A long new branch on the ``wake`` net gave -1.13 ns of setup and
       1.8 ns of slew at a scan input in a development run.
     - serious
     - Every net that the ECO reads goes through one ``sg13g2_buf_4`` tap
       beside its driver. At 8 loads the tap hangs behind a buffer of the
       net with room, or else takes over one load.
     - sign-off ``slack`` and ``electrical`` of run r22
   * - ECO2-3
     - The start request mend needs two new ``pclk`` registers, which would
       be flops in no chain and sinks on no tree.
     - serious
     - They are scan flops spliced into their domain's chain, on the leaf
       and reset net of the register that they replace
       (``core_reset_last``), and the frozen ``clock_tree`` item lists them
       with the cells that they replace.
     - scan shift simulation and the frozen check of run r22
   * - R13-1
     - Free registers and gate copies are sinks of the same local tree, so a
       gated register comes a gate and a ``sg13g2_buf_4`` leaf later, about
       0.35 ns at slow, over the 0.30 ns budget. No single leaf cell matches
       that within the clock-pin slew limit.
     - serious
     - Free registers are grouped by 8 and each group gets two stages of its
       own. The measured delays set the cells: a size-1 buffer ahead of an
       ``sg13g2_buf_8`` took 0.29 ns against the gate path's 0.43 ns, so the
       first stage is ``sg13g2_dlygate4sd1_1``.
     - per-tap table of the clock tree stage (gated and free means per
       region) in the trials of r21, and the clock report on the closing
       database (release run, not made yet)
   * - R13-2
     - Each tap net is balanced on its own. Regions of equal register count
       differ in area, and taps came 0.45 and 0.48 ns apart after the local
       trees in r21. Leaf pads meant for tens of picoseconds cannot absorb
       that, and the router moves clock trunks whatever their rule.
     - serious
     - Each tap's mean is read after the local trees on placement estimates
       and again on the routed extraction, and whole stages go ahead of the
       early taps. A region is also at most 400 um wide. The top tree has a
       non-default rule and is judged by delay.
     - per-tap tables before and after the tap balance in r21 (placement
       estimates); on the extraction in the post-route repair of the
       release run (not made yet)
   * - R13-3
     - A spare flop with its clock tied fails sign-off's ``constrained``
       check, which lists every register clock pin that no clock reaches.
     - serious
     - Spare flops are ordinary sinks of their region's tree, with ``D`` and
       the scan pins low and the reset inactive, in no chain, and
       ``dont_touch`` only after the tree is built.
     - ``signoff run --early`` on the placed databases of r21 with the
       spares in: ``constrained`` 19 of 19 and ``sdc`` 21 of 21 on both
       revisions; CI's early steps on every landing
   * - R13-4
     - With the final revision's skew pads cut to a trim and 1 % of spares
       added, the final revision could land at 53.8 to 54.4 %, at or under
       the 54 % floor of its band.
     - minor
     - The plan derives the figure before the first routed run (Sizes). Below
       the band it stays a listed miss with its cause, and no spare or pad
       area is added to hold it.
     - derivation in the plan, and the area by class at the clock tree stage
       of r21; utilization of the closing databases (release run, not made
       yet)
   * - R13-5
     - A spare pitch from slew sets no bound. What binds is the detour: a
       size-1 gate that drives 150 um out and back costs far more than the
       +0.14 and +0.09 ns of setup slack of release 1.2.
     - minor
     - The pitch is derived from the detour against the slack that an ECO
       path must have (plan, Spare cells, from ``scripts/spare_reach.tcl``:
       0.56 ns at 150 um with the gate alone, 0.24 ns with the group's
       buffer).
     - the derivation, and ``scripts/spare_cells.py`` on the placed base of
       r21: 99 groups, every standard cell within 151 um of a group, median
       67 um

The review also worked the following through and found them sound: one
instruction per cycle on straight-line code, the 5-cycle taken branch and the
3-cycle load without stalls, the dummy bound of one slot in four, the hold
spacing of one cycle in eight, 226 AHB pins on the north edge, the 1.6 to 1
outline and its fit, the utilization definition, the vertical channel capacity
through row B (about 220 routes against 375 tracks), the power grid at about
25 mA, and the port budgets with registered boundaries.
