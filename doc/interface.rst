Melrose-CPU interface
=====================

Melrose-CPU is seen from outside through two AHB-Lite ports, an APB control
port, the entropy link, interrupts, alarms and scan. This note gives what a
user observes at those ports and in the software-visible registers, and the
outcome wherever two requests meet on one address or resource. Timing inside
the pipeline is in ``doc/plan.rst``.

Both revisions have the same ports and registers. The final revision adds the
scalar AES-32 and SHA-256 instructions, which the base revision decodes as
illegal instructions.

Ports
-----

All ports except APB and scan are synchronous to ``clk``. APB is synchronous
to ``pclk``. Every output is driven from a register, except ``s_hreadyout``
and ``s_hresp`` during the first cycle of a data phase, which come from
registered state through at most one gate.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - core clock, 122.04 MHz
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous assertion
   * - ``pclk``
     - in
     - 1
     - APB clock, 32 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - APB reset, active low, asynchronous assertion
   * - ``m_haddr``, ``m_htrans``, ``m_hwrite``, ``m_hsize``, ``m_hburst``, ``m_hprot``, ``m_hmastlock``, ``m_hwdata``
     - out
     - 32, 2, 1, 3, 3, 4, 1, 32
     - AHB-Lite manager, to NVM and peripherals
   * - ``m_hrdata``, ``m_hready``, ``m_hresp``
     - in
     - 32, 1, 1
     - AHB-Lite manager responses
   * - ``s_hsel``, ``s_haddr``, ``s_htrans``, ``s_hwrite``, ``s_hsize``, ``s_hburst``, ``s_hprot``, ``s_hmastlock``, ``s_hwdata``, ``s_hready``
     - in
     - 1, 32, 2, 1, 3, 3, 4, 1, 32, 1
     - AHB-Lite subordinate, for DMA into code and data RAM
   * - ``s_hreadyout``, ``s_hresp``, ``s_hrdata``
     - out
     - 1, 1, 32
     - AHB-Lite subordinate responses
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``
     - in
     - 1, 1, 1, 12, 32
     - APB control port
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - out
     - 32, 1, 1
     - APB responses
   * - ``ent_valid``, ``ent_data``
     - in
     - 1, 32
     - entropy words from the chip's TRNG
   * - ``ent_ready``
     - out
     - 1
     - the expander takes a word in every cycle with both high
   * - ``irq``
     - in
     - 16
     - level-sensitive interrupt requests
   * - ``alarm``
     - out
     - 8
     - security events, one ``clk`` cycle high per event
   * - ``scan_in``, ``scan_en``, ``test_mode``
     - in
     - 8, 1, 1
     - scan chain inputs, shift enable, test mode
   * - ``scan_out``
     - out
     - 8
     - scan chain outputs, tied low in the RTL and connected by scan stitching

Address map
-----------

The core sees one 32-bit byte address space. The subordinate sees the code
and data windows at the same addresses.

.. list-table::
   :header-rows: 1

   * - window
     - addresses
     - size
     - fetch
     - core load and store
     - subordinate
   * - code RAM
     - ``0x0000_0000`` to ``0x0000_3FFF``
     - 16 KB
     - yes
     - data access fault
     - read and write
   * - data RAM
     - ``0x1000_0000`` to ``0x1000_1FFF``
     - 8 KB
     - instruction access fault
     - read and write
     - read and write
   * - key RAM
     - ``0x1800_0000`` to ``0x1800_07FF``
     - 2 KB
     - instruction access fault
     - read and write
     - ERROR and alarm 1
   * - everything else
     -
     -
     - instruction access fault
     - AHB manager
     - ERROR and alarm 1

The code RAM is eight 512x32 macros in two rows of four. Word ``w`` of bundle
``b`` (``b`` = address bits [13:4], ``w`` = bits [3:2]) is held in column
``w`` of row ``b[9]``, at macro address ``b[8:0]``. The data RAM is four
512x32 banks, bank = address bits [3:2], macro address = bits [12:4]. The key
RAM is two 256x32 banks, bank = address bit 2, macro address = bits [10:3].
RAM contents are undefined after power-up and are not changed by any reset.

AHB-Lite manager
----------------

