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
watermark), then the oldest, and an entry that has been the oldest for a set
number of cycles goes ahead of all of them, which bounds every request's
wait. The chosen entry's next command (ACT, PRE, RD or WR) goes through an
asynchronous FIFO to the memory side, which sends it on the ``mem_*`` pins. The memory device runs commands in the order it gets them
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
       timers, refresh, the age cap, the three scheduler stages and the
       three push stages
   * - ``memctl_regs``
     - clk_reg, clk_ctl
     - register bus, four-phase handshake, register file and its refresh
       range
   * - ``memctl_memside``
     - memory-side clock
     - command frames, read spacing, read capture
   * - ``memctl_async_fifo``
     - both
     - command FIFO and read data FIFO, Gray pointers
   * - ``memctl_sram``
     - clk_ctl
     - one ``RM_IHPSG13_1P_256x32_c2_bm_bist`` with a flip-flop on every
       pin and its BIST port parked

Ports
-----

The die is pad-limited with 14 pad slots a side (derived in the floorplan
document). Of its 56 slots 12 carry supplies and 40 the signal ports, and
four on the left side stay empty. The ports were sized when the die had 13
slots a side and 40 signal pads, and are kept. Six data paths of 8 bits
(host in and out, memory in and out, register bus in and out) would alone
take 48 pads, more than the 33 left after the clocks, resets and ``bypass``,
so every data path is a nibble wide and carries its addresses and data in
beats. The 8-bit words of the register bus and the line data keep their
width and move in two or more beats.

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
request is accepted with its last beat and enters its queue one cycle later.
``host_ready`` is low for beat 0 while the read queue, the write queue or the
ROB is full, counting a request that has not entered yet, so that a frame
once started always finishes. It is also low for a write data beat that
completes a 32-bit word in a cycle where the scheduler reads the write data
SRAMs, because those SRAMs have a single port. Either ``rst_ctl_n`` or
``rst_mem_n`` drops a frame in progress, and the host starts again with
beat 0.

Read data returns on ``host_rdata`` as L consecutive beats with
``host_rvalid`` high, lowest nibble first, in the order in which the reads
were accepted. There is no back-pressure on read data.

For example, a read of line 0x1234 at full size is the beats 0x1, 0x2, 0x3
and 0x4, and a write of the same line is 0x9, 0x2, 0x3 and 0x4 followed by
32 data nibbles.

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

Every pin of a macro has its own flip-flop (``memctl_sram``). The enables,
address and write data are registered beside the macro, and A_DOUT drives one
flip-flop and nothing else. Without them the start broke the kit's limits:
A_DIN, driven from the read data FIFO's word mux and from ``host_data``
across the die, reached 1.556 ns of slew against 0.595 ns at the slow
corner, and A_DOUT, which fed the command FIFO's words and the ROB's return
register, drove up to 99 fF against its 64 fF. The macros of one store get
the same address and enables, so synthesis would merge their input
flip-flops, and a ``keep`` attribute holds one set for each macro.

The flip-flops cost two cycles. An access asked for in cycle t reaches the
macro at the end of cycle t + 1, and its read data is in the output
flip-flop in cycle t + 3.

.. list-table:: SRAM latency
   :header-rows: 1

   * - Store
     - Read asked for
     - Data used
   * - write data
     - when stage 3 issues a WR (cycle t)
     - pushed with the WR into the command FIFO in cycle t + 3
   * - ROB
     - when the head line is due (cycle t)
     - loaded into the return shift register in cycle t + 3, first beat on
       ``host_rdata`` in cycle t + 4

Each store has one port, so its two users take turns, decided in the cycle
in which the access is asked for. In the write data store the scheduler's
read for a WR wins, and the host port holds off the beat that would write a
word in that cycle. In the ROB the read of the head line for the host wins,
and the read data FIFO waits a cycle. The ROB starts the next head read when
the line before has four beats left and no read is on its way, so lines
still leave back to back, and it frees the slot when the line is loaded, one
cycle before its first beat. The output flip-flops are loaded in every
cycle, so no store relies on the macro holding its output between accesses.
A write and a later read of the same row stay in order, because both pass
the same input flip-flops.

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
     - write queue fill at which writes are preferred to reads. It holds
       log2(QDEPTH) + 1 bits (5 at full size, 3 reduced), and higher bits
       written are dropped, so a write of 10 reads 2 in the reduced
       configuration.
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

All timer values are in clk_ctl cycles. Two commands of one bank reach the
``mem_*`` pins at least the value times the clk_ctl period apart (section
Scheduler). Writes to read-only registers are ignored. The counters wrap at
16 bits and a 16-bit value is read in two accesses, so it can change
between them.

