ECC datapath
============

The ECC datapath (``ecc``) is the second test block of pardalote. It keeps a
small store of wide words in flip-flops. Each word is four codewords side
by side (LANES in the RTL), each of 128 data bits protected by a SECDED
code. A scrubber reads, corrects and writes back one word in every cycle
that the host leaves free. The host writes and reads whole words over a
narrow port, a byte a beat, and can ask for one or two stored bits to be
inverted as a word is written, which is how errors get into the store.
Error counters and status sit on a register bus. The block has one clock
and no macros, and the flow's synthesis makes 22,331 standard cells of it.
A reduced configuration (``ecc_small``) with the same ports serves for
quick runs.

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
always reported as uncorrectable and never miscorrected.

Errors of three bits are outside the code's promise, and the table gives
them no safe outcome. Their syndrome has odd weight, and it is often a
column, so the checker reports a single error and inverts a fourth bit.

.. list-table:: Outcome of the triple errors (all C(N, 3) of them)
   :header-rows: 1

   * - Syndrome
     - ecc (419,220)
     - ecc_small (9,139)
   * - a data column: a fourth bit inverted, reported corrected
     - 231,003 (55.1%)
     - 4,463 (48.8%)
   * - a check column: a check bit inverted, reported corrected
     - 17,229 (4.1%)
     - 1,037 (11.3%)
   * - no column: reported uncorrectable
     - 170,988 (40.8%)
     - 3,639 (39.8%)

In the first two cases the scrubber writes back a valid codeword that is
three or four bits from the one written, and the word reads clean from then
on. The host port injects at most two errors in a word, so no port can
reach these syndromes. The checker's unit bench (Verification) applies them
directly.

Operation
---------

The store holds DEPTH words. A word has LANES lanes, and lane l holds one
codeword, so a word carries LANES · DATA_W data bits and is stored in
LANES · N flip-flops. Stored bit q of a word is bit p = q mod N of lane
l = q div N, and data bit i of a word, as the host writes and reads it, is
data bit i mod DATA_W of lane i div DATA_W. The store has one read port and
one write port, each a whole word wide, and both serve the host and the
scrubber.

Every access to the store reads a word into the read stage, and in the next
cycle one checker for each lane decodes the word held there. In every cycle
in which the scrubber is free (next section) it reads the word at its
pointer and moves the pointer on by one, wrapping after the last word. In
the cycle after, it writes the corrected word back through the write port.
A lane that is uncorrectable is written back unchanged. A host read takes
the read port for one cycle, and the checkers' corrected data and outcomes
are returned to the host. A host write takes the write port for one cycle.
Each of its lanes is encoded, the asked-for stored bits are inverted, and
the word is written.

With GAP at 0 (see Registers) and no host traffic, the scrubber covers the
whole store every DEPTH cycles, 4 at full size.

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
and the host may drop ``host_valid`` between beats. Frames carry no start
marker, so the block and the host must agree on where each frame begins
(see Reset).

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

The word address is taken modulo DEPTH. A position of LANES · N or more
inverts nothing, and two equal positions invert that one bit. Two positions
in one lane make a double error, and two in different lanes make a single
error in each.

For example, at full size a write of word 3 with stored bit 3 (lane 0, bit
3) and stored bit 404 (lane 2, bit 130, a check bit) inverted, whose data
bytes are 0x00 to 0x3f, is the beats 0xc3, 0x00, 0x03, 0x01, 0x94 and then
0x00, 0x01, ... 0x3f. A read of word 3 is the single beat 0x03. With the
scrubber off it returns the status 0x05 (single errors in lanes 0 and 2)
and then the bytes 0x00 to 0x3f, since lane 0's error is corrected and
lane 2's lies in a check bit.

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

For example, a read whose header is taken at the edge that ends cycle h,
with the port idle, is issued in cycle h + 1 and returns in cycles h + 3 to
h + 67. The header of a second read can be taken in cycle h + 1, and that
read is issued in cycle h + 68, after the first return's last beat, and
returns from cycle h + 70. A header offered in cycles h + 2 to h + 67 waits.

