Memory controller ordering rules
================================

The memory controller accepts reads and writes from the host in one stream,
keeps them in a read queue and a write queue, and issues them to the memory
out of order, first-ready first-come. Three rules keep that reordering
invisible to the host:

1. Same-address order. Requests to one address reach the memory in host
   order (read after write, write after read, write after write), so a read
   returns the data of the last earlier write to its address.
2. Return order. Read data comes back to the host in the order in which the
   reads were accepted, through the reorder buffer (ROB), although the reads
   issue out of order.
3. No deadlock. When the queues or the ROB fill, ``host_ready`` falls, the
   oldest queued entry is never blocked by a dependency, and write drain
   starts at the high watermark.

The rules were model-checked in Murphi with rumur before the RTL of the
queues and the scheduler was written. There are two models in
``model/memctl``. ``messages.m`` follows requests and their messages from
the host port to the memory and back, one event at a time.
``pipeline.m`` is the two-stage scheduler, cycle by cycle, with its tables.
Each counterexample they gave is a directed testbench case below.

How the rules are kept
----------------------

Every queue entry has a dependency bit for every other entry of both queues.
When a request is accepted, its address is compared with every valid entry,
and a bit is set for each one that conflicts. A conflict is the same address
with at least one of the two being a write. Reads never wait for reads,
because the ROB already restores their order. A bit is cleared when the
older entry's RD or WR command is issued into the command FIFO. From there
to the memory everything stays in order (command FIFO, ``mem_*`` pins, the
device), so a command issued later executes later. An entry with any bit set
is not eligible.

Since bits only ever point at older entries, the oldest entry of all has
none, and it can only wait for its bank timer or for the scheduler's
priority. That is rule 3.

A read gets its ROB slot when it is accepted, in order. The RD command
carries the slot index, the memory returns data in command order, and the
data is written into that slot. The host is given the head slot as soon as
it is filled. There is no back-pressure on ``host_rvalid``, so the ROB
always drains.

Decisions
---------

The micro-architecture fixes the structures and leaves the following open.
The models were written with these choices, and the RTL must follow them.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Question
     - Decision
   * - Read that matches a queued write
     - No forwarding from the write queue. The read takes a dependency bit
       and waits until the write's WR is issued. Its RD then follows the WR
       through the command FIFO and reads the new data from the memory.
   * - Read that matches a queued read
     - No dependency.
   * - Write that matches a queued read or write
     - A dependency bit on each, cleared when that entry's RD or WR issues.
   * - When a bit is cleared
     - When the older entry's RD or WR enters the command FIFO, not at its
       ACT and not when the memory completes it. Stage 1 sees the cleared bit
       in the next cycle, since the bypass covers only the retiring entry and
       its bank.
   * - Request accepted in the cycle in which stage 2 retires a matching entry
     - The accept compare ignores the entry that stage 2 retires in that
       cycle (the accept mask). Its command is already ahead of anything the
       new entry will issue. Without the mask the new entry keeps a bit on a
       freed slot, see ``accept_beside_retire`` below.
   * - Slot allocation
     - The lowest free slot of the queue. The write queue slot, and the write
       data in SRAM at that slot, is freed when its WR issues. The WR command
       carries its data into the command FIFO, so the SRAM read is done in
       stage 1 for the picked entry.
   * - ``host_ready``
     - One signal for both kinds. It is low while the read queue, the write
       queue or the ROB is full, while the controller or the memory side is
       in reset, and while the controller drains after its own reset. A full
       ROB therefore also holds off writes.
   * - Can the oldest entry be blocked
     - Never by a dependency. It can wait for its bank timer, for refresh,
       and behind younger entries that the priority prefers (see
       Starvation).
   * - Refresh with requests queued
     - When refresh is due, stage 1 picks no entry. Open banks are
       precharged as their timers allow, then REF is issued, and the queues
       resume with every bank idle. An entry whose row was opened just
       before refresh activates it again afterwards.
   * - ROB full with reads in flight
     - ``host_ready`` stays low until the head's data has come back and been
       given to the host, which takes it without a ready.
   * - Room for read data
     - The memory cannot be stalled once a RD has left, so the memory side
       sends a RD only when the read data FIFO has room for its data,
       counting the reads already in the device. A FIFO of RDEPTH words
       never needs that check, since no more reads can be outstanding. The
       model uses one, and with a one-word FIFO and no check it reports an
       overflow (``messages_shallow_fifo``).
   * - Controller reset alone
     - The queues and the ROB are emptied and the epoch bit toggles. Commands
       already in the command FIFO still execute, so a queued write is lost
       but a write already in the FIFO still reaches the memory. Read data of
       the old epoch is dropped. After release, ``host_ready`` stays low
       until every read issued before the reset has come back and been
       dropped. This uses an in-flight read counter in ``clk_ctl``, counted
       up when a RD enters the command FIFO and down when its data is
       popped, which only the synchronised memory-side reset clears. The
       epoch bit alone is not enough, see ``epoch_double_reset``.
   * - Memory-side reset alone
     - ``rst_mem_n`` reaches ``clk_ctl`` through a reset synchroniser that
       asserts at once and releases on ``clk_ctl``. Its assertion empties the
       queues, the ROB and both FIFOs on both sides, clears the in-flight
       counter and drops ``host_ready`` in the same instant, so nothing is
       accepted into a crossing that is being flushed. Reads not yet
       returned are dropped and the host gets no ``host_rvalid`` for them.
       Writes not yet executed are lost. The controller takes the release
       from a flag that the memory side raises once it is out of reset,
       synchronised into ``clk_ctl``, so it never releases first, and
       ``host_ready`` rises only then. The memory device itself keeps its
       contents.
   * - Scheduler priority
     - As stated: row hits, then reads before writes unless the write queue
       is at or above the watermark, then the oldest. There is no age cap.

