Memory controller
=================

The memory controller (``memctl``) is the first test block of pardalote. It
takes read and write requests for whole lines from a host, queues them,
reorders them to make good use of the banks of an external memory, and
returns read data to the host in the order in which the reads were taken. It
has three clock domains, a clock mux for a bypass mode and eight SRAM macros,
and is sized to come to about 32,000 standard cells. A reduced configuration
(``memctl_small``) with the same ports and two SRAMs serves for quick runs.

This document is the specification. The bench (``tb/memctl_tb.sv``) checks
the design against it, and the signoff limits file
(``signoff/memctl.limits.toml``) carries its timing targets, port budgets and
clock crossings.

Operation
---------

A request is a read or a write of one line (128 bits at full size). The host
port takes it in a frame of nibbles. On acceptance it gets an entry in the
read queue or the write queue, and the write data goes into the write data
SRAMs at the entry's slot. A read also gets the next slot of the reorder
buffer (ROB), which is allocated in order.

The scheduler looks at every queued entry each cycle. An entry whose
dependency bits are clear and whose bank is ready is eligible. Among those it
prefers row hits, then reads (or writes once the write queue has reached its
watermark), then the oldest. The chosen entry's next command (ACT, PRE, RD or
WR) goes through an asynchronous FIFO to the memory side, which sends it on
the ``mem_*`` pins. The memory device runs commands in the order it gets them
and returns read data a fixed number of cycles after each RD. That data comes
back through a second asynchronous FIFO into the entry's ROB slot, and the
ROB hands lines to the host strictly in slot order.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Clock
     - Contents
   * - ``memctl_host``
     - clk_ctl
     - host frames, write data into SRAM, ROB and its four SRAMs, read return
   * - ``memctl_sched``
     - clk_ctl
     - read and write queues, dependency and age matrices, bank state and
       timers, refresh, the two scheduler stages and the push stage
   * - ``memctl_regs``
     - clk_reg, clk_ctl
     - register bus, four-phase handshake, register file
   * - ``memctl_memside``
     - memory-side clock
     - command frames, read spacing, read capture
   * - ``memctl_async_fifo``
     - both
     - command FIFO and read data FIFO, Gray pointers
   * - ``memctl_sram``
     - clk_ctl
     - one ``RM_IHPSG13_1P_256x32_c2_bm_bist`` with its BIST port parked

Ports
-----

The die is pad-limited with 13 pad slots a side. Of its 52 slots 12 carry
supplies, so the block has exactly 40 signal ports. Six data paths of 8 bits
(host in and out, memory in and out, register bus in and out) would alone
take 48 pads, more than the 33 left after the clocks, resets and ``bypass``,
so every data path is a nibble wide and carries its addresses and data in
beats. The pad count comes from the die and is kept; the 8-bit words of the
register bus and the line data keep their width and move in two or more
beats.

.. list-table:: Ports
   :header-rows: 1

   * - Name
     - Direction
     - Width
     - Clock
     - Description
   * - clk_ctl
     - in
     - 1
     -
     - controller clock
   * - clk_mem
     - in
     - 1
     -
     - memory-side clock in func mode
   * - clk_reg
     - in
     - 1
     -
     - register bus clock
   * - rst_ctl_n
     - in
     - 1
     - async
     - controller reset, active low
   * - rst_mem_n
     - in
     - 1
     - async
     - memory-side reset, active low; also the memory device's reset
   * - rst_reg_n
     - in
     - 1
     - async
     - register bus reset, active low
   * - bypass
     - in
     - 1
     - static
     - 1 runs the memory side from clk_ctl
   * - host_valid
     - in
     - 1
     - clk_ctl
     - a request beat is on host_data
   * - host_ready
     - out
     - 1
     - clk_ctl
     - the beat is taken at this edge if host_valid is high
   * - host_data
     - in
     - 4
     - clk_ctl
     - request beat
   * - host_rvalid
     - out
     - 1
     - clk_ctl
     - a read data beat is on host_rdata
   * - host_rdata
     - out
     - 4
     - clk_ctl
     - read data beat
   * - reg_valid
     - in
     - 1
     - clk_reg
     - a register beat is offered
   * - reg_write
     - in
     - 1
     - clk_reg
     - the frame is a write (sampled with the address beat)
   * - reg_data
     - in
     - 4
     - clk_reg
     - address or write data beat
   * - reg_ready
     - out
     - 1
     - clk_reg
     - the beat is taken at this edge if reg_valid is high
   * - reg_rdata
     - out
     - 4
     - clk_reg
     - read data beat
   * - mem_cmd
     - out
     - 3
     - memory side
     - command code in the first beat of a frame, NOP otherwise
   * - mem_data
     - out
     - 4
     - memory side
     - command beats: bank, row or column, write data
   * - mem_rdata
     - in
     - 4
     - memory side
     - read data beats from the device

