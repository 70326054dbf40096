Melrose-CPU verification
========================

The testbench (``tb/melrose_tb.sv``) is self-checking and sees the core only at
its ports. It loads each program through the AHB subordinate, writes the APB
settings, sets ``RUN`` and compares every write on the AHB manager with the
expectation that the reference model (``model/melrose_model.py``) wrote for
the same program. Programs and expectations are generated into
``tests/cases/`` by ``model/gen_cases.py``. A few short programs are built in
the bench itself. Around the programs the bench checks the AHB and APB
protocols, the subordinate's wait states, the alarm pulses against the
``ALARM`` register, and entropy, reset and test-mode behaviour, all against
``doc/interface.rst``. The countermeasures change timing only, so every run
compares exact results whatever the settings.

Some checks are on in every run:

- ``ent_ready`` is low at every falling ``clk`` edge while ``rst_n`` is low
  and up to the third rising edge after it rises, and high at the falling
  edge after that one. The core domain leaves reset at the second rising
  edge after ``rst_n`` rises, so ``ent_ready`` rises in its second cycle.
- A subordinate transfer made while the core is stopped (no start request
  written since the last core reset) takes exactly the uncontended wait
  states: three for a read, two for a data RAM write and three for a code RAM
  write. With the core running these are the lower bounds.
- Every subordinate transfer is placed against the last ``rst_n`` by the
  edges of its address phase and its end (A1 and R1 of section AHB-Lite
  subordinate) and must get the response of that table. The bench keeps
  the RAM words as the OKAY writes left them, and reads are compared with
  that, so an ERROR write must not have touched its word.
- Every APB access phase sees ``apb_pready``, ``apb_pslverr`` and
  ``apb_prdata`` low from the fall of ``presetn`` until P3 and ``apb_pready``
  high after it. ``rst_n`` adds no wait state.
- The AHB manager model is the bus and is not reset by ``rst_n``. A transfer
  in flight runs on with its wait states, ``m_hwdata`` and an address phase
  must stay as they were, no transfer may start from A1 until the core is
  started again, and the port is IDLE with ``m_hwrite`` low and ``m_hsize``
  0 once the transfer has ended.

Runs
----

The sign-off command runs each entry of the bench's plusargs in
``designs/melrose_base.json`` (the final revision has the same list).

=========  ====================================================================
run        what it covers
=========  ====================================================================
workload   IPC block with countermeasures off (figure ``ipc_permille``), then a
           sustained mix with shuffle, dummy rate 8/32 and every hold at rate
           8, which also gives the activity for power
latency    taken-branch and load-to-use latency by difference of chains of 1
           and 9 (figures ``branch_cycles``, ``load_use_cycles``), and branches
           with a divide in flight (DR-4)
limits     dependent bundles of every kind at the countermeasures' limits
stores     merge stores back to back on every bank (DR-1), subordinate writes
           aimed at a word under a core sub-word store (DR-2), subordinate
           traffic on a bank the core loads from (DR-5)
hazards    divide and manager-load destinations overwritten by later slots
           (DR-3, DR-4), three manager loads in a row (second review, case 2),
           a data RAM load, key RAM load or multiply into every register from
           every slot, read by the next instruction, oldest first and with
           the countermeasures on
alarms     events two cycles apart, each reset alone with alarms pending (DR-6),
           an event right after a clear (second review, case 6), ``ALARM``
           cleared only by its own offset, ``presetn`` 0 to 40 ``clk`` cycles
           after an alarm pulse with ``ALARM`` read back to back up to it
entropy    entropy late and withheld at boot, a reseed that would zero a
           generator (DR-8), and the cases of section Boot seed check
traps      every trap cause, nested traps, ``malarm``, interrupts inside a run
           of increments, faults parked behind manager loads, CSR immediates,
           ``wfi`` ended by an interrupt, exact retired counts
crypto     every AES-32 and SHA-256 instruction, or illegal-instruction traps
           in the base revision, chosen by the ``ID`` register
dma        subordinate reads and writes beside a running program, then
           back-to-back code RAM transfers against branch-dense code, with
           holds off and on
resets     each reset alone in mid-traffic, at its minimum length, both
           together, in each cycle of a settings and an alarm transfer, an
           access in the first cycle after each reset (the subordinate's
           address phase at R1 to R6), settings written an even and an odd
           number of times (DR-7), ``RUN`` written during a core reset (second
           review, case 5), test-mode clears and key RAM blocking (second
           review, case 4), ``presetn`` held over four IPC blocks after an
           even and an odd number of settings copies, with the settings in
           force unchanged until the copy after it and ``SYNCED`` never
           falling in back-to-back reads from the release, APB reads and writes with
           ``presetn`` falling at eight points from a period before the setup
           phase to a period after the access (DR-31), subordinate reads and
           writes on both RAMs with ``rst_n`` in the address phase cycle and in
           each cycle of the data phase (DR-32), a manager store and load with
           12 wait states and ``rst_n`` in the address phase cycle and in each
           wait state (DR-33), key RAM loads in test mode, start requests
           written around the fall of ``rst_n``
