ECC datapath
============

The ECC datapath (``ecc``) is the second test block of pardalote. It keeps a
small store of wide words in flip-flops. Each word is four codewords side
by side (LANES in the RTL), each of 128 data bits protected by a SECDED
code. A scrubber reads,
corrects and writes back one word in every cycle that the host leaves free.
The host writes and reads whole words over a narrow port, a byte a beat, and
can ask for one or two stored bits to be inverted as a word is written,
which is how errors get into the store. Error counters and status sit on a
register bus. The block has one clock and no macros, and comes to about
22,000 standard cells, most of them busy in every cycle. A reduced
configuration (``ecc_small``) with the same ports serves for quick runs.

This document is the specification. The bench (``tb/ecc_tb.sv``) checks the
design against it, and the signoff limits file (``signoff/ecc.limits.toml``)
carries its timing targets and port budgets.

The code
--------

A codeword holds DATA_W data bits in its bits DATA_W − 1 to 0 and R check
bits in its bits N − 1 to DATA_W, with N = DATA_W + R. The code is a Hsiao
code, a SECDED code whose parity-check matrix H has only odd-weight columns.
R is the smallest number of check bits with at least DATA_W odd-weight
columns of weight three or more, that is with 2\ :sup:`R−1` − R ≥ DATA_W.
That gives R = 9 and N = 137 for DATA_W = 128, and R = 7 and N = 39 for the
reduced configuration's DATA_W = 32.

H has R rows and N columns, and column p belongs to codeword bit p.

- Data bit i has the i-th R-bit value of odd weight three or more, counting
  from 0, with the values ordered first by weight and then by value. At full
  size bits 0 to 83 take the 84 values of weight three and bits 84 to 127
  the 44 smallest values of weight five.
- Check bit j, at codeword bit DATA_W + j, has the unit column with only
  row j set.

For example, at full size data bits 0 to 5 have the columns 0x007, 0x00b,
0x00d, 0x00e, 0x013 and 0x015, bit 83 has 0x1c0, bit 84 has 0x01f and bit
127 has 0x0d9. Rows 0 to 8 of H cover 59, 58, 58, 57, 57, 53, 51, 51 and 28
data bits, plus their own check bit.

Check bit j of a written codeword is the XOR of the data bits whose column
has row j set. The syndrome of a stored codeword c is H·c over GF(2), which
is zero for a valid codeword, and the checker decodes it as follows.

.. list-table:: Syndrome decoding
   :header-rows: 1

   * - Syndrome
     - Outcome
     - Corrected codeword
   * - zero
     - clean
     - c
   * - equal to column p of H
     - single error at bit p
     - c with bit p inverted
   * - any other value
     - uncorrectable
     - c unchanged

Every column has odd weight, so two errors in one codeword give a nonzero
even-weight syndrome, which is never a column. A double error is therefore
always reported as uncorrectable and never miscorrected. Errors of three or
more bits are outside the code's promise.

Operation
---------

The store holds DEPTH words. A word has LANES lanes, and lane l holds one
codeword, so a word carries LANES · DATA_W data bits and is stored in
LANES · N flip-flops. Stored bit q of a word is bit p = q mod N of lane
l = q div N. The store has one read port and one write port, each a whole
word wide, and both serve the host and the scrubber.

Every access to the store reads a word into the read stage, and in the next
cycle one checker for each lane decodes the word held there. In every cycle
in which the host does not read, the scrubber reads the word at its pointer
and moves the pointer on by one, wrapping after the last word. In the cycle
after, it writes the corrected word back through the write port and counts
what the checkers found. A lane that is uncorrectable is written back
unchanged. A host read takes the read port for one cycle in place of the
scrubber, and the checkers' corrected data and outcomes are returned to the
host. A host write takes the write port for one cycle. Each of its lanes is
encoded, the asked-for stored bits are inverted, and the word is written.