Core loads and stores outside the three RAM windows become single transfers
on the manager port. Every transfer has ``m_htrans`` NONSEQ, ``m_hburst``
SINGLE, ``m_hprot`` ``4'b0011`` (data, privileged), ``m_hmastlock`` low and
``m_hsize`` from the instruction (byte, halfword, word). ``m_haddr`` is the
exact byte address and ``m_hwdata`` carries the store data on its byte lanes,
replicated as RISC-V stores place it (``sb`` on all four lanes, ``sh`` on both
halves). Loads take their bytes from the lanes of ``m_hrdata`` selected by
the address. Between transfers ``m_htrans`` is IDLE.

The manager keeps program order. Only one transfer is outstanding, and issue
holds every later instruction until its data phase ends, apart from up to two
that issued before the access reached the port (see Traps and interrupts). An
ERROR response ends the transfer as a data access fault (alarm 2, trap, see
below).

Misaligned loads and stores (halfword at an odd address, word not on a
multiple of four) never reach a port or a RAM. They are data access faults.

The port's bus registers (``m_haddr``, ``m_htrans``, ``m_hwrite``, ``m_hsize``,
``m_hwdata`` and the phase they are in) are cleared by no reset, so a core
reset never changes a bus output between clock edges and never cuts a
transfer short. AHB-Lite requires the address, control and write data of a
transfer to stay stable until ``m_hready`` ends its phase (AMBA 3 AHB-Lite
Protocol Specification, sections 3.6 Waited transfers and 6.1 HWDATA), and
the port keeps that rule through ``rst_n``. Below, A1 is the first rising
``clk`` edge after ``rst_n`` falls.

- No transfer starts at A1 or later until the core runs again. A transfer
  whose address phase began before A1 runs to its end.
- An address phase that is open when ``rst_n`` falls keeps ``m_htrans``
  NONSEQ, ``m_haddr``, ``m_hwrite`` and ``m_hsize`` until the first edge with
  ``m_hready`` high. Its data phase follows as usual.
- A data phase that is open when ``rst_n`` falls keeps ``m_hwdata`` until the
  first edge with ``m_hready`` high. ``m_htrans`` stays IDLE.
- The response of such a transfer (``m_hresp`` and ``m_hrdata``) is
  discarded, even when its data phase ends after the core domain is released.
  A load gets no data and a store is not retried. Whether the store was
  written is the subordinate's outcome, since its data phase ran to the end.
- After the transfer the port drives IDLE with ``m_hwrite`` low and
  ``m_hsize`` 0. A load or store of the restarted core that reaches the port
  while that transfer is still open waits until it has ended.

At power-up the bus registers are unknown until the first rising ``clk`` edge
with ``m_hready`` high, after which ``m_htrans`` is IDLE, and after the second
no phase is open. During the bus reset HRESETn every subordinate holds
HREADYOUT high (AMBA AHB Protocol Specification, section Reset of chapter
Clock and Reset). The port meets the manager's rule of that section, HTRANS
IDLE during reset, from the second ``clk`` cycle of HRESETn on, provided
``clk`` runs from its start.

AHB-Lite subordinate
--------------------

The subordinate accepts single transfers of byte, halfword and word size,
with any ``s_hburst`` (each beat is treated as single) and any ``s_hprot``.
A transfer is taken when ``s_hsel``, ``s_htrans[1]`` and ``s_hready`` are
high.

- Code and data windows: read and write. Writes use the macro's bit mask, so
  a byte or halfword write changes only its own lanes. Reads return the
  whole word on ``s_hrdata``.
- Key window and any other address: two-cycle ERROR response, no RAM access,
  and alarm 1.
- Misaligned transfers: two-cycle ERROR response and alarm 1.
- ``s_hmastlock`` is ignored.

Without contention a read has three wait states, a write to the data RAM
two and a write to the code RAM three. The write data is sampled from
``s_hwdata`` in the first cycle of the data phase and is written to the RAM
from a register, which costs the extra wait states of a write. Contention
adds wait states (see Arbitration). On the data RAM it adds at most five for
one transfer, and at most two more while random holds are enabled. On the
code RAM it adds at most six for one transfer while random holds are
disabled. With holds, each cycle in which a stage is held can add one more,
at most 18 more in all.

A transfer never ends OKAY unless the core domain did the access. The
response registers (``s_hreadyout``, ``s_hresp``, ``s_hrdata``) and the record
of an open data phase are cleared by no reset and change only at rising
``clk`` edges. They learn that the core domain is in reset from a copy of it
taken through two flops. Below, A1 is the first rising ``clk`` edge after
``rst_n`` falls, and R1 the first rising ``clk`` edge at which ``rst_n`` is
high again. The same holds for the core reset after a change of
``test_mode``. ``presetn`` has no effect on this port.