timing     hold and dummy rates measured against their probabilities, holds at
           rate 8 costing exactly one cycle in eight, two boots giving
           different timing, a reseed equal to generator 1's state, with
           entropy words offered in every cycle of each core reset (DR-34),
           the order of three ready slots against the pick rule and a model
           of the expander
=========  ====================================================================

Waits, retired counts, test-mode key loads and start requests
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These four parts are in ``tb/melrose_tb_mends.svh`` and the cases
``wakeups`` and ``counters``. ``tb/melrose_tb.sv`` includes the file;
``traps`` calls ``wakeup_case`` and ``counter_case`` before its last alarm
checks, and ``resets`` calls ``test_mode_key_loads`` and
``start_request_sweep`` after the resets program. Both cases are written by
the model (``python3 model/gen_cases.py``).

- ``wakeups`` (in ``traps``). Each of 16 rounds enables one ``irq`` line,
  asks the bench for it with a store to the IRQ register and waits in a
  ``wfi`` right behind the store, with the ``wfi`` in each slot of a bundle
  in turn. The bench raises the line a set number of cycles after it sees
  the request, so that it always rises while the ``wfi`` waits: 6 to 17
  cycles and then up to 150 with the countermeasures off, and 40 to 150 with
  them on. The handler writes ``mcause`` and ``mepc`` to NVM, lowers the
  line and returns, and the round then stores a value from behind the
  ``wfi``. ``mepc`` must be the ``wfi`` plus 4 (section Instruction set of
  the interface specification). Two rounds run with ``mstatus.MIE`` clear
  and must take no trap.
- ``counters`` (in ``traps``). ``minstret`` and ``instret`` are read 0, 1,
  2, 3 and 8 independent instructions apart and around a loop, and right
  after writes of ``minstret``. The upper halves are read just after the
  lower half has carried, and ``minstreth`` is written just after a carry.
  The case runs with the countermeasures off and then on, and every value
  is compared with the model's.
- Key RAM loads in test mode (in ``resets``). In functional mode the core
  stores a random word in each key bank and loads both back, so both macro
  outputs hold key words. After ``test_mode`` rises it loads two other
  words of the banks, a byte and a half of the key words, and a word that it
  has just stored, and every load must return 0. With ``test_mode`` low
  again both key words must read as stored. The two rounds load the banks
  last in either order.
- Start requests around ``rst_n`` (in ``resets``). With the core seeded and
  stopped, a write of ``RUN`` from 0 to 1 ends at a set time from the fall
  of ``rst_n``, which stays low for 150 ns, and entropy words are offered
  in every cycle. The program begins with a manager store, so a start shows
  at the port. The write ends at 52 points from 400 ns before the fall to
  140 ns after it, every 4.5 ns from 140 to 5 ns before the fall among them.
  A write that ends after the fall must start the core exactly once after
  the release. A write 250 ns or more before the fall must start it before
  the fall and not again. Between the two either outcome is allowed, but a
  core that started before the fall, by its store or by ``RUNNING`` in a
  ``STATUS`` read that ends before the release, must not start again.

The model takes the interrupt that ends a ``wfi`` on the next instruction,
and counts ``minstret`` exactly, writes included, until a data access fault
leaves the count unknown, since younger slots of the fault's bundle may
retire.

Results
-------

On the frozen RTL (commit ``f2e267f``) every run passes on both revisions.
In the sign-off of run r06 the mutant run caught 26 of 30 mutants over all
modules and 17 of 20 in control logic on the base (bars 26 and 14), and the
runs together covered 99.94 % of the RTL's lines and 99.82 % of its
branches. The one line never reached is the ALU's default result select.

After the redirect was moved off the stage clock-gate enables (commit
``c8a4f9b``), ``signoff run signoff/melrose_base.toml --only
bench,mutants`` and the same for the final revision ran with the bench of
that commit (before below). The producer sweep of the hazards run and the
long ``presetn`` of the resets run were then added, and ``--only
bench,mutants,coverage`` ran on both revisions (after). Each new part fails on
the mutant it was written for, applied by hand to a copy of the RTL, and
passes on the RTL. Only the first shows in the figures, because the sign-off
command's form of the second mutant is narrower (see Survivors).

