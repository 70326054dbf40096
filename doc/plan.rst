Melrose-CPU plan
================

Melrose-CPU is the only processor of a contact and NFC secure element. It is an
RV32IM core with Zicsr in machine mode, built in IHP SG13G2 for 122.04 MHz at
the slow corner. Its side-channel hiding lives in the pipeline. Fetch reads
bundles of four instructions, issue picks independent ones in random order and
slips dummy operations on random data in between, and any stage can be held for
one cycle. The final revision adds the scalar AES-32 and SHA-256 instructions.

What is seen at the ports and in the registers is specified in the interface
specification (``doc/interface.rst``). This note covers how the block meets it,
and derives the floorplan, the clocking and the budgets.

Levels and revisions
--------------------

The block is implemented flat, as one level. The issue loop, the bypass network
and both register files reach all units, and a partition boundary on those
paths would cost a register or a budget that 8.19 ns does not leave. At about
32,500 instances the block fits one flat run.

Both revisions are built from one source tree and read one floorplan script.
The revision is chosen by the RTL file list of its design file and not by a
parameter override. The base revision decodes the crypto encodings as illegal
instructions.

======================  ===============================  ================================
item                    base                             final
======================  ===============================  ================================
sign-off level          ``melrose_base``                 ``melrose_final``
design file             ``designs/melrose_base.json``    ``designs/melrose_final.json``
crypto unit             ``rtl/base/melrose_crypto.sv``   ``rtl/final/melrose_crypto.sv``
sign-off configuration  ``signoff/melrose_base.toml``    ``signoff/melrose_final.toml``
size estimate           30,000 placed instances          32,500 placed instances
utilization             52 %                             56 %, same outline
======================  ===============================  ================================

The top module is ``melrose``. The clocks are ``clk`` (core) and ``pclk``
(APB), the resets ``rst_n`` and ``presetn``, and the modes ``func`` and
``shift``. The one size parameter is ``SHADOW_ENTRIES``, the entry count of the
shadow register file (16 planned, 8 to 32 accepted). It is set from the first
synthesis to come nearest 30,000 instances in the base, at about 110 instances
an entry (32 flip-flops with their gates, tie cells and read mux).

Pipeline
--------

The pipeline has seven stages. FA and FD share the fetch clock gate, and each
other stage has one of its own, which makes six gated stage groups. A gate's
enable is its group's advance. A held or stalled stage thus keeps its
registers without a recirculating mux. The exceptions are the few registers
that a redirect must change while their stage is held: the fetch address and
read state, the window's pending bits and the read stage's valid bit. They run
on the ungated clock, and the stage's own logic keeps them while it is held,
so that the redirect, which resolves late in EX, never reaches a gate enable.

=====  =========  ==============================================================
stage  gate       work
=====  =========  ==============================================================
FA     fetch      next bundle address (sequential, redirect or hold) on the code
                  RAM address pins
FD     fetch      code RAM read, bundle captured in the fetch register beside the
                  macros
IS     issue      window of one bundle, dependence matrix, scoreboard, random
                  pick, dummy decision, window update
RD     read       register file and shadow file read, decode, immediates
EX     execute    bypass, ALU, branch resolve and redirect, address generation
                  onto the data and key RAM pins, multiplier operand registers,
                  divider start, SHA functions, AES stage 1
ME     memory     data or key RAM read captured at the macro, AHB manager address
                  phase, merge read of a sub-word store, multiplier partial
                  products and reduction to two rows, AES stage 2
WB     writeback  load align and sign extension, multiplier final add, result
                  select, write of the register file or the shadow file
=====  =========  ==============================================================

Only a random hold ever stalls EX. All other waits (scoreboard, store merge,
subordinate relief, busy unit) are applied at issue, because nothing else may
stretch the taken-branch bound. A held stage keeps its contents, the stages
behind it stall, and a bubble enters the stage ahead of it.

Latencies
~~~~~~~~~

Latency is counted from the issue of an instruction to the first issue of an
instruction that depends on it, with no hold and no dummy. An instruction
issued in cycle t is in IS in t, RD in t+1, EX in t+2, ME in t+3 and WB in t+4.

==============================================================  =========  =====
case                                                            cycles     limit
==============================================================  =========  =====
ALU result to dependent                                         1
data or key RAM load to dependent, no sub-word store pending    3          4
multiply to dependent                                           3
divide                                                          see below
taken branch or jump to the first issue of its target           5          5
==============================================================  =========  =====

The four fixed cases run as follows. "dep" marks the dependent instruction, or
the branch target.

=====  ==============  ==================  ==================  ====================
cycle  ALU             load                multiply            taken branch
=====  ==============  ==================  ==================  ====================
t      IS              IS                  IS                  IS
t+1    RD, dep IS      RD                  RD                  RD
t+2    EX, dep RD      EX, address on      EX, operands        EX, resolve, target
                       the RAM pins        registered          address on the code
                                                               RAM pins
t+3    ME, dep EX      ME, read captured   ME, rows reduced,   FD, target bundle
       from the ME     at the macro,       dep IS              into the fetch
       bypass          dep IS                                  register
t+4    WB              WB, align and       WB, final add and   bundle enters the
                       write, dep RD       write, dep RD       window
t+5                    dep EX from the     dep EX from the     dep IS
                       WB bypass           WB bypass
=====  ==============  ==================  ==================  ====================

The load keeps one cycle of margin on its limit of 4. The captured word is
aligned in WB and reaches EX from the writeback register. No path runs from
the capture register through the align logic into the ALU in one cycle.

The multiplier spreads its work over EX, ME and WB. EX only registers the
bypassed operands, because in run r07 the operand bypass into the Booth rows
was the worst path of the base revision, and after its repair the second
half of the reduction in front of the final add was. ME builds the 17 Booth
rows and the constant row, reduces them to two in six carry-save levels and
forms the bit generate and propagate terms of their sum. WB runs the prefix
tree of the final add, and the product goes the way of an aligned load,
through the result select into the register file write and its bypass into
RD. Neither result is on the EX operand bypass, so the multiply keeps its
latency of 3, and a new multiply can enter EX in every cycle.

The taken branch meets its limit of 5 with no margin. It resolves in EX and
drives the code RAM address in the same cycle. The address pins have a negative
setup time (minus 0.42 to 0.57 ns at slow for realistic slews), which pays for
this path. Only the taken decision stays late:

- The target comes from registers that load with EX. The branch or ``jal``
  target and the link address are added in RD, and the trap vector and
  ``mepc`` are registers already. Only a ``jalr`` target comes from the
  address adder in EX, because its base may be bypassed.
- Beside each macro a 2:1 mux, selected by the redirect, picks the target
  over the address that would be read otherwise (sequential, held bundle or
  subordinate), which also comes from registers.
- The enables ``A_MEN`` and ``A_REN`` need up to 0.6 ns of positive setup, so
  they come from registered state, without the stage holds. Both rows are
  enabled in any cycle in which a redirect is possible. A read made while
  fetch is held is not kept.

The registered row select in front of the fetch register then picks the row.

The divider takes 34 cycles from its start in EX (cycle t+2) for any operand
value, and its result is in its output register from cycle t+36. It is
written in the first cycle w from then on in which the writeback port is free,
and its destination stays pending in the scoreboard until that write. A
dependent can issue from cycle w+1. No writeback cycle is reserved in advance,
because a hold or a manager wait state would move another result into it.