.. list-table::
   :header-rows: 1

   * - transfer
     - response
   * - data phase in its last cycle (``s_hreadyout`` high) or in its first
       ERROR cycle when ``rst_n`` falls
     - ends as decided before the reset, OKAY with the read data, or ERROR
   * - data phase of a code or data window transfer, waiting when ``rst_n``
       falls, and an address phase of an aligned transfer to the code or data
       window sampled at A1 or A2
     - wait states (``s_hreadyout`` low, OKAY) up to A3, the first ERROR
       cycle from A3 to A4, the second from A4 to A5. The transfer ends at
       A5.
   * - any other address phase sampled at A1 or A2, and every address phase
       sampled from A3 up to and including R4
     - two-cycle ERROR with no wait state, as for the key window. It ends at
       the second edge after the address phase.
   * - address phase sampled at R5 or later
     - served as usual
   * - no transfer
     - ``s_hreadyout`` high and OKAY

A transfer that ends with ERROR in these cases has not touched a RAM. A
write that ends OKAY has been written, and a read that ends OKAY returns the
word read, whatever ``rst_n`` does after the last cycle of its data phase
began. No transfer whose address phase is sampled from A1 to R4 raises an
alarm, because the alarm logic is in reset or has not yet been handed the
transfer.

At power-up the response registers are unknown. With ``rst_n`` low and no
transfer addressed to the subordinate they reach ``s_hreadyout`` high and
OKAY at the fifth rising ``clk`` edge at the latest. AHB has every
subordinate drive HREADYOUT high during the bus reset HRESETn (see AHB-Lite
manager). The port therefore needs the chip's HRESETn to start with ``clk``
running and to cover those five cycles, which the 100 ns minimum of
``rst_n`` (12 cycles) does when both are asserted together at power-up. ``rst_n`` is not the bus reset, and during
it the subordinate follows the transfer rules above.

APB registers
-------------

Outside a ``presetn`` reset the APB port has no wait states (``apb_pready``
is high in every access phase). An access to an address not in this table, a
write to a read-only register or any access that is not word-wide returns
``apb_pslverr`` high, reads as zero and changes nothing.
Bits outside the listed fields read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - ``0x000``
     - ``CTRL``
     - RW
     - ``0x0000_0042``
     - [0] ``RUN``, [1] ``SHUFFLE``, [7:4] ``DUMMY_K``
   * - ``0x004``
     - ``HOLD``
     - RW
     - ``0x0000_043F``
     - [5:0] ``HOLD_EN``, one bit per stage, [11:8] ``HOLD_RATE``
   * - ``0x008``
     - ``RESEED``
     - RW
     - ``0x0000_0100``
     - [15:0] reseed interval in units of 256 ``clk`` cycles, 0 for none. It
       is counted from the cycle after the last word of the previous seed, or
       from the second cycle after the last boot word, and ``ent_ready`` rises
       one cycle after it ends.
   * - ``0x00C``
     - ``ENT_TIMEOUT``
     - RW
     - ``0x0000_1000``
     - [15:0] ``clk`` cycles allowed for each entropy word. 0 allows no cycle
       without a word and does not turn the check off.
   * - ``0x010``
     - ``STATUS``
     - RO
     - ``0x0000_0000``
     - [0] ``SYNCED``, [1] ``RUNNING``, [2] ``SEEDED``
   * - ``0x014``
     - ``ALARM``
     - RW1C
     - ``0x0000_0000``
     - [7:0] sticky alarm status, write 1 to clear
   * - ``0x018``
     - ``ID``
     - RO
     - see below
     - release and revision

Fields:

- ``DUMMY_K`` sets the dummy rate to ``k``/32 per issue cycle. Writes above 8
  are stored as 8.
- ``HOLD_EN`` bits 0 to 5 enable holds in the fetch, issue, read, execute,
  memory and writeback stages. ``HOLD_RATE`` r (0 to 8, writes above 8 stored
  as 8) gives each enabled stage a hold with probability r/8 in every cycle
  that is at least 8 cycles after its previous hold. At r = 8 an enabled stage
  holds exactly one cycle in eight.
- ``SYNCED`` is 1 when the ``clk`` side has acknowledged a copy of every
  settings write made so far.