NRD, NWR, NACT and NREF count a command in the cycle in which stage 3
issues it (section Scheduler). A command that a reset removes before its
frame has been sent whole stays counted. A memory-side reset keeps the
counters, and each one can raise them above the commands that the device
has received whole by up to FIFO + 2, of the four kinds together: the room
check keeps at most FIFO commands between stage 2's pick and the pins, the
reset cuts one frame short, and one more command issues when the flush
takes the third edge. A controller reset clears the counters as its flush asserts, and the
device can still receive up to FIFO + 1 commands that were counted before
it, those in the command FIFO and the frame on the pins.

While refresh runs (REFI not 0) the register file keeps

    TRFC + TRCD + 8 ≤ 16 · REFI

A write that would break it is clamped to the nearest value that keeps it:
TRCD or TRFC down to 16 · REFI − 8 less the other one, and REFI up to
⌈(TRFC + TRCD + 8) / 16⌉. A read returns the clamped value. With REFI at 1
and the reset values of TRCD and TRFC, for example, REFI reads 2, and a TRCD
of 200 written after that reads 16. While REFI is 0 the range does not
apply.

The range keeps every setting live from the first REF that the scheduler
issues after the last write of REFI, TRCD or TRFC. The refresh counter and
the bank timers both start in the cycle after the scheduler sees the REF
leave the command FIFO, which is then empty. The first ACT after the REF is
ready TRFC cycles later and issued two cycles after that, with
16 · REFI − TRFC − 2 cycles left before refresh falls due. If
TRFC + TRCD + 3 ≤ 16 · REFI, more than TRCD cycles are left, so the ACT's
row is kept through the refresh until its first column command (section
Scheduler), and every REF is followed by at least one RD or WR while
requests wait. The other 5 cycles of the range are to spare. Every step
counts from the scheduler's view of the command FIFO, so the argument holds
at any ratio of the two clocks.

The argument needs the REFI and TRFC that the REF loaded to meet the range
with the TRCD of the ACT. A write after the REF can break that for one
interval. With REFI 16, TRCD 3 and TRFC 245, for example, a REF loads 256
cycles, and REFI 32 and then TRCD 255 written while TRFC runs are both in
range, yet the first ACT issues with 9 cycles left, and refresh closes its
row before its RD. The next REF loads 512 cycles and the argument holds
again. Outside the range, refresh can close every new row before its column
command, and no read completes at all (REFI 1, TRFC 8 and TRCD 7, for
example).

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
flow. The clk_ctl paths that bind are the scheduler's stages 1 and 2, each
of which looks at all queue entries once, and ``host_ready``, which the room
of the queues drives. The SRAM reads, whose clock-to-output is about 5.2 ns
at that corner, end at the output flip-flop beside each macro. In the first
release stage 1 also picked, and that path missed 10 ns by 1.7 ns at the
slow corner. Split as now, with the flow's repair holding 1.3 ns of setup
slack, the full block leaves 1.08 ns at the slow corner with the 5% derate
in both modes after the clock tree, on the placement's wire estimate.
The memory side holds only shift registers and small counters, so 8 ns is
ample. Its clock must never be slower than clk_ctl (in func mode, the
period of clk_mem at most that of clk_ctl), so that the wait bound's m is 1.
The command FIFO can still fill at equal clocks, because a WR frame holds
the pins for 34 cycles while the scheduler can issue a command every cycle,
and the room check holds the scheduler back then. The register bus is slow
by nature and gets 20 ns.

Resets
------

Each domain has its own reset pin, asserted low asynchronously. Every
domain takes it through a two-flop synchroniser in its own clock, and
``rst_mem_n`` has a second one in clk_ctl, through which the controller
learns of a memory-side reset. The memory side asserts its reset at once.
The controller, the register file and the register bus take theirs at the
second or third edge of their clock after the pin falls, through
synchronisers that have no reset of their own, and meanwhile their ports
stop at once on an asynchronously asserted copy. A reset pin must
therefore stay low for at least two full cycles of clk_ctl (``rst_ctl_n``,
``rst_mem_n``) or clk_reg (``rst_reg_n``), with that clock running, so that
one edge samples it cleanly low. A shorter pulse can escape the
synchroniser while the copy still stops the port for a few cycles. The
port's logic then sees no reset, and a frame in progress is kept where the
host or master takes it as dropped, so its next beat 0 lands in the middle
of the old frame.

The asynchronous copies and the flush are released by separate
synchronisers, each at the second or third edge after the pin rises, so
either may come first. A port still waits for both. ``host_ready`` is held
by the drain from the flush's assertion until at least the first edge after
its release, and ``host_rvalid`` by the return register, which the flush has
emptied. ``reg_ready`` waits for the bus side's reset and then for the
acknowledge to fall.

The controller state is flushed while either synchronised reset is low,
the scheduler's three stages and three push stages included. The clk_ctl
ends of both FIFOs, the count of reads in flight, the bank timers and the
record of commands on their way to the pins (section Scheduler) are
cleared by the memory-side reset alone, because commands already in the
command FIFO still run after a controller reset. The record is kept in
registers but found again from the stages and the FIFO's words in every
cycle, so after a controller flush it holds exactly the commands in the
FIFO. Because the flush asserts at an edge, a push into the command FIFO, a
pop from the read data FIFO and a step of that count are each done whole or
not at all, whenever the reset comes. For the same reason the register file
and its counters never take a value from logic that a memory-side or bus
reset is clearing between edges.

