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
4. Bounded wait. An entry that has been the oldest for AGE_CAP cycles goes
   first, so every request leaves its queue within a bound.

The rules were model-checked in Murphi with rumur before the RTL of the
queues and the scheduler was written, and again for the second release,
whose scheduler has three stages and the age cap. There are two models in
``model/memctl``. ``messages.m`` follows requests and their messages from
the host port to the memory and back, one event at a time.
``pipeline.m`` is the three-stage scheduler, cycle by cycle, with its tables.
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
priority. That is rule 3, and the age cap limits the wait for the priority,
which is rule 4.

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
     - When stage 3 issues the older entry's RD or WR, not at its ACT and not
       when the memory completes it. The command enters the command FIFO
       three push stages later, and every later command follows it through
       the same stages. Stage 1 sees the cleared bit in the next cycle.
   * - Request that enters its queue in the cycle in which stage 3 retires a
       matching entry
     - The compare ignores the entry that stage 3 retires in that cycle (the
       accept mask). Its command is already ahead of anything the new entry
       will issue. Without the mask the new entry keeps a bit on a freed
       slot, see ``accept_beside_retire`` below. A request enters its queue
       one cycle after its last beat.
   * - Slot allocation
     - The lowest free slot of the queue. The write queue slot, and the write
       data in SRAM at that slot, is freed when stage 3 issues its WR. The WR
       command carries its data into the command FIFO, so stage 3 reads the
       SRAM, and the push waits for the line.
   * - ``host_ready``
     - One signal for both kinds. It is low while the read queue, the write
       queue or the ROB is full, while the controller or the memory side is
       in reset, and while the controller drains after its own reset. A full
       ROB therefore also holds off writes.
   * - Can the oldest entry be blocked
     - Never by a dependency. It can wait for its bank timer, for refresh,
       and behind younger entries that the priority prefers until the age
       cap (see Wait bound).
   * - Refresh with requests queued
     - A row opened while more than TRCD cycles remain before refresh falls
       due is kept through it until its first column command. When refresh
       is due, stage 1 marks no entry but a column command on a kept row.
       The other open banks are precharged as their timers allow, a row
       that no column command has used only once no kept row is left, then
       REF is issued, and the queues resume with every bank idle. An entry
       whose row was opened just before refresh, and not kept, activates it
       again afterwards.
   * - ROB full with reads in flight
     - ``host_ready`` stays low until the head's data has come back and been
       given to the host, which takes it without a ready.
   * - Room for read data
     - The memory cannot be stalled once a RD has left, so a RD issues only
       with a read credit: the reads from their issue to the pop of their
       line must be fewer than the read data FIFO's depth. The FIFO holds 4
       lines at full size and 2 in the reduced configuration, against a ROB
       of 64 and 8. A FIFO of RDEPTH words would never need the credit, but
       64 words of 135 bits cost about 28,000 cells and took the same cycles
       as 4 words, because the host port and the pins already limit the reads
       in flight. The model's FIFO has one word against a ROB of two, and
       without the credit (``messages_no_credit``) or with a credit counted
       only from the push (``messages_credit_at_push``) it reports an
       overflow.
   * - Controller reset alone
     - The queues, the ROB and the staged commands are emptied and the epoch
       bit toggles. Commands already in the command FIFO still execute, so a
       queued or staged write is lost but a write already in the FIFO still
       reaches the memory. Read data of the old epoch is dropped. After
       release, ``host_ready`` stays low until every read issued before the
       reset has come back and been dropped. This uses an in-flight read
       counter in ``clk_ctl``, counted up when a RD enters the command FIFO
       and down when its data is popped, which only the synchronised
       memory-side reset clears. The epoch bit alone is not enough, see
       ``epoch_double_reset``.
   * - Memory-side reset alone
     - ``rst_mem_n`` reaches ``clk_ctl`` through a reset synchroniser that
       asserts at once and releases on ``clk_ctl``. Its assertion empties
       both FIFOs on both sides, clears the in-flight counter and drops
       ``host_ready`` at once, so nothing is accepted into a crossing that
       is being emptied. The queues, the ROB and the scheduler with its push
       stages are flushed at the second or third ``clk_ctl`` edge, once the
       reset has passed a second synchroniser. The scheduler may issue until
       then, but nothing it issues enters the emptied command FIFO. Reads
       not yet returned are dropped and the host gets no ``host_rvalid`` for
       them. Writes not yet executed are lost. The controller leaves reset
       at the second or third ``clk_ctl`` edge after ``rst_mem_n`` rises,
       and ``host_ready`` can take a transfer one edge later. The memory
       side leaves reset at the second or third edge of its own clock,
       which is never slower than ``clk_ctl`` (Memory controller, section
       Clocks and modes), so it is out of reset before the controller can
       accept a request. The memory device itself keeps its contents.
   * - Scheduler priority
     - As stated: row hits, then reads before writes unless the write queue
       is at or above the watermark, then the oldest. An entry that has been
       the oldest for AGE_CAP cycles goes first, its bank takes no other
       entry but a hit on a row that no column command has used yet and that
       the capped entry does not hit itself, and its miss may close a used
       row whatever hits wait (see Wait bound).