Scrubber
--------

The host has priority on both ports, and the scrubber gives way before it
reads, never after. It does not read in these cycles:

- a cycle in which a host read is issued, because the read takes the read
  port;
- the cycle in which the host port takes the last beat of a write frame,
  because that write takes the write port in the next cycle, when the
  scrub write-back would fall;
- the cycle in which a host write goes to the store, because the read stage
  would then hold the word as it was before the write.

The pointer waits in those cycles, and the GAP count runs on, as it also
does while the scrubber is off. A scrub write-back therefore never meets a
host write, and never carries a word that the host has written since the
scrub read. No write-back is dropped, and every scrub read is counted.
GAP = g spaces scrub reads at least g + 1 cycles apart, so a pass over the
store takes at most DEPTH · (g + 1) cycles plus one for each host read
issued and two for each host write done meanwhile. A host that writes
back to back whose frame period equals the scrub period (g = 64 with plain
65-beat writes, say) delays each scrub read by two cycles and cannot starve
the scrubber.

A host read of a word in the cycle of that word's scrub write-back reads
the store before the write-back lands. It returns corrected data with that
lane's status bit set, and the error is counted in both SCORR and HCORR. A
host read after the write-back returns the same data with a clean status.

A word's uncorrectable lanes change only when the host writes it, because
the scrubber writes them back unchanged. The block keeps one flag for each
word, set when a scrub write-back of that word finds an uncorrectable lane
and cleared when the host writes the word. While the flag is set, the
scrubber reports none of the word's uncorrectable lanes: they add nothing
to SUNC, set no STATUS bit and are not recorded in ELOC. Each uncorrectable
codeword is therefore reported once, on the first pass after its write.
Host reads report every uncorrectable lane that they return.

A pass ends with the scrub read of the last word. The scrub pointer starts
at word 0 after reset. A new GAP takes effect once the count from the old
one has run out. Clearing CTRL bit 0 stops new scrub reads, and a scrub
already in the read stage still completes.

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
       each by the scrubber or a host read, bit 2 a scrub pass ended; a
       write of 1 clears a bit
   * - 0x3
     - PASSES
     - ro
     - 0
     - scrub passes ended, modulo 256
   * - 0x4, 0x5
     - SCORR
     - ro, wc
     - 0
     - codewords corrected by the scrubber, low and high byte
   * - 0x6, 0x7
     - SUNC
     - ro, wc
     - 0
     - uncorrectable codewords reported by the scrubber, each once
   * - 0x8, 0x9
     - HCORR
     - ro, wc
     - 0
     - corrected codewords returned to the host
   * - 0xa, 0xb
     - HUNC
     - ro, wc
     - 0
     - uncorrectable codewords returned to the host
   * - 0xc
     - ELOC
     - ro
     - 0
     - ``{word, lane}`` of the recorded codeword
   * - 0xd
     - ESYN
     - ro
     - 0
     - syndrome bits 7:0 of the recorded codeword
   * - 0xe
     - EKIND
     - ro
     - 0
     - bit 0 syndrome bit 8, bit 6 set while a codeword is recorded, bit 7
       set if it was uncorrectable
   * - 0xf
     -
     - ro
     - 0
     - reads 0

The counters are 16 bits wide and saturate at 0xffff. They count codewords:
a write-back or a host read with errors in two lanes adds two. A read of a
counter's low byte returns bits 7:0 and latches the whole count, and a read
of its high byte returns bits 15:8 of the latched count, so a counter read
low byte first is one consistent value. A write of any data to either byte
(``wc``, write to clear) subtracts the latched count and empties the latch,
so that only what was read is cleared. Events counted between the read and
the write, the write's own cycle included, remain. A second write subtracts
nothing. A counter that has saturated reads at most the true count.