With GAP at 0 (see Registers) and no host reads, the scrubber covers the
whole store every DEPTH cycles, 8 at full size.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Contents
   * - ``ecc``
     - store, read stage, checkers, scrubber, write port, events
   * - ``ecc_host``
     - host frames, word assembly, flip positions, read return
   * - ``ecc_encode``
     - check bits of one lane
   * - ``ecc_check``
     - syndrome, decoding and correction of one codeword
   * - ``ecc_regs``
     - register bus, control registers, counters and status
   * - ``ecc_reset_sync``
     - reset synchroniser
   * - ``ecc_pkg``
     - the matrix H

Ports
-----

.. list-table:: Ports
   :header-rows: 1

   * - Name
     - Direction
     - Width
     - Description
   * - clk
     - in
     - 1
     - core clock
   * - rst_n
     - in
     - 1
     - reset, active low, asynchronous
   * - host_valid
     - in
     - 1
     - a frame beat is on host_data
   * - host_ready
     - out
     - 1
     - the beat is taken at this edge if host_valid is high
   * - host_data
     - in
     - 8
     - frame beat
   * - host_rvalid
     - out
     - 1
     - a read return beat is on host_rdata
   * - host_rdata
     - out
     - 8
     - read return beat
   * - reg_valid
     - in
     - 1
     - a register beat is offered
   * - reg_write
     - in
     - 1
     - the frame is a write (sampled with the address beat)
   * - reg_data
     - in
     - 4
     - address or write data beat
   * - reg_ready
     - out
     - 1
     - the beat is taken at this edge if reg_valid is high
   * - reg_rdata
     - out
     - 4
     - read data beat

Every port but rst_n is sampled on, or changes after, the rising edge of
clk. The RTL takes the host port's width as the parameter HOST_W, which is
8 in both configurations, and the frames below are given for that width.

Host port
---------

A host access is one frame of byte beats on ``host_data``. A beat moves on
a rising edge of clk where ``host_valid`` and ``host_ready`` are both high,
and the host may drop ``host_valid`` between beats.

.. list-table:: Frame
   :header-rows: 1

   * - Field
     - Beats
     - Content
   * - header
     - 1
     - bits 7:6 the operation, bits 5:0 the word address
   * - first position
     - 2, for operations 2 and 3
     - stored bit q to invert, high byte first
   * - second position
     - 2, for operation 3
     - another stored bit to invert
   * - data
     - LANES · DATA_W / 8, for operations 1 to 3
     - the word, lowest byte first

.. list-table:: Operations
   :header-rows: 1

   * - Code
     - Operation
   * - 0
     - read
   * - 1
     - write
   * - 2
     - write with the stored bit at the first position inverted
   * - 3
     - write with the stored bits at both positions inverted

The word address is taken modulo DEPTH, so its bits from log2(DEPTH) up are
ignored. A position of LANES · N or more inverts nothing, and two equal
positions invert that one bit. Two positions in one lane make a double
error, and two in different lanes make a single error in each.

For example, at full size a write of word 5 with stored bit 3 (lane 0, bit
3) and stored bit 404 (lane 2, bit 130, a check bit) inverted is the beats
0xc5, 0x00, 0x03, 0x01, 0x94 and then the 64 bytes of the word. A read of
word 5 is the single beat 0x05.

A write is done in the cycle after its last beat, so a read whose frame
follows it sees the new word. A read returns 1 + LANES · DATA_W / 8 beats
(65 at full size) with ``host_rvalid`` high in consecutive cycles. The first
beat is the status, with bit l set if lane l had a single error and bit
LANES + l set if lane l was uncorrectable, and the other bits 0. The rest is
the data, lowest byte first, corrected where a lane had a single error and
as stored where it was uncorrectable. There is no back-pressure on read
data.

Reads are issued one at a time and in order. A read is issued in the cycle
after its header if no read is in the checkers and no return is under way,
and otherwise in the cycle after the last beat of the return in progress.
Its first return beat comes two cycles after it is issued. While a read
waits to be issued, ``host_ready`` is low for the header beat of the next
frame, so no frame overtakes it. That is the only back-pressure of the host
port: position and data beats, and any header while no read waits, are
always taken.

For example, a read whose header is taken in cycle h with the port idle is
issued in cycle h + 1 and returns in cycles h + 3 to h + 67. The header of a
second read can be taken in cycle h + 1, and that read is issued in cycle
h + 68, after the first return's last beat, and returns from cycle h + 70.
A header offered in cycles h + 2 to h + 67 waits.