- ``RUNNING`` is 1 once the core has started fetching after its last reset.
  ``SEEDED`` is 1 once every generator of the expander holds its full seed.
  From release 1.2 it stays 0 after a refused boot seed (see Entropy link and
  expander). Both are read through a synchroniser and lag the core by up to
  three ``pclk`` cycles.
- ``ID`` tells the revision apart, and whether the release has the boot
  seed check. Bit 0 is 1 in the final revision, and bit 1 is 1 from
  release 1.2, which carries the boot seed check.

  .. list-table::
     :header-rows: 1

     * - release
       - base
       - final
     * - 1.0 and 1.1
       - ``0x4D43_0100``
       - ``0x4D43_0101``
     * - 1.2
       - ``0x4D43_0102``
       - ``0x4D43_0103``

The APB port holds every access that meets a ``presetn`` reset with wait
states, which APB allows in the access phase (AMBA APB Protocol
Specification, sections 2.1.2 and 2.3.2, Write and Read transfer with wait
states). The requester keeps ``apb_psel``, ``apb_penable``, ``apb_paddr``,
``apb_pwrite`` and ``apb_pwdata`` stable while it waits. Below, P1 is the
first rising ``pclk`` edge at which ``presetn`` is high again.

- ``apb_pready`` is driven from a register that ``presetn`` clears at once.
  It is low from the fall of ``presetn`` until edge P3, so an access phase
  in that time neither completes nor changes a register.
- ``apb_pslverr`` and ``apb_prdata`` are 0 in the same time.
- At P3 an access phase that is waiting takes its read data and error from
  the registers as they are after the reset, and ``apb_pready`` rises. The
  access completes at P4, and a write takes effect at P4.
- An access whose setup phase is sampled at P3 or later has no wait state.

``rst_n`` has no effect on the APB port. Accesses go on without wait states,
and ``RUNNING`` and ``SEEDED`` fall after the synchroniser lag given above.

Settings crossing and the run bit
---------------------------------

``CTRL``, ``HOLD``, ``RESEED`` and ``ENT_TIMEOUT`` live in the ``pclk`` domain.
Every write to one of them sends a full copy of all four to the ``clk``
domain, where it takes effect in one cycle. A copy is in force at most
3 ``pclk`` plus 3 ``clk`` cycles after the write's access phase, or after the
copy before it has been acknowledged, whichever is later. Writes that come
while a copy is in flight are merged into the next copy.

The core starts fetching at address ``0x0000_0000`` when a copy arrives that
carries a start request and the expander is seeded. A start request is made
by an APB write that sets ``RUN`` while ``RUN`` reads 0. It travels with the
next copy, and is dropped once that copy is acknowledged. A copy that a
``clk`` reset clears is not acknowledged. Clearing ``RUN``
does not stop a running core. Only ``rst_n`` stops it.
A start request while the core runs has no effect. A start request that
arrives before the expander is seeded is kept, and the core starts once it
is seeded, unless the boot fails.

After ``rst_n`` alone the ``clk`` side requests a refresh copy. The pclk side
sends it without a start request unless one is kept as below, so the core
stays stopped until software writes ``RUN`` to 0 and then to 1, with the
settings already in force. After
``presetn`` alone the ``pclk`` side sends its reset values as a copy, so the
settings in force match what APB reads, and the running core goes on.
A start request written less than one ``pclk`` period before ``rst_n``
falls, or after the fall and before the refresh copy leaves, is kept and sent
with the refresh copy. The ``pclk`` side cannot tell whether the ``clk`` side
acted on an earlier request before the fall. Such a request is dropped if its
copy left before the last ``pclk`` edge ahead of the fall and is not
acknowledged when the reset is seen, so it never starts the core a second
time. If its copy left at that last edge, it is either kept or dropped. A
copy leaves one ``pclk`` cycle after the write when no other copy is in
flight.

Entropy link and expander
-------------------------

The expander holds three Xorshift128 generators (96 random bits per cycle).
Each needs four 32-bit words, twelve in all, taken in order: generator 0 word
0 to 3, then generator 1, then generator 2. A word is taken at a rising edge
of ``clk`` with ``ent_valid`` and ``ent_ready`` both high.

- ``ent_ready`` is low while the core domain is in reset, so no word is
  taken then. In the second ``clk`` cycle after the core domain leaves
  reset, the expander raises ``ent_ready`` and takes twelve words. Each word
  replaces one state word. ``SEEDED`` then rises. The core never fetches
  before.