ELOC, ESYN and EKIND record the first codeword in error that the scrubber
writes back after reset, or after the last write to STATUS with bit 0 or 1
set, and hold it until the next such write, so the three always describe
the same codeword. EKIND bit 6 shows that a record is held. An error in the
cycle of that write is recorded. When several lanes of one write-back are
in error, the lowest of them is recorded. A clearing write does not change
the three registers, only EKIND bit 6.

The counters and STATUS bits 0 and 1 take an event at the end of the cycle
after the checkers found it, that is the cycle after a scrub write-back or
after the checkers' cycle of a host read. A scrub event therefore reaches
them one cycle after ELOC, ESYN and EKIND take their record. PASSES and
STATUS bit 2 take the end of a pass at the end of the cycle after the scrub
read of the last word.

A STATUS bit whose event comes in the cycle of a write that clears it stays
set. Writes to read-only addresses are ignored. PASSES wraps, and software
takes the difference of two reads. In the reduced configuration the
syndrome has 7 bits and EKIND bit 0 reads 0.

Reset
-----

``rst_n`` is asserted low asynchronously and released through a two-flop
synchroniser, so the block leaves reset at the second rising edge of clk
after ``rst_n`` rises. Reset clears every flip-flop of the block:

- every stored codeword, to all zeros, which is the valid codeword of zero
  data;
- any frame in progress, a waiting read and a read return;
- the scrub pointer, the uncorrectable flags, the registers (to the reset
  values above), the counters and their latches.

No port takes a transfer in reset. ``host_ready``, ``host_rvalid`` and
``reg_ready`` are low from the assertion of ``rst_n`` until the second
rising edge after its release. ``host_ready`` and ``reg_ready`` are high in
the cycle after that edge, so a beat offered then is taken.

The host and the register bus master must treat a reset as the end of any
frame in progress, and offer a header or an address beat first once the
port is ready again. The block expects a header there, so a host that went
on with the rest of a cut frame would have its next data byte taken as a
header (0xc5 as a write to word 1 with two positions, for example), and
every frame after it would be misaligned.

Clock and port timing
---------------------

The block has one clock, ``clk``, with a period of 10 ns, and the register
bus runs on it. Clock uncertainty is 0.2 ns for setup and 0.05 ns for hold.

We chose the period for the slow corner (1.08 V, 125 °C) with the stock
flow. The longest paths inside the block run from the read stage through a
lane's syndrome tree (six or seven levels of XOR), the syndrome's fan-out to
the N column comparators and the correction, into the store's write data or
the event counters. In the start (Results) the worst setup slack at the
slow corner is 0.84 ns, on the path from ``reg_valid`` into a counter, and
the worst hold slack at the fast corner is 0.085 ns.

Every host and register port gets 40% of the period outside the block
(assumed), and the block keeps 60%. The outside hold budget is 5% of the
period for inputs and 0 for outputs. That is 4.0 ns of input and output
delay, with an input hold delay of 0.5 ns, counted from the mean clock
arrival at the registers. Ports are driven by ``sg13g2_buf_4`` and load
10 fF (assumed). ``rst_n`` is asynchronous and is bounded at one period up
to its synchroniser. The design has no multicycle or false path inside the
clock. The constraints are ``flow/ecc/constraint.sdc``, which the flow and
sign-off share.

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
frame until the last frame is taken and returned (``FIGURE cycles``), and
the rates below, which the bench counts with its cycle model (seed 1).

.. list-table:: Workload rates
   :header-rows: 1

   * - Figure
     - ecc
     - ecc_small
   * - cycles
     - 33,385
     - 2,901
   * - write data beats, per cycle
     - 0.870
     - 0.629
   * - host reads issued
     - 146
     - 72
   * - scrub reads, per cycle
     - 0.968
     - 0.818
   * - scrub reads held for a host write
     - 908
     - 455
   * - scrub reads with a nonzero syndrome in some lane
     - 54.0%
     - 54.5%
   * - scrub reads with a correctable lane
     - 0.44%
     - 3.5%
   * - cycles in which a checker corrects a bit
     - 0.45%
     - 3.0%