Straight-line code runs at one instruction per cycle. A bundle that enters the
window at the end of cycle c issues in c+1 to c+4. The fetch register frees as
the bundle enters the window, the next address goes out in c+1, the read
happens in c+2, and the next bundle waits in the fetch register through c+3 and
c+4. It enters the window at the end of c+4 with no bubble.

Issue rules
~~~~~~~~~~~

The window holds one bundle, and a new bundle enters only an empty window. The
4 by 4 dependence matrix is computed from predecoded fields as the bundle
enters. The issue loop then evaluates only ready bits, the pick, the dummy
decision and the window update. Slots before the target of a taken branch enter
as invalid.

A slot is ready when all of the following hold:

- every older slot that it depends on has issued (read after write, write
  after read and write after write, with ``x0`` excluded),
- no older memory operation is unissued, if the slot is a memory operation,
- no older slot is unissued, if the slot is a barrier,
- no older barrier is unissued, and no barrier is in RD or EX: issue stops
  for the two cycles after a barrier issues, until it resolves in EX,
- no memory operation is in RD or EX, if the slot is a barrier, so that a
  barrier waits until no load or store ahead of it can still become a
  manager access,
- neither its sources nor its destination are pending in the scoreboard,
- its unit is free, and for a memory operation no store merge, manager access
  or subordinate relief withholds it,
- no real instruction is in RD or EX, if the slot is a CSR access, so that
  every older instruction has left WB and is counted in ``minstret`` when
  the access reads or writes it in EX,
- the subordinate holds no code relief (see Arbitration and stores), if the
  slot is a memory operation or a barrier.

Barriers are the instructions whose effect on control flow is known at
predecode: branches, jumps, CSR accesses, ``fence``, ``fence.i``, ``ecall``,
``ebreak``, ``mret``, ``wfi`` and illegal encodings. A slot that issues behind
a branch which then resolves taken is cancelled by the redirect, together
with the rest of the window and the fetch register.

The destination rule closes a write-after-write hazard across bundles. Without
it, ``div a0`` followed by ``li a0, 0`` in a later slot would let the divide
overwrite the newer value about 34 cycles later.

With ``SHUFFLE`` set, the pick takes one ready slot with equal weight. With it
clear, it takes the oldest ready slot. The ready slots are ranked in slot order
from 0, and the pick takes the rank drawn from the expander (bit numbers as
under Expander). With two ready slots the rank is bit 18 of the current word,
and with four it is bits 19 and 18. With three it is the 25-bit number formed
by bits 95 to 83 above bits 29 to 18, modulo 3. That residue is drawn from the
word of the cycle before and registered, because it does not fit in the issue
loop. Each rank then has a weight within one part in ten million of its share.

The dummy decision is drawn a cycle ahead as well: bits 34 to 30 of the word
of the cycle before, compared with ``DUMMY_K``, are registered, and the
registered decision takes the cycle's issue when a slot is ready. The window
update clears the issued slot or, after the last one, takes in the next
bundle. Ready bits, pick, the registered dummy decision and window update
form one loop that must close in one cycle. It is the block's first timing hot spot. The window therefore sits in
the middle of the core band above code row B, next to the fetch register's
channels.

Countermeasures
---------------

The countermeasures hide the data-dependent power of the core by moving it in
time and by burying it in unrelated activity. None of them changes a result or
the order of transfers on any port. Their behaviour follows the thesis on
secure RISC-V micro-architectures against power analysis attacks.

================  ===========================================  ===================================
feature           how it is built                              thesis section
================  ===========================================  ===================================
shuffle           random pick among the ready slots            2.4, code randomization
dummy operations  a dummy replaces one issue with              2.4, dummy rounds and operations
                  probability k/32
random holds      one-cycle hold of a stage through its clock  2.4, random delay insertion, and
                  gate enable                                  7.2, random delays in AES rounds
expander          three Xorshift128 generators, reseeded       7.2, Xorshift generator, and
                  from the chip's TRNG                         6.3, non-zero seed
================  ===========================================  ===================================

The scalar AES semantics of the final revision follow "Design and
verification of AES cryptography algorithm on RISC-V", Section IV. Our AES
steps are register-to-register operations like any ALU operation, unlike the
accelerator of "Extending a RISC-V core with an AES hardware accelerator to
meet IOT constraints", Section II-B, which keeps its state behind a custom
instruction. This lets issue shuffle them and use them as dummies.

Dummy operations
~~~~~~~~~~~~~~~~

A dummy takes its first operand from a random shadow entry and its second from
a fresh 32-bit random word, and writes its result to a random shadow entry. It
is an ALU operation or a multiply, and in the final revision also an AES or SHA
step. It is not a divide, a memory operation, a branch or a CSR access,
because those would occupy a unit for long, touch a port or change control
flow.

A dummy does not write the register file, set a scoreboard bit or match a
bypass comparator, and it does not redirect, trap or touch memory. Its rate is
``DUMMY_K``/32 with ``DUMMY_K`` at most 8, which makes at most one issue slot
in four a dummy on average. At that rate independent code keeps three
quarters of its throughput before holds.

Holds
~~~~~

Each of the six gated stage groups draws a hold of its own. A stage that has held
cannot hold again in the next 7 cycles. From the eighth cycle on it holds with
probability ``HOLD_RATE``/8 in each cycle. At the highest rate it holds one
cycle in eight, which is the requirement's bound. The hold acts
through the stage's clock-gate enable and adds no mux to the data path.

Each draw is made one cycle ahead of its hold and kept in a register, so
that the holds of the next cycle are known a cycle early. The register file
uses this for its write selects (see Clocks). The gap counters move with the
draws, so the rate, the spacing of 8 cycles and the random bits used are
unchanged, and the hold sequence is the draw sequence one cycle later. The
drawn hold is masked again with ``HOLD_EN``, so clearing an enable still stops
the stage's holds from the next cycle on. A new ``HOLD_RATE`` applies to the
holds from the second cycle after it is in force.

Expander
~~~~~~~~

The three generators give 96 random bits per cycle against about 80 that are
used. Generator g gives bits 32g to 32g + 31, the state word that its last
step wrote. Bits 0 to 17 feed the six hold draws, and bits 18 to 95 feed issue
(pick, dummy decision, dummy operation, shadow entries and the random operand).

After ``rst_n`` the core does not fetch until each generator holds its full
seed of four entropy words, because a fixed start state would repeat the same
choices at each boot. A reseed XORs twelve new words into the state at the
interval set by ``RESEED``. A reseed that would leave a generator all zero is
refused, because Xorshift stays at zero from there. A word that does not arrive
in time raises alarm 0. At boot the core then stays stopped, and later the
generators run on from their old state.

The boot seed is checked as a reseed is. A generator whose four boot words
are all zero keeps its reset state, alarm 5 is raised for it, and the boot
fails. A failed boot, by a refused seed or by a timeout, holds until the next
core reset (``rst_n`` or a change of ``test_mode``), so no later word, reseed
or start request starts the core, one armed before the failure included.
``SEEDED`` stays 0 after a refused boot seed. Releases 1.0 and 1.1 lacked the
check: the refused generator kept its reset state, ``SEEDED`` still rose with
the last boot word, and the core started on a fixed sequence, which is the
failing case of DR-8.