===================================  ==============  ==============
figure                               base            final
===================================  ==============  ==============
mutants caught, all modules, before  26 of 30        26 of 30
mutants caught, all modules, after   26 of 30        26 of 30
control mutants caught, before       17 of 20        17 of 20
control mutants caught, after        18 of 20        18 of 20
lines covered, after                 99.94 %         99.94 %
branches covered, after              99.83 %         99.83 %
===================================  ==============  ==============

The two new parts add about 13,700 cycles to the twelve runs (hazards from
10,325 to 21,129, resets from 74,556 to 77,455), or 0.16 s of 3.5 s of
simulation.

The alarm acknowledge was then moved to the ``pclk`` edge that sets
``ALARM`` (commit ``be39d99``). Before that, the ``clk`` half could drop a
transfer whose bits the ``pclk`` half had sampled but not yet written, and a
``presetn`` in between lost the event. A scratch simulation of
``melrose_reset`` and ``melrose_ctrl`` alone, not kept in the repository,
read ``ALARM`` inside the design just before ``presetn`` fell and again after
the release, with ``presetn`` falling at each offset from the alarm pulse
within half a ``clk`` cycle, 500 times per offset:

==========================  ====  ====  ====  ====  ====  ====
``clk`` cycles to presetn   14    15    16    17    18    19
==========================  ====  ====  ====  ====  ====  ====
events lost, before         55    212   289   285   190   64
events lost, after          0     0     0     0     0     0
==========================  ====  ====  ====  ====  ====  ====

No other offset from 0 to 39 lost an event before or after the change. A
second scratch run raised up to eight events on different bits within 60
``clk`` cycles, so that transfers were in flight, with ``presetn`` falling at
a random time up to 80 cycles after the first. At ``pclk`` periods of 30.84,
31.25 and 32.81 ns it lost none of 140,000 events in 20,000 such rounds,
while the old design lost 462 of 20,905 in 3,000 rounds at 31.66 ns. The
run ``alarms`` checks the bit after ``presetn`` only when ``presetn`` falls at
most 2 cycles after the pulse, so the bench passed on the old design. With the change,
``signoff run --only bench,mutants,coverage`` gives on both revisions the
figures of the table above (26 of 30, 18 of 20, 99.94 % of lines, 99.83 %
of branches) and the same six survivors.

Three parts were then added, each written from ``doc/interface.rst``. The
alarm outcome after ``presetn`` and the code RAM bound that they check come
with the two design changes below, in the sections Alarms and Arbitration
of the interface note.

- ``alarms``: an alarm 1 event on an idle crossing, then ``presetn``
  falling 0 to 40 ``clk`` cycles after edge 0, twice over, with ``ALARM``
  read back to back until the reset. The bit is set between 1 ``clk`` plus 4
  ``pclk`` and 1 ``clk`` plus 5 ``pclk`` periods after edge 0, at a ``pclk``
  edge (section Alarms). When ``presetn`` falls before the first ``pclk``
  edge in that window, the bit cannot have been set before the reset, so it
  must be set at most 275 ns after the release. With ``presetn`` 197 ns or
  more after edge 0 it must not be set again. Every read before the reset is
  held to the same window.
- ``dma``: chains of taken branches from every slot to every slot, a
  one-bundle loop and loads between branches not taken, with back-to-back
  subordinate reads and writes on code RAM row 0 (``0x1000`` to ``0x1FFF``,
  the macros the program is fetched from), holds off and then on. Every
  subordinate transfer of every run is now held to the code RAM bound of
  3 plus 6 wait states (18 more with holds) and to 3 plus 5 for a data RAM
  read or 2 plus 5 for a data RAM write (2 more with holds).
- ``timing``: seven boots, each of whose first reseed offers generator 1 its
  boot seed stepped once per ``clk`` cycle up to its fourth reseed word,
  shifted by -3 to 3 cycles. The cycle of the XOR is not specified, but
  exactly one offset must zero the generator and raise alarm 5. On this RTL
  it is offset 0. Words are now also offered in every cycle of each core
  reset (see Reset rules at the ports).

Results with the design changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two of the new parts failed on the RTL before the alarm acknowledge moved
(``be39d99``) and the code RAM arbitration got its bound (``de1b955``):

- ``alarms`` lost events with ``presetn`` 16 to 19 ``clk`` cycles after
  edge 0 (6 of 82 events at seed 6, 2 to 6 at seeds 1 to 4). The ``clk``
  half dropped a transfer once it had seen the acknowledge, which the
  ``pclk`` half raised one cycle before it set ``ALARM``.
- ``dma`` had one code RAM transfer per seed over the bound with holds off:
  15 wait states against 9 at seed 10, 13 to 16 at seeds 1 to 3. Fetch
  yielded to the subordinate only in cycles in which no redirect was
  possible.