Ports on clk_ctl and clk_reg change only after a rising edge of their clock
and are sampled on it. The memory-side ports follow the memory-side clock,
which is clk_mem in func mode and clk_ctl in bypass mode.

Host port
---------

A request is one frame of beats on ``host_data``. A beat moves on a rising
edge of clk_ctl where ``host_valid`` and ``host_ready`` are both high, and the
host may drop ``host_valid`` between beats. The line address is
``{row, bank, column}``, 15 bits at full size and 7 bits in the reduced
configuration.

.. list-table:: Request frame
   :header-rows: 1

   * - Beat
     - Content
   * - 0
     - bit 3 is 1 for a write; bits 2:0 are the top three address bits
   * - 1 to H-1
     - the rest of the address, high nibble first (H = (address bits + 1) / 4)
   * - H to H+L-1
     - writes only: the line, lowest nibble first (L = line bits / 4)

At full size H is 4 and L is 32, so a read takes 4 beats and a write 36. The
request is accepted with its last beat. ``host_ready`` is low for beat 0
while the read queue, the write queue or the ROB is full, so that a frame
once started always finishes. It is also low for a write data beat that
completes a 32-bit word in a cycle where the scheduler reads the write data
SRAMs, because those SRAMs have a single port.

Read data returns on ``host_rdata`` as L consecutive beats with
``host_rvalid`` high, lowest nibble first, in the order in which the reads
were accepted. There is no back-pressure on read data.

For example, a read of line 0x1234 at full size is the beats 0x0, 0x1, 0x2,
0x3 and 0x4, and a write of the same line is 0x8, 0x1, 0x2, 0x3, 0x4
followed by 32 data nibbles.

Memory side
-----------

The memory side sends each command as a frame. The code is on ``mem_cmd`` in
the first beat and NOP (0) in the others, and ``mem_data`` carries the beats
below. Row and column fields go out high nibble first, the write line lowest
nibble first.

.. list-table:: Commands
   :header-rows: 1

   * - Code
     - Command
     - Beats on mem_data
   * - 0
     - NOP
     -
   * - 1
     - ACT
     - bank, then the row (2 beats at full size, 1 reduced)
   * - 2
     - RD
     - bank, then the column (1 beat)
   * - 3
     - WR
     - bank, column, then L beats of data
   * - 4
     - PRE
     - bank
   * - 5
     - PREA
     - one beat of 0; closes every bank
   * - 6
     - REF
     - one beat of 0; every bank must be closed

The device drives the first nibble of read data in the fourth cycle after the
cycle in which the RD's first beat was on the pins, and the rest in the
cycles that follow, lowest nibble first. Because read bursts share
``mem_rdata``, the memory side starts an RD at least L cycles after the one
before it. The device must execute commands in the order given, and its
reset is ``rst_mem_n``.

SRAMs
-----

