Interface specification
=======================

This document specifies what is seen at the ports and registers of
``vpu_cluster`` and ``vpu_lane``: clocks and resets, the memory map, the
crossbar protocol, the lane's programming model, the fabric link's packets and
the outcome wherever requests meet on one address or resource. You can verify
the design from it. Sizes are given for ``LANES`` = 8; where a figure follows
``LANES`` the formula is given too.

The design comes in two revisions, A0 and B0, with the same ports and
registers. They differ only in the DMA's priority at the banks (section
Crossbar protocol) and in the store queue's stall level (section Queue limits
and valid kernels).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Logic
   * - ``clk``
     - 1.111 ns (900 MHz)
     - Lanes, crossbar, lockstep controller, DMA, packet decoder, core half of
       the link FIFOs, status outputs
   * - ``link_clk``
     - 2.222 ns (450 MHz), asynchronous to ``clk``
     - Link half of the link FIFOs, packet framing, link ports

In scan shift mode both clocks run at 10 ns with ``scan_en`` and ``test_mode``
at 1. There is no generated or divided functional clock.

``rst_n`` resets the core domain and ``link_rst_n`` the link domain. Both are
active low and asynchronous at the pins, and both must be held for at least
17.8 ns (8 ``link_clk`` cycles, 16 ``clk`` cycles) with both clocks running.
A domain's own reset asserts its synchronizer asynchronously and is released
after two edges of that domain's clock. A reset that acts on the other domain,
whose logic keeps running, passes through a two-stage synchronizer there for
both assertion and release, so that running logic sees it change only on its
own clock edge.

The core reset reaches every core register through two more registered stages
after its synchronizer: one at the top and the lane's input register for the
lanes, and two at the top for the top's own core logic. Every core register
therefore leaves reset in the same cycle, two ``clk`` edges after the
synchronizer releases, which is four or five edges after ``rst_n`` rises.
The link domain's logic reset passes through two registered stages after its
synchronizer in the same way. A FIFO half therefore clears its pointers only
after the other domain has seen the reset, so that neither half reads a
pointer that the other has already cleared.

.. list-table:: Effect of each reset
   :header-rows: 1

   * - Logic
     - ``rst_n`` alone
     - ``link_rst_n`` alone
   * - Lanes, crossbar, lockstep controller, status registers
     - Reset
     - Keep running
   * - Bank and program-store SRAMs
     - Kept
     - Kept
   * - Packet decoder, width converters, outbound buffer
     - Reset
     - Reset through the synchronized link reset: the packet in progress is
       abandoned and its response is not sent
   * - DMA credits, tags, outstanding count
     - Reset
     - Kept; the DMA stops issuing, its accesses in the crossbar complete,
       their read data is dropped and each dropped word returns its credit
   * - Link FIFOs (both halves)
     - Flushed
     - Flushed
   * - Packet framing (link domain)
     - Kept: the rest of a cut inbound packet is accepted and discarded, and a
       cut outbound packet is completed with abort words
     - Reset

``link_rx_ready`` and ``link_tx_valid`` are driven by ``link_clk`` registers,
and are forced low as soon as ``link_rst_n`` falls, because the router shares
that reset and nothing may move on the edge after it. ``rst_n`` alone does
not mask them. After ``rst_n`` alone, ``link_rx_ready`` can stay high on
the first three ``link_clk`` edges after ``rst_n`` falls, and a packet whose
header is taken on one of them is lost without a response. After them the
link half keeps ``link_rx_ready`` high only to discard the rest of an inbound
packet already started, and then holds it low until the core has left reset
and the FIFOs are empty. ``link_rx_ready`` is also held low after
``link_rst_n`` until the DMA has drained the accesses it had in the crossbar.
A beat offered on ``link_tx_valid`` stays offered, unchanged, until
``link_tx_ready`` takes it.

Packets taken before the link half sees ``rst_n`` and not yet answered may be
lost. Each has made some of its writes, in order, or none, and its response
is sent whole, completed with abort words, or not at all.