The check uses no register of its own. Everything follows from
``boot_refused = apply & refuse & booting``, which clears ``seeding``
(``ent_ready``), keeps ``booting`` set so that no reseed and no start follows,
sets ``boot_failed`` and holds ``seeded``. Bit 1 of ``ID`` reads 1, a bit that
comes from the read multiplexer.

Memories
--------

The block holds 14 SRAM macros, each behind a wrapper (``melrose_sram_512x32``
or ``melrose_sram_256x32``) with ``A_DLY`` tied high and the BIST port off.
The address mapping of each RAM is given in the interface specification,
section Address map.

===============  ==============================  ==================================================
memory           macros                          instances and users
===============  ==============================  ==================================================
code RAM, 16 KB  8 x ``RM_IHPSG13_1P_512x32_*``  ``u_code_a0`` to ``u_code_a3`` (row A) and
                                                 ``u_code_b0`` to ``u_code_b3`` (row B). Fetch reads
                                                 one bundle from four macros, the subordinate one
                                                 word.
data RAM, 8 KB   4 x ``RM_IHPSG13_1P_512x32_*``  ``u_data0`` to ``u_data3``. Core loads and stores,
                                                 the subordinate.
key RAM, 2 KB    2 x ``RM_IHPSG13_1P_256x32_*``  ``u_key0`` and ``u_key1``. Core loads and stores
                                                 only.
===============  ==============================  ==================================================

The macros are the ``_c2_bm_bist`` variants. Column k of both code rows holds
slot k of a bundle, so each column's 2:1 row mux and fetch register bits sit
between its two macros.

Read capture and timing
~~~~~~~~~~~~~~~~~~~~~~~

The 512x32 macro has a clock-to-output of 6.4 to 6.5 ns at the slow corner, and
the 256x32 about 5.2 ns. Each read is therefore captured in a register next to
the macro's pins, with at most a 2:1 mux in front of it. Any further wire or
logic would not fit the 1.1 ns that the macro leaves with balanced clocks
(see Budgets).

The macro inputs have a hold time of 0.85 ns on the address and 0.91 to
0.96 ns on data and mask at slow, and about 0.35 ns at fast. The 14 macro clock
pins are on a separate early branch of the tree, 0.7 to 0.9 ns ahead of the
register mean at slow. This buys setup on all read paths and covers most of
the input hold. Paths into the macro pins lose the same time. The redirect path
into the code RAM address keeps about 6.2 ns (6.7 ns less 0.9 ns of early
clock, plus at least 0.42 ns of negative setup). Hold at the macro pins is
checked at both corners after the tree is built, and the delay cells that
remain are counted in the size.

Each capture register loads only when the access it serves advances. A core
load's bank register loads when ME advances, the fetch register when FD
advances, and the subordinate's capture register on the subordinate's grant.
A subordinate read cannot land in a core load, and a held stage keeps its
word.

Arbitration and stores
~~~~~~~~~~~~~~~~~~~~~~

The outcome wherever requests meet is stated in the interface
specification, section Arbitration. The rules that produce it are:

- Fetch has priority on the code RAM and the core on a data RAM bank. ME is
  never held for the subordinate, because a held ME would stall EX and
  stretch the taken branch to 6 cycles.
- On the code RAM, the subordinate is granted in a cycle in which fetch does
  not read and no bundle waits uncaptured on the macro outputs. Fetch reads
  in every cycle in which a redirect is possible (a real barrier or memory
  operation in EX, or the last cycle of a manager ERROR), and in branch-dense
  code such cycles can follow each other without end. After two refused
  cycles the subordinate therefore raises code relief, which turns the
  sequential reads off and holds back barriers and memory operations at
  issue. Those issued before it leave EX within two cycles, and a redirect
  among them costs its read and the cycle of its capture. A manager ERROR, or
  a parked access that is replayed and faults, can cost the same once more.
  The subordinate is thus granted by the fifth cycle of code relief and is
  refused in at most six cycles. An interrupt can still issue, but only into
  an empty pipeline, so the cycle after its issue is free for the
  subordinate. A redirect is never refused, so the time from a taken branch
  to its target bundle does not change, but a target that is itself a
  barrier or memory operation can wait at issue for code relief to end, as
  memory operations do for the data RAM relief.
- Each cycle in which a stage is held can add one refused cycle. A stage
  holds at most once in eight cycles, so the 22 cycles of the longest wait
  after code relief hold it at most three times in each of the six stages,
  which bounds the holds' share at 18 cycles.
- Subordinate writes take ``s_hwdata`` into a register beside the port in the
  first cycle of the data phase, and a data RAM write is requested from the
  next cycle. A code RAM write copies the word into a second register, which
  its eight macro loads pull into the fetch channel between the code rows,
  and is requested one cycle later.
- On a data RAM bank, issue starts no new memory operation from the
  subordinate's address phase until it is granted. The operations already
  issued finish within five cycles (a byte store issued just before the
  address phase is the worst case: merge read, merge, merge write), so
  contention adds at most five wait states, and random holds in that time
  add at most two more.
- A byte or halfword store to the data or key RAM reads its word in ME, merges
  in WB and writes the merged word in the following cycle, t+5 for a store
  issued in t. A later load or store with its EX before t+5 would read the old
  word, and one with its EX at t+5 would meet the write on the single port.
  Issue therefore withholds every later load and store until t+4. The bank is
  not known at issue, so the rule holds whatever the later access targets.
- The bank of a merge is locked against the subordinate from the merge read to
  the merge write. A subordinate write then lands before or after the whole
  store and is not undone by the merged word.
- While a hold keeps a RAM read uncaptured, no other access, core or
  subordinate, starts on that macro. The same holds for the code RAM while a
  bundle is held in FD.
- Subordinate byte and halfword writes use the macro's bit mask and need no
  merge.

AHB manager
~~~~~~~~~~~

Core loads and stores outside the RAM windows become single transfers on the
manager port, one at a time and in program order. The address is known only in
EX, two cycles after issue, so up to two younger instructions, from the same
bundle or the next, may already have issued when a manager access is found.
Issue then stops until the data phase ends. Of the two younger instructions, those that
are not memory operations go on normally, even when the access then faults.
Memory operations wait in a queue behind the manager access with their
destinations pending, and proceed in order once the data phase ends. If it ends
in an ERROR response, they are cancelled, and a queued access that faults when
it is replayed cancels those behind it.

A manager load's result returns after a number of wait states that the core
does not control. Like the divider's result, it waits for the first free
writeback cycle, and its destination stays pending until it is written.

Faults and alarms
-----------------

Data access faults (misaligned address, a load or store to the code window, an
ERROR response) are only known in EX or in the data phase, after later
instructions may have issued. They are security events. The trap is
taken and software is not expected to resume. Which instructions have executed
by then is stated in the interface specification, section Traps and
interrupts. All other traps are precise.

Each alarm has one source in the block. The bit assignment is given in the
interface specification, section Alarms.

=====  ====================================  ==================================================
alarm  raised by                             detected
=====  ====================================  ==================================================
0      expander                              per-word timeout while seeding or reseeding
1      subordinate port of the memory unit   address phase decode
2      load-store unit                       EX address check, or an ERROR in the manager's
                                             data phase
3      predecode                             when the slot reaches issue (the crypto encodings
                                             too, in the base revision)
4      branch unit and fetch                 EX target check, FA address check
5      expander                              reseed that would zero a generator
6      CSR unit                              write of ``malarm``
7      trap unit                             trap taken before ``mret``
=====  ====================================  ==================================================