.. list-table:: Reset of one domain alone
   :header-rows: 1

   * - Reset
     - What it clears
     - What it keeps
   * - rst_ctl_n
     - the register file (back to its reset values, counters included), the
       queues, the ROB, the bank state, the scheduler and the commands in its
       push stages
     - both FIFOs and the commands in them, the count of reads in flight,
       the bank timers and the record of commands on their way, a register
       access in progress, the memory side and the device
   * - rst_mem_n
     - the memory side, the device's bank state, both FIFOs on both sides,
       the count of reads in flight, and through the synchroniser the queues,
       the ROB and the bank state
     - the register file, counters included, and the device's contents
   * - rst_reg_n
     - the register bus and any frame in progress
     - the register file and all traffic

A controller reset loses every request still in the queues and every command
that stage 3 has issued but not yet pushed, because the flush clears the
push stages. A command already in the command FIFO, pushed at the latest at
the edge at which the flush asserts, still reaches the memory, a write
included, and its bank's timers keep the spacing to the commands after the
reset. If an ACT still waits in the FIFO behind a WR frame, for example, the
PREA after the flush waits until the ACT is seen to leave and TRAS has
passed. Read data of the old requests still comes back. A one-bit epoch,
which steps at the end of every flush and travels with each RD, marks it as
old. After the reset ``host_ready`` stays low until every read sent before
it has come back and been dropped, which the count of reads in flight shows.
The epoch alone is not enough: two resets in a row bring it back to the
value that an old read carries. After a flush the scheduler first sends
PREA, because the bank state in the device is unknown, unless no ACT has
been issued since the last memory-side reset, which closes every bank of the
device.

A memory-side reset resets the device with the memory side, so a frame cut
short does no harm. The controller empties both FIFOs at once and may issue
until the reset reaches it through the synchroniser, but the command FIFO
takes no push while it is held empty. It then drops its queues and the ROB,
so reads not yet returned give no ``host_rvalid`` and writes not yet
executed are lost.

No port takes a transfer while the logic behind it is in reset.
``host_ready`` is low from the assertion of ``rst_ctl_n`` or ``rst_mem_n``
until the drain after the flush has ended, and ``host_rvalid`` falls at
once. ``reg_ready`` is low during ``rst_reg_n`` and afterwards until the
acknowledge of an aborted access has fallen, so that a stale acknowledge
cannot complete a new access. A register access that waits while clk_ctl is
in reset is carried out once the reset ends.

The request and acknowledge of a register access run on through a
controller reset, and the address, data and read value that they hold have
no reset on either side. A read that meets a controller reset therefore
returns the value before the reset, the reset value or a later value, and a
write that meets one is stored before the reset or after it. A write whose
last beat the bus has taken is stored whole even if ``rst_reg_n`` follows,
unless clk_ctl is in reset too or the clk_reg period is below half the
clk_ctl period, when it may instead be dropped.

Every reset synchroniser releases its domain on the second rising edge of
its clock after the reset pin rises, or on the third when the pin rises
within its first flop's setup and hold window, never on the first. The
table gives the first cycle in which each port can take a transfer for a
rise clear of the window, and a rise within it adds one edge. The bench
releases every reset between edges and checks the table to the cycle.
Edges are counted from the rise of the pin, and for ``host_ready`` from the
later of ``rst_ctl_n`` and ``rst_mem_n``.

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

1. Same-address order. When a request enters its queue its address is
   compared with every valid entry of both queues. A new read takes a
   dependency bit on each older write to its line, and a new write on each
   older read and write to its line. Reads never wait for reads. A bit is
   cleared when stage 3 issues the older entry's RD or WR, and the entry
   that stage 3 issues in the cycle of the compare is left out of it. There
   is no forwarding from the write queue.
2. Return order. Each read takes the next ROB slot when it is accepted, its
   RD carries the slot, and the ROB returns lines in slot order.
3. No deadlock. ``host_ready`` is low while the read queue, the write queue
   or the ROB is full. Dependency bits only point to older entries, so the
   oldest entry of all is never blocked by one. Writes are preferred once
   the write queue holds WMARK entries.

The age cap (below) bounds every request's wait, which the priority alone
does not: a write below the watermark would wait as long as reads keep
coming, and an older miss while row hits to its bank keep coming.

A dependency bit is cleared in stage 3, three cycles before the command
enters the FIFO. Order is kept, because every later command passes the same
push stages behind it.

Scheduler
---------

The scheduler is a pipeline of three stages on registered state.