Scrubber and collisions
-----------------------

The host has priority on both ports. A host read takes the read port, and
the scrubber's pointer waits for a cycle. A host write takes the write port,
and a scrub write-back that meets it in the same cycle is dropped, whatever
its word. A scrub write-back is also dropped when the host wrote the same
word in the cycle in which the scrubber read it, because the read stage then
holds the word as it was before that write. A dropped write-back counts
nothing, and its word is next scrubbed when the pointer comes round again.

.. list-table:: Collisions on one word
   :header-rows: 1

   * - Case
     - Outcome
   * - host write of word a in the cycle of the scrub write-back of word a
     - the host's word is stored, and the scrub write-back is dropped
   * - host write of word a in the cycle of the scrub read of word a
     - the host's word is stored, and the scrub write-back of word a in the
       next cycle is dropped
   * - host read of word a in the cycle of the scrub write-back of word a,
       which corrects a lane
     - the host read sees the word as stored before the write-back, so it
       returns corrected data with that lane's status bit set, and the error
       is counted in both SCORR and HCORR
   * - host read of word a after that write-back
     - clean status, the same data

No host write is lost to the scrubber, and no stale word is written back
over a host write. A write frame takes at least 1 + LANES · DATA_W / 8
beats, so the scrubber loses at most two write-backs to each host write.

Register bus
------------

A register access is a frame of three beats on ``reg_data``, each taken on a
rising edge of clk where ``reg_valid`` and ``reg_ready`` are both high.
Beat 0 is the register address, and ``reg_write`` is sampled with it. For a
write, beats 1 and 2 carry the data, low nibble first, and the register is
written at the edge that takes beat 2. For a read, the register is sampled
at the edge that takes beat 0, and ``reg_rdata`` carries the low nibble of
that value from then until beat 1 is taken, and the high nibble from then
until beat 2 is taken. ``reg_rdata`` is 0 at all other times, in write
frames too. ``reg_ready`` is high whenever the block is out of reset, so
the bus master sets the pace.

.. list-table:: Registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x0
     - CTRL
     - rw
     - 0x01
     - bit 0 enables the scrubber; bits 7:1 read 0
   * - 0x1
     - GAP
     - rw
     - 0
     - idle cycles after each scrub read
   * - 0x2
     - STATUS
     - rw1c
     - 0
     - bit 0 a corrected error seen, bit 1 an uncorrectable codeword seen,
       bit 2 a scrub pass ended; a write of 1 clears a bit
   * - 0x3
     - PASSES
     - ro
     - 0
     - scrub passes ended, modulo 256
   * - 0x4, 0x5
     - SCORR
     - rc
     - 0
     - codewords corrected by the scrubber, low and high byte
   * - 0x6, 0x7
     - SUNC
     - rc
     - 0
     - uncorrectable codewords found by the scrubber
   * - 0x8, 0x9
     - HCORR
     - rc
     - 0
     - corrected codewords returned to the host
   * - 0xa, 0xb
     - HUNC
     - rc
     - 0
     - uncorrectable codewords returned to the host
   * - 0xc
     - ELOC
     - ro
     - 0
     - ``{word, lane}`` of the last codeword in error that the scrubber
       wrote back
   * - 0xd
     - ESYN
     - ro
     - 0
     - syndrome bits 7:0 of that codeword
   * - 0xe
     - EKIND
     - ro
     - 0
     - bit 0 syndrome bit 8, bit 7 set if that codeword was uncorrectable
   * - 0xf
     -
     - ro
     - 0
     - reads 0

The counters are 16 bits wide and wrap. They count codewords: a write-back
or a host read with errors in two lanes adds two. A write to either byte of
a counter clears the whole counter (``rc``), and a count in the same cycle
is then lost. A STATUS bit whose event comes in the cycle of a write that
clears it stays set. Writes to read-only addresses are ignored. When several
lanes of one write-back are in error, ELOC, ESYN and EKIND record the lowest
of them. A 16-bit counter is read in two accesses, so it can change between
them. In the reduced configuration the syndrome has 7 bits and EKIND bit 0
reads 0.