Each event is a one-cycle pulse in ``clk``. It drives its alarm output one
cycle later from a register, and sets a pending bit for the crossing to
``pclk``.

Crossings
---------

Two paths cross between ``pclk`` and ``clk``. Neither carries data that the
other side samples without a qualifier.

- Settings cross from ``pclk`` to ``clk`` as a held bus with a toggle. Every
  APB write of a settings register sends a full copy of ``CTRL``, ``HOLD``,
  ``RESEED`` and ``ENT_TIMEOUT`` together with a start request bit. The bus
  stays stable until the acknowledge toggle comes back, and the ``clk`` side
  samples it only after its synchronised toggle has changed. The constraints
  bound the bus to one ``clk`` period, less than the two periods that the
  toggle needs at least.
- After a reset of its domain the ``clk`` side raises a refresh level, and the ``pclk``
  side answers with a full copy. Start requests travel only with copies. A
  start request stays until a copy that carries it is acknowledged. At a
  ``clk`` reset the request of the copy in flight goes back to pending, and
  is sent with the refresh copy, if that copy left at most two ``pclk``
  edges before the edge that shows the reset. Such a copy left after
  ``rst_n`` fell or less than one ``pclk`` period before, and the ``clk``
  side needs more than six ``clk`` cycles (49 ns) to commit a copy, so it
  cannot have acted on it.
  The request of an older copy is dropped, because that copy may already
  have started the core.
- Alarms cross from ``clk`` to ``pclk`` by a four-phase request and
  acknowledge. The pending bits are taken together into the transfer register
  when a request starts, and only the bits taken are cleared, so an event that
  comes during a transfer waits for the next one. The ``pclk`` side ORs the
  bits into ``ALARM``, where a set wins over an APB clear in the same cycle.
  It acknowledges in the cycle in which it sets ``ALARM``, one cycle after it
  samples the bits. An APB reset that clears them on their way in therefore
  finds them still held by the ``clk`` side, which sends them again.

Every toggle and request path has three flops in the receiving domain, one more
than the reset indication from the sending domain. A reset of the sender is
therefore always seen before the change of toggle that the reset causes.

Resets
------

Both resets assert asynchronously and are released through two-flop
synchronisers in their own domain. Every flip-flop but the AHB bus
registers has an asynchronous reset, the register files included, so the
pipeline, the scoreboard and the divider are cleared at once by ``rst_n`` and
need no clock to empty. The bus registers of both AHB ports (address and
data phase outputs, the subordinate's response and its record of an open
data phase) have none, because AHB-Lite holds a transfer's phases stable
until ``HREADY`` ends them, whatever the core's reset does. They follow the
core's reset at ``clk`` edges, as the interface specification gives in
section Resets and test mode.

A reset of one domain alone must not clear registers that the other, running
domain reads. Each domain therefore learns of the other's reset through a
two-flop synchroniser in its clock, on assertion as well as release, and clears its half of
every crossing synchronously from that indication. What each reset clears and
leaves running is given in the interface specification, section Resets and
test mode.

Minimum lengths
~~~~~~~~~~~~~~~

Inside its domain a reset needs no length beyond the cells' pulse width,
because the clear is asynchronous. The length is set by the other domain,
which must have seen the reset before the resetting domain is released. This
keeps the released side from starting a transfer while the other half still
holds state from before the reset.

=============  =====================================  =========================  =======
reset          slowest clear                          seen after at most         minimum
=============  =====================================  =========================  =======
``rst_n``      ``pclk`` half of both crossings        3 ``pclk`` periods,        100 ns
                                                      93.75 ns
``presetn``    ``clk`` half of both crossings         3 ``clk`` periods,         100 ns
                                                      24.6 ns
both           as above                               93.75 ns                   100 ns
=============  =====================================  =========================  =======

For ``rst_n`` the worst case runs as follows. The asynchronous assertion can
just miss the setup window of one ``pclk`` edge, the next edge takes it into
the first flop of the synchroniser, and the edge after puts it out of the
second. By then 3 x 31.25 = 93.75 ns have passed. The synchronous clear of the
``pclk`` half acts on the following edge. That fourth edge needs no reset
length, because of the extra flop on the toggle paths. The first toggle from
the ``clk`` side, launched two ``clk`` cycles after ``rst_n`` rises at the
earliest, needs three ``pclk`` edges to be seen and always comes after the
clear. The 6.25 ns left to 100 ns cover the synchroniser's setup and hold and
the jitter of both clocks.

For ``presetn`` the same count gives three ``clk`` periods (24.6 ns), again
with the clear's edge covered by the extra flop. It has the same 100 ns so
that one reset generator serves both.

Both clocks must run during either reset. The synchronous clears and the
release synchronisers need their edges, and a half that saw no edge during the
other domain's reset would see a phantom toggle after it.

A change of ``test_mode`` resets both domains, the register files included,
for at least 8 ``clk`` cycles. The tester's wait after it is given in the
interface specification.

Scan
----

Scan is full, with 8 chains stitched by location after placement. No chain
crosses a clock domain. Chains 0 to 6 hold the ``clk`` registers, balanced in
length, and chain 7 holds the ``pclk`` registers, so no lockup latch is
needed. The chain count is frozen between revisions.

- In ``shift`` both clocks run at 25 MHz (40 ns), and ``scan_en`` forces
  all clock gates on.