- Every reseed interval (``RESEED``) it takes twelve more words and XORs each
  into its state word. If the four words of one generator would leave it all
  zero, that generator keeps its old state and alarm 5 is raised.
- If a word does not arrive within ``ENT_TIMEOUT`` cycles of the previous one
  (or of ``ent_ready`` rising), alarm 0 is raised once. At boot the core then
  stays stopped until the next core reset. The expander goes on taking words,
  and ``SEEDED`` may rise once the seed is complete, but the core does not
  start. During a reseed the generators run on, the reseed goes on waiting,
  and the alarm is raised again after each further timeout.

A core reset here is ``rst_n`` low or a change of ``test_mode`` (see Resets
and test mode).

Boot seed check
~~~~~~~~~~~~~~~

From release 1.2, a generator whose four boot words are all zero is refused,
as at a reseed, and the boot fails. Below, edge 0 is the rising ``clk`` edge
at which the fourth word of the refused generator is taken.

- The generator keeps its reset state, and ``alarm[5]`` is high for one cycle
  from edge 2. ``ALARM[5]`` is set as for any alarm event.
- ``ent_ready`` is low from edge 1 on. A word taken at edge 1 (the first word
  of the next generator) is dropped, and no later word is asked for.
- ``SEEDED`` stays 0, no reseed is started, and the core never fetches. A
  start request has no effect, whether it was made before the refusal or
  after it.
- This holds until the next core reset. The boot after that reset is checked
  afresh.
- Words of the generators before the refused one are kept but never used.
- A boot timeout before the refusal raises alarm 0 once, as without the
  check, and the refusal then raises alarm 5 and stops the boot. After a
  refusal no word is asked for, so no timeout and no alarm 0 follow.
- ``presetn`` alone after a refusal clears ``ALARM``, and ``STATUS`` then
  reads ``SYNCED`` only, as after a boot timeout. The refusal leaves no mark
  in the APB registers, and the chip's alarm handler has had the event from
  ``alarm[5]``.

After a good boot nothing changes: reseeds, their zero check and the
timeouts behave as above.

Release 1.1 has no boot seed check, which is a known defect. There a
generator offered four zero words at boot keeps its reset state and alarm 5
is raised, but the boot goes on, ``SEEDED`` rises with the twelfth word, and
the core starts with that generator running the same sequence on every boot,
until the first reseed, or for ever with ``RESEED`` at 0.

Countermeasures
---------------

- Shuffle: with ``SHUFFLE`` set, issue picks one ready slot of the window at
  random, with equal weight. With it clear, it picks the oldest ready slot.
- Dummy: in each cycle in which a slot could issue, a dummy replaces the
  issue with probability ``DUMMY_K``/32. A dummy is an ALU operation or a
  multiply (and in the final revision an AES or SHA step) whose first operand
  is a random shadow entry, whose second is a fresh random word, and whose
  result goes to a random shadow entry. It never writes the register file,
  sets a scoreboard bit, matches a bypass, redirects, traps or touches
  memory.
- Hold: see ``HOLD``. A held stage keeps its contents for one cycle, every
  stage behind it stalls, and a bubble enters the stage ahead of it.

None of the countermeasures changes results or the order of transfers on
any port. They change only timing.

Instruction set
---------------

RV32I, M and Zicsr, machine mode only. ``fence`` completes every earlier
memory operation before a later one issues. ``fence.i`` also discards the
fetch register and the window and fetches the next instruction again, so code
written by the subordinate is seen after it. ``wfi`` waits until
``mie & mip`` is non-zero, whatever ``mstatus.MIE`` is, and then completes.
With ``mstatus.MIE`` set the interrupt is taken on the next instruction, so
``mepc`` is the address of the ``wfi`` plus 4.

The final revision adds, with the encodings of the RISC-V scalar cryptography
extension: ``aes32esi``, ``aes32esmi``, ``aes32dsi``, ``aes32dsmi``
(Zkne, Zknd) and ``sha256sig0``, ``sha256sig1``, ``sha256sum0``,
``sha256sum1`` (Zknh).