``status_link_up`` is 1 when both domains are out of reset and the DMA drain
has ended. The first transfer after a reset is accepted in the first cycle in
which ``link_rx_ready`` is 1.

Memory map
----------

The cluster has ``2*LANES`` banks of 256 words of 32 bits. Lane *n* owns banks
2\ *n* (its ``bank0`` port) and 2\ *n* + 1 (``bank1``). A word address is
``row * BANKS + bank``, so unit stride walks across every bank. Requesters
carry bank (4 bits, below ``BANKS``) and row (8 bits) as separate fields.
Adding a stride (bank part *sb* below ``BANKS``, row part *sr*) to an
address adds *sb* to the bank, subtracts ``BANKS`` with a carry of one into
the row when the sum reaches ``BANKS``, and adds *sr* and the carry to the row
modulo 256. This equals adding ``sr * BANKS + sb`` to the word address modulo
``256 * BANKS``.

Crossbar protocol
-----------------

There are ``LANES + 1`` requesters: the lanes 0 to ``LANES - 1`` and the DMA
engine last. A request is 44 bits plus its bank.

.. list-table:: Request payload
   :header-rows: 1

   * - Bits
     - Field
   * - 43
     - write
   * - 42:35
     - row
   * - 34:3
     - write data (stores only)
   * - 2:0
     - load-queue tag (loads only)

A requester issues at most one request per cycle, and only while it holds a
request-queue credit. It starts with six credits, one per entry of its request
queue at the top. A load also needs a free load-queue slot, whose index is the
tag. Writes get no response. The pipeline of one access without a conflict:

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
   * - 0
     - Request output register in the requester (``req_valid``)
   * - 1
     - Request queue entry at the top, bank decoded
   * - 2
     - Arbitration and select into the bank port's input register; the queue
       head is freed and the top's credit register is loaded with the grant
   * - 3
     - SRAM captures the access; the lane's ``req_credit`` pin register
       captures the credit
   * - 4
     - Bank output register; the lane's credit counter adds the returned
       credit, which can be used by a request at edge 5
   * - 5
     - The requester's response register at the top (``rsp_valid``,
       ``rsp_tag``, ``rsp_data``)
   * - 6
     - Load-queue slot written
   * - 7
     - Execute sequencer pops the slot; the slot can be used by a load at
       edge 8

Load latency is six cycles without a conflict, and each lost arbitration adds
one. A request that arrives at a full queue is an overflow even if the head
leaves in the same cycle, so a requester counts only the credits that have
come back. ``req_credit`` is one bit, because a requester has at most one
grant per cycle, and ``rsp_tag`` always names the requester's oldest reserved
slot. The arbiters' pointers may take any value after reset. A request-queue credit is busy for five cycles, so six entries sustain
one request per cycle. The load-queue loop is exactly eight cycles with eight
slots.

Only the head of each request queue competes. Each bank has a round-robin
arbiter over the requesters whose head targets that bank. The arbiter's
pointer moves to the requester after the one granted, and stays where it is
in a cycle without a grant. Each requester's head is qualified by its own
head-valid signal before the bank decode reaches the arbiters, so that one
net per requester can block all of its bank requests.

B0 adds one rule, which gives the DMA every bank for one cycle after four
consecutive losses. A DMA loss is a cycle in which the DMA's queue head
requests a bank and is not granted. The count of consecutive losses returns to
0 in every other cycle: when the DMA is granted, when its queue is empty, and
in reset. In the cycle after the fourth consecutive loss, the heads of all
the lanes are held back, so the DMA's head is the only request at every bank
and is granted. The held heads stay where they are, are granted in later
cycles in their own order, and return their credits when they are granted.
In that cycle only the DMA's bank grants, and only its arbiter's pointer moves.

.. list-table:: DMA wait at one bank
   :header-rows: 1

   * - Revision
     - Longest wait of the DMA's head with all eight lanes on its bank
   * - A0
     - 8 cycles (round robin)
   * - B0
     - 4 cycles: at most four losses, then the forced grant