- Chains are stitched before the tree is built, so a link can join
  registers at the two ends of the skew window. At fast a link keeps about
  0.22 ns of hold margin against about 0.25 ns of window, uncertainty and
  OCV, so the flow repairs hold on the shift paths too (``scan_en`` is left
  free in the flow's copy of the constraints), and those delay cells count
  in the size.
- With ``test_mode`` high the internal resets follow the reset pins, so the
  tester controls them, and the key RAM is never enabled. A key capture
  then takes 0, because the macro outputs keep the last key word read
  before the change.
- Every change of ``test_mode`` clears both domains. Key words left in the
  capture registers and the register files are cleared before shifting, and
  scanned-in state before functional operation, apart from the window noted
  below.
- The flops that detect a ``test_mode`` change stay out of the chains,
  because a value shifted into them would start a clear in the middle of a
  load.
- No chain ends on the first stage of a synchroniser.

Note that the clear follows a change of ``test_mode`` by about three ``clk``
cycles, through its synchroniser and the change detector, and the ``pclk``
domain is released up to 20 ``clk`` cycles after the change. A tester that
shifts at once could take the last few flops of each chain out before the
clear, and scanned-in state could run for those few cycles after
``test_mode`` falls. The interface therefore requires 24 clock cycles after
every change of ``test_mode`` before shifting or running (960 ns at the shift
clock; the scan shift simulation failed every chain with a wait of 200 ns). Nothing in the design
enforces that wait, so the window is open to a tester that ignores it.

A shift simulation in the project runs a pattern through each chain of the
stitched netlist (``make scan-shift-melrose_final``).

Clocks
------

=====================  =========================  ==========  ==========================================
clock                  period                     source      sinks
=====================  =========================  ==========  ==========================================
``clk``                8.194 ns (9 x 13.56 MHz)   east edge   core, both AHB ports, entropy link,
                                                              interrupts, alarms, all 14 SRAMs
``pclk``               31.25 ns, asynchronous     west edge   APB registers, ``pclk`` halves of the
                                                              crossings
both, in ``shift``     40 ns                      tester      scan
=====================  =========================  ==========  ==========================================

Setup uncertainty is 0.25 ns and hold uncertainty 0.05 ns on both clocks, with
5 % OCV on cells and nets, early and late. Setup is timed at the slow corner
(1.08 V, 125 C) and hold at slow and fast. The fast corner pairs the cells'
1.32 V, -40 C view with the SRAMs' 1.32 V, -55 C view, because the kit has no
closer pair.

- ``clk`` has one tree in two parts. A top tree of our own runs from the
  root at the centre of the core band to one tap at the centre of each
  clock region, and under each tap the tree builder makes the region's local
  tree (see Clock tree structure).
- Clock gates are ``sg13g2_slgcp_1`` behind ``melrose_clock_gate``, forced on
  by ``scan_en``. There are six stage gates and the write gates of both
  register files. Each register file entry is gated in four byte groups of 8
  flip-flops.
- The four byte gates of a register file entry take their enable from one
  register of their own, loaded with the entry's write select for the next
  cycle. The write port's grant for that cycle is worked out a cycle early
  from the next state of the writeback register, of the two late results
  (manager load and divide) and of the writeback hold, which is drawn a cycle
  ahead (see Holds). In run r07 the enable was decoded in its own cycle, from
  the writeback hold through the stall chain and the write port's address
  mux, and it was the final revision's worst path (-2.19 ns at slow).
- The Liberty fanout limit of 8 binds clock nets too. The register file
  gates drive 8 flip-flops each. A stage gate drives up to 224 registers
  spread over the core, so after global placement it is cloned, one copy for
  each group of up to 8 nearby registers, placed at the group's centre. The
  copies share the clock, enable and scan enable. This keeps each gate's
  enable timed against a clock only one gate and one buffer ahead of its
  registers, where a single gate with a five-level subtree lost about
  1.5 ns (run r04).
- Clock-pin slew stays within 150 ps at typical. The project's own clock
  report measures it on the final layout at every corner and mode, on every pin of the tree.
- The 14 SRAM clock pins hang on a dedicated branch, taken from the root
  ahead of the taps and targeted 0.7 to 0.9 ns before the register mean at
  slow (see Read capture and timing). Whole ``sg13g2_buf_4`` stages ahead
  of the branch root bring the offset to within 0.3 ns above 0.8 ns, and the
  root cell, picked from a ladder of eight buffers and delay cells
  (``sg13g2_buf_16`` down to ``sg13g2_dlygate4sd3_1``), lands it near
  0.8 ns. The ladder's steps are 0.01 to 0.11 ns, where a whole stage is
  worth 0.16 to 0.25 ns. This runs on placement estimates after the tree and
  again in the post-route repair on the sign-off extraction. The repair then
  routes every SRAM clock net again, which moved the offset by up to
  0.13 ns in release 1.2 (base of r16), so the last-violation round reads
  it once more and picks the root cell again only where the offset lies
  outside 0.7 to 0.9 ns.
- Registers on port paths stay near the mean arrival of the tree. No port
  reaches a macro pin without a register between them, because the macro
  clocks are far from that mean. The one exception is ``test_mode`` on the
  key RAM enables. It is a constant in both modes, and a register there would
  be a scan flop through which a shifted-in value could enable the key RAM.
- ``pclk`` has a small separate tree at the west end of the core band.

Budgets
-------

Register to register
~~~~~~~~~~~~~~~~~~~~

==============================================  ===========
item                                            ns
==============================================  ===========
period, 9 x 13.56 MHz                           8.194
setup uncertainty                               -0.25
scan flop clock-to-output and setup             about -0.75
5 % late derate on the data path                about -0.34
clock OCV below the common point of the tree    about -0.2
left for logic and wire at slow                 about 6.65
==============================================  ===========

The clock OCV line takes 5 % on each side of about 2 ns of latency below the
common point. The trunk is buffered every 100 um at about 0.12 ns a segment at
slow, registers at the far ends of the core band sit about 1,400 um from the
root, and registers on different main branches, as well as every pair of a
free and a gated register, share only the root.

Skew and transition
~~~~~~~~~~~~~~~~~~~

The data paths pay the spread of the ``clk`` register arrivals in full, so the
tree is built to a budget of 0.30 ns at slow across every ``clk`` register,
the SRAM branch aside. That is the window that the port registers must keep
around the mean arrival, and it leaves about 6.4 ns of the table above for
logic and wire. Runs r06 and r07 measured 0.51 to 0.70 ns.

Up to release 1.2 the builder made one tree for the free registers and the
clock gates and balanced neither the gated registers against the free ones
nor its subtrees against each other. The spread was closed after the fact by
padding the early leaf nets, with 897 and 2,028 pads in r18 (29,437 um2 and
6.1 mW on the final revision), and 0.355 and 0.627 ns were left. From
release 1.3 the tree is built to balance (Clock tree structure below), and
leaf pads only trim what is left. Each leaf net whose registers come early
still gets buffers ahead of its driver until it is within 70 % of the budget
of the latest registers (taken at the 99th percentile), which leaves the
rest for the spread inside a leaf net. A clock buffer whose loads exceed
Liberty's fanout of 8 has them split under new buffers after the tree.

Clock tree structure
~~~~~~~~~~~~~~~~~~~~

The ``clk`` tree has a top tree of our own, which reaches one tap in each
clock region, and a local tree under each tap, which the tree builder makes.
Every register is two stages below its local tree, a clock gate copy and its
leaf buffer or a free group's delay cell and leaf buffer.

Regions:

- The standard-cell area is cut into rows along the macro rows. Each gap of
  at least 20 um between macro rows is a band, and a band taller than
  250 um is split evenly. This gives four rows: the fetch channel (198.9 to
  302.4 um), the two halves of the core band (617.7 to 811.6 and 811.6 to
  1005.5 um) and the north band (1196.8 to 1289.0 um). A register in a side
  strip or a channel between macros belongs to the nearest row.
- Each row is cut into columns at the median of its registers, again and
  again, while a column holds more than one and a half times 1/32 of the
  ``clk`` registers (about 160 of the base's 5,162) or spans more than
  400 um. The count keeps a local tree to two or three levels of the
  builder's clusters of 8. The width limit keeps its farthest register
  within about 300 um of the tap, three of the builder's 100 um segments.
  In a trial without it, one region of the final revision's north band
  spanned 1,700 um and spread its registers over 0.45 ns.
- The tap is the centre of the region's box. A box lies inside a band, so
  no tap sits over a macro.

In the trials of r21 this gave 42 regions on the base and 44 on the final
revision, with 10 to 250 registers each. The sparse ends of the north band
and the fetch channel make the small ones.

Top tree:

- Repeaters every 250 um (``sg13g2_buf_8``) bring ``clk`` from its pin on
  the east edge to the root (``sg13g2_buf_16``) at the centre of the core
  band. From the root each node drives the two halves of its taps, split
  across the longer side of their box, and sits at their centroid. Wires
  over 250 um get repeaters. Each tap is then padded at its own place to
  the stage count of the deepest tap, 11 and 12 stages below the pin in
  r21.
- Its nets carry the non-default rule ``CLK_TOP``, double width and double
  spacing, which the global route keeps (the builder's own rules are taken
  off there). The rule is defined on every routing layer, and the nets route
  on Metal2 to Metal5 as the others do. The router may still move them, so
  the top tree is judged by its delays at the taps, not by its length.
- The SRAM branch is taken from the root's output, ahead of every tap.

Local trees and free registers:

- A gated register is a clock gate copy (``sg13g2_slgcp_1``) and an
  ``sg13g2_buf_4`` leaf below its local tree. Every gate, copy or not,
  sits at the centre of its registers.
- The free registers of a region are grouped by 8 along the longer side of
  their box, within 200 um (width plus height) as a gate copy's registers
  are. Each group gets an ``sg13g2_dlygate4sd1_1`` ahead of an
  ``sg13g2_buf_8`` leaf. In the base trial a size-1 buffer ahead of the
  ``sg13g2_buf_8`` took 0.29 ns at slow against 0.43 ns for a gate and its
  leaf, and the delay cell is about 0.13 ns slower. The leaf is a size 8
  because a free group drives 8 registers, where a gate copy drives 4.7 on
  average.
- The loads of a tap net are the groups' delay cells and the gate copies'
  clock pins. The builder makes the local tree on each tap net
  (``clock_tree_synthesis -clk_nets``, clusters of 8 within 50 um, a buffer
  every 100 um) and the ``pclk`` tree.

Balance:

- After the local trees, each tap's mean register arrival is read at slow on
  placement estimates, and ``sg13g2_buf_8`` stages go ahead of every tap
  whose mean is early by more than three quarters of a stage (about
  0.1 ns) against the latest tap. The post-route repair does the same on
  the sign-off extraction.
- The leaf pads of Skew and transition then trim what is left.
- Our clock report gives the per-tap table at slow (registers, gated and
  free means, tap mean and range) on placement estimates in the clock tree
  stage and on the extraction of the closing database.

Every pin, clock pins included, is held to a transition of 1.0 ns in both
modes. That is an eighth of the period and lies between the 0.64 and 1.26 ns
points of the slow Liberty tables, where the tables are interpolated and not
extrapolated to their 2.5 ns edge. Without an SDC limit, the tools allowed
Liberty's 2.5 ns default, and the worst paths of r06 and r07 ran
``sg13g2_buf_1`` into 280 to 350 fF with 1.7 to 2.2 ns of slew. The flow
repairs slew and capacitance with a 20 % margin from placement on, so a net
reaches routing at about 0.8 ns at most. The clock report reads the slew at
every pin of both trees in each mode and corner and fails above the limit.

Clock tree cells
~~~~~~~~~~~~~~~~

Each part of the tree gets the smallest buffer that keeps the slew at the pins
it drives well within 150 ps at typical. The loads below use the typical
Liberty and 0.214 fF per um of routed wire (``runs/r07_timing_correlation.rst``).

=========================  ======================================  ========================  ============  ============
part                       load                                    cell                      slew, typ     slew, slow
=========================  ======================================  ========================  ============  ============
top tree root              two nodes or repeaters within 250 um    ``sg13g2_buf_16``         as built      as built
top tree node or repeater  up to 500 um of wire and two inputs     ``sg13g2_buf_8``          as built      as built
local tree segment         100 um of wire and up to two buffer     ``sg13g2_buf_8``          about 35 ps   about 50 ps
                           inputs, about 40 fF
free group, first stage    one ``sg13g2_buf_8`` input              ``sg13g2_dlygate4sd1_1``  as built      as built
free group leaf            8 clock pins (2.9 fF each) and up to    ``sg13g2_buf_8``          as built      as built
                           200 um of wire
leaf under a clock gate    the gate's up to 8 registers, about     ``sg13g2_buf_4``          about 61 ps   about 95 ps
                           45 fF
clock gate, unbuffered     the same load                           ``sg13g2_slgcp_1``        143-191 ps    222-296 ps
SRAM branch                long repeated wires to 14 macro pins    ``sg13g2_buf_16``         as built      as built
=========================  ======================================  ========================  ============  ============

Slews are the rising edge, which clocks the registers. Sign-off holds the
clock pins to 150 ps at typical, and the constraints hold every pin to
1.0 ns at every corner, which our clock report reads at every pin of the
tree in each mode at slow, typical and fast.

The input of ``sg13g2_buf_16`` (17 fF) weighs as much as a trunk segment's
wire, so a tree built from it mostly drives itself. The builder chose it
throughout when it was given no list, and in r13 its 1,987 buffers took 10 %
of the base's cell area and 26.4 of the base's 78.5 mW
(``runs/r14_area_recovery.rst``). The builder is therefore given
``sg13g2_buf_8``. It does not build under the clock gates: each gate drives
a single ``sg13g2_buf_4`` at its registers' centre, because the gate itself
is over the slew limit with 8 registers.

SRAM read
~~~~~~~~~

A read path starts at the macro clock and ends at the capture register.

==============================================  ===============  ===================
item                                            balanced clocks  macro clock early
==============================================  ===============  ===================
period less setup uncertainty                   7.944            7.944
512x32 clock-to-output, 6.5 ns with 5 % OCV     -6.825           -6.825
early macro clock                                                +0.7
left for the capture mux, wire and setup        about 1.1        about 1.8
==============================================  ===============  ===================

The key RAM's 5.2 ns leaves about 2.5 ns with balanced clocks.

Ports
~~~~~

The port budgets count from the mean clock arrival at the registers. Inputs are
driven by ``sg13g2_buf_2`` (clock inputs by ``sg13g2_buf_8``), and every output
carries 20 fF. The block's share is what the outside delay and the setup
uncertainty leave of the period.

==================================  ==========  ===================  ==========
interface                           clock       outside, in and out  inside
==================================  ==========  ===================  ==========
AHB-Lite manager and subordinate    ``clk``     3.7 ns               4.24 ns
entropy link                        ``clk``     3.3 ns               4.64 ns
interrupts and alarms               ``clk``     2.9 ns               5.04 ns
APB                                 ``pclk``    15 ns                16.0 ns
scan, in ``shift``                  both        10 ns                29.75 ns
==================================  ==========  ===================  ==========

Every output leaves from a register, except ``s_hreadyout`` and ``s_hresp`` in
the first cycle of a data phase, which pass one gate after registered state.
Inputs reach a register through at most the subordinate's address decode and
grant logic. The 10 ns scan budget is a quarter of the shift period, left for
the chip's scan routing on each side.

Floorplan
---------

The die is wide because the code RAM rows are four macros wide and the north
edge carries the two AHB ports. The macros block Metal1 to Metal4 and have all
their pins on the bottom edge on Metal2. Each row is therefore turned to face
logic.

::

                    north: AHB manager and subordinate, 226 pins
      +------------------------------------------------------------------+
      |  AHB manager, AHB subordinate, data RAM arbitration              |
      |    +-----------+  +-----------+  +-----------+  +-----------+    |
      |    | data0  R0 |  | data1  R0 |  | data2  R0 |  | data3  R0 |    |
      |    +---pins----+  +---pins----+  +---pins----+  +---pins----+    |
      |  load-store unit, load align, store merge, data RAM capture      |
      |  APB, crossings,   register files, decode,       CSR, traps,     |
    W |  expander          execute, multiplier,          interrupts,     | E
      |                    divider, crypto               alarms          |
      |    +---pins----+                                +---pins----+    |
      |    | key0   MX |          issue window          | key1   MX |    |
      |    +-----------+                                +-----------+    |
      |    +-----------+  +-----------+  +-----------+  +-----------+    |
      |    | code_b0 R0|  | code_b1 R0|  | code_b2 R0|  | code_b3 R0|    |
      |    +---pins----+  +---pins----+  +---pins----+  +---pins----+    |
      |  fetch channel: row muxes, fetch register, code address and data |
      |    +---pins----+  +---pins----+  +---pins----+  +---pins----+    |
      |    | code_a0 MX|  | code_a1 MX|  | code_a2 MX|  | code_a3 MX|    |
      |    +-----------+  +-----------+  +-----------+  +-----------+    |
      +------------------------------------------------------------------+
                           south: scan, 18 pins

- Code rows A and B face one fetch channel. Each slot column's row mux and
  fetch register bits sit between its two macros, and the fetch register
  reaches the window through the channels between the row B macros in a full
  cycle.
- The data row faces down into the load-store band, under the AHB band.
- The key RAMs sit at the two bottom corners of the core band, above
  ``code_b0`` and ``code_b3``, in MX with their pins up into the core band and
  their pinless edges facing the pinless top edge of row B, 5.22 um
  above it. On the first row the two macros' wells were 1.44 um
  apart, under the kit's 1.8 um (NW.b1). At the top corners they would sit
  under the pin edges of ``data0`` and ``data3``.
- Channels between the macros of a row are 38.4 um. Each holds about 80
  vertical tracks on Metal2 and as many on Metal4 at the 0.48 um pitch, so the
  three channels of row B give about 480 tracks for about 220 routes, most of
  them the 128-bit bundle.
- The fetch channel between rows A and B is 100 um high. At 80 um it
  overflowed in global route on Metal3 and Metal5 (run r02).
- Halos are small on pin edges, where the capture logic must sit.
- Every SRAM input and every gate that an SRAM output drives has an antenna
  diode beside it, placed before global route. The SRAM abstracts carry no
  antenna values, so the router's own antenna check cannot see these nets.

Both revisions read one floorplan script, so the outline, the pins and the
macros are equal by construction, and a script compares them between the two
databases.

Sizes
~~~~~

===================================  ===============  =====  ============
macro                                LEF size (um)    count  area (um2)
===================================  ===============  =====  ============
``RM_IHPSG13_1P_512x32_c2_bm_bist``  416.64 x 191.34  12     956,639
``RM_IHPSG13_1P_256x32_c2_bm_bist``  416.64 x 118.78  2      98,977
total                                                 14     1,055,616
===================================  ===============  =====  ============

Utilization is the standard-cell area (fill and decap aside) over the core area
less the macro area of 1.056 mm2. Tie cells and antenna diodes count, as they
do in the sign-off command's cell area. The final revision adds about 8 % of logic,
so 52 % in the base gives 52 x 1.08 = 56 % in the final revision in the same
outline. No other definition lets the two targets agree.

The outline is 2080 x 1300 um (1.6:1). It was fixed from the base's routed
cell area in run r06 (822,408 um2), which fills 51.9 % of it, and the final
revision of that run (850,001 um2) fills 53.6 %. The final drop measures
about 3.4 % of cell area rather than 8 %, so 52 % in the base and 56 % in the
final revision cannot both hold in one outline, and the base's target set
it. In run r07 the base fills 50.9 % and the final revision 53.8 %. Runs
r04 to r06 used 2048 x 1280 um, and the first estimate of 1950 x 1220 um gave
54 % in the base at placement (run r01), before the clock tree, hold and
repair cells.

Release 1.3 keeps the outline and changes the clock tree and adds spare
cells. Its utilization was derived at the clock tree stage, where the tree
is complete, against release 1.2's databases at the same stage (r18):

=========================================  ============  ============  ============  ============
cell area at the clock tree stage (um2)    base, r18     base, r21     final, r18    final, r21
=========================================  ============  ============  ============  ============
builder buffers and dummy loads            25,610        7,448         24,984        7,167
skew pads                                  13,020        0             29,437        0
top tree and tap stages                    0             6,131         0             6,508
free register stages                       0             15,774        0             15,889
gated leaves, SRAM branch, sink buffers    9,215         8,117         8,797         8,352
spare cells and their tie cells            0             21,196        0             21,196
everything else                            748,103       753,750       791,482       797,744
total                                      795,948       812,416       854,700       856,856
utilization                                50.26 %       51.30 %       53.97 %       54.10 %
=========================================  ============  ============  ============  ============

The new tree takes about 25,300 um2 less than the old tree and its pads on
the final revision (1.6 points) and 10,400 um2 less on the base, and the
spare cells add 21,196 um2 (1.3 points). From the clock tree stage to the
closing database, release 1.2 grew by 0.9 points on the base and 1.1 points
on the final revision, mostly in repair and hold cells. So the estimate is about
52.2 % and 55.2 % at closing, inside both bands (50 to 54 % and 54 to 58 %).
The final revision is the closer one, with about 1.2 points above its floor.

The core is at least as wide as a row of four macros and its three channels,
4 x 416.64 + 3 x 30 = 1,756.56 um. The three code and data rows stack up to
574 um of height, and 693 um in the outer columns with the key RAMs. The first estimate of the die is 1,950 x 1,220 um (1.6 to
1, 2.379 mm2). If the core took the whole die, it would hold
0.52 x (2.379 - 1.056) = 0.69 mm2 of cells in the base, about 23 um2 an
instance.

The outline is fixed at RTL freeze from the base revision's first synthesis.
The core area is then the macro area plus the base's standard-cell area over
0.52, with the standard-cell area including the growth from scan, the tree and
repair that the first placement shows. The die keeps 1.6 to 1 around it.

Pins
~~~~

Pins are placed by script at fixed positions on Metal2 to Metal5 and are
frozen between revisions.

=====  ==============================================================  ====
edge   ports                                                           pins
=====  ==============================================================  ====
north  AHB manager (78 out, 34 in) and AHB subordinate (80 in,          226
       34 out), over the middle of the edge
west   APB (81), entropy link (34), ``pclk``, ``presetn``               117
east   ``irq`` (16), ``alarm`` (8), ``clk``, ``rst_n``                  26
south  ``scan_in`` (8), ``scan_out`` (8), ``scan_en``, ``test_mode``    18
=====  ==============================================================  ====

Routing and power grid
----------------------

Signals route on Metal1 to Metal5. Over the macros only Metal5 is free, and it
also carries straps there, so the channels take the vertical traffic.

- Metal1 rails feed the standard-cell rows.
- Metal5 horizontal straps run across the rows and the macros, where they
  cross the macros' Metal4 supply pins (``VDD!``, ``VDDARRAY!`` and ``VSS!``)
  and connect to them.
- TopMetal1 vertical straps tie the Metal5 straps together and are the block's
  supply pins.
- TopMetal2 belongs to the chip. The block draws no shape on it.

The static IR drop is held to 3 % of the supply on each rail in total, fed at
our TopMetal1 straps, which the chip's TopMetal2 straps cross. The drops of the
block and of the chip add, so the limit is shared out: 1 % per rail for the
block, from the crossings to its cells, and 2 % for the chip, from its supply
to the crossings. The supply current is estimated at about 25 mA, and the
measured figure comes from the activity of the workload run on the routed
database.

Late changes (ECO)
------------------

A change to a signed-off release is made on its closing databases, so that
what was closed stays closed. ECO 1 (release 1.2) was the first. Its
patches, stage script, levels and make targets are kept in release 1.2's
commit ``cd978a1``, and on the main line ECO 1 is merged into the sources.
The method below is kept for later ECOs, and so are its reusable parts: the
make targets ``eco-source``, ``eco-synth-REV``, ``eco-cone-REV`` and
``eco-nets-REV`` (each with ``ECO=NAME``), ``flow/eco_open.tcl`` and
``flow/eco_close.tcl``, and the DRC marker round. The stage script and the
ECO level's configuration and design file are written for each ECO, as ECO
1's were.

- The release's RTL, bench, constraints and flow scripts stay as they are,
  and make still rebuilds its closing databases. The RTL, model and test
  changes are patches under ``eco/NAME/``, which ``make eco-source`` applies
  to a copy in the build folder (``build/NAME/source``), never to the
  checkout.
- The patched copy is synthesized with the release's settings (``make
  eco-synth-REV``, into ``build/NAME/REV``). Its netlist is what equivalence
  proves the ECO against (``files.synth`` of the ECO level).
- ``scripts/eco_cone.py`` (``make eco-cone-REV``) compares the release's
  synthesis with the patched one. Registers and macros cut the logic, both
  netlists are evaluated on 2\ :sup:`20` random vectors with matched
  register outputs, and every register whose inputs differ is a changed
  register. The fan-in cones of the
  changed registers bound the ECO: a cone-copying ECO adds at most the new
  cones' cells, removes at most the old cones' cells and touches at most
  their nets. These bounds become goals of the ECO level before the ECO runs.
- The ECO stage (``flow/NAME.tcl``, flow variant ``NAME``) opens the routed
  database with the sign-off extraction (``flow/eco_open.tcl``), finds the
  changed registers by name and puts the smallest gates that give the new
  next state in front of their ``D`` pins. Ports are taken at the output of
  their input buffer, or through a buffer of their own where the input
  buffer already drives the fanout limit of 8. A net with loads far apart
  is driven by a buffer, since a long net from a size-1 gate breaks the
  slew limit (1.18 ns against 1 ns at slow in r19). Each new cell starts on its load, and detailed
  placement moves only the new cells to the nearest free site. No new net
  takes the name of a cell, because the extraction would read its nodes
  (``NET:N``) as pins of that cell.
- The clock tree is not touched, and none of the release rounds' repairs,
  tree trims, SRAM pin pads or branch stages run again. Timing is read at
  the changed endpoints before and after, and repaired only on the new cells
  and their nets.
- ``flow/eco_close.tcl`` locks every start cell, legalizes, removes the
  wires of every net whose pins changed, routes them (global and detailed
  route), repairs antennas and fills. ``scripts/eco_nets.py`` (``make
  eco-nets-REV``) then lists the cells added, removed and moved and every
  net whose wires differ from the start database's, including those that
  the router ripped up.
- The DRC marker round, extraction and sign-off follow as in the release
  flow. The marker round runs on the ECO's variant with the ECO level's
  configuration (``make drc-round-REV DRC_FROM=NAME DRC_TO=NAME_drc
  DRC_LEVEL=REV_NAME``). The ECO level has its own configuration and
  design file, the release's locked limits, its ``[frozen]`` table (start
  database, and ports, pins, pin order, outline, clock tree and placement
  kept) and the goals above, with power held to the release's figure plus
  the new cells.