On the merged RTL (commit ``5652e36``, which also holds the registered
register-file gate enables, the three balanced multiplier stages and
``ent_ready`` low in reset) ``signoff run --only bench,mutants,coverage``
gives:

=====================================  ==============  ==============
figure                                 base            final
=====================================  ==============  ==============
bench items passing                    16 of 16        16 of 16
lines covered                          99.94 %         99.94 %
branches covered                       99.84 %         99.84 %
mutants caught, all modules            27 of 30        27 of 30
control mutants caught                 18 of 20        18 of 20
survivors                              1, 17, 26, 96,  1, 17, 27, 96,
                                       101             101
=====================================  ==============  ==============

Generator 1's stuck bit is now caught, by ``timing``. The survivors are the
same faults as before under the mutant numbers of this RTL (see below).
The new parts add about 40,000 cycles to the twelve runs (``alarms`` from
27,471 to 44,091, ``dma`` from 15,837 to 34,544, ``timing`` from 56,579 to
58,990, base revision, measured on the bench before the merge).

Survivors
~~~~~~~~~

The sign-off command drew the same six survivors on both revisions before
these parts. Three are now caught, and the other three are equivalent at
the ports by the arguments below, though the command still counts them as
survivors.

- The APB running indication stuck at 1 where it clears the ``clk`` half of
  both crossings (``melrose_reset.sv``, mutant 1). Caught by ``resets``.
  Synthesis reads the copy take, the copy commit and the alarm send
  straight from the running indication, so they still wait for the APB
  reset, but the ``clk`` half keeps its settings acknowledge through
  ``presetn``. After an odd number of copies the ``pclk`` side, cleared to
  an even toggle, then takes that acknowledge for the one of its reset-value
  copy. ``SYNCED`` rises for two ``pclk`` periods and falls again while the
  ``clk`` side takes a copy that was never sent. The plan clears the
  ``clk`` half while the other domain is in reset, so that no half sees a
  phantom toggle (sections Resets and Minimum lengths), and the interface
  sends the reset values as a copy that ``SYNCED`` reports (section
  Settings crossing and the run bit). The long ``presetn`` rounds of
  ``resets`` now read ``STATUS`` back to back from the release, with no
  settings write in between, and fail when ``SYNCED`` falls once it has
  risen. At seed 11 the odd round reads ``00001111111111`` on the RTL and
  ``00101111111111`` with the mutant. The settings in force are the same
  with the mutant, and its alarm outcomes are among those the interface
  allows, so the earlier parts could not see it.
- A stuck bit in generator 1's Xorshift step (``melrose_rng.sv``, mutant
  15). Caught by the zeroing reseed of ``timing``, in which no offset raises
  alarm 5 with the mutant. The sign-off run with both design changes
  catches it on both revisions, and so does the sign-off command's mutant
  build of this RTL, run by hand with ``+signoff_mutant=15``.
- Shadow entry 0 written in every cycle (``melrose_shadow.sv``, mutant 18).
  Equivalent at the ports. The entry then takes the writeback result of
  every cycle, real ones included, but the shadow read port feeds only
  ``decoded_operand_a``, and only for a dummy. A dummy's decode sets no
  branch, jump, load, store, divide or CSR flag, and its ``real_fire`` is
  low, so it never redirects, traps, starts the divider or makes a memory
  or CSR access. Every forwarding term and the register file write require
  a real instruction, so its result goes only to the shadow file. The ALU,
  the multiplier and the SHA and AES units have no control that depends on
  data, and every stall and issue condition reads control flags only, so
  its timing does not depend on its operands. The operand registers are
  loaded again at the next advance, and a held stage is bypassed only from
  real instructions.
  No output therefore depends on what the shadow file holds. Real results
  in the dummy operands could only show in power.
- Bit 0 of one pairwise residue (digits 4 and 5) in the rank among three
  ready slots (``melrose_issue.sv``, mutant 26 on the base and 27 on the
  final revision). Caught by ``timing``. The residue stays uniform to about
  one part in ten million, so no rate moves, and the plan said only that the
  pick has equal weight. Its sections Issue rules and Expander now give the
  rule: the rank among three ready slots is the 25-bit number of bits 95 to
  83 above bits 29 to 18, modulo 3, drawn from the word of the cycle before,
  and the rank among two is bit 18. ``timing`` runs 48 trials of a bundle
  with a multiply among three independent slots and a reader of the product
  in the fourth. ``mcycle`` read before and after the bundle gives the
  multiply's place among the three issues. The bench steps its own model of
  the three generators from the boot words that it sent and predicts every
  place from the rule, with the integer residue rather than the RTL's tree
  of base-4 digits. The cycle at which a seed enters its generator is not
  specified, so the model is tried at offsets of -8 to 8 cycles, and exactly
  one must explain all 48 trials. On the RTL that is offset 2 on both
  revisions (seeds 3, 12, 21 and 22 tried). With the mutant no offset
  explains them, and the best explains 36 of 48 at seed 12.