.. list-table:: Scheduler stages
   :header-rows: 1

   * - Stage
     - Work
     - Registers at its end
   * - 1
     - For each entry, the bank's state and the command the entry needs
       next, the pending hits of each bank, and the room and credits.
       Marks the entries that are ready, and proposes a refresh PRE, a REF
       or the PREA after a flush.
     - ``cand``, ``cand_hit`` (one bit an entry), ``cand_cmd_*``
   * - 2
     - Picks one ready entry: a capped oldest entry first, then the first
       nonempty class of row hits in the preferred direction, row hits, the
       preferred direction and all, and within it the oldest from the age
       matrix, unless it passes stage 1's refresh command on.
     - ``s3_pick``, ``s3_banks``, ``s3_code`` (one-hot), ``s3_hide``
   * - 3
     - Issues the command. Updates the bank and its timers, and for a RD or
       WR frees the entry and clears its column in every dependency vector.
       A WR also reads its line from the write data SRAMs.
     - three push stages, the last of which pushes into the command FIFO

An entry's next command is ready when RD or WR finds its row open and TRCD
passed (a RD also needs a read credit), when PRE finds TRAS, TWR and TRCD
passed, and when ACT finds TRP or TRFC passed. An entry is ready when it is
valid, did not enter its queue in the cycle before, has no dependency bit
set, and its command is ready.

Two rules keep the stages from acting on the same bank twice. Stage 1 hides
the entry in stage 3 and every entry of its bank (``s3_hide``), because
stage 3 changes that bank at the end of the cycle. Stage 2 hides them once
more, because stage 1 found its candidates a cycle earlier, before stage 3
took its present command. Without the second rule a read to an idle bank
gets two ACTs. REF and PREA are proposed only while stages 2 and 3 are
empty, so that no ACT picked beside them opens a bank behind them.

The bank timers are loaded in stage 3, but each runs only from the cycle
after the scheduler sees the command that loaded it leave the command FIFO.
While an ACT, PRE, PREA or REF of a bank is on its way (in stage 3, the push
stages or the FIFO), the bank's timers stand still and count as not passed.
A WR on its way holds them still too, and keeps PRE waiting. The scheduler
knows the words still in the FIFO from its write pointer and the read
pointer synchronised back into clk_ctl. This keeps the timers at the pins at
any ratio of the two clocks. The memory side pops a command in the cycle in
which it starts its frame, and the scheduler sees that at least two clk_ctl
edges later. A later command of the bank is issued at least the timer's
value after that, and it reaches the pins no earlier than it is issued. For
example, a PRE that waits in the FIFO behind a WR frame holds its bank's
TRP until it has left, so the ACT issued behind it follows it on the pins
by TRP clk_ctl periods or more. The PREA after a flush waits for every
bank's TRAS and TWR.

A miss may close its bank's row only when no entry without dependency bits
hits that row, and once TRCD has passed. A hit that waits for a read credit
then keeps its row, and the entry that opened a row gets its column command
before a younger miss can close it, even with TRAS set below TRCD.

Refresh runs from a counter, which each REF loads with REFI × 16 and which
counts, like the bank timers, from the cycle after the REF is seen to leave
the command FIFO. A new REFI therefore takes effect from the next REF, and
while REFI is 0 no refresh falls due, although one already due is still
sent. The counter is 0 after a flush, so the first refresh falls due as soon
as the first PREA has been issued or every bank is known to be closed. A row
is kept when its ACT is issued with more than TRCD cycles left on the
counter, until its first column command (``keep``). Once the counter has run
out refresh is due. Stage 1 then marks no entry but a column command on a
kept row, every open bank whose row is not kept is precharged as its timers
allow, and REF is sent once all banks are closed and rested. Refresh closes a
row that no column command has used only once no kept row is left, so that
nothing but PRE goes out between that close and the REF.

The command FIFO's room and the read credit count every command from its
pick to its push, and one more for a candidate that stage 2 may pick in the
same cycle. A RD goes out only while the reads so counted and those in
flight, from the push to the pop of the line, are fewer than the read data
FIFO's depth. The FIFO asserts that nothing is pushed while it is full.

Age cap
-------

The scheduler counts the cycles for which the same entry has been the
oldest of all (``oldest_wait``). After AGE_CAP cycles (64) the entry is
capped until it leaves:

* it goes ahead of every other ready entry in stage 2;
* its bank takes no other entry, except a hit on a row that has served no
  column command yet and that the capped entry does not hit itself, so that
  the entry that opened the row still gets its column command first;
* its own miss may close a row that has served a column command, however
  many hits wait for it.

Other banks go on as before whenever the capped entry is not ready. A
request enters its queue with at most 2 · QDEPTH − 1 entries ahead of it,
each of which is capped in turn when it becomes the oldest, which gives the
bound below.

Wait bound
----------

A request's wait runs from the clk_ctl edge that takes its last beat to the
first beat of its RD or WR on the ``mem_*`` pins. It is at most

    W = min(n, 2 · QDEPTH) · T + D