- A new register, if one is needed, is a scan flop spliced into its domain's
  chain, repaired for hold in shift, clocked from a leaf with spare fanout,
  and listed under the frozen ``clock_tree`` item's ``except``.

Spare cells
~~~~~~~~~~~

A later change that fits in metal uses spare cells placed with the design.
Groups of spare cells sit at the points of a square grid over the core, at a
pitch of 150 um. A point that falls on a macro or within 10 um of one moves
to the nearest free spot beside it, and it is dropped where another group
already lies within half a pitch.

Slew sets no pitch on this die, since a spare ``sg13g2_buf_4`` reaches the
1.0 ns limit only at about 0.63 pF, or about 2.9 mm of wire. The pitch is set
by the detour that a change spends. A spare gate at a distance d from the
logic it joins drives 2d of wire, out and back, and the path through it must
have that delay as setup slack. ``scripts/spare_reach.tcl`` gives the detour
at slow against the same gate beside its load, for a size-1 NAND2 driving the
wire itself and for one that drives the group's ``sg13g2_buf_4``:

==========  ================  ====================  ==========================
reach (um)  wire, out and     detour, gate alone    detour, gate and group's
            back (um)         (ns)                  buffer (ns)
==========  ================  ====================  ==========================
50          100               0.19                  0.14
75          150               0.28                  0.16
100         200               0.38                  0.19
150         300               0.56                  0.24
200         400               0.75                  0.29
==========  ================  ====================  ==========================