- The replay select taken without the replay ready term (``melrose.sv``,
  mutant 95). Equivalent at the ports. The mutant differs only in cycles
  with ``replay_open`` high and no access parked. ``replay_open`` needs
  ``decoded_valid`` low and ``replay_valid`` needs ``replay_ready``, so
  execute is loaded invalid either way, and the queue, which moves on
  ``replay_valid``, is untouched. Only the fields of that invalid stage
  differ. In ``melrose_execute.sv`` and ``melrose_lsu.sv`` every reader of
  them is gated by ``stage_valid`` (``fire``, ``real_fire``,
  ``execute_valid``, ``redirect_possible``), or moves with ``next_valid``
  into the memory stage and is gated there. ``stage_replay``, the one flag
  an invalid stage cannot otherwise carry, feeds ``park`` and
  ``replay_trap`` behind ``real_fire``, and ``next_clear_long``, which clears
  a scoreboard bit only with a valid write in writeback. The fields that a
  later valid replay leaves as they were (operation, operand selects,
  instruction word) do not reach a replayed load or store.
- The word condition of the generator index inverted (``melrose_rng.sv``,
  mutant 100). Equivalent. ``apply_generator`` is read only with ``apply``
  high, in the cycle after a take with ``word_index[1:0]`` equal to 3. The
  index starts at 0 after ``rst_n`` and steps by one at each take, from 11
  back to 0, so the take before that one had the same bits [3:2] with bits
  [1:0] equal to 2, and no take lies between them. The mutant loads the
  index at that take instead of at the next, so it holds the same generator
  at every apply, for any input sequence.

Tests for the crossing clear and the pick
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``SYNCED`` reads of ``resets`` and the pick trials of ``timing`` are
described with mutants 1 and 26 above. ``signoff run
signoff/melrose_NAME.toml --only bench,mutants,coverage`` ran on both revisions,
from a clean export of commit ``0db95eb`` (before) and of commit
``5e3d391`` (after). Before that, mutant 26 applied by hand to a copy of
``melrose_issue.sv`` failed ``timing`` at seeds 3, 12, 21 and 22, which all
pass on the RTL, and ``resets`` passed on the RTL at seeds 1 to 6 and 11.

=============================  ============  ============  ============  ============
figure                         base before   base after    final before  final after
=============================  ============  ============  ============  ============
bench items passing            16 of 16      16 of 16      16 of 16      16 of 16
lines covered                  99.94 %       99.94 %       99.94 %       99.94 %
branches covered               99.84 %       99.84 %       99.85 %       99.85 %
mutants caught, all modules    27 of 30      29 of 30      27 of 30      29 of 30
control mutants caught         18 of 20      18 of 20      18 of 20      18 of 20
survivors                      1, 17, 26,    17, 95, 100   1, 17, 27,    17, 95, 100
                               95, 100                     95, 100
RTL simulation time            3.56 s        3.74 s        3.68 s        3.70 s
=============================  ============  ============  ============  ============

Survivor 17 is the shadow entry fault of the list above, numbered 18 on
earlier RTL. ``resets`` now takes 85,288 cycles (217 more) and ``timing``
60,809 (1,766 more). With one core each on a shared machine, the command
took 17 and 19 minutes for the base and final revisions, mostly in the
mutant build.

The pick trials rest on the rule that the plan now states, which was read
from the RTL as it stands. A change of the bits or the residue in
``melrose_issue.sv`` must therefore change the plan and the bench's model
with it.

Reset rules at the ports
~~~~~~~~~~~~~~~~~~~~~~~~

The interface now gives, cycle by cycle, what each port does when a reset
meets a transfer (sections AHB-Lite manager, AHB-Lite subordinate, APB
registers and the summary table under Resets and test mode). The checks
listed at the top of this note and the new parts of ``resets`` and
``timing`` are written from those rules. ``tb/melrose_tb_manager.sv`` now models the bus
side, which ``rst_n`` does not reset, so it holds ``m_hready`` low through a
core reset that meets a wait state. Before, it dropped the transfer at
``rst_n`` and the fault of DR-33 could not show.

The twelve runs ran in a Verilator build of the bench made outside the sign-off
command (the same
seeds as ``designs/melrose_base.json``) on the RTL of main (commit
``412b771``) and on the RTL of commit ``9203ac2``, which makes the three
ports follow the rules. On main, ``resets`` fails on both revisions and the
other eleven runs pass. On ``9203ac2`` all twelve pass on both revisions,
and so do ``resets`` and ``dma`` at six more seeds each (21 to 26, base).
The failing lines on main, by rule (with the display limit raised by
``+errors_shown=2000``, so every error is counted):