All SRAMs are the kit's single-port ``RM_IHPSG13_1P_256x32_c2_bm_bist`` on
clk_ctl. A line is stored across LW macros side by side, 32 bits in each,
one row per slot. At full size the write data store uses rows 0 to 15 of
four macros and the ROB rows 0 to 63 of four more. The reduced configuration
has one macro for each. We tie A_DLY to 1 as the datasheet asks, hold A_BM
at all ones, and park the BIST port with A_BIST_EN low.

Each store has one port, so its two users take turns. In the write data
store the scheduler's read for a WR wins, and the host port holds off the
beat that would write a word in that cycle. In the ROB the read of the head
line for the host wins, and the read data FIFO waits a cycle. The data of a
read is taken into flip-flops in the cycle after it, so neither store relies
on the macro holding its output between accesses.

Register bus
------------

A register access is a frame of three beats on ``reg_data``, each taken on a
rising edge of clk_reg where ``reg_valid`` and ``reg_ready`` are both high.
Beat 0 is the register address, and ``reg_write`` is sampled with it. For a
write, beats 1 and 2 carry the data, low nibble first, and ``reg_ready``
stays low after beat 2 until the write has reached clk_ctl. For a read,
``reg_ready`` stays low after beat 0 until the value has come back, and
``reg_rdata`` then carries the low nibble during beat 1 and the high nibble
during beat 2.

The registers live in the clk_ctl domain. Every access crosses as a
four-phase request and acknowledge, with the address and data held stable
in clk_reg flops from request to acknowledge, so an access takes about ten
clk_reg cycles.

.. list-table:: Registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x0
     - TRCD
     - rw
     - 3
     - cycles from ACT to RD or WR in the same bank
   * - 0x1
     - TRP
     - rw
     - 3
     - cycles from PRE or PREA to ACT
   * - 0x2
     - TRAS
     - rw
     - 6
     - cycles from ACT to PRE in the same bank
   * - 0x3
     - TWR
     - rw
     - 4
     - cycles from WR to PRE in the same bank
   * - 0x4
     - TRFC
     - rw
     - 8
     - cycles from REF to the next ACT
   * - 0x5
     - REFI
     - rw
     - 32
     - refresh interval in units of 16 cycles; 0 stops refresh
   * - 0x6
     - WMARK
     - rw
     - 3/4 of QDEPTH
     - write queue fill at which writes are preferred to reads
   * - 0x7
     - WFILL
     - ro
     - 0
     - entries now in the write queue
   * - 0x8, 0x9
     - NRD
     - ro
     - 0
     - RD commands issued, low and high byte
   * - 0xa, 0xb
     - NWR
     - ro
     - 0
     - WR commands issued
   * - 0xc, 0xd
     - NACT
     - ro
     - 0
     - ACT commands issued
   * - 0xe, 0xf
     - NREF
     - ro
     - 0
     - REF commands issued

All timer values are in clk_ctl cycles and are kept by the scheduler, which
leaves at least one cycle more than the value between the two commands.
Writes to read-only registers are ignored. The counters wrap at 16 bits and
a 16-bit value is read in two accesses, so it can change between them.

Clocks and modes
----------------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Period
     - Drives
   * - clk_ctl
     - 10 ns
     - host port, queues, scheduler, ROB, SRAMs, register file
   * - clk_mem
     - 8 ns
     - memory side in func mode
   * - clk_reg
     - 20 ns
     - register bus

The memory side runs from the output of the kit cell ``sg13g2_mux2_2``
(instance ``u_clk_mux``, A0 = clk_mem, A1 = clk_ctl, S = bypass). In func
mode (``bypass`` = 0) it runs from clk_mem, and in bypass mode
(``bypass`` = 1) from clk_ctl. ``bypass`` is a strap: it is set before the
resets are released and held for the whole run. Both FIFOs stay
asynchronous in bypass mode, and their crossings then join two branches of
one clock, which are timed as ordinary paths.