clk_ctl cycles, where n − 1 is the number of requests taken before it whose
RD or WR has not reached the pins when it is taken, and

.. list-table:: Terms of the wait bound
   :header-rows: 1

   * - Term
     - Value
     - What it covers
   * - m
     - ⌈memory-side period / clk_ctl period⌉
     - 1 within the clock limits (section Clocks and modes)
   * - RL
     - 3
     - the read latency: the first data nibble comes RL + 1 memory-side
       cycles after the RD's first beat (section Memory side)
   * - COLN
     - ⌈COL_W / 4⌉, 1
     - the column beats of a RD or WR frame
   * - NBANK
     - 2^BANK_W, 8 (2 reduced)
     - the banks
   * - D
     - m · (FIFO · (2 + COLN + L) + RL + L + 8) + 8
     - the command FIFO full of the longest frames, and the last read's line
       back through the read data FIFO
   * - C
     - max(TRAS, TRCD + TWR)
     - a row's earliest close after its ACT
   * - B
     - 2 · TRCD + C + TRP + 16
     - the capped entry's bank: a row just opened by another entry serves
       its column command and closes, then the entry opens its own row
   * - F
     - C + TRP + TRFC + TRCD + m · (NBANK · (3 + COLN + L) + 2) + 16
     - one refresh: the kept rows' first column commands, every row closed,
       REF, and the entry's row opened again
   * - T
     - AGE_CAP + 4 + B + F + 15 · D
     - the longest that one entry stays the oldest

The timers are the largest values that the registers hold while the request
waits, within the refresh range above. W holds for a request taken after the
first REF that follows the last write of REFI, TRCD or TRFC, because until
that REF a row may lose its keep (section Register bus), and a second
refresh can then close the entry's row. D also bounds the time from a
command's issue until the scheduler sees it leave the command FIFO, from
which the timers it loads run. The term 15 · D covers six waits for the
command FIFO's room or a read credit (the entry's PRE, ACT and column
command, the column command on an unused row, the kept rows' column commands
and the refresh PREs) and nine commands on their way to the pins before a
timer can run (the opener's ACT and WR, the entry's PRE and ACT, and in the
refresh a kept row's ACT and WR, the refresh PRE, REF and the entry's ACT
once more). At most one refresh closes the entry's row while it is capped,
because the capped entry's ACT is the first after the REF and its row is
kept. The constants cover the pipeline and the cycle that the counter lags.

With the reset values at full size (m = 1) D is 191 cycles, B 32, F 327
and T 3,292, so a request taken into empty queues waits at most 3,483
cycles (34.8 µs). In the reduced configuration D is 49, F 63 and T 898. The
bound is a sum of worst cases. The longest wait in the bench's runs is 20%
of its bound, in the reduced configuration's directed run.

Refresh has a bound of the same kind. Two REFs reach the pins at most

    R = 16 · REFI + C + TRP + m · (NBANK · (3 + COLN + L) + 2) + 6 · D + 24

clk_ctl cycles apart, while REFI is not 0 and no reset of the controller or
the memory side comes between them. The scheduler sees a REF leave the FIFO at most 5 cycles after
its first beat, its counter then runs for 16 · REFI cycles, and refresh
falls due a cycle after it runs out. An entry picked in that cycle issues 2
cycles later, possibly an ACT that is not kept. What follows is F's
refresh: the kept rows' first column commands (NBANK frames at most), every
row closed as C allows, TRP and the REF. Six terms D cover the last ACT, a
kept row's WR, the refresh PRE and the REF on their way, and the waits for
room or a read credit of the column commands and of the refresh PREs. The
constant 24 covers the pipeline and the 8 cycles above. TRFC does not
appear, because the range ends it before refresh falls due, and a write of
REFI takes effect at the next REF. With the reset values at full size R is
1,982 cycles (19.8 µs), and with REFI 1, TRCD 0 and TRAS 255 it is 1,734.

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
     - two-flop synchroniser, asserted at an edge; at once for the memory
       side, the ports, the FIFOs' clk_ctl ends and the reads in flight
   * - bypass
     - pin, clock mux
     - static

The command FIFO's read pointer, brought back into clk_ctl, gives the
scheduler both the FIFO's room and the commands still on their way to the
pins. The read FIFO's read pointer never crosses back, because room for read
data is counted on the clk_ctl side, so synthesis removes it. The top bit of a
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
   * - AGE_CAP (cycles)
     - 64
     - 64
   * - SRAMs
     - 8
     - 2

The size comes from the queues. Each of the 2 × QDEPTH entries keeps a
dependency vector and a row of the age matrix over all entries, and stages
1 and 2 compare and rank every entry each cycle, so the scheduler grows with
the square of QDEPTH. We set QDEPTH to 16 to reach the planned size.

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
     - 35,839
     - 5,429
   * - of which flip-flops
     - 5,802
     - 1,102
   * - buffers left by synthesis
     - 10,975
     - 425
   * - standard-cell area
     - 550,583 µm²
     - 91,132 µm²
   * - SRAMs
     - 8 × 49,488.5 µm² = 395,908 µm²
     - 2 × 49,488.5 µm² = 98,977 µm²
   * - total area A
     - 946,491 µm²
     - 190,109 µm²