Starvation
----------

The stated priority gives no bound on the oldest entry's wait while the host
keeps sending. The pipeline model shows it with ``STARVATION_CHECK`` set
(case ``write_starved_by_reads``). The oldest entry is a write below the
watermark, and a read of the same address depends on it. A read to another
row of the same bank arrives, is preferred because it is a read, opens its
row and reads, and refresh then closes the bank again. The write is still
waiting 16 cycles later, and so is the read behind it. The priority rule
lets this go on as long as reads keep arriving. Row hits to an open row
likewise pass an older miss to the same bank until refresh closes the row.

Neither is a deadlock, because once the host stops sending the queues drain
within the stall bound below. The specification must state that the wait of
one request is unbounded under continuous traffic. If a bound is wanted
later, the usual fix is to give the oldest entry top priority once it has
waited a set number of cycles.

Message model
-------------

``messages.m`` holds the host, the two queues with their dependency bits and
an age list, the write data, the ROB, the command FIFO, the memory with its
contents, the read data FIFO, the in-flight read counter and the epoch bit.
The scheduler may issue any entry without a dependency bit, which covers
every priority and every bank timing. Bank state, ACT, PRE and REF carry no
data and are left to the pipeline model. Both resets are events that can
happen at any point.

A ghost copy of the memory in host order is updated at every accepted write.
Each read records the value that the ghost holds for its address when it is
accepted, and a sequence number. An address whose last write was lost in a
reset is marked unknown until the next write to it.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Holds when
   * - read returned data other than the last earlier write
     - every read returns the ghost's value for its address at accept
   * - read data out of host order
     - reads reach the host in accept order
   * - read data for a free or a filled ROB slot
     - read data only arrives for a slot that waits for it
   * - stale read data reached the ROB, live read data dropped
     - exactly the data of reads issued before a reset is dropped
   * - read data FIFO overflow
     - the read data FIFO never overflows
   * - age list holds exactly the queued entries
     - slot ownership in both queues
   * - write data held exactly for queued writes
     - no write queue slot is lost or used twice
   * - ROB slots used in one run from the head
     - ROB ownership
   * - every waiting ROB slot has exactly one read on its way
     - no ROB slot is lost or filled twice
   * - in-flight count matches the crossing
     - the drain after a controller reset counts right
   * - dependency bits name only older conflicting entries, and every
       conflicting older entry has its dependency bit
     - the dependency matrix is exact
   * - oldest entry is never blocked
     - rule 3
   * - held traffic can always move
     - with anything queued or in flight, a rule other than a host request is
       enabled
   * - rumur's deadlock detection
     - every state has a successor other than itself

Sizes: 2 addresses, 2 data values, read and write queues of 2 entries, a ROB
of 2 slots, command and read data FIFOs of 2 words. Two data values are
enough because the values written are chosen freely, so any wrong source of
data differs from the right one on some path.

Pipeline model
--------------

``pipeline.m`` has one rule per ``clk_ctl`` cycle, with or without a host
request, which advances both stages together. It holds the queue entries
with addresses, the dependency matrix, the age list, per-bank state (idle or
one open row, and one timer), the refresh timer and the stage 2 register.
Stage 1 reads the tables at the clock edge and picks by the stated priority.
With the refresh due it picks PRE for an open bank, or REF once every bank is
idle. Stage 2 issues the command, updates the bank and, for RD or WR,
retires the entry and clears its column of dependency bits. The bypass hides
the entry in stage 2 and its bank from stage 1 (all banks for REF). Accept
happens in the same cycle, against the tables at the clock edge and with the
accept mask.