We chose the periods for the slow corner (1.08 V, 125 °C) with the stock
flow. The clk_ctl paths that bind are the SRAM reads, whose clock-to-output
is about 5.2 ns at that corner, and the scheduler's pick over all queue
entries. Both fit in 10 ns with room for the clock tree and the 5% derate.
The memory side holds only shift registers and small counters, so 8 ns is
ample, and it is kept faster than clk_ctl so that the command FIFO drains
faster than the scheduler fills it. The register bus is slow by nature and
gets 20 ns.

Resets
------

Each domain has its own reset, asserted low asynchronously and released
through a two-flop synchroniser in its own domain. ``rst_mem_n`` has a second
synchroniser in clk_ctl, through which the controller learns of a
memory-side reset. The controller state is flushed while either
``rst_ctl_n`` or that synchronised ``rst_mem_n`` is low. The clk_ctl ends of
both FIFOs and the count of reads in flight are cleared by the memory-side
reset alone, because commands already in the command FIFO still run after a
controller reset.

.. list-table:: Reset of one domain alone
   :header-rows: 1

   * - Reset
     - What it clears
     - What it keeps
   * - rst_ctl_n
     - the register file (back to its reset values), the queues, the ROB,
       the bank state and the scheduler
     - both FIFOs and the commands in them, the count of reads in flight,
       the memory side and the device
   * - rst_mem_n
     - the memory side, the device's bank state, both FIFOs on both sides,
       the count of reads in flight, and through the synchroniser the queues,
       the ROB and the bank state
     - the register file and the device's contents
   * - rst_reg_n
     - the register bus and any frame in progress
     - the register file and all traffic

A controller reset loses every request still in the queues, but a command
already in the command FIFO still reaches the memory, a write included. Read
data of the old requests still comes back. A one-bit epoch, which steps at
the end of every flush and travels with each RD, marks it as old. After the
reset ``host_ready`` stays low until every read sent before it has come back
and been dropped, which the count of reads in flight shows. The epoch alone
is not enough: two resets in a row bring it back to the value that an old
read carries. After a flush the scheduler first sends PREA, because the bank
state in the device is unknown.

A memory-side reset resets the device with the memory side, so a frame cut
short does no harm. The controller may accept and issue until the reset
reaches it through the synchroniser. It then drops its queues, the ROB and
both FIFOs, so reads not yet returned give no ``host_rvalid`` and writes not
yet executed are lost.

No port takes a transfer while the logic behind it is in reset.
``host_ready`` is low from the assertion of ``rst_ctl_n``, or from the
moment the controller sees ``rst_mem_n``, until the drain after the flush
has ended, and ``host_rvalid`` falls at once. ``reg_ready`` is low during
``rst_reg_n`` and afterwards until the acknowledge of an aborted access has
fallen, so that a stale acknowledge cannot complete a new access. A register
access that waits while clk_ctl is in reset is carried out once the reset
ends.

Every reset synchroniser releases its domain on the second rising edge of its
clock after the reset pin rises, never on the first. The first cycle in which
a port can take a transfer follows from that, and the bench checks it to the
cycle. Edges are counted from the rise of the pin, and for ``host_ready``
from the later of ``rst_ctl_n`` and ``rst_mem_n``.

.. list-table:: Ports at the end of a reset
   :header-rows: 1

   * - Port
     - Held from
     - First cycle it can take a transfer
   * - ``host_ready``
     - the fall of ``rst_ctl_n`` or ``rst_mem_n``
     - after the third edge of clk_ctl, once no read from before the reset
       is in flight (at once after ``rst_mem_n``, which clears the count)
   * - ``reg_ready``
     - the fall of ``rst_reg_n``
     - after the fourth edge of clk_reg, because the acknowledge leaves reset
       high and falls through its own two flops
   * - ``mem_cmd``
     - the fall of ``rst_mem_n``, when it shows NOP at once
     - NOP at least up to the third edge of the memory-side clock, and in
       practice until the first command crosses the emptied FIFO

A memory-side reset also empties the ROB, so ``host_ready`` is back on time
even when the reset finds the ROB full.

Ordering rules
--------------