On B0 a forced cycle follows the one before it by at least five cycles. The
forced grant moves the pointer of the DMA's bank back to requester 0, so a
lane's head can wait for up to 2 * ``LANES`` - 1 grants to other requesters at
its bank (15), against ``LANES`` (8) on A0. The figure holds because a DMA
packet reaches one bank again only after it has accessed every other bank.

Order and outcome where requests meet:

* Requests of one requester are granted in issue order, so a lane's accesses
  to one address take effect in program order, and its loads return in issue
  order.
* Requests of different requesters to one bank are ordered by the
  arbitration. Between requesters the order is free; each access is atomic and
  a read returns the word as the last granted write left it.
* A DMA write and a lane access to one word take effect in grant order. The
  host sees a defined result only when it waits for the DMA write's
  acknowledgement before starting the lane, and for the lane to be idle before
  reading its results (see `Configuration and DMA order`_).

Lane
----

Ports
~~~~~

All lane ports are on the spine-facing edge and every one is registered
inside the lane near its pin. The load-queue slots are themselves the
registers of ``rsp_valid``, ``rsp_tag`` and ``rsp_data``, because one more
register would make the load-queue loop nine cycles. ``rst_n`` at the lane
comes from the top's distribution register. It asserts the lane's reset
register asynchronously and is released on a clock edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - Reset, active low, asserted asynchronously and released on a
       ``clk`` edge
   * - ``lane_id``
     - in
     - 3
     - Lane number, tied at the top
   * - ``req_valid``, ``req_bank``, ``req_payload``
     - out
     - 1, 4, 44
     - Request to the crossbar
   * - ``req_credit``
     - in
     - 1
     - One request-queue credit returned
   * - ``rsp_valid``, ``rsp_tag``, ``rsp_data``
     - in
     - 1, 3, 32
     - Load response; written into the load-queue slot ``rsp_tag``
   * - ``bank0_valid``, ``bank0_write``, ``bank0_row``, ``bank0_wdata``
     - in
     - 1, 1, 8, 32
     - Access to bank 2\ *n*, captured in the bank port's input register
   * - ``bank0_rdata``
     - out
     - 32
     - Read data from the bank output register, two cycles after the access
       was captured; it holds its value after a write or an idle cycle
   * - ``bank1_*``
     - in, out
     -
     - The same for bank 2\ *n* + 1
   * - ``bc_pc``, ``bc_issue``, ``bc_lockstep``
     - in
     - 7, 1, 1
     - Lockstep broadcast: word address, issue strobe, lockstep kernel
       running
   * - ``bc_hold``
     - out
     - 1
     - The lane asks the lockstep controller to stop issue
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``,
       ``cfg_lane_mask``
     - in
     - 1, 1, 10, 32, 8
     - Register access; the lane takes it when ``cfg_lane_mask[lane_id]`` is 1
   * - ``cfg_rvalid``, ``cfg_rdata``
     - out
     - 1, 32
     - Read answer; ``cfg_rdata`` is 0 while ``cfg_rvalid`` is 0
   * - ``lane_busy``
     - out
     - 1
     - A kernel is running or the lane still has accesses in the crossbar
   * - ``lane_error``
     - out
     - 1
     - OR of the lane's ERROR register
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 4, 4
     - Scan; four chains

Programming model
~~~~~~~~~~~~~~~~~

A lane runs a kernel from its 128-word program store. Each 64-bit word holds
one access instruction (bits 31:0) and one execute instruction (bits 63:32).
The access sequencer moves data between the banks and the lane's queues, and
the execute sequencer moves it between the queues, the register file and the
datapath. Two 8-entry queues link them: the load queue (loaded words in issue
order) and the store queue (results waiting to be stored).

A write of 1 to CONTROL.start on an idle lane starts a decoupled kernel
whatever MODE.lockstep is. Both program counters load from ENTRY, every
stream rewinds, and each sequencer fetches its own column. Fetch slots
alternate: the access column is read on even cycles and the execute column on
odd cycles, each into its own 8-entry instruction queue. LOOP and HALT are
resolved by the fetch unit, so a column needs no more than one fetch every
two cycles. The kernel ends when both columns have reached HALT, all
instructions before them have finished, both queues are empty and every
request-queue credit has returned.