A pass ends with the scrub read of the last word. The scrub pointer starts
at word 0 after reset, and GAP = g spaces scrub reads g + 1 cycles apart. A
new GAP takes effect once the count from the old one has run out. Clearing
CTRL bit 0 stops new scrub reads, and a scrub already in the read stage
still completes.

Reset
-----

``rst_n`` is asserted low asynchronously and released through a two-flop
synchroniser, so the block leaves reset at the second rising edge of clk
after ``rst_n`` rises. Reset clears every flip-flop of the block:

- every stored codeword, to all zeros, which is the valid codeword of zero
  data;
- any frame in progress, a waiting read and a read return;
- the scrub pointer, the registers (to the reset values above) and the
  counters.

No port takes a transfer in reset. ``host_ready``, ``host_rvalid`` and
``reg_ready`` are low from the assertion of ``rst_n`` until the second
rising edge after its release. ``host_ready`` and ``reg_ready`` are high in
the cycle after that edge, so a beat offered then is taken.

Clock and port timing
---------------------

The block has one clock, ``clk``, with a period of 10 ns, and the register
bus runs on it. Clock uncertainty is 0.2 ns for setup and 0.05 ns for hold.

We chose the period for the slow corner (1.08 V, 125 °C) with the stock
flow. The longest paths run from the read stage through a lane's syndrome
tree (six or seven levels of XOR), the syndrome's fan-out to the N column
comparators and the correction, into the store's write data or the event
counters. A trial placement of the estimate's netlist (next section) with
the platform's RC estimates and timing repair, asked for 5 ns, reached
6.1 ns at that corner with the 5% late derate and an ideal clock. The
10 ns period leaves about 4 ns for the clock tree, routing and the
uncertainty.

Every host and register port gets 40% of the period outside the block
(assumed), and the block keeps 60%. The outside hold budget is 5% of the
period for inputs and 0 for outputs. That is 4.0 ns of input and output
delay, with an input hold delay of 0.5 ns. Ports are driven by
``sg13g2_buf_4`` and load 10 fF (assumed). ``rst_n`` is asynchronous and is
bounded at one period up to its synchroniser. The design has no multicycle
or false path inside the clock.

Workload
--------

The workload run (``+test=workload``) sets the activity for power. The host
offers frames back to back, with ``host_valid`` high in every cycle, and
draws each frame as follows.

.. list-table:: Workload frames
   :header-rows: 1

   * - Frame
     - Share
   * - read
     - 1/4
   * - write with no bit inverted
     - 1/8
   * - write with one stored bit inverted, drawn over all LANES · N
     - 1/4
   * - write with two different bits of one lane inverted, lane and bits
       drawn uniformly
     - 3/8

Addresses and data are drawn uniformly. The scrubber runs in every free
cycle (GAP = 0). The run sends 600 frames at full size and 300 in the reduced
configuration, with clk at 10 ns, and prints the cycles from the first
frame until the last frame is taken and returned (``FIGURE cycles``).

At these rates write data beats take most of the host's cycles, so the
encoders see a new byte of their word in nearly every cycle. The scrubber
reads a different word in nearly every cycle. A single error lasts only
until the scrubber reaches its word, but a double error stays until the
word is written again, so half of the writes leave one and about half of
the words hold one at any time, each with its own syndrome. Consecutive
scrub reads therefore bring different syndromes, and the syndrome, decoding
and correction trees of every lane switch in nearly every cycle.

Configurations
--------------

.. list-table:: Parameters
   :header-rows: 1

   * - Parameter
     - ecc
     - ecc_small
   * - DATA_W (data bits of a codeword)
     - 128
     - 32
   * - LANES (codewords of a word, checkers, encoders)
     - 4
     - 2
   * - DEPTH (words)
     - 8
     - 8
   * - HOST_W
     - 8
     - 8
   * - word, data bits
     - 512
     - 64
   * - word, stored bits
     - 548
     - 78