The second release adds 979 flip-flops at full size, 600 of them on the
SRAM pins, the rest in the scheduler's stages and the age cap.

The standard cells grow by about 30% in the flow, most of it at the clock
tree, and the floorplan document sizes the die from the area after the flow:
14 pad slots a side for about 67% utilization.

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

In every run the device also times each command against the bank timers
of the register table: ACT to RD or WR at least TRCD, PRE or PREA to ACT
and to REF at least TRP, ACT to PRE at least TRAS, WR to PRE at least TWR
and REF to ACT at least TRFC. An interval runs between the rising edges of
the memory-side clock that launch the two commands' first beats and is
compared with the timer value in clk_ctl periods. A command can reach the
pins well after the scheduler issued it, so a timer written in between is
held to the lowest value it had since a full command FIFO of WR frames
before the first command.

Every reset pulse of the bench lasts at least two full cycles of the clock
that takes it, and ``rst_mem_n`` also two of the memory-side clock, because
the device samples its reset on that clock. The bench also checks that
``host_ready``, ``host_rvalid`` and ``reg_ready`` are low in reset, and that
``host_ready`` stays low after a controller reset while old read data is
still on its way. It counts the edges after each reset and fails a port that
comes back earlier than the table Ports at the end of a reset allows, or
later where a test knows that nothing else holds it, and a ``mem_cmd`` that
is not NOP as ``rst_mem_n`` falls. It counts the reads that hold a ROB slot
and fails if the host port takes one more than RDEPTH. After a flush it
marks as unknown every line whose last write the device had not yet
received, until that write arrives or the line is written again. A watchdog
ends a run that stops making progress, and so does a wait of a case that
sees no progress.

Every run checks the wait bound. The bench follows each request from the
edge that takes its last beat to the first beat of its RD or WR on the pins,
and fails the run if it waits longer than W (section Wait bound), computed
with n from the requests that it still follows, the largest timer values
written while the request waits, and the slowest memory-side period it has
met. A request still waiting a frame past its bound fails the run as well,
so one that never issues is caught too. Its model of the register file
clamps the timers as the RTL does, and every read-back is checked against
it. Every run also fails when no REF reaches the pins within R of the one
before (section Wait bound), with R computed from the largest timer and
REFI values and the slowest memory-side period since that REF, and skips
the check across either reset or while REFI is 0. Each run prints its
longest wait and the highest share of a bound, and its longest REF
spacing.

.. list-table:: Bench runs
   :header-rows: 1

   * - Run
     - What it does
   * - ``+test=workload``
     - the workload above, func mode; prints ``FIGURE cycles``
   * - ``+test=random +seed=1``
     - 400 random requests over 48 lines with 20% stalls, random bank
       timing, then refresh_limit
   * - ``+test=random +seed=2 +bypass``
     - the same in bypass mode
   * - ``+test=random +seed=3 +mem_ns=13.7``
     - the same with the memory side slower than the controller, beyond
       the clock limits, where W and R take m = 2
   * - ``+test=full``
     - slow bank timing fills the queues and the ROB; checks that
       ``host_ready`` fell at a frame start, then drains
   * - ``+test=reset_ctl``
     - three controller resets in mid-traffic, each with a register write
       posted beside it that crosses once the reset ends, requests offered
       in the first cycle after each reset,
       one reset from idle after which ``host_ready`` must rise on time,
       then write_during_reset
   * - ``+test=reset_mem +bypass``
     - the same with memory-side resets, in bypass mode, each asserted in
       the first beat of a command on the pins
   * - ``+test=reset_reg``
     - a register bus reset in the middle of a write frame, with traffic,
       and a register access in the first cycle after it, one reset from
       idle after which ``reg_ready`` must rise on time, then
       write_cut_by_reset
   * - ``+test=regs``
     - every read-write register with random values, the refresh range's
       clamp of REFI, TRFC and TRCD against hand-worked values, the
       command counters against the device's own counts, then
       counters_across_resets, counters_mid_traffic and read_beside_reset
   * - ``+test=directed``
     - the directed cases of the ordering rules (below) that need no reset,
       and the scheduler cases below
   * - ``+test=directed_reset``
     - epoch_double_reset, ctl_reset_mid_traffic, mem_reset_mid_traffic,
       rob_full_reset, reset_at_push and reset_at_pop