Write data beats fill most cycles, so the word being assembled shifts, and
the encoders' inputs change, in nearly every cycle. The scrubber reads
another word in nearly every cycle, and a double error stays in its word
until the word is written again, so about half of the scrub reads bring a
nonzero syndrome that differs from the one before. The syndrome trees and
the read stage therefore switch in nearly every cycle. The correction does
not. The scrubber removes a single error on its first pass, and a single
error enters with at most one write in 67 cycles, so a checker's flip
vector is nonzero in under half a percent of cycles at full size. No
injection rate through this port can keep the correction busy, because every
write frame takes at least 65 cycles and the store is scrubbed every four.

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
     - 4
     - 4
   * - HOST_W
     - 8
     - 8
   * - word, data bits
     - 512
     - 64
   * - word, stored bits
     - 548
     - 78

A word of four lanes is 512 data bits, as wide as a line of a wide on-chip
memory, and four checkers and four encoders work side by side on it. The
store's depth sets the block's size: each word costs about 2,900 cells in
the flow's synthesis (548 flip-flops, their write-enable multiplexers and
the word's share of the read multiplexer). We chose four words, which
bring the block to 22,331 cells, 7% under the planned 24,000. Five words
gave 27,049 cells in a trial synthesis, 13% over, because a depth that is
no power of two widens the read multiplexer.

Floorplan
---------

Size
~~~~

The flow's synthesis (``make ecc-flow``, ``synth_stat.txt``) gives these
figures. The judge counts cells without buffers and ties, and the area A
below leaves out the buffers that ABC adds and the flow removes.

.. list-table:: Size after synthesis
   :header-rows: 1

   * - Figure
     - ecc
     - ecc_small
   * - cells, buffers and ties aside
     - 22,331
     - 4,704
   * - of which flip-flops
     - 4,051
     - 792
   * - standard-cell area A, buffers aside
     - 395,999 µm²
     - 75,220 µm²

Die and pads
~~~~~~~~~~~~

The die is pad-limited. Each side holds N pad slots of 100 µm and a
180 µm corner cell at each end, the IO cells are 180 µm deep, and the core
ring lies 45 µm inside them, so the block outline is a square of
100 · N − 90 µm. The core keeps the platform's margin of about 18 µm on
each side for the core ring, 36 µm a side in all. The tree and repair add
area after synthesis (16% here), so N follows from the placed area, and at
65% utilization

    N = ceil((√(A_placed / 0.65) + 36 + 90) / 100)

The start has 458,806 µm² of placed standard cells, so √(458,806 / 0.65) =
840 µm and N = ceil(9.66) = 10. That gives 40 pad slots, an outline of
910 µm and a core of 874 × 869 µm (759,925 µm² in rows), where the start's
utilization is 60.4%. With N = 9 the core would be about 774 × 771 µm and
the utilization 77%. At 24,000 cells and the same area a cell the block
would reach 65% at N = 10.

Of the 40 slots, 32 carry the signal ports above, exactly, and 8 carry
supplies: two for each of IOVDD and IOVSS, one on each half of the ring, as
the memory controller has, and two for each of VDD and VSS. The pad plan
``blocks/ecc.pads`` is generated from the RTL's ports by
``blocks/make_pads.py`` (``make ecc-pads``), which spreads the supply pads
around the ring and places the signal ports clockwise by interface. Each
signal pin is placed on the outline facing its pad
(``flow/memctl/pins.tcl``).

.. list-table:: Supply pads of the full block
   :header-rows: 1

   * - Side
     - Supply pads
   * - top
     - VSS1, IOVSS1
   * - right
     - VDD0, IOVDD0
   * - bottom
     - IOVSS0, VSS0
   * - left
     - IOVDD1, VDD1

Each core net is thus fed from two opposite sides. The reduced block has the
same 32 ports. Its area alone would need only N = 5, but 32 signal pads and
one pad for each of VDD, VSS, IOVDD and IOVSS need 36 slots, so its ring
has 9 slots a side and an outline of 810 µm, where its start's utilization
is 14.7%.