Wait bound
----------

The stated priority alone gives no bound on the oldest entry's wait while
the host keeps sending. The first release's pipeline model showed it: the
oldest entry, a write below the watermark with a read of the same address
behind it, waited while reads to another row of its bank kept arriving, and
row hits to an open row passed an older miss until refresh closed the row.
An age cap alone did not cure it. With REFI 1, TRFC 8 and TRCD 7 or more,
refresh closed every new row before its column command, and a write miss
behind a stream of read hits waited until the ROB filled.

So the second release has three parts, all in the model:

* the age cap, which makes the oldest entry go first after AGE_CAP cycles;
* a capped miss may close a row that has served a column command, whatever
  hits wait, but not a row still unused, whose opener goes first;
* the refresh range TRFC + TRCD + 8 ≤ 16 · REFI, which the register file
  keeps, so that the first ACT after a REF is issued with more than TRCD
  cycles left before the next refresh, and its row is kept through that
  refresh until its column command.

The pipeline model checks that no entry stays the oldest for more than
WAIT_LIMIT cycles. At its sizes and timings, with AGE_CAP 4, the limit is
27 cycles and exact (``pipeline_wait_bound``), and without the cap the oldest
entry waits past any limit (``pipeline_no_cap``). Every
request is the oldest once, after at most 2 · QDEPTH − 1 entries ahead of it
have each been the oldest, which bounds its wait. The specification gives
the bound for the RTL's timers, FIFOs and clocks as a formula (section Wait
bound), and the testbench fails any request that waits longer.

Message model
-------------

``messages.m`` holds the host, the two queues with their dependency bits and
an age list, the write data, the ROB, the stages between issue and push,
the command FIFO, the memory with its contents, the read data FIFO, the
in-flight read counter and the epoch bit. The scheduler may issue any entry
without a dependency bit while the command FIFO has room and, for a read,
while a read credit is free, which covers every priority and every bank
timing. An issued command waits in one of two ordered stages (stage 3 and
the write data read of the RTL) until a separate rule pushes it, and the
room and the credit count it from its issue, as in the RTL. The in-flight
counter counts a read from its push, so that a controller reset drops a
staged read without miscounting. Bank state, ACT, PRE and REF carry no data
and are left to the pipeline model. Both resets are events that can happen
at any point, and both drop the staged commands.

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
     - the read credit keeps the read data FIFO from overflowing
   * - push into a full command FIFO
     - the room counts every staged command, as the FIFO's assertion does in
       the RTL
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
of 2 slots, 2 staged commands, a command FIFO of 2 words and a read data
FIFO of 1 word, shallower than the ROB as in the RTL. Two data values are
enough because the values written are chosen freely, so any wrong source of
data differs from the right one on some path.

Pipeline model
--------------

``pipeline.m`` has one rule per ``clk_ctl`` cycle, with or without a host
request, which advances all three stages together. It holds the queue
entries with addresses, the dependency matrix, the age list, per-bank state
(idle or one open row, whether that row has served a column command, whether
it is kept through refresh, and one timer), the refresh timer, the stage 2
register (the ready entries with their row hits, or a refresh command), the
stage 3 register, and the oldest entry and its wait count for the age cap,
one cycle behind as in the RTL.