The three ordering rules and the decisions behind them are model-checked in
Murphi. The document Memory controller ordering rules gives the models,
their findings and the directed cases, and the queues and the scheduler
follow its decisions. In short:

1. Same-address order. When a request is accepted its address is compared
   with every valid entry of both queues. A new read takes a dependency bit
   on each older write to its line, and a new write on each older read and
   write to its line. Reads never wait for reads. A bit is cleared when the
   older entry issues its RD or WR, and the entry that issues in the cycle
   of the acceptance is left out of the compare. There is no forwarding from
   the write queue.
2. Return order. Each read takes the next ROB slot when it is accepted, its
   RD carries the slot, and the ROB returns lines in slot order.
3. No deadlock. ``host_ready`` is low while the read queue, the write queue
   or the ROB is full. Dependency bits only point to older entries, so the
   oldest entry of all is never blocked by one. Writes are preferred once
   the write queue holds WMARK entries.

The priority has no age cap, so under continuous traffic the wait of one
request has no bound. A write below the watermark waits as long as reads
keep coming, and an older miss waits while row hits to its bank keep coming.
Both end once the host stops. When a read of the waiting line is queued, the
ROB bounds the wait too, because that read's slot keeps the ROB from
draining and the host stops when the ROB is full.

The RTL departs from two of the document's decisions, with the same effect
on order:

* The document has the read data FIFO at least RDEPTH words deep. We keep
  it at FIFO words and instead let a RD go out only while the reads in
  flight, counted from the push of the RD to the pop of its line, are fewer
  than the FIFO's depth. A 64-word FIFO of 129-bit words would cost more
  flip-flops than the whole scheduler.
* The document reads the write data for a WR in stage 1. We read it in
  stage 2 and push the command a cycle later, so the SRAM address does not
  hang off stage 1's pick. A dependency bit is then cleared one cycle before
  its RD or WR enters the FIFO. Order is kept, because every later command
  passes the same push stage after it.

Scheduler
---------

Stage 1 works on registered state only. For each entry it finds the bank's
state and the command the entry needs next: RD or WR on a row hit once TRCD
has passed, PRE on a row miss once TRAS, TWR and TRCD have passed, and ACT on
a closed bank once TRP or TRFC has passed. An entry is eligible when it is
valid, has no dependency bit set, its command is ready, and neither it nor
its bank is in stage 2. Among the eligible entries it takes the first
nonempty class of: row hits in the preferred direction, row hits, the
preferred direction, and all; and within that class the oldest, from an age
matrix. Reads are preferred unless the write queue holds WMARK entries or
more.

Stage 2 issues the command and updates the bank and its timers. A RD or WR
frees the entry and clears its column in every dependency vector. Keeping
stage 2's entry and bank out of stage 1's pick is the one bypass between the
stages. Stage 2 keeps its entry and bank one-hot, so stage 1 has no encoder
on its path. A push stage one cycle later puts the command into the FIFO,
with the line read from the write data SRAMs for a WR.

A miss may close its bank's row only when no entry without dependency bits
hits that row, and once TRCD has passed. A hit that waits for room in the
read data FIFO then keeps its row, and the entry that opened a row gets its
column command before a younger miss can close it, even with TRAS set below
TRCD.

Refresh runs from a counter of REFI × 16 cycles. When it is due, stage 1
picks no entry, every open bank is precharged as its timers allow, and REF
is sent once all banks are closed and rested.

Clock crossings
---------------

.. list-table:: Crossings
   :header-rows: 1

   * - Signal
     - From, to
     - Scheme
   * - command FIFO pointers
     - clk_ctl, memory side (and back)
     - Gray code, two-flop synchroniser
   * - read FIFO write pointer
     - memory side, clk_ctl
     - Gray code, two-flop synchroniser
   * - FIFO words
     - write side, read side
     - qualified by the synchronised write pointer
   * - register request and acknowledge
     - clk_reg, clk_ctl
     - two-flop synchroniser each way
   * - register address, data and read value
     - either way
     - held stable from request to acknowledge
   * - resets
     - pins, every domain
     - asynchronous assertion, two-flop release
   * - bypass
     - pin, clock mux
     - static