We size the full block by its function. A word of four lanes is 512 data
bits, as wide as a line of a wide on-chip memory, and four checkers and four
encoders work side by side on it. Eight words let the scrubber cover the
store in eight cycles, so every word is checked several times during one
write frame of 65 beats, and the 4,384 stored bits stay a modest part of
the block.

Size and pins
-------------

Until the flow exists, the size comes from a generic synthesis of the RTL
with ABC onto the kit's typical cells (``make ecc-synth-estimate``), which
leaves no buffers. The flow's own synthesis will give the real figures. The
project plans the block at about 24,000 cells, the planned size in the
limits file, and the estimate lies 8% below that.

.. list-table:: Size estimate
   :header-rows: 1

   * - Figure
     - ecc
     - ecc_small
   * - standard cells
     - 22,135
     - 4,274
   * - of which flip-flops
     - 6,179
     - 1,040
   * - standard-cell area A
     - 548,416 µm²
     - 88,746 µm²

The die is pad-limited. With N pad slots a side the block outline is a
square of 100 · N − 90 µm, and at 65% utilization the core needs a side of
√(A / 0.65), so

    N = ceil((√(A / 0.65) + 90) / 100)

For the full block √(548,416 / 0.65) = 918.5 µm, so N = ceil(10.09) = 11,
with 44 pad slots and an outline of 1,020 µm. The tree and timing repair
usually add 15% to 20% to the area, which brings the utilization of the
core inside that outline near 65%.

Of the 44 slots, 12 carry supplies (next section), which leaves 32 signal
pads, exactly the ports above. That is why the host port is a byte wide and
a 512-bit word takes 64 beats, and why the register bus is a nibble wide.

The reduced block has the same 32 ports. Its area alone would need only
N = ceil((√(88,746 / 0.65) + 90) / 100) = 5, but 32 signal pads and one pad
for each of VDD, VSS, IOVDD and IOVSS need 36 slots, so its ring has 9 slots
a side and an outline of 810 µm.

Supply pads and drop budget
---------------------------

We give two slots to each IO supply net (IOVDD and IOVSS), one on each half
of the ring, as the memory controller does. The core's current sets the
number of core supply pads. We assume a core supply pad (sg13g2_IOPadVdd or
sg13g2_IOPadVss) may carry 50 mA (assumed; the IO library's documents give
no rating).

OpenSTA's power report on the estimate's netlist at 10 ns, with every net
toggling in one cycle in ten, gives 64 mW, 78% of it in the flip-flops.
With the clock tree and wires we plan on 80 mW (estimated), so
67 mA a net enter the core. That needs two pads a net by the rating, and we
give four, one of each net on every side, so each carries about 17 mA (a
third of the rating) and no cell is more than half a side from a feed. The
start's judged power at the workload replaces this estimate once the flow
has run.

The specification's limit is 5% of the 1.2 V supply, 60 mV, on each net.
The chip level and the block share it, because their drops add. As for the
memory controller, the chip level is the pad, which we assume at 0.1 Ω from
its bond pad to its core-side rail (assumed; the kit gives no figure), and
the 45 µm joint from the pad's rail to the core ring on TopMetal1 and
TopMetal2, 0.0054 Ω. Each pad carries 17 mA, so the chip level takes

    17 mA × (0.1 Ω + 0.0054 Ω) = 1.8 mV

and every standard cell has 58.2 mV. The block has no SRAM, so there is no
second class.

Verification
------------

The bench drives the host port and the register bus and keeps a reference
model of its own. It builds H from the rule above, encodes and decodes each
lane, and holds every stored codeword as written, with the inverted bits.
Every returned word is checked lane by lane against that model: clean lanes
must come back clean, a lane with one inverted bit must come back corrected,
and a lane with two must come back uncorrectable with its stored data. A
single error may also come back clean once the scrubber may have corrected
it, and is then taken as corrected in the model. Where the scrubber has been
off since the write, the status must be exact.

The bench also keeps a cycle model of the host port. It knows when each read
must be issued, fails a return that starts in any other cycle, and fails
``host_ready`` in any cycle where it differs from the rule under Host port.
It checks that ``host_ready``, ``host_rvalid`` and ``reg_ready`` are low in
reset and for two edges after it, and high in the cycle after. Host
counters are checked against the statuses that the bench saw. A watchdog
ends a run that stops making progress.