Stage 1 reads the tables at the clock edge. With the refresh due it proposes
PRE for an open bank whose timer is 0 and whose row is not kept (an unused
row only once no kept row is left), or REF once every bank is idle and
stages 2 and 3 are empty. It marks every ready entry: valid, not entered in
this cycle, without dependency bits, its bank's timer at 0, a miss on an
open row only with no pending hit there, within the age cap's rules, and
while the refresh is due only a hit on a kept row. A row is kept when its
ACT is issued with more than one cycle left before the refresh falls due.
Stage 2 picks from the marks of a cycle earlier by the stated priority, a
capped oldest entry first. Stage 3 issues the command, updates the bank and,
for RD or WR, retires the entry and clears its column of dependency bits.
Stage 1 hides the entry in stage 3 and its bank (all banks for REF), and
stage 2 hides them once more. A request enters its queue in the cycle of the
rule that offers it, which stands for the RTL's request taken a cycle
earlier. Its dependency bits are found against the tables at the clock edge
with the accept mask, it is not ready in the cycle after, and no request
enters right after another, because every frame has at least two beats.

The timer is one counter per bank, loaded with 1 after ACT, PRE, WR and REF
and left at 0 after RD. A command may only go to a bank whose timer is 0.
The refresh interval is 8 cycles and the age cap 4 cycles. These are far
shorter than the real values, so that refresh and the cap fall on every
position of a request's life within a small state space (see Results for
why not shorter).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Holds when
   * - entry issued twice
     - stage 3 never issues RD or WR for a slot that is no longer valid
   * - ACT to an open bank, PRE to an idle bank, RD or WR to an idle bank or
       to a row that is not open, REF with a bank open
     - every bank's command sequence is legal
   * - command before the bank timer expired, REF before a bank timer expired
     - bank timing is kept
   * - row closed before its first column command
     - only refresh closes a row that no RD or WR has used, and never a
       kept one
   * - same-address order broken
     - no RD or WR issues while an older conflicting entry is queued
   * - dependency bits exact, oldest entry never blocked, age list exact
     - as in the message model
   * - oldest entry waited past the limit
     - no entry stays the oldest for more than 27 cycles
   * - no entry retired within the stall limit
     - with anything queued, some entry retires at least every 23 cycles

Sizes: 2 banks of 2 rows (4 addresses), read and write queues of 2 entries,
watermark 2, and watermark 1 in a second run. A run with queues of 3 entries
each explored about 22.6 million states in 290 s on 4 threads, with more
than two million still queued, and was stopped at the five-minute limit, so
the queues stay at 2. The ROB, the FIFOs and the resets are left to the message
model.

Results
-------

``make model`` builds every case with ``rumur --threads 4``, compiles it
with ``gcc -O2 -mcx16``, runs it with a limit of 300 s, and reads the
verifier's final status. The two models must report no error. Each switch of
a design decision and each planted fault must report exactly its expected
error, so every check is seen to fire. A switch that allows more than one
error runs on one thread, whose breadth-first search reports the shortest
counterexample in a fixed order. The target fails on anything else,
including a time-out or output without a verdict. The figures below are from
one ``make model`` of the models as they stand on a shared machine, which
took 18 min 57 s for all 20 cases, builds included. The longest single
case took 184 s.

The two models as written:

.. list-table::
   :header-rows: 1

   * - Case
     - States
     - Rules fired
     - Time (s)
     - Result
   * - messages
     - 4,869,088
     - 23,699,776
     - 95
     - no error found
   * - pipeline
     - 3,579,360
     - 32,214,240
     - 184
     - no error found
   * - pipeline_watermark_1 (writes first once one is queued)
     - 3,476,716
     - 31,290,444
     - 177
     - no error found

The switches and planted faults, each of which must stop at its own error:

.. list-table::
   :header-rows: 1

   * - Case
     - Change
     - Expected error
     - Time (s)
   * - messages_no_drain
     - no drain after a controller reset
     - stale read data reached the ROB
     - 0.3
   * - messages_no_credit
     - a RD issues without a read credit
     - read data FIFO overflow
     - 0.5
   * - messages_credit_at_push
     - the credit counts a read from its push, not its issue
     - read data FIFO overflow
     - 0.4
   * - messages_room_at_push
     - the room leaves out the staged commands
     - push into a full command FIFO
     - 0.1
   * - messages_no_dependency
     - scheduler ignores dependency bits
     - read returned data other than the last earlier write
     - 0.2
   * - messages_no_sequence
     - every read gets the same sequence number
     - read data out of host order
     - 0.4
   * - messages_rob_overlap
     - ROB tail does not advance
     - ROB slots used in one run from the head
     - 0.0
   * - pipeline_no_stage1_hide
     - stage 1 does not hide stage 3's entry and bank
     - row closed before its first column command
     - 0.3
   * - pipeline_no_stage2_hide
     - stage 2 does not hide them
     - command before the bank timer expired
     - 0.1
   * - pipeline_read_bypass
     - both hides dropped for RD only
     - entry issued twice
     - 5.1
   * - pipeline_ref_beside_pick
     - REF proposed while stage 2 holds candidates
     - REF with a bank open
     - 5.5
   * - pipeline_no_accept_mask
     - no accept mask
     - dependency bits name only older conflicting entries
     - 2.4
   * - pipeline_no_dependency
     - stage 1 ignores dependency bits
     - same-address order broken
     - 88
   * - pipeline_no_cap
     - age cap of 40 against a limit of 39
     - oldest entry waited past the limit
     - 152
   * - pipeline_cap_closes_unused_row
     - a capped miss closes a row that no column command has used
     - row closed before its first column command
     - 88
   * - pipeline_wait_bound
     - wait limit 26 instead of 27
     - oldest entry waited past the limit
     - 176
   * - pipeline_stall_bound
     - stall limit 22 instead of 23
     - no entry retired within the stall limit
     - 96

The wait limit of 27 cycles and the stall limit of 23 cycles are exact at
the model's sizes and timings: 26 and 22 fail, 27 and 23 pass. Both grow
with the age cap and the refresh interval. With AGE_CAP 3 and a refresh
interval of 6 the wait limit was 22, and with AGE_CAP 5 and the same
interval it lies between 27 and 30.

The first release's model refreshed every 6 cycles. With three stages that
leaves just room for one ACT and its column command after a REF, and a cap
of 3 then decides almost every pick, so that even without the dependency
check no order was broken and without the rule for unused rows no such row
was closed. The model therefore refreshes every 8 cycles and caps at 4,
where every planted fault shows. This is the model's own form of the
refresh range in the specification.

Counterexamples
---------------

Stage 2 without its hide (``pipeline_no_stage2_hide``). A single read to an
idle bank. Stage 2 picks its ACT from stage 1's marks, and in the same
cycle stage 1, whose stage 3 is still empty, marks the read again. In the
next cycle stage 2 picks the ACT a second time, and it reaches the bank
inside the first ACT's timer. This is the fault that the review found in the plan's one-stage
bypass. RD loads no timer, so dropping both hides for RD only
(``pipeline_read_bypass``) gives the other failure: a read's RD is picked
again while stage 3 issues it, and the entry is issued twice.

REF beside a pick (``pipeline_ref_beside_pick``). A read to an idle bank is
among stage 2's candidates when refresh falls due. Stage 1 sees every bank
closed and stage 3 empty and proposes REF, while stage 2 picks the read's
ACT in the same cycle. The ACT is issued first and the REF finds the bank
open. REF and PREA therefore wait until stages 2 and 3 are both empty.

A capped miss beside an unused row (``pipeline_cap_closes_unused_row``). A
read and two writes are queued after a REF, the read oldest. The writes are
at the watermark, so stage 2 picks a write's ACT, and that row is open but
unused when the read reaches the cap. With the cap's override of pending
hits applied to any row, the read's PRE closes the row before the write's
WR. The override is therefore kept to rows that have served a column
command, and a hit on the unused row may go beside the capped entry.

No cap (``pipeline_no_cap``). The oldest entry waits while younger entries
that the priority prefers keep its bank busy, and the wait exceeds any
limit that the model can hold.