Every directed case of the document Memory controller ordering rules is a
case of the bench under its own name, and prints ``CASE`` with it. Each
checks the command order on the ``mem_*`` pins from the device's log, and the
data through the reference model. A case whose stimulus must meet a given
cycle (accept_beside_retire, raw_same_cycle, refresh_after_activate,
refresh_beside_pick) sweeps TRCD or its start over a range, so one of its
rounds meets that cycle. In hit_stream the stream is kept shorter than the
ROB. In write_starved_by_reads nothing depends on the write, so the stream
of 400 reads is not stopped by the ROB and outlasts the write's bound.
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
  one line of row 2 behind it, followed by QDEPTH reads of that line, with
  clk_mem at a thirty-second of its period once they are in. Four rounds
  pause the first read for 0 to 3 cycles. Between them, write slots 2 to
  15 at full size, and 1 and 2 in the reduced configuration, each leave in
  the cycle in which a read of their line enters its queue (counted with a
  copy of the RTL that prints those cycles). A read that kept a bit on its
  leaving write would never issue.
- rob_full_reset runs clk_mem at a quarter of its period, so lines come
  back faster than the host takes them and the ROB fills. It asserts
  ``rst_mem_n`` in the middle of a returning line, with every slot taken,
  and expects ``host_ready`` back on the third edge.

Further cases check the scheduler's rules for one bank and one slot at a
time: rd_bypass, read_burst_room and refresh_beside_pick (the model's
counterexamples), capped_beside_opener on banks 0 and 1 and
capped_beside_write_opener (a capped miss beside a row that no column
command has used, with a read and with a write in write slot 2 as the
opener), write_starved_by_reads on banks 0 and 1,
read_passes_older_write, in which a read in read slot 3 passes an older
write to the same row, and the two below:

- hit_after_other_activate takes, for every bank, a read hit to its open
  row once an ACT of the next bank is on the pins, and then a read hit to
  the row that ACT opens. The older hit must reach the pins first.
- lone_write_starved takes a write miss into empty queues, followed by
  400 read hits to the open row of its bank. The write's bound is then
  T + D, which the stream outlasts several times.

The cases below check the refresh range, the bank timers at the pins and
the resets of one domain:

- refresh_limit sets TRP, TRAS and TWR to 0 and, for every REFI from 1 to
  6 and TRCD from 0 to 2, writes TRFC as 255, so that it is clamped to the
  range's limit. After the next REF on the pins it sends a write or a read
  to a new row of every bank, and each must issue within its wait bound.
- precharge_behind_write (in ``+test=directed``) sets TRP to 8 and sends a
  write hit to bank 0 and then a read miss to bank 1, whose PRE and ACT
  wait behind the WR frame. The WR must come first on the pins, and the
  device's timing check must see TRP between the PRE and the ACT.
- reset_at_push and reset_at_pop assert ``rst_ctl_n`` for two cycles at
  0.2 ns before, at and 0.2 ns after each clk_ctl edge from the one that
  takes a write (a read), until its WR is on the pins (its line on
  ``host_rdata``), so that rounds meet the push of each of its commands
  (and the pop of its line). After each reset ``host_ready`` must rise
  within 2 · D + 8 cycles, and a read of the line must return the right
  data. In zero-delay simulation every flip-flop sees a reset at an edge
  on the same side of it, so these cases cannot show a pointer whose bits
  split between old and new values.
- read_beside_reset writes TRAS = 42, reads it back and asserts
  ``rst_ctl_n`` for two clk_ctl cycles 0 to 90 ns after the read's address
  beat, 1 ns later in each of 91 rounds. Every read must return 42 or the
  reset value 6.
- counters_across_resets asserts ``rst_mem_n`` alone for two cycles after
  the traffic of ``+test=regs`` and expects NRD, NWR, NACT and NREF (both
  bytes) to equal the device's counts, and after a controller reset to
  count again from 0.
- counters_mid_traffic runs clk_mem eight times slower, so that the command
  FIFO fills, and asserts ``rst_mem_n`` in the first beat of a command and
  later ``rst_ctl_n``, each in mid-traffic. Once the traffic has settled it
  reads the counters. After ``rst_mem_n`` none may be below the device's
  count and all four together at most FIFO + 2 above, and after
  ``rst_ctl_n`` none may be above the commands that the device has received
  since the reset fell and all four at most FIFO + 1 below (section Register
  bus). Each reset must have met at least one counted command on its way. At
  full size the runs find 4 and 5, in the reduced configuration 1 and 2.
- write_during_reset holds ``rst_ctl_n`` low for 30 cycles, so that the
  register write posted with it has left the bus before the reset ends.
  TRP must then read back as written.
- write_cut_by_reset writes each read-write register, then cuts a second
  write to it with ``rst_reg_n`` while its high data beat is offered. The
  register must keep the first value.