===================================================  =====  =====
failing check                                        base   final
===================================================  =====  =====
APB access phase ready or non-zero in ``presetn``    45     45
or before P3 (DR-31)
APB write lost or read wrong after ``presetn``       24     24
(DR-31)
subordinate OKAY where the rule gives ERROR (DR-32)  36     36
subordinate read of a word that an OKAY write left   12     12
otherwise (DR-32)
manager ``m_hwdata`` changed in a waited data        19     19
phase (DR-33)
manager store not written whole (DR-33)              13     13
manager address phase withdrawn before its edge      1      1
(DR-33)
``resets`` program without EXIT, after the above     1      1
===================================================  =====  =====

Some lines from the failing run on main:

.. code-block:: text

   ERROR t=437019.5 ns: APB access to 008: pready 1 pslverr 0 prdata 00000000 while presetn is low
   ERROR t=38511.8 ns: subordinate write 100012ec, address phase at A1: OKAY after 0 wait states, ending 2 edges after A1, expected ERROR ending at A5
   ERROR t=451325.5 ns: subordinate write 10001e00, address phase at 1 edges before A1: OKAY after 1 wait states, ending 2 edges after A1, expected ERROR ending at A5
   ERROR manager t=459064.8 ns: address phase of 20003f00 changed before its rising edge: m_htrans 00 m_haddr 00000000
   ERROR manager t=460101.3 ns: m_hwdata changed during the data phase of 20003f00: a5d3f6bb then 00000000

On ``9203ac2`` the ``resets`` run ends 11 subordinate transfers that were
waiting when ``rst_n`` fell with ERROR at A5, 3 whose address phase came at
A1 or A2, and 23 from A3 to R4. ``resets`` now takes 85,071 cycles and
``timing`` 59,043 (base).

Each new check was seen to fail once on a bad input, a scratch copy of the
RTL with one change made by hand:

=============================================  ==========================  ==========
change (base revision, RTL of ``9203ac2``)     check that fails            runs
                                                                           failing
=============================================  ==========================  ==========
expander of commit ``058d800^``                ``ent_ready`` high while    12 of 12
(``ent_ready`` high through ``rst_n``)         ``rst_n`` is low
``ent_ready`` raised one cycle late            ``ent_ready`` not raised    12 of 12
                                               in the second cycle
data RAM write through the code RAM copy       exact wait states with the  7 of 12
step (three wait states)                       core stopped
subordinate copy of the core reset through     subordinate reset rule (R4  ``resets``
one flop instead of two (served from R4)       served)
``apb_pready`` from the synchroniser, without  ``apb_pready`` high before  ``resets``
its register (high from P2)                    P3
=============================================  ==========================  ==========

Sign-off on the RTL of ``9203ac2`` with this bench (scratch copy, command
``signoff run signoff/melrose_NAME.toml --only bench,mutants,coverage``):

=====================================  ==============  ==============
figure                                 base            final
=====================================  ==============  ==============
bench items passing                    16 of 16        16 of 16
lines covered                          99.94 %         99.94 %
branches covered                       99.84 %         99.85 %
mutants caught, all modules            27 of 30        27 of 30
control mutants caught                 18 of 20        18 of 20
survivors                              1, 17, 26, 95,  1, 17, 27, 95,
                                       100             100
RTL simulation time                    3.7 s           3.3 s
=====================================  ==============  ==============

The survivors are the faults of the section above, with the replay select
and the generator index now numbered 95 and 100 (96 and 101 before the port
changes). The one mutant drawn in the new port logic, the data phase end
stuck at 0 in the manager's response ownership (mutant 19), is caught by
``hazards``.

On main the same command (``--out`` in the build folder) gives bench 15 of
16 on both revisions, with ``resets`` failing. Coverage and mutants then
stop with an error, because the command needs every run to pass with no
mutant on, so main has no coverage or mutant figure with this bench.

Boot seed check
~~~~~~~~~~~~~~~

The bench checks the rule of the interface section Boot seed check. It has
at most twelve runs, so the boot seed cases are in ``entropy``. These parts
were written for release 1.2 as ECO 1's test patch on a copy of release
1.1's bench (runs r19 and r20), and they are part of the testbench since the
patch was merged.

- Every run reads ``ID`` and expects ``0x4D43_0102`` (base) or
  ``0x4D43_0103`` (final). A release 1.0 or 1.1 value fails with its own
  message.