Supply pads and drop budget
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core's current sets the number of core supply pads. We assume a core
supply pad (sg13g2_IOPadVdd or sg13g2_IOPadVss) may carry 50 mA (assumed;
the IO library's documents give no rating). The start draws 53.3 mW at the
workload (judge's power check, ``make ecc-judge``), so 44.4 mA a net enter
the core. One pad a net would carry 89% of the assumed rating. With two
each carries 22.2 mA, 44% of it, and the 8 supply slots have room for no
more once the IO supplies have their four.

The specification's limit is 5% of the 1.2 V supply, 60 mV, on each net.
The chip level and the block share it, because their drops add. As for the
memory controller, the chip level is the pad, which we assume at 0.1 Ω from
its bond pad to its core-side rail (assumed; the kit gives no figure), and
the 45 µm joint from the pad's rail to the core ring on TopMetal1 and
TopMetal2, 0.0054 Ω. Each pad carries 22.2 mA, so the chip level takes

    22.2 mA × (0.1 Ω + 0.0054 Ω) = 2.34 mV

and every standard cell has 57.6 mV, rounded down. The block has no SRAM,
so there is no second class. The reduced block draws 9.88 mW, 8.24 mA a net
through its single pad, whose share is 0.87 mV, which leaves 59.1 mV. These
are the class budgets of the block configurations (``blocks/ecc.toml``,
``blocks/ecc_small.toml``, ``policy.budget``).

The bar asks for a worst drop at least 25% below the start's and below the
owner's baseline. The baseline's best pitch reached 5.55 mV on this start
(baseline record), and the tool's solver agrees with the judge to within
5%, so the full-size configuration works to 5.55 / 1.05 = 5.29 mV less a
margin, 5.2 mV on both nets (``policy.target_mv``). The reduced block has
no baseline of its own and works to 0.70 of its start's worst drop on each
net (``policy.target_share``).

Verification
------------

The bench drives the host port and the register bus and keeps a cycle
model of the block of its own. It builds H from the rule above and parses
every host beat by the frame table. At each rising edge it steps the store,
the read issue, the scrubber with its holds, GAP count and write-backs, the
uncorrectable flags, and the register file with its counters, latches and
record, as this specification states them. Every read return is checked
against the model's word of the read's issue cycle: the data, and every
status bit exactly. Every register read is checked against the model's
value at the address beat.

The bench also checks ``host_ready`` against the model's read issue in
every cycle where a test asks for it, and checks that ``host_ready``,
``host_rvalid`` and ``reg_ready`` are low in reset and for two edges after
it, and high in the cycle after. A watchdog ends a run that stops making
progress.

.. list-table:: Bench runs
   :header-rows: 1

   * - Run
     - What it does
   * - ``+test=workload``
     - the workload above, with SCORR and SUNC read every 1,000 cycles
       meanwhile; prints ``FIGURE cycles`` and the rates
   * - ``+test=single``
     - the example frame of Host port byte for byte (full size); with the
       scrubber off, every stored bit inverted once as the first and once
       as the second position, two lanes a word, each word read back, and
       every fourth round scrubbed for two passes; then every stored bit's
       position with each high bit set, in both fields, with SCORR and SUNC
       unchanged
   * - ``+test=double``
     - with the scrubber off, two bits of one lane inverted: every pair in
       every lane in the reduced configuration, and at full size each check
       bit of each lane with a random bit and 300 random pairs; each word
       read back uncorrectable with its stored data. At full size also
       every bit paired with every check bit in every lane, whose syndromes
       lie one bit from a column, scrubbed with SCORR held at zero. Then a
       double error counted once in SUNC over five passes, and again after
       its word is written
   * - ``+test=collide``
     - every word but one holding a single error, that word rewritten, and
       the scrubber started at each offset from a pass before the write
       lands to just after it; the word read back at once and two passes
       later, and SCORR counting each error once. Then a word with a single
       error read at every offset after the scrubber starts, where some
       reads must see the error corrected by the checker and some the word
       already scrubbed
   * - ``+test=starve``
     - back-to-back writes of 65, 67 and 69 beats with GAP one less than
       the frame length, so the scrub period equals the write period, at
       every phase for 65-beat frames and every seventh for the others; a
       single error in another word must be corrected within two passes,
       counted once in SCORR, and read back clean
   * - ``+test=backpressure``
     - back-to-back reads and writes with ``host_valid`` always high, then
       with 30% stalls, against the model of ``host_ready``
   * - ``+test=reset``
     - six resets in mid-traffic, two of them in the middle of a write
       frame's data, each followed by a frame and a register read offered
       from the release on, with the host starting again at a header; the
       store must read back zero and clean and the registers at their reset
       values. Then a reset after beat 0 and after beat 1 of a register
       write, followed by a whole write frame
   * - ``+test=regs``
     - every read-write register, writes to the read-only ones, the scrub
       pace for three values of GAP, STATUS set and cleared bit by bit,
       ELOC, ESYN and EKIND held across later errors and taken again after
       a clear, errors in two lanes of one word; every counter taken to 32
       or more, read, left alone by writes elsewhere, cleared and written
       again; SCORR read across its carry from 0x00ff; and the scrub
       order, one correction at a time with GAP at 80
   * - ``+test=random +seed=1``, ``+seed=2``
     - 400 random frames with 20% stalls, positions beyond the word and
       equal positions among them, random GAP and scrubber on or off

``tb/ecc_check_tb.sv`` is a unit bench of ``ecc_check`` at either size
(``make ecc-check-bench``). It applies every one of the 2\ :sup:`R`
syndromes as an error in the check bits of a random codeword, and every
error of one, two and three bits, and checks the syndrome, the corrected
codeword and both flags against the decoding table. It prints the triple
error counts of The code, and fails a decoder that calls every odd syndrome
a single error.

``make ecc-period`` (``checks/ecc_period.py``) fails unless the clock period
of this document, the design files, the limits, the constraints, the
flow's synthesis target and the bench's default agree.

Results
-------

The judge's whole run on the start (``make ecc-judge``) is in the start
record (``runs/ecc/start.md``). The function checks were also run on both
configurations with the generic netlist of ``make ecc-synth-estimate``
standing in for the flow's (``make ecc-small-function``, ``make
ecc-function``, with 4 cores).

.. list-table:: Function checks (``signoff run --only function``)
   :header-rows: 1

   * - Check
     - ecc
     - ecc_small
   * - design
     - pass, 14 of 14 items
     - pass, 14 of 14 items
   * - bench
     - pass, 13 of 13 items; ``FIGURE cycles`` 33,385
     - pass, 13 of 13 items; ``FIGURE cycles`` 2,901
   * - coverage
     - lines 100%, branches 98.2%
     - lines 100%, branches 98.2%
   * - mutants
     - 27 of 30 caught, and 20 of 20 in control logic
     - 30 of 30 caught, and 20 of 20 in control logic
   * - gatesim
     - pass, 20 of 20 items, on the estimate's netlist and the start's final netlist
     - pass, 20 of 20 items, on both netlists

The two branches that no run reaches are the header's unfinished case in
the host port, which a one-byte header never takes, and the counters'
clamp at 0xffff. The judge's prover left the three survivors at full size
undecided. Two sit in the host port's end-of-field tests (``ecc_host.sv``
lines 81 and 94), where we found no frame that reaches them but have not
proved it. The third is bit 1 of the scrubber's uncorrectable count, which
never exceeds one (Known limits).

Known limits
------------

No run takes a counter to saturation, which would take about 2 million
cycles of the fastest event, so the clamp at 0xffff is not exercised, and
bits 9 to 15 of the counters are checked only as zero.

A scrub write-back reports at most one uncorrectable lane, since a write
injects at most two errors, so SUNC never grows by more than one in a
cycle, and the rest of its adder's event input is never exercised.