The timer is one counter per bank, loaded with 1 after ACT, PRE, WR and REF
and left at 0 after RD. A command may only go to a bank whose timer is 0.
The refresh interval is 6 cycles. These are far shorter than the real
timings, so that refresh falls on every position of a request's life within
a small state space.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Holds when
   * - entry issued twice
     - stage 2 never issues RD or WR for a slot that is no longer valid
   * - ACT to an open bank, PRE to an idle bank, RD or WR to an idle bank or
       to a row that is not open, REF with a bank open
     - every bank's command sequence is legal
   * - command before the bank timer expired, REF before a bank timer expired
     - bank timing is kept
   * - same-address order broken
     - no RD or WR issues while an older conflicting entry is queued
   * - dependency bits exact, oldest entry never blocked, age list exact
     - as in the message model
   * - no entry retired within the stall limit
     - with anything queued, some entry retires at least every 16 cycles
   * - oldest entry waited past the limit
     - only with ``STARVATION_CHECK`` set, see Starvation

Sizes: 2 banks of 2 rows (4 addresses), read and write queues of 2 entries,
watermark 2, and watermark 1 in a second run. A run with queues of 3 entries
did not finish within 600 s on 2 threads, so the queues stay at 2. The ROB,
the FIFOs and the resets are left to the message model.

Results
-------

``make model`` builds every case with ``rumur --threads 4``, compiles it
with ``gcc -O2 -mcx16``, runs it with a limit of 300 s, and reads the
verifier's final status. The two models must report no error. Each switch of
a design decision and each planted fault must report exactly its expected
error, so every check is seen to fire. The target fails on anything else,
including a time-out or output without a verdict. The figures below are from
``make model`` on the 4 threads that it uses, over its last two runs.

The two models as written:

.. list-table::
   :header-rows: 1

   * - Case
     - States
     - Rules fired
     - Time (s)
     - Result
   * - messages
     - 2,193,136
     - 10,191,776
     - 46 to 54
     - no error found
   * - pipeline
     - 110,069
     - 990,621
     - 5 to 7
     - no error found
   * - pipeline_watermark_1 (writes first once one is queued)
     - 101,401
     - 912,609
     - 4 to 6
     - no error found

The switches and planted faults, each of which must stop at its own error:

.. list-table::
   :header-rows: 1

   * - Case
     - Change
     - Expected error
   * - messages_no_drain
     - no drain after a controller reset
     - stale read data reached the ROB
   * - messages_shallow_fifo
     - read data FIFO of one word, no room check
     - read data FIFO overflow
   * - pipeline_no_bypass
     - no bypass
     - command before the bank timer expired
   * - pipeline_read_bypass
     - bypass dropped for RD only
     - entry issued twice
   * - pipeline_no_accept_mask
     - no accept mask
     - dependency bits name only older conflicting entries
   * - pipeline_starvation
     - oldest entry limited to 16 cycles
     - oldest entry waited past the limit
   * - pipeline_stall_bound
     - stall limit 15 instead of 16
     - no entry retired within the stall limit
   * - messages_no_dependency
     - scheduler ignores dependency bits
     - read returned data other than the last earlier write
   * - messages_no_sequence
     - every read gets the same sequence number
     - read data out of host order
   * - messages_rob_overlap
     - ROB tail does not advance
     - ROB slots used in one run from the head
   * - pipeline_no_dependency
     - stage 1 ignores dependency bits
     - same-address order broken

Every one stops within 4 s. The number of states explored before the first
error changes from run to run (between 1 and about 150,000), because the
four threads race to it. A whole ``make model``, builds included, took
2 min 21 s.

The stall bound of 16 cycles is exact at the model's sizes and timings:
limits of 13, 14 and 15 fail and 16 passes. Its worst case is two requests
to different banks activated just before refresh falls due. Both rows are
precharged, REF follows, and both are activated again
(``refresh_after_activate``).

Counterexamples
---------------

Removing the bypass (``pipeline_no_bypass``). A single read to an idle
bank. Stage 1 picks ACT in cycle 1. In cycle 2 stage 2 issues the ACT, and
stage 1, still seeing the bank idle, picks ACT for the same entry again. In
cycle 3 the second ACT reaches a bank that is open and inside its timer.
RD loads no timer, so keeping the bypass for every command but RD
(``pipeline_read_bypass``) gives the other failure. A read hits an open
row, stage 1 picks its RD again while stage 2 issues it, and the entry is
issued twice. The bypass is therefore required, exactly as stated.

Removing the accept mask (``pipeline_no_accept_mask``). A read to address 1
is in stage 2 issuing its RD. In the same cycle a write to address 1 is
accepted and sets a bit on the read, whose slot is freed at that edge. The
bit is never cleared, so once the write is the oldest entry it is blocked
for ever. With the exactness invariants taken out, the same change makes the
model report that the oldest entry is blocked.