The credit counted from the push (``messages_credit_at_push``). Two reads
issue while no read is yet counted in flight, both are pushed, and the
memory returns both lines into the one-word read data FIFO before the ROB
takes the first. The credit therefore counts a read from its issue. With
the room counted from the push (``messages_room_at_push``) two commands are
staged for one free word of the command FIFO, and the second push finds it
full, which the RTL's FIFO asserts against.

Removing the accept mask (``pipeline_no_accept_mask``). A read to address 1
is in stage 3 issuing its RD. In the same cycle a write to address 1 enters
its queue and sets a bit on the read, whose slot is freed at that edge. The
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

Each case is a named testbench scenario. The first ten come from the model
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
     - Reads to the open row of a bank, back to back, each accepted while
       the previous one's RD issues.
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
     - A write to A, a miss below the watermark, behind four reads of the
       open row of its bank, then 400 more reads of that row, then a read of
       A. Nothing depends on the write, so the host keeps sending.
     - Reads of the stream pass the write, the age cap lets the write out
       before the stream ends and within its wait bound, and the read of A
       returns the write's data. Run on bank 0 and on bank 1.
   * - capped_beside_opener
     - A write miss, then a read of another row of the same bank, which is
       preferred and opens its row first. TRCD is AGE_CAP + 60, so the write
       is capped while the read waits for its RD. Run on bank 0 and on
       bank 1.
     - The read's RD before the write's PRE, and no row closed before its
       first RD or WR.
   * - capped_beside_write_opener
     - The same with the roles changed: a read miss, two writes to its line
       in write slots 0 and 1, and a write of another row in write slot 2,
       whose ACT goes first with WMARK at 1 and TRP at 40.
     - The opener's WR before the read's PRE, and no row closed before its
       first RD or WR.
   * - refresh_after_activate
     - Reads to two banks, timed so that refresh falls due just after their
       ACTs.
     - PRE to both banks, REF, ACT to both again, then both RDs. No RD or WR
       between refresh due and REF.
   * - refresh_beside_pick
     - With REFI 2, a read of an idle bank started one cycle later in each
       of 48 rounds after the last REF, so that in one round refresh falls
       due as stage 2 picks its ACT.
     - No REF while a bank is open.
   * - read_burst_room
     - RDEPTH reads to one open row back to back, with the memory side 64
       times faster than ``clk_ctl``.
     - Every word reaches the host in order, and the read data FIFO's
       assertion never sees a push into a full FIFO.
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
   * - read_passes_older_write
     - Two reads of bank 1 behind a TRCD of 250, then a read that opens a
       row of bank 0 with a TRCD of 100, a write to that row and a read of
       it in read slot 3.
     - The younger read's RD before the older write's WR, since reads are
       preferred.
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
     - The write queue filled past the watermark, then reads, all to one row
       behind long TRP and TRCD. The writes come first, because the oldest
       entry reaches the age cap during the wait and goes first in any case.
     - Writes go before reads until the write queue is below the watermark.
   * - hit_stream
     - A row miss, then row hits to another row of the same bank.
     - The hits pass the miss, until the miss reaches the age cap at full
       size.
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
       third ``clk_ctl`` edge after its release. Dropped reads give no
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
tRP, tRAS and tWR spacings, and its refresh interval and age cap are far
below the RTL's.

For the second release they also leave out:

* queues of 3 entries, which ran past the five-minute limit (see Pipeline
  model);
* the waits for the command FIFO's room and for read credits, which the
  pipeline model does not have, so its wait limit holds for an unhindered
  memory side, and the specification's bound adds them as its D terms;
* the refresh range itself, which only the register file and the
  testbench check, and the register values that reach it;
* the bank timers' and the refresh counter's start once a command is seen
  to leave the command FIFO, which the pipeline model, having no FIFO,
  folds into the issue, and with it a kept row still unused when refresh
  falls due: at the model's timings every kept row has its column command
  first, so the model checks only that keeping rows breaks no other rule;
* the cycle between a request's last beat and its entry into the queue,
  which the pipeline model folds into the request, and the three push
  stages and the SRAM flip-flops, which the message model reduces to two
  ordered stages and the pipeline model leaves out.

So the bound is checked in its structure by the pipeline model and with the
RTL's own figures only by the testbench.