CSRs
----

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - notes
   * - ``0x300``
     - ``mstatus``
     - RW
     - ``0x0000_1800``
     - only MIE [3] and MPIE [7] are writable, MPP [12:11] reads 3
   * - ``0x301``
     - ``misa``
     - RO
     - ``0x4000_1100``
     - RV32, I, M
   * - ``0x304``
     - ``mie``
     - RW
     - 0
     - bits [31:16] enable ``irq[15:0]``, others read 0
   * - ``0x305``
     - ``mtvec``
     - RW
     - 0
     - direct mode only, bits [1:0] read 0
   * - ``0x340``
     - ``mscratch``
     - RW
     - 0
     -
   * - ``0x341``
     - ``mepc``
     - RW
     - 0
     - bits [1:0] read 0
   * - ``0x342``
     - ``mcause``
     - RW
     - 0
     -
   * - ``0x343``
     - ``mtval``
     - RW
     - 0
     - faulting address, or instruction word for an illegal instruction
   * - ``0x344``
     - ``mip``
     - RO
     - 0
     - bits [31:16] show ``irq[15:0]`` as sampled
   * - ``0x7C0``
     - ``malarm``
     - WO
     - 0
     - writing a non-zero value raises alarm 6, reads 0
   * - ``0xB00``, ``0xB80``
     - ``mcycle``, ``mcycleh``
     - RW
     - 0
     - cycles since reset
   * - ``0xB02``, ``0xB82``
     - ``minstret``, ``minstreth``
     - RW
     - 0
     - real instructions retired, dummies excluded
   * - ``0xC00``, ``0xC80``, ``0xC02``, ``0xC82``
     - ``cycle``, ``cycleh``, ``instret``, ``instreth``
     - RO
     - 0
     - read-only copies
   * - ``0xF11`` to ``0xF14``
     - ``mvendorid``, ``marchid``, ``mimpid``, ``mhartid``
     - RO
     - 0
     -

Any other CSR address is an illegal instruction. A read of ``mcycle`` returns
the count of the cycle in which the instruction issued, so the difference of
two reads is the number of cycles between their issues. ``mcycle`` counts
every ``clk`` cycle after ``rst_n``, held or not.

A read of ``minstret``, ``minstreth``, ``instret`` or ``instreth`` returns
the count before the reading instruction, with every older instruction
counted. A write of ``minstret`` or ``minstreth`` is done instead of the
writing instruction's own increment, so the next instruction reads the
value written.

Traps and interrupts
--------------------

``mtvec`` is the handler address for every trap. On a trap ``mepc``,
``mcause`` and ``mtval`` are written, MPIE takes MIE, MIE clears, and fetch
goes to ``mtvec``. ``mret`` returns to ``mepc`` and sets MIE from MPIE.

.. list-table::
   :header-rows: 1

   * - cause
     - ``mcause``
     - ``mepc``
     - alarm
   * - jump or branch target not a multiple of 4
     - 0
     - the jump or branch
     - 4
   * - fetch outside the code window
     - 1
     - the fetched address
     - 4
   * - illegal instruction
     - 2
     - the instruction
     - 3
   * - ``ebreak``
     - 3
     - the instruction
     -
   * - misaligned load, load from the code window, load ERROR response
     - 4, 5, 5
     - the load, see below
     - 2
   * - misaligned store, store to the code window, store ERROR response
     - 6, 7, 7
     - the store, see below
     - 2
   * - ``ecall``
     - 11
     - the instruction
     -
   * - ``irq[i]``
     - ``0x8000_0000 | (16 + i)``
     - the next instruction not executed
     -

A jump whose target is not a multiple of 4 does not write its destination. A
jump to a target outside the code window writes it, and the fetch fault
follows with ``mepc`` at the target. A misaligned load or store to the code
window traps as misaligned (cause 4 or 6).

``mtval`` is written with 0 for every other cause. A branch that is not taken
never traps on
its target. Writes to ``misa`` and ``mip`` are ignored, and a write to a
read-only counter (``0xC00`` to ``0xFFF``) is an illegal instruction. ``mret``
sets MPIE.

Interrupts are taken only between bundles, at barrier instructions other
than ``wfi`` and at the instruction after a ``wfi``, where every older slot
has completed and no younger one has issued. With several
pending and enabled, the lowest ``i`` is taken first. A trap of any kind that
is taken before the handler of the previous one has executed ``mret`` also
raises alarm 7.

Data access faults are found in the execute stage or at the end of a manager
transfer, after later instructions may have issued. They are security events:
the trap is not meant to be resumed. A data access fault leaves the results of
every instruction that issued before the faulting load or store. Because issue
picks ready slots out of order, younger slots of its bundle may be among them,
and older slots that had not yet issued are not executed. Instructions that
issued after it are discarded, unless it went to the manager port or waited
behind a manager access and faulted when it was replayed. Then up to two
instructions that issued after it, from its bundle or the next, may be
executed. None of them is a barrier, and loads and stores among them are
discarded.