- The entropy source takes a mask of generators that get zero boot words,
  and can send zero words only (a link stuck at zero).
- ``entropy`` checks that zero reseed words XORed into a running generator
  raise no alarm 5, and it makes a real zeroing reseed: the first reseed
  offers generator 1 its own state, at offsets of -3 to 3 words in time,
  with the core running. Exactly one offset must raise one alarm 5 while the
  core runs on (it hits at 0).
- ``timing`` offers zero boot words first. That boot must stay stopped with
  one alarm 5, and the full-rate and random timing checks run on the good
  boot after it.

Each refusal is checked at the edges of the specification (``ent_ready``
low from edge 1, at most one more word taken, ``alarm[5]`` high from edge 2
for one cycle), and while it holds the bench checks that ``ent_ready``
stays low with no further word and no alarm 0 or 5, that no manager
transfer starts, that code RAM reads take exactly the wait states of a
stopped core, and that ``STATUS`` shows neither ``RUNNING`` nor ``SEEDED``
whatever start request is made. The cases in ``entropy``, by the name that
a failure message gives:

.. list-table::
   :header-rows: 1

   * - case
     - what happens
   * - ``generator 0 seeded with zero words``, ``generator 1 seeded with
       zero words, RUN armed``, ``generator 2 seeded with zero words``
     - zero boot words for one generator, with ``RUN`` written after the
       refusal, or armed before it for generator 1
   * - ``link stuck at zero, RUN armed``
     - ``RUN`` and ``RESEED`` armed at power-up, 968 cycles (three reseed
       intervals), then ``rst_n`` and a good boot (ECO1-1)
   * - ``rst_n in the middle of a zero seed``, ``rst_n right after a
       refusal``
     - each followed by a good boot
   * - ``zero words after a boot timeout``
     - one alarm 0, one alarm 5, ``SEEDED`` 0
   * - ``timeout after a refusal``
     - a link that would time out, and no alarm 0
   * - ``test_mode change after a refusal``
     - then a good boot in each mode
   * - ``presetn after a refusal``
     - ``presetn`` alone about 24.75 ``clk`` cycles after the alarm edge,
       then ``ALARM`` reads 0, ``STATUS`` reads ``0x1`` and ``RUN`` still
       does not start the core (ECO1-5)

On release 1.1's RTL with only these tests, all twelve runs fail on both
revisions, ten through the ``ID`` value alone (run r19). ``entropy`` and
``timing`` fail in the cases of the defect, for example::

  generator 0 seeded with zero words: STATUS 00000007 after a refused boot seed
  generator 0 seeded with zero words: 3 manager transfers after a refused boot seed
  link stuck at zero: alarm 5 high for 3 cycles, one event expected
  zero words after a boot timeout: STATUS 00000005 after a refused boot seed
  timeout after a refusal: alarm 0 raised after a refused boot seed
  STATUS reads 00000005 after presetn alone following a refusal, SYNCED only expected
  zero seed words: STATUS 00000007 and 13 IPC samples, the core must stay stopped

The full list is in ``runs/r19_eco1_tests_on_1.1.txt``. The ``test_mode``
change, the ``rst_n`` cases and the zeroing reseed also pass on release 1.1,
because they check reset and reseed behaviour that the check keeps. The
generator 2 refusal passes the edge checks on release 1.1 too, since
``ent_ready`` falls after the twelfth word anyway, and fails there later on
``STATUS`` and the manager transfers.

The model has ``boot_outcome``, which gives the seeded state, the alarms and
the start for a list of boot words and a timeout. Its self test covers a
good boot, zero words for each generator, a link stuck at zero, a timeout
alone and a timeout followed by zero words.

In release 1.2 the tests ran on the ECO levels: bench 16 of 16, coverage
99.94 % of lines and 99.84 % of branches on the base, and mutants 29 of 30
(18 of 20 in control logic) on both, with the survivors of section
Survivors (17, 95 and 100), and the gate simulation passed in the sign-off
of runs r19 and r20. ``entropy`` passed on ten seeds and ``timing`` on
three more.

The sources of commit ``aa50974`` are release 1.2's with the four mends of
section Waits, retired counts, test-mode key loads and start requests, and
the testbench is the locked one, which runs their tests. On them
``signoff run signoff/melrose_NAME.toml --only
lock,design,bench,mutants,coverage`` ran on both revisions.

=============================  ==============  ==============
figure                         base            final
=============================  ==============  ==============
lock and design                pass            pass
bench items passing            16 of 16        16 of 16
IPC, taken branch, load use    1000, 5, 3      1000, 5, 3
workload cycles                48,980          48,980
lines covered                  99.94 %         99.95 %
branches covered               99.84 %         99.85 %
mutants caught, all modules    29 of 30        29 of 30
control mutants caught         18 of 20        18 of 20
survivors                      17, 96, 101     17, 96, 101
RTL simulation time            10.00 s         9.22 s
=============================  ==============  ==============