At a pitch of 150 um no standard cell is more than 150 um from a group
(Manhattan distance, at the centre of a grid square), and half of them are
within about 75 um. A change through a spare gate therefore needs a path
with at least 0.24 ns of setup slack at the worst reach when the group's
buffer drives the long wire, and 0.56 ns when the gate drives it alone. The
worst paths of release 1.2 (+0.14 and +0.09 ns) could not take a spare at
all, and a change on such a path stays an all-layer change. A pitch of
100 um would bring the worst detour to 0.19 ns for about 2.3 times the area.

Each group holds 13 cells and its tie cells, about 214 um2:

===========================  =====  ======================================
cell                         count  inputs
===========================  =====  ======================================
``sg13g2_inv_1``             2      tied low
``sg13g2_nand2_1``           2      tied low
``sg13g2_nor2_1``            2      tied low
``sg13g2_and2_1``            1      tied low
``sg13g2_or2_1``             1      tied low
``sg13g2_mux2_1``            1      tied low
``sg13g2_xor2_1``            1      tied low
``sg13g2_a21oi_1``           1      tied low
``sg13g2_buf_4``             1      tied low
``sg13g2_sdfrbpq_1``         1      ``D``, ``SCD`` and ``SCE`` low,
                                    ``RESET_B`` high, ``CLK`` on ``clk``