.. list-table:: Bench runs
   :header-rows: 1

   * - Run
     - What it does
   * - ``+test=workload``
     - the workload above; prints ``FIGURE cycles``
   * - ``+test=single``
     - with the scrubber off, every stored bit inverted once as the first
       and once as the second position, two lanes a word; each word read
       back with exact status, then every fourth round scrubbed for two
       passes, SCORR checked exactly and each word read back clean
   * - ``+test=double``
     - with the scrubber off, two bits of one lane inverted: every pair in
       every lane in the reduced configuration, and at full size each check
       bit of each lane with a random bit and 300 random pairs; each word
       read back uncorrectable with its stored data. At full size also
       every bit paired with every check bit in every lane, whose syndromes
       lie one bit from a column, scrubbed with SCORR held at zero. Then
       SUNC must count exactly the passes over a word with a double error,
       and again after about 300 passes, and no data may change
   * - ``+test=collide``
     - every word but one holding a single error, that word rewritten, and
       the scrubber started at each offset from a pass before the write
       lands to just after it, so the write meets the scrub write-back of
       another word and the scrub read or write-back of its own; the word
       is read back at once and two passes later, and SCORR must count each
       error once. Then a word with a single error read at every offset
       after the scrubber starts, where some reads must see the error
       corrected by the checker and some the word already scrubbed
   * - ``+test=backpressure``
     - back-to-back reads and writes with ``host_valid`` always high, then
       with 30% stalls, against the cycle model of ``host_ready``
   * - ``+test=reset``
     - six resets in mid-traffic, during write frames, waiting reads and
       returns, each followed by a frame and a register read offered from
       the release on; the store must read back zero and clean and the
       registers at their reset values
   * - ``+test=regs``
     - every read-write register, writes to the read-only ones, the scrub
       pace for three values of GAP, STATUS set and cleared bit by bit,
       ELOC, ESYN and EKIND for a single error, a double error and errors
       in two lanes of one word, each counter cleared through its low or
       its high byte, and the scrub order, one correction at a time with
       GAP at 40
   * - ``+test=random +seed=1``, ``+seed=2``
     - 400 random frames with 20% stalls, positions beyond the word and
       equal positions among them, random GAP and scrubber on or off

Results
-------

The judge's function group was run on both configurations (``make
ecc-small-function`` and ``make ecc-function``, with 4 cores), with the
estimate's netlist standing in for the flow's.

.. list-table:: Function checks (``signoff run --only function``)
   :header-rows: 1

   * - Check
     - ecc
     - ecc_small
   * - design
     - fails on one item: the flow's configuration and constraints
       (``flow/ecc/``) do not exist yet; the other 13 items pass
     - the same
   * - bench
     - pass, 12 of 12 items; ``FIGURE cycles`` 34,411
     - pass, 12 of 12 items; ``FIGURE cycles`` 2,862
   * - coverage
     - lines 100%, branches 99.0%
     - lines 100%, branches 99.0%
   * - mutants
     - 30 of 30 caught, and 20 of 20 in control logic
     - 28 of 30 caught, and 20 of 20 in control logic
   * - gatesim, synthesised netlist
     - pass, all 9 runs from all four starts
     - pass, all 9 runs from all four starts
   * - gatesim, final netlist
     - not run: there is no layout yet
     - not run

At full size the judge proved that three drawn mutants, all in the host
port's test for the end of a field, change no output, and drew others in
their place.

The two survivors of the reduced run are real faults that the bench does
not reach. One ignores bit 13 of the first position in the comparator of a
single stored bit, and the bench sets bit 13 for one stored bit only. The
other is bit 11 of the HUNC counter, which no run takes past 2,047.

Known limits
------------

The bench has no cycle model of the scrubber, so the status of a lane with
a single error is checked exactly only where the scrubber was off since the
write. Elsewhere a clean status is taken as the scrubber's correction.

No run takes a counter past 2,047, so bits 11 to 15 of the counters are
not checked.

The timing and power figures above come from the estimate's netlist, not
from the flow. The start's timing and judged power replace them.