Alarms
------

Each alarm output is high for one ``clk`` cycle for each event. The same event
sets the sticky bit in ``ALARM``.

.. list-table::
   :header-rows: 1

   * - bit
     - source
   * - 0
     - entropy starvation
   * - 1
     - subordinate access violation (key window, unmapped, misaligned)
   * - 2
     - data access fault
   * - 3
     - illegal instruction
   * - 4
     - instruction access fault or misaligned target
   * - 5
     - seed words that would zero a generator, at a reseed or (from release
       1.2) at boot
   * - 6
     - software alarm (write to ``malarm``)
   * - 7
     - trap taken inside a trap handler

Each alarm's event sets a pending bit in the ``clk`` domain. Pending bits are
taken together into a four-phase transfer to ``pclk``, which ORs them into
``ALARM``, and the pending bits are cleared only as their events are taken
into a transfer, so an event that comes during a transfer is sent with the
next one. A write of 1 to an ``ALARM`` bit clears it in the ``pclk`` domain.
If the same bit arrives in the same ``pclk`` cycle, the set wins. Events
closer together than a transfer are reported as one. No event is lost, except
to ``rst_n`` as given below.

The ``pclk`` side acknowledges a transfer in the cycle in which it sets
``ALARM``, and the ``clk`` side keeps the transfer's bits until it has seen
that acknowledge. Below, edge 0 is the rising ``clk`` edge at which an
alarm output goes high, and the crossing is idle when no other event came in
the 96 ``clk`` cycles before edge 0 and neither reset was asserted in that
time.

.. list-table::
   :header-rows: 1

   * - case
     - ``ALARM`` bit set
   * - crossing idle
     - between 1 ``clk`` plus 4 ``pclk`` periods (133 ns, 16.3 ``clk``
       cycles) and 1 ``clk`` plus 5 ``pclk`` periods (165 ns, 20.1 ``clk``
       cycles) after edge 0
   * - otherwise
     - at most 8 ``clk`` plus 15 ``pclk`` periods (535 ns) after edge 0, or
       at most 275 ns after ``presetn`` rises (see below), whichever is later

``presetn`` never loses an event raised before it asserts. If ``presetn``
asserts before the event's bit is set in ``ALARM``, the event is sent again
after the release. If it asserts after that, the reset clears the bit, and
the event is sent again only when the ``clk`` side had not yet seen the
acknowledge. Either way the bit is set before ``presetn`` asserts, after its
release, or both. A bit sent again is set in ``ALARM`` at most 3 ``clk`` plus
8 ``pclk`` periods (275 ns) after ``presetn`` rises. Events raised while
``presetn`` is low stay pending and follow the same bound. With the crossing
idle and the bit clear at edge 0, the time from edge 0 to the fall of
``presetn`` decides the outcome:

.. list-table::
   :header-rows: 1

   * - ``presetn`` falls after edge 0
     - bit before the reset
     - bit after the release
   * - less than 16 ``clk`` cycles (131 ns)
     - clear
     - set
   * - 16 to 21 ``clk`` cycles
     - clear or set
     - set if it was clear before, and may be set again if it was set
   * - 21 to 24 ``clk`` cycles
     - set
     - clear or set
   * - 24 ``clk`` cycles (197 ns) or more
     - set
     - clear until a later event

``rst_n`` clears the pending bits and the ``clk`` side of a transfer, and the
events that the ``pclk`` side has not yet sampled from the transfer are lost.
An event whose bits the ``pclk`` side has sampled is set in ``ALARM`` one
``pclk`` cycle later, whether or not ``rst_n`` has asserted since. With the
crossing idle and the bit clear at edge 0:

.. list-table::
   :header-rows: 1

   * - ``rst_n`` falls after edge 0
     - bit in ``ALARM``
   * - less than 12 ``clk`` cycles (98 ns)
     - never set
   * - 12 to 17 ``clk`` cycles
     - set or never set
   * - 17 ``clk`` cycles (139 ns) or more
     - set, with the timing of the idle case above

With both resets asserted together, ``ALARM`` is cleared and every event not
yet sampled by the ``pclk`` side is lost.