``sg13g2_tielo``             4      drives up to 8 inputs each
``sg13g2_tiehi``             1      drives the flop's reset
===========================  =====  ======================================

- Outputs are left open. Each tie cell drives at most 8 inputs, the Liberty
  fanout limit.
- The spare flop is an ordinary sink of its clock region's tree, because
  sign-off's ``constrained`` check fails on a register clock pin that no
  clock reaches, tied or not. It is in no scan chain. A change that uses
  it moves only its ``D`` and ``Q`` nets, and the tree is not touched.
- The groups are made after global placement and the scan stitching
  (``flow/spare_cells.tcl``). The gates and tie cells are ``dont_touch``
  from then on. The flops become ``dont_touch`` only after the tree is
  built, since the tree builder cannot move a ``dont_touch`` flop.
- Names give the grid position and the function, for example
  ``spare_x07_y03_nand2_a`` in column 7 and row 3 of the grid.
- ``scripts/spare_cells.py`` lists every spare cell with its location, and
  the distance from every standard cell to its nearest group.

Open figures
------------

The figures below come from runs that have not been made yet. They are
planned, and their measured values go to the run records.

- standard-cell area and instance count of each revision, and ``SHADOW_ENTRIES``
- the fixed outline and the utilization of both revisions
- the built tree's latency, skew and clock-pin slew, and the SRAM branch offset
  at both corners
- setup and hold slack per mode and corner, and the port budgets as met
- the hold delay cells at the SRAM pins, and the static IR drop per rail
- the bench figures (instructions per cycle, taken-branch and load latency)