.. list-table:: Results
   :header-rows: 1

   * - Check
     - memctl
     - memctl_small
   * - bench, all 11 runs (Verilator, the judge's flags)
     - pass
     - pass
   * - longest wait, share of its bound
     - 772 cycles, 13%
     - 796 cycles, 20%
   * - longest REF spacing, share of R
     - 671 cycles, 32%
     - 594 cycles, 60%
   * - design, bench (``signoff run --only function,logic``)
     - pass, 16 of 16 items
     - pass, 16 of 16 items
   * - coverage
     - lines 99.5%, branches 98.0%
     - lines 98.9%, branches 96.4%
   * - mutants
     - 26 of 30 caught, and 20 of 20 in control logic
     - 27 of 30 caught, and 16 of 20 in control logic
   * - gatesim
     - pass, 22 of 22 items (synthesised and final netlist)
     - pass, 22 of 22 items (synthesised and final netlist)
   * - equiv, rtl, structure, crossings, frozen
     - pass
     - pass
   * - timing (``--only timing``): slack, electrical, corners
     - setup slack 0.324 ns, hold 0.091 ns; electrical fails on two SRAM
       outputs past the load limit and one SRAM input past the slew limit
       (start record)
     - pass; setup slack 2.37 ns, hold 0.077 ns, no pin past a slew or
       capacitance limit at the three corners

The full block's figures are those of its start's judge run (start record).
The reduced block's coverage, mutants, gatesim and timing were last run
before the bench timed every command on the pins and before refresh_limit,
and were not run again, so two of its rows below may be caught now.

The reduced run's survivors change nothing that a port shows, or only what
the bench does not check (the intervals between commands on the pins) or
states that no short test reaches:

.. list-table:: Survivors of the reduced block's mutants
   :header-rows: 1

   * - Mutant (place in the RTL)
     - Why the bench does not catch it
   * - ``depends[1][3]`` stuck at 0 in ``depends[i] & ~leaving``
       (memctl_sched.sv:542)
     - Equivalent. Entry 1 is a read slot and entry 3 another, and a read
       never depends on a read: the compare that fills a read's vector sets
       bits on write slots only, so the bit is 0 in every state that a reset
       leads to.
   * - the constant FIFO in the read credit read as 3 instead of 2
       (memctl_sched.sv:207)
     - Real, but out of the bench's reach. The ROB pops the read data FIFO
       in every cycle but the one in which it starts a head read, so the
       FIFO never holds two lines, let alone three, even with the memory
       side 64 times faster (read_burst_room). The message model shows the
       overflow when the pop is slow (``messages_no_credit``), and the FIFO's
       assertion would report it.
   * - ``transit_write[0]`` stuck at 0 (memctl_sched.sv:296)
     - Real. A WR of bank 0 on its way no longer holds the bank's PRE, so
       TWR can be cut short on the pins, and the bench's device does not
       time commands.
   * - every frame given the length of a WR, from the control draw
       (memctl_memside.sv:66)
     - PRE, PREA and REF frames then last as long as a WR frame, and the
       extra beats carry NOP on ``mem_cmd``, which the device takes as idle.
       It only delays the commands behind them.
   * - the REF case of ``transit_ref_next`` inverted, from the control draw
       (memctl_sched.sv:288)
     - Real. The refresh counter then stands still while any other command
       is on its way and runs while the REF is, so refresh comes later under
       traffic, and at the refresh range's limit the first ACT after a REF
       may lose its keep. No run times refresh or works at the range's
       limit.
   * - the register read-back loaded on writes too, from the control draw
       (memctl_regs.sv:145)
     - Real, but no read shows it, because every read loads ``read_hold``
       again before its acknowledge. It changes only ``reg_rdata`` after a
       write frame, whose value the specification leaves open.
   * - bit 6 of bank 1's ``pre_wait`` stuck at 1 while the bank's timers
       stand still, from the control draw (memctl_sched.sv:627)
     - Real, but it only delays bank 1's PRE by 64 cycles or more after
       each of its commands, which stays inside every run's wait bounds.

The full block's survivors are either equivalent or show only where the
specification sets no rule:

.. list-table:: Survivors of the full block's mutants
   :header-rows: 1

   * - Mutant (place in the RTL)
     - Why the bench does not catch it
   * - the register read-back loaded on writes too (memctl_regs.sv:139)
     - As in the reduced block, it changes only ``reg_rdata`` after a write
       frame.
   * - the first stage of ``u_link_reset`` stuck at 1
       (memctl_reset_sync.sv:10)
     - The clk_ctl copy of ``rst_mem_n`` is released one edge early, in a
       cycle in which the flush from the same pin still holds every unit
       that it clears. Only a pulse that no clk_ctl edge samples shows it,
       and section Resets rules that out.
   * - ``cand_cmd_banks`` without reset (memctl_sched.sv:403)
     - Equivalent. Stage 2 reads it only beside ``cand_cmd_valid``, which
       is loaded in the same cycle and cleared by the flush.
   * - bit 29 of entry 21's dependency vector stuck at 0 in
       ``pending_hit`` (memctl_sched.sv:319)
     - Equivalent. A dependency bit always names a valid older entry of the
       same address, so the chain from entry 21 ends in an entry without
       bits that hits the same row and marks the bank itself.