Arbitration
-----------

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - fetch and subordinate on a code RAM macro
     - fetch first. Once the subordinate has been refused in two cycles,
       fetch stops its sequential reads, and issue holds back every load,
       store, branch, jump, CSR access, fence, system and illegal
       instruction until the subordinate is served. The wait this adds is
       bounded in AHB-Lite subordinate. The read of a redirect target is
       never delayed, and without a subordinate transfer the core runs as if
       the subordinate were absent.
   * - core and subordinate on one data RAM bank
     - core first. From the subordinate's address phase until it is granted,
       issue starts no new memory operation, so the bank frees once the
       operations already issued have finished.
   * - core load and subordinate write to the same word, same cycle
     - the load returns the old word. The write follows.
   * - core byte or halfword store and subordinate write to the same word
     - the bank is locked to the subordinate from the merge read to the merge
       write. The result is the subordinate's write either before or after the
       whole store, never mixed.
   * - core byte or halfword store followed by any load or store to the same
       bank
     - issue withholds the later access until the merged word is written.
       Loads always see every earlier store.
   * - a held load whose word is not yet captured, and any other access to its
       bank
     - no other access, core or subordinate, starts on that macro until the
       word is captured.
   * - subordinate write to code RAM and fetch of that address
     - the order is free until ``fence.i`` executes. After it, fetch sees the
       write.
   * - settings writes and a ``clk`` reset
     - see Settings crossing.

Resets and test mode
--------------------

Both resets assert asynchronously and are released through two-flop
synchronisers in their own domain. The clocks must run during reset.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - leaves running
     - minimum length
   * - ``rst_n`` alone
     - core, expander, the core side of both AHB ports, ``clk`` halves of
       both crossings, pending alarms, CSRs, both register files
     - APB registers and ``ALARM``. The ``pclk`` half of each crossing is
       cleared synchronously by a synchronised copy of the reset
     - 100 ns
   * - ``presetn`` alone
     - APB registers, ``ALARM``, ``pclk`` halves of both crossings
     - the core and its settings in force. The ``clk`` half of each crossing
       is cleared synchronously, and an alarm transfer whose acknowledge it
       has not yet seen is sent again (see Alarms)
     - 100 ns
   * - both
     - everything above
     -
     - 100 ns

The 100 ns minimum covers three ``pclk`` periods (93.75 ns), which the
``pclk`` side needs to see a ``clk`` reset through its synchroniser, and is
far more than the three ``clk`` periods (24.6 ns) needed the other way.

No reset clears the bus registers of the two AHB ports. They are brought to
their idle state by the AHB bus itself and then follow the transfer rules
through every reset, so a reset never changes an AHB output between clock
edges. Each port's behaviour during a reset is given in its own section and
summed up here.

.. list-table::
   :header-rows: 1

   * - port
     - ``rst_n`` (alone or with ``presetn``)
     - ``presetn`` alone
   * - AHB-Lite manager
     - a transfer in flight runs to its end on the bus and its response is
       discarded. No new transfer starts.
     - no effect
   * - AHB-Lite subordinate
     - transfers not yet served end with ERROR, from A3 up to R4 at once.
       Served from R5.
     - no effect
   * - APB
     - no effect
     - ``apb_pready`` low until P3. A waiting access completes at P4.
   * - ``ent_ready``
     - low, see Entropy link and expander
     - no effect
   * - ``alarm``
     - low
     - no effect

While ``test_mode`` is high the key RAM is never enabled. A key RAM load in
test mode returns 0. Every change of
``test_mode`` resets both domains, register files included, for at least 8
``clk`` cycles. The clear starts about three ``clk`` cycles after the change and is counted
in ``clk`` cycles, and the ``pclk`` domain is released up to 20 ``clk`` cycles
after it, so a tester must wait 24 cycles of the clock it applies (960 ns at
the 25 MHz shift clock) after a change of ``test_mode`` before it shifts or
runs. That wait, and not the clear alone, keeps the last flops of
each chain from being shifted out before they are cleared. Scan also loads
the bus registers of both AHB ports, which no reset clears. They return to
idle as at power-up, so the AHB bus reset HRESETn must be asserted for at
least five ``clk`` cycles after a change of ``test_mode`` before the bus
runs.

Scan
----

Eight chains, ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 6 hold ``clk``
registers and chain 7 the ``pclk`` registers. Scan shift runs at 25 MHz with
``test_mode`` and ``scan_en`` high. Stage clock gates are forced on by
``scan_en``.