The top's lockstep controller drives ``bc_lockstep`` to 1 while it runs a
lockstep kernel, and a lane counts as busy for as long. In lockstep mode the
lanes fetch nothing themselves. Each cycle in which ``bc_issue`` is 1, every
lane reads the word at ``bc_pc`` and pushes both halves into its instruction
queues. A lane that is running a decoupled kernel when ``bc_lockstep`` rises
is a fault of the host, which the top prevents by refusing LS_CONTROL.go
while any lane is busy.

Access instructions
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Opcode (31:28)
     - Name
     - Fields
     - Operation
   * - 0
     - NOP
     -
     - Nothing
   * - 1
     - LOAD
     - stream (27:26), count - 1 (11:0)
     - Issue *count* loads at the stream's next addresses
   * - 2
     - STORE
     - stream (27:26), count - 1 (11:0)
     - Issue *count* stores at the stream's next addresses, each with the
       oldest store-queue word
   * - 3
     - LOOP
     - level (24), target (22:16), repeat (11:0)
     - Control: see below
   * - 4
     - HALT
     -
     - Control: the column ends
   * - 5
     - REWIND
     - stream (27:26)
     - The stream's next address returns to its base

Execute instructions
~~~~~~~~~~~~~~~~~~~~

Operands and results are complex int16 words: real part in bits 15:0,
imaginary part in bits 31:16, two's complement. *y* below is
``r[(reg + k) mod 16]`` for element *k*, with *k* taken modulo *span*, and
with its imaginary part negated when *conj* is 1.

.. list-table::
   :header-rows: 1

   * - Opcode (31:28)
     - Name
     - Fields
     - Operation for each element *k* of *count*
   * - 0
     - NOP
     -
     - Nothing
   * - 1
     - CMAC
     - acc (27:26), conj (25), clear (24), reg (23:20), span - 1 (19:16),
       count - 1 (11:0)
     - Pop *x* from the load queue and add *x* × *y* to ``acc``; with *clear*
       the accumulator is zeroed before element 0
   * - 2
     - CMUL
     - conj (25), reg (23:20), span - 1 (19:16), shift (15:12), count - 1
       (11:0)
     - Pop *x*, push ``narrow(x × y, shift)`` to the store queue
   * - 3
     - LOOP
     - level (24), target (22:16), repeat (11:0)
     - Control: see below
   * - 4
     - HALT
     -
     - Control: the column ends
   * - 5
     - STACC
     - acc (27:26), clear (24), shift (16:12)
     - Push ``narrow(acc, shift)`` once; with *clear* the accumulator is then
       zeroed
   * - 6
     - LDREG
     - reg (23:20), count - 1 (3:0)
     - Pop *count* words into ``r[reg]``, ``r[reg + 1]`` and on, modulo 16
   * - 7
     - STREG
     - reg (23:20), count - 1 (3:0)
     - Push ``r[reg]``, ``r[reg + 1]`` and on to the store queue

The complex product is ``re = xr*yr - xi*yi`` and ``im = xr*yi + xi*yr``,
each exact in 33 bits. An accumulator holds a 40-bit real and a 40-bit
imaginary part and wraps modulo 2^40. ``narrow(v, s)`` rounds each part half
up and saturates it to int16: ``sat((v + (s ? 2^(s-1) : 0)) >>> s)``, with
the sum taken exactly in 41 bits. Every
instruction takes effect in program order, as if each finished before the
next began: a STACC sees every earlier CMAC, and a CMAC reads the registers
that an earlier LDREG wrote.

Unknown opcodes set ERROR.illegal and act as HALT.

Loops
~~~~~