The read FIFO's read pointer never crosses back, because room for read data
is counted on the clk_ctl side, so synthesis removes it. The top bit of a
Gray pointer equals the top bit of its binary pointer, and synthesis merges
the two flip-flops under either name (wbin[2] or wgray[2] at full size).

The bench has no assertion of a multicycle or false path inside one clock,
because the constraints need none.

Port budgets
------------

Every host, register and memory-side port gets 40% of its clock's period
outside the block, and the block keeps 60%. The outside hold budget is 5% of
the period for inputs and 0 for outputs. At full speed that is 4 ns of input
and output delay on clk_ctl, 3.2 ns on the memory side in func mode and 8 ns
on clk_reg. Ports are driven by ``sg13g2_buf_4`` and load 10 fF.

Workload
--------

The workload run (``+test=workload``) sets the activity for power. The host
starts a request every 40 clk_ctl cycles, two reads for each write, to lines
drawn uniformly from the 256 lowest line addresses (two rows in every bank at
full size). REFI is 16. The run sends 300 requests at full size and 200 in
the reduced configuration, with clk_ctl at its 10 ns period and clk_mem at
8 ns, and prints the clk_ctl cycles from the first request to the last
returned read (``FIGURE cycles``).

Configurations and size
-----------------------

.. list-table:: Configurations
   :header-rows: 1

   * - Parameter
     - memctl
     - memctl_small
   * - ROW_W, BANK_W, COL_W
     - 8, 3, 4
     - 2, 1, 4
   * - QDEPTH (each queue)
     - 16
     - 4
   * - RDEPTH
     - 64
     - 8
   * - LW (32-bit words a line, SRAMs a store)
     - 4
     - 1
   * - FIFO depth
     - 4
     - 2
   * - SRAMs
     - 8
     - 2

The size comes from the queues. Each of the 2 × QDEPTH entries keeps a
dependency vector and a row of the age matrix over all entries, and stage 1
compares and ranks every entry each cycle, so the scheduler grows with the
square of QDEPTH. We set QDEPTH to 16 to reach the planned size.

The cell counts come from the flow's synthesis step alone
(``make -f $FLOW_HOME/Makefile DESIGN_CONFIG=config.mk synth`` on
ihp-sg13g2, with SYNTH_HIERARCHICAL unset, ABC_AREA = 1,
REMOVE_ABC_BUFFERS = 1 and the slang front end), counted without buffers
and tie cells.

.. list-table:: Size after synthesis
   :header-rows: 1

   * - Figure
     - memctl
     - memctl_small
   * - standard cells
     - 32,310
     - 4,462
   * - of which flip-flops
     - 4,797
     - 840
   * - buffers left by synthesis
     - 9,697
     - 320
   * - standard-cell area
     - 480,557 µm²
     - 72,308 µm²
   * - SRAMs
     - 8 × 49,488.5 µm² = 395,908 µm²
     - 2 × 49,488.5 µm² = 98,977 µm²
   * - total area A
     - 876,465 µm²
     - 171,285 µm²

At 65% utilization the full block needs a core of A / 0.65 = 1.348 mm², a
square of 1,161 µm. With N pad slots a side the outline side is
100 · N − 90 µm, so N = ceil((1,161 + 90) / 100) = 13, which gives the 52
pad slots and 40 signal ports above. The 1,210 µm outline of 13 slots holds
0.952 mm² of cells at 65%, which leaves room for the standard cells to grow
by 15.7% in the flow. The clock tree and timing repair usually add 15% to
20%, so that margin is tight.

Verification
------------