The survivors are those of section Survivors, which the command now
numbers 17, 96 and 101. The workload takes 61 cycles fewer than on release
1.2 (49,041). The gate simulation of these sources runs only on a routed
database, so on this line it waits for release 1.3. ECO 2's levels on the
release line run it on the same RTL.

Known misses
~~~~~~~~~~~~

- Release 1.1 carries the boot seed defect, fixed from release 1.2. A
  generator offered four zero words at boot keeps its reset state, but
  ``SEEDED`` still rises and the core starts with that generator on a fixed
  sequence, the failing case of DR-8. The bench of release 1.1 did not see
  it: ``timing`` expected the core to run at full rate on zero boot words,
  and the single alarm 5 event that ``entropy`` counted for its zeroing
  reseed was in fact the boot refusal (zero words XORed into a running state
  cannot zero it). An earlier version of this note also said that no alarm 5
  pulse is seen with all-zero boot words, which was wrong for the same
  reason. Both runs now check the rule (section Boot seed check).
- Releases 1.0 to 1.2 carry four defects that their bench did not test. A
  ``wfi`` ended by an enabled interrupt returns to the ``wfi`` (``mepc``
  is its own address), a counter read misses the two older instructions in
  the memory and writeback stages and a counter write is followed by their
  increments, a key RAM load in test mode returns the last key word read in
  functional mode, and a start request written in the first ``pclk`` cycles
  after ``rst_n`` falls is lost. These sources mend all four. On release
  1.2's RTL the locked bench fails ``traps`` at the ``wfi`` (``mepc``
  0x40 where 0x44 is expected) and ``resets`` at the first key RAM load in
  test mode (the key word where 0 is expected) on both revisions. Each run
  stops at its first error. With only the ``wfi`` and key capture mends in
  release 1.2's RTL, ``traps`` fails at the first counter read (1 where 2
  is expected) and ``resets`` at a start request written 3.7 ns after the
  fall of ``rst_n`` (no start after the release), on the base revision
  (``runs/r22_tests_on_1.2.txt``).
- No other miss open. ``resets`` failed on the RTL of commit ``412b771`` on both
  revisions, on DR-31, DR-32 and DR-33 (table above), and passes since the
  port changes of commit ``9203ac2``; the sign-off runs of r10 to r13 pass
  bench, coverage and mutants on both revisions.

Not covered
-----------

- Metastability on the crossings. The settings and alarm buses are only
  sampled while stable by construction, but no simulation can show it.
- A boot seed refusal inside the clear window of a ``test_mode`` change.
  No fetch after a refusal is shown through the wait states, the manager
  port and ``RUNNING``, not by a probe inside the core.
- Subordinate wait states are exact only while the core is stopped. With the
  core running the bench cannot tell an uncontended transfer from one that
  met a core access, and checks the bounds.
- An address phase on the manager port with ``m_hready`` low. The manager
  has one transfer outstanding and the bus holds ``m_hready`` low only in
  that transfer's data phase, so no waited address phase can be built, and
  the rule for one that is open when ``rst_n`` falls is not exercised. The
  bench checks that an address phase taken at a falling edge is still there
  at the rising edge, with ``rst_n`` falling between them.
- ``presetn`` falling between the bench's sample of ``apb_pready`` (a
  quarter period into the access phase) and the rising edge that follows.
  The bench would count the access as complete, so no run places the fall
  there.
- A key window or misaligned subordinate transfer that meets ``rst_n`` (a
  two-cycle ERROR and no alarm). ``resets`` allows no alarm, so none is sent.
- Subordinate transfers near the core reset that follows a change of
  ``test_mode``. Its edges are not visible at the ports, so those transfers
  are not judged and their words are dropped from the bench's RAM record.
  The same holds around a reset edge that falls on a rising ``clk`` edge,
  which the bench flags, and around a ``presetn`` edge on a rising ``pclk``
  edge.
- The power-up rules of both AHB ports (registers unknown until the AHB bus
  reset has run). The bench checks the subordinate from the sixth rising
  ``clk`` edge and the manager from the third cycle of ``rst_n``.
- A start that ``rst_n`` cuts short before the program's first manager
  store, while ``RUNNING`` has not been read as 1. The ports do not show
  it, so a second start after the release cannot be told from a first one.
- The outcome table for ``rst_n`` after an alarm event (section Alarms) is
  not checked cycle by cycle. ``alarms`` covers ``rst_n`` 0 to 23 cycles
  into a transfer and requires only the next event.