Each column has two loop counters, selected by *level*. At a LOOP whose
counter is idle, *repeat* = 0 falls through; otherwise the counter loads
*repeat* - 1 and the fetch jumps to *target*. At a LOOP whose counter is
active, a count of 0 makes the counter idle and falls through, and any other
count is decremented and the fetch jumps to *target*. The block from *target*
to the LOOP therefore runs *repeat* + 1 times. Use level 0 for inner loops and
level 1 for the loop around them.

Streams
~~~~~~~

Each lane has four address streams. A stream walks three nested loops:
element ``(i0, i1, i2)`` is at ``base + i0*stride0 + i1*stride1 +
i2*stride2``, with *i0* the fastest, each ``i`` running from 0 to its count
minus 1. After the last element the walk starts again at *base*. A stream's
position is kept between instructions, so that several LOAD or STORE
instructions can walk one stream, and returns to *base* at CONTROL.start and
at REWIND.

Queue limits and valid kernels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The execute sequencer stalls on an empty load queue and on a store queue
that has reached its stall level. A store-queue entry is reserved when a
result-producing element enters the datapath, so the level counts the results
in flight. On A0 the level is 8 entries, a full queue. On B0 it is 7, so the
sequencer stalls while one entry is still free and the store queue never
holds more than 7 words. The access sequencer drains the store queue only
during a STORE. On B0 a kernel whose loads run more than 15 result-producing
elements ahead of the STORE that drains them therefore deadlocks, with 8
words waiting in the load queue and 7 in the store queue. A0 deadlocks one
element later. Only a reset of the lane ends such a deadlock.

A kernel is valid when it completes with a load queue of 8 entries and a
store queue of 7, so that it runs on both revisions. In lockstep mode a kernel
is valid only if it also completes when a word is issued only while each
column holds at most three issued instructions that have not finished, the
running one included. The reference model rejects every other kernel.

In lockstep mode LOOP and HALT set ERROR.control and act as NOP, and an
unknown opcode sets ERROR.illegal and acts as NOP; the controller's registers
give the loop. Every stream rewinds when ``bc_lockstep`` rises.

Registers
~~~~~~~~~

Register addresses are ``cfg_addr``. Every register resets to 0. The top
issues one read at a time and waits for its answer. A PROGRAM read returns 0
while ``bc_lockstep`` is 1, because every SRAM cycle may then belong to the
broadcast, and it may return 0 until the lane is idle again. Writes to
read-only registers are ignored. Writes to a register marked idle are
accepted only while ``lane_busy`` is 0, and otherwise are dropped and set
ERROR.busy_write. An ERROR bit that is set and cleared in the same cycle
stays set. Reads of unmapped addresses return 0 and writes to them are
ignored. Bits outside a register's fields are ignored when written and read
as 0, in the lanes and at the top. Reads of CONTROL and LS_CONTROL return 0.
A register read is answered two cycles after it is taken, a program store
read four cycles after.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000 - 0x0FF
     - PROGRAM
     - read, write when idle
     - Word ``addr[7:1]``; ``addr[0]`` = 0 is the access half (bits 31:0),
       1 the execute half (bits 63:32)
   * - 0x101
     - CONTROL
     - write
     - start (0): start a decoupled kernel
   * - 0x102
     - ENTRY
     - read, write when idle
     - access entry (6:0), execute entry (14:8)
   * - 0x103
     - STATUS
     - read
     - busy (0), error (1), lockstep (2): ``bc_lockstep``, as the lane has
       registered it
   * - 0x104
     - ERROR
     - read, write 1 to clear
     - illegal (0), control (1), busy_write (2), unpaired (3), start (4)
   * - 0x110 + 8\ *s*
     - STREAM_BASE
     - read, write when idle
     - bank (3:0), below ``BANKS``; row (15:8)
   * - 0x111 + 8\ *s* to 0x113 + 8\ *s*
     - STREAM_STRIDE0 to 2
     - read, write when idle
     - bank part (3:0), below ``BANKS``; row part (15:8)
   * - 0x114 + 8\ *s*
     - STREAM_COUNT
     - read, write when idle
     - count0 - 1 (9:0), count1 - 1 (19:10), count2 - 1 (29:20)
   * - 0x140 + 4\ *a*
     - ACC_RE_LOW, ACC_RE_HIGH, ACC_IM_LOW, ACC_IM_HIGH
     - read
     - Accumulator *a*: bits 31:0 and bits 39:32 sign-extended, of each part
   * - 0x160 + *r*
     - REG
     - read, write when idle
     - Register *r* of the register file