The bench drives the host port and the register bus and models the memory
device on the ``mem_*`` pins. Its reference model keeps a shadow of every
line in host order and a queue of the reads in the order they were taken, so
every returned line is checked against the last earlier write to it. The
device checks each frame and the bank state (ACT only to a closed bank, RD
and WR only to an open one, PRE only to an open one, REF only with all banks
closed, no overlapping read bursts) and returns data after the read latency.
It also fails a row that is closed before its first RD or WR unless a REF
or PREA follows before any other command, since only refresh may do that.
The bench also checks that ``host_ready``, ``host_rvalid`` and
``reg_ready`` are low in reset, and that ``host_ready`` stays low after a
controller reset while old read data is still on its way. It counts the
edges after each reset and fails a port that comes back earlier than the
table Ports at the end of a reset allows, or later where a test knows that
nothing else holds it, and a ``mem_cmd`` that is not NOP as ``rst_mem_n``
falls. It counts the reads that hold a ROB slot and fails if the host port
takes one more than RDEPTH. After a flush it marks as unknown every line
whose last write the device had not yet received, until that write arrives
or the line is written again. A watchdog ends a run that stops making
progress, and so does a wait of a case that sees no progress.

.. list-table:: Bench runs
   :header-rows: 1

   * - Run
     - What it does
   * - ``+test=workload``
     - the workload above, func mode; prints ``FIGURE cycles``
   * - ``+test=random +seed=1``
     - 400 random requests over 48 lines with 20% stalls, random bank timing
   * - ``+test=random +seed=2 +bypass``
     - the same in bypass mode
   * - ``+test=random +seed=3 +mem_ns=13.7``
     - the same with the memory side slower than the controller
   * - ``+test=full``
     - slow bank timing fills the queues and the ROB; checks that
       ``host_ready`` fell at a frame start, then drains
   * - ``+test=reset_ctl``
     - three controller resets in mid-traffic, a register write held over
       the reset, requests offered in the first cycle after each reset, then
       one reset from idle after which ``host_ready`` must rise on time
   * - ``+test=reset_mem +bypass``
     - the same with memory-side resets, in bypass mode, each asserted in
       the first beat of a command on the pins
   * - ``+test=reset_reg``
     - a register bus reset in the middle of a write frame, with traffic,
       and a register access in the first cycle after it, then one reset
       from idle after which ``reg_ready`` must rise on time
   * - ``+test=regs``
     - every read-write register, then the command counters against the
       device's own counts
   * - ``+test=directed``
     - the directed cases of the ordering rules (below) that need no reset,
       and the scheduler cases below
   * - ``+test=directed_reset``
     - epoch_double_reset, ctl_reset_mid_traffic, mem_reset_mid_traffic and
       rob_full_reset

Every directed case of the document Memory controller ordering rules is a
case of the bench under its own name, and prints ``CASE`` with it. Each
checks the command order on the ``mem_*`` pins from the device's log, and the
data through the reference model. A case whose stimulus must meet a given
cycle (accept_beside_retire, raw_same_cycle, refresh_after_activate) sweeps
TRCD or its start over a range, so one of its rounds meets that cycle. In
write_starved_by_reads and hit_stream the stream is kept shorter than the
ROB, and some reads of the stream are queued ahead of the write.
ctl_reset_mid_traffic runs clk_mem twenty times slower until its reset, so
that two writes wait in the command FIFO behind two reads, and it asserts
``rst_ctl_n`` once ``write_fill`` reads zero. The case fails unless at most
one of the writes has begun on the pins by then, and it expects both at the
device afterwards with their data.

Four more cases aim at single slots and bits of the scheduler and the ROB:

- opener_keeps_row sends a read that opens a row under a tRCD of 120
  cycles, then reads of another row of the same bank into every other read
  slot. The device's row rule fails if any of them closes the row first.
- miss_beside_waiting_hit fills all but one read slot with reads of a new
  row of bank 0. They wait out a tRCD of 255 cycles and then leave one at a
  time as the read data FIFO frees. A write to a new row of every other bank
  must have its PRE on the pins before the last of those reads.