Epoch bit alone (``messages_no_drain``). A read is issued and its data
reaches the read data FIFO. The controller is reset twice before the word
is popped, so the epoch toggles back to the value the word carries. The
stale word is taken as live and written into the ROB. Draining the reads in
flight after every controller reset closes this for any number of resets.

Directed cases
--------------

Each case is a named testbench scenario. The first seven come from the model
runs above, and the rest are cases that the rules plainly need.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Name
     - Stimulus
     - Must be seen
   * - act_bypass
     - One read to an idle bank, nothing else queued.
     - Exactly one ACT, then one RD for the entry, on ``mem_*``.
   * - rd_bypass
     - Reads to the open row of a bank, one per cycle, each accepted as the
       previous one's RD issues.
     - One RD per read on ``mem_*``, never two for one entry.
   * - accept_beside_retire
     - Read A issues its RD in the cycle in which a write to A is accepted.
       Then a read to A, accepted into the freed read slot.
     - The write issues without waiting. The second read returns the
       written data. No hang.
   * - epoch_double_reset
     - Read in flight (in the command FIFO, in the device or in the read
       data FIFO), then two controller resets back to back, then a read to
       another address.
     - ``host_ready`` stays low until the old read is back. The old data is
       never given to the host. The new read returns its own data.
   * - write_starved_by_reads
     - One write to A (below the watermark) and a read to A, then reads to
       other rows of the same bank every cycle, then the reads stop.
     - The write and the read of A wait while the stream lasts and both issue
       within the stall bound once it stops. The read returns the write's
       data.
   * - refresh_after_activate
     - Reads to two banks, timed so that refresh falls due just after their
       ACTs.
     - PRE to both banks, REF, ACT to both again, then both RDs. No RD or WR
       between refresh due and REF.
   * - read_burst_room
     - RDEPTH reads to one open row back to back, with ``clk_mem`` faster
       than ``clk_ctl``.
     - Every word reaches the host in order. If the read data FIFO is
       shallower than RDEPTH, RD on ``mem_*`` waits for room.
   * - raw_queued
     - Write A with data D, then read A while the write is still queued.
     - WR before RD on ``mem_*``. The read returns D.
   * - war_queued
     - Read A, then write A while the read is still queued.
     - RD before WR on ``mem_*``. The read returns the old data.
   * - waw_queued
     - Two writes to A with different data, then read A.
     - The WRs in host order. The read returns the second write's data.
   * - raw_same_cycle
     - Write A issues its WR in the cycle in which a read to A is accepted.
     - The read returns the write's data.
   * - reads_out_of_order
     - Read A (row miss), then read B (row hit).
     - RD B before RD A on ``mem_*``. A's data still reaches the host first.
   * - full_oldest_timer
     - Both queues and the ROB full, the oldest entry waiting for its bank
       timer after a PRE, younger entries depending on it.
     - ``host_ready`` low. The oldest issues once the timer expires, and
       everything drains without a hang.
   * - rob_full_in_flight
     - RDEPTH reads accepted and issued, data not yet back, then a write.
     - ``host_ready`` low for the write too. Data returns in order, and the
       write is taken once the host has the first read's data.
   * - watermark_drain
     - Reads queued and the write queue filled to the watermark.
     - Writes go before reads until the write queue is below the watermark.
   * - hit_stream
     - A row miss, then row hits to another row of the same bank.
     - The hits pass the miss. The miss issues after the hits stop or after
       refresh.
   * - ctl_reset_mid_traffic
     - Controller reset with both queues holding entries and reads in
       flight. A request in the first cycle after the drain ends.
     - Queued requests are dropped, no ``host_rvalid`` for them. A write
       already in the command FIFO still reaches the memory. The first
       request after the drain is accepted and correct.
   * - mem_reset_mid_traffic
     - Memory-side reset with both queues holding entries and reads in
       flight. A request in the first cycle after ``host_ready`` rises.
     - ``host_ready`` low from the assertion of ``rst_mem_n`` until the
       controller sees the memory side's release. Dropped reads give no
       ``host_rvalid``. The first request afterwards is accepted and
       correct.

What the models leave out
-------------------------

The models check the ordering rules at the smallest sizes at which requests
collide. They do not check the full-size parameters, the real bank timings,
the asynchronous FIFOs' Gray-code pointers and synchronisers (a FIFO is an
ordered list that keeps every word), the register bus and its handshake
into ``clk_ctl``, the watermark and timing values set at run time, or the
bypass mode clock. The message model has no bank state and the pipeline
model no ROB, FIFOs or resets. The pipeline model's timers are single
counters with the same short load for ACT, PRE, WR and REF, so it checks the
order of bank commands and that a timer is kept, not the separate tRCD,
tRP, tRAS and tWR spacings.