A program word is written in two halves, because the program store has no
write mask. The first half written is held in a register with its word
address. A write of the other half of the same word then writes the whole
word. A write of either half while another word's half is held, or of the
held half again, replaces the held half and sets ERROR.unpaired. So you can
write the halves in either order, and a word is written only when both halves
have been given.

A write of 1 to CONTROL.start while the lane is busy, which includes the time
that ``bc_lockstep`` is 1, is ignored and sets ERROR.start. The lane is busy
from the register write that follows a CONTROL.start, so later words of the
same packet to idle registers are dropped.

Lockstep
~~~~~~~~

The top's lockstep controller issues the words from LS_START to LS_END in
order, counting up and wrapping from 127 to 0, and repeats the block
LS_COUNT + 1 times. ``bc_lockstep`` falls in the cycle after the last issue,
while that word is still in the lanes' pipeline, so a lane counts the words
in its own pipeline as busy. Every lane takes each issued
word. The path from a lane's decision to the last word it can still receive
has five stages: the lane's ``bc_hold`` register, the controller's OR of all
holds into its broadcast register, the lane's input register, the program
store read, and the instruction-queue write, which takes the SRAM's output
directly. A lane therefore holds ``bc_hold`` at 1 while either
instruction queue has fewer than five free entries, and no word is ever
pushed into a full queue. A lockstep kernel ends when the controller has
issued its last word and every lane is idle.

``bc_hold`` follows the queue occupancy in decoupled mode too, so it can rise
while no lockstep kernel runs. The controller reads it only while it issues
words, and you can ignore it at other times.

Cluster
-------

Ports
~~~~~

All cluster ports are on the west edge in the fabric router's pin order.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Function
   * - ``clk``, ``link_clk``
     - in
     - 1
     -
     - Clocks
   * - ``rst_n``, ``link_rst_n``
     - in
     - 1
     - asynchronous
     - Resets, active low
   * - ``link_rx_valid``, ``link_rx_data``
     - in
     - 1, 64
     - ``link_clk``
     - Inbound beat
   * - ``link_rx_ready``
     - out
     - 1
     - ``link_clk``
     - The cluster takes the beat
   * - ``link_tx_valid``, ``link_tx_data``
     - out
     - 1, 64
     - ``link_clk``
     - Outbound beat
   * - ``link_tx_ready``
     - in
     - 1
     - ``link_clk``
     - The router takes the beat
   * - ``status_busy``, ``status_error``
     - out
     - ``LANES``
     - ``clk``
     - Each lane's ``lane_busy`` and ``lane_error``, registered
   * - ``status_link_up``, ``status_lockstep``
     - out
     - 1
     - ``clk``
     - Link usable; MODE.lockstep
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, ``LANES + 1``, ``LANES + 1``
     -
     - Scan: chain *n* below ``LANES`` passes lane *n*'s four chains, and the
       last chain holds the ``link_clk`` registers

A beat moves on a ``link_clk`` edge where valid and ready are both 1. The
link carries 64 bits each way per ``link_clk`` cycle, which equals one 32-bit
word per ``clk`` cycle in each direction.

Packets
~~~~~~~

A packet is a header beat followed by *length* payload beats. Payload words
are packed two to a beat, the first in bits 31:0.

.. list-table:: Header
   :header-rows: 1

   * - Bits
     - Field
   * - 63:60
     - type
   * - 59:52
     - length: payload beats after the header
   * - 51:44
     - tag, returned in the response
   * - 43:36
     - lane mask (configuration packets); 0 selects the top's registers
   * - 35:24
     - count - 1 (reads)
   * - 11:0
     - register address (9:0), or DMA address: bank (3:0) and row (11:4)