- match_beside_leave holds bank 0 for about 770 cycles (a read of row 1
  with tRAS, tRCD and tRP at 255) and fills the write queue with writes to
  one line of row 2 behind it, followed by reads of that line. With
  clk_mem at a thirty-second of its period the writes leave one every two
  cycles and a read is taken every four. A second round pauses its first
  read for two cycles, so between them write slots 2 to 15 each leave in
  the cycle in which a read of their line is taken. A read that kept a
  bit on its leaving write would never issue.
- rob_full_reset runs clk_mem at half its period, so lines come back
  faster than the host takes them and the ROB fills. It asserts
  ``rst_mem_n`` in the middle of a returning line, with every slot taken,
  and expects ``host_ready`` back on the third edge.

.. list-table:: Results
   :header-rows: 1

   * - Check (``signoff run --only``)
     - memctl
     - memctl_small
   * - design, bench
     - pass, 16 of 16 items
     - pass, 16 of 16 items
   * - coverage
     - lines 98.5%, branches 95.7%
     - lines 98.5%, branches 95.6%
   * - mutants
     - 26 of 30 caught, and 16 of 20 in control logic
     - 29 of 30 caught, and 16 of 20 in control logic
   * - gatesim
     - pass, 22 of 22 items (synthesised and final netlist)
     - not run

The five survivors of the reduced run sit in one dependency bit of read
slot 3, the frame length of a WR, the register read-back during a write
frame, one bit of TRP after PREA and the capture of register write data.

The four survivors of the full block's main draw, and one of its control
draw, change nothing that a port can show, so they stay listed with the
reason. The judge's proof starts from zeros and does not find the
invariants below, which hold in every state that a reset leads to.

.. list-table:: Survivors of the full block that are equivalent
   :header-rows: 1

   * - Mutant (place in the RTL)
     - Why no bench can catch it
   * - ``depends[10][29]`` read as 0 in the pending-hit test
       (memctl_sched.sv:167)
     - A dependency bit only points at an older valid entry of the same
       line. The oldest valid entry of a line therefore has no bit set, and
       it hits whenever entry 10 does, so the bank's pending-hit bit is set
       with or without entry 10.
   * - bit 0 of the ROB tag gathered before read slot 11 stuck at 0
       (memctl_sched.sv:132)
     - The age matrix orders every pair of valid entries, so stage 2 holds
       one entry at most, and nothing is gathered before slot 11 when slot
       11 is picked.
   * - ``older[3][19]`` inverted, the age of write slot 3 as seen by read
       slot 3 (memctl_sched.sv:302)
     - The mask never holds a read and a write together. Each class is
       either of the preferred direction or used only when that direction
       has no candidate, so no age bit between a read and a write is read.
   * - ``return_load`` without reset (memctl_host.sv:152)
     - A flush lasts at least two edges of clk_ctl, because the reset
       synchronisers release on the second. The ROB's filled bits are
       cleared at once, so ``start_read`` is low and the flop loads 0 before
       the flush ends.
   * - ``beat_index != 0`` stuck at 1 in ``accept``, from the control
       draw (memctl_host.sv:111)
     - ``last_beat`` already needs a beat index of HB − 1 or FB − 1, and
       neither is 0.

The other three survivors of the control draw are real but out of reach of
a short test. ``read_hold`` loaded in every cycle differs only when the
register being read changes in the few cycles between the acknowledge and
its capture on clk_reg. A WR that always sets tWR as the bank's PRE wait
only moves a PRE earlier, and the device does not time commands (see Known
limits). Clearing the age bits of the next read slot in every cycle matters
only while the read queue is full, when that slot is read slot 0, and only
if the read in slot 0 then meets a younger read at the head of the mask.

Equivalence, the crossing check and the reduced block's gate-level
simulation need the flow's netlists and were not run for this document.

Known limits
------------

The wait of one request has no bound under continuous traffic, as the
ordering rules state.

The bank timers pace commands at the scheduler. The command FIFO can only
delay a command, but when it is backed up by long WR frames, two commands
can reach the pins closer together than the scheduler sent them. The bench's
device checks command order and bank state, not the timers.