.. list-table:: Packet types
   :header-rows: 1

   * - Type
     - Name
     - Payload
     - Operation and response
   * - 1
     - CFG_WRITE
     - *length* beats
     - Writes 2 × *length* words to consecutive register addresses in every
       lane of the mask, or to the top's registers; response type 9, no
       payload, after the last write
   * - 2
     - CFG_READ
     - none
     - Reads *count* words from consecutive register addresses of one lane
       (exactly one mask bit) or of the top; response type 10 with the words
   * - 3
     - DMA_WRITE
     - *length* beats
     - Writes 2 × *length* words to consecutive word addresses; response
       type 11, no payload, once every write has been granted
   * - 4
     - DMA_READ
     - none
     - Reads *count* words from consecutive word addresses; response type 12
       with the words

Consecutive register addresses wrap from 0x3FF to 0x000, and bits 11:10 of a
configuration packet's address are ignored. Consecutive DMA word addresses
wrap from 4095 to 0.

A response header has the request's type with bit 3 set, its own length,
the request's tag and a status in bits 7:0; its other bits are 0. The status
is 0 for success, 1 for an unknown type, 2 for a bad format (a read with a
payload, a CFG_READ mask with more than one bit, a read of more than 510
words, whose response would not fit the length field, a bank at or above
``BANKS``). A packet with status 1 or 2 has its payload discarded and does
nothing else; its response has no payload. An odd word count leaves bits
63:32 of the last response beat at 0. Apart from the packets that a reset
loses (section Clocks and resets), every packet gets exactly one response, in
packet order. When ``rst_n`` alone cuts an outbound packet, the link half
sends the rest of its beats as the abort word 0xFFFF_FFFF_FFFF_FFFF. The
abort word can also be data, so a host that asserts ``rst_n`` alone discards
every response that was not complete before it.

Top registers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - ID
     - read
     - lanes (7:0), banks (15:8)
   * - 0x001
     - MODE
     - read, write when idle
     - lockstep (0)
   * - 0x002
     - LS_START
     - read, write when idle
     - word address (6:0)
   * - 0x003
     - LS_END
     - read, write when idle
     - word address (6:0)
   * - 0x004
     - LS_COUNT
     - read, write when idle
     - repeat count - 1 (11:0)
   * - 0x005
     - LS_CONTROL
     - write
     - go (0): start the lockstep kernel
   * - 0x006
     - STATUS
     - read
     - lane busy (7:0), lane error (15:8), lockstep (16), DMA busy (17)
   * - 0x007
     - ERROR
     - read, write 1 to clear
     - busy_write (0), go refused (1)

STATUS bit 16 is ``bc_lockstep``, which falls in the cycle after the last
issue while lanes may still be busy. STATUS bit 17 is 1 while the DMA has
words left to issue, requests not yet granted, reads not yet answered or read
words not yet passed to the link, or is draining after ``link_rst_n``. It can
be 0 while the last beats of a response are still in the link FIFO.

Idle at the top means that no lane is busy and the lockstep controller has
finished. A write to MODE or to the LS registers that is not idle is dropped
and sets ERROR.busy_write. LS_CONTROL.go outside lockstep mode or while not
idle is dropped and sets ERROR.go_refused.

Configuration and DMA order
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The packet decoder runs packets one at a time, in order. A configuration
packet starts only after every write of earlier DMA_WRITE packets has been
granted, so a lane started by it reads the new data. A DMA_WRITE's response
is sent only after all its writes have been granted. ``lane_busy`` stays 1
until every request-queue credit of the lane has returned, so once the host
has seen the lane idle (in STATUS) a DMA_READ sees all of its stores.

DMA
~~~

The DMA engine is the ninth requester. It issues at most one 32-bit access per
cycle. A read issues only against a credit for one word of the 8-word
outbound buffer in the core domain, and the credit returns when the word is
written into the outbound link FIFO, so a stalled ``link_tx_ready`` can never
lose read data. The DMA's responses are ordered by its tag like a lane's.
