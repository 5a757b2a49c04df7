Filter bank
===========

The filter bank (``dsp``) is the third test block of pardalote, and the one
that the tool was never tuned on. It runs three FIR filters over one stream
of 16-bit samples, so that each sample gives one output in each of three
channels. The sample history and each channel's coefficients sit in IHP
SRAMs, and the multiply and accumulate is done four outputs at a time by
twelve multipliers. A register bus on a clock divided by two from the core
clock loads the coefficients and sets the number of taps and the output
scaling. A clock mux with a static select runs the register bus on the core
clock in test mode. The flow's synthesis makes 24,060 standard cells of it,
buffers and ties aside. A reduced configuration (``dsp_small``) with the
same ports serves for quick runs.

This document is the specification. The bench (``tb/dsp_tb.sv``) checks the
design against it, and the signoff limits file (``signoff/dsp.limits.toml``)
carries its clocks, port budgets and crossings.

Operation
---------

The host sends samples on the sample bus. The bank collects them in groups
of BLOCK (4 at full size), and a group becomes a block as soon as the bank
has finished the previous one. For a block whose oldest sample is x[n] the
bank computes, for every channel c and every p from 0 to BLOCK − 1,

    y_c[n + p] = Σ c_c[k] · x[n + p − k],  k = 0 … T − 1

where T is the number of taps, c_c[k] is coefficient k of channel c and
x[j] counts as 0 for every sample before the first one taken after the
core reset. Samples and coefficients are signed 16-bit values and the sums
are kept in 40 bits, so no sum can overflow.

Each output is then scaled by SHIFT bits with rounding half up and
saturated to 16 bits:

    out = clip(floor((y + 2^(SHIFT − 1)) / 2^SHIFT))  for SHIFT > 0,  clip(y) for SHIFT = 0

with clip limiting to −32,768 … 32,767. For example, with SHIFT = 15 and
coefficients in Q15 the outputs are in the samples' own scale, and a sum of
49,152 (1.5 · 2^15) gives 2.

How a block is computed
~~~~~~~~~~~~~~~~~~~~~~~

A block starts with its BLOCK samples in a window register. Each tap step k
reads x[n − 1 − k] from the history SRAM and c_c[k] from each channel's
coefficient SRAM. Every window entry p is multiplied by each channel's
coefficient and added to that channel's accumulator p, and then the window
shifts by one and takes the older sample in. After T steps the
accumulators hold the block's CHANNELS · BLOCK outputs, which move as a
whole to a result chain and leave from there. A block reads the history
once and each coefficient once, however many outputs it makes, which is
what lets four multipliers a channel share one SRAM port.

Every sample is written to the history in the cycle after it arrives, and
that write takes the SRAM port ahead of a tap step. The history keeps 256
samples, and a block's reads must stay clear of the next block's writes,
so T is at most 256 − 2 · BLOCK, that is 248 at full size.

A block of T taps takes T + BLOCK cycles of the history port and 6 more
for the pipeline, so with 64 taps the bank keeps up with a sample every
18.5 cycles. The result chain takes four cycles a result, 48 for a block,
and a block whose results find the chain still busy waits for it.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Contents
   * - ``dsp``
     - clock divider, register clock mux and bus phase, reset and start
       synchronisers
   * - ``dsp_bank``
     - sample beats, history writes, tap steps, window, multipliers,
       accumulators, result chain, rounding and saturation
   * - ``dsp_regs``
     - register bus on the register clock, register file on clk
   * - ``dsp_sram``
     - one 256 × 16 SRAM with flip-flops on its pins
   * - ``dsp_sync``, ``dsp_reset_sync``
     - two-flop synchronisers

Ports
-----

.. list-table:: Ports
   :header-rows: 1

   * - Name
     - Direction
     - Width
     - Clock
     - Description
   * - clk
     - in
     - 1
     -
     - core clock, 10 ns
   * - rst_n
     - in
     - 1
     - async
     - core reset, active low
   * - rst_reg_n
     - in
     - 1
     - async
     - register bus reset, active low
   * - test_mode
     - in
     - 1
     - static
     - high runs the register bus on clk
   * - start
     - in
     - 1
     - async
     - high lets the sample bus take samples
   * - in_valid
     - in
     - 1
     - clk
     - a sample beat is on in_data
   * - in_ready
     - out
     - 1
     - clk
     - the beat is taken at this edge if in_valid is high
   * - in_data
     - in
     - 8
     - clk
     - sample beat, low byte first
   * - out_valid
     - out
     - 1
     - clk
     - a result beat is on out_data
   * - out_data
     - out
     - 4
     - clk
     - result beat, low nibble first
   * - reg_valid
     - in
     - 1
     - register clock
     - a register beat is offered
   * - reg_write
     - in
     - 1
     - register clock
     - the frame is a write (sampled with the address beat)
   * - reg_data
     - in
     - 4
     - register clock
     - address or write data beat
   * - reg_ready
     - out
     - 1
     - register clock
     - the beat is taken at this edge if reg_valid is high
   * - reg_rdata
     - out
     - 4
     - register clock
     - read data beat
   * - reg_phase
     - out
     - 1
     - clk
     - high in every clk cycle that ends with a rising edge of the register
       clock, and also from the fall of ``rst_n`` until the core reset's
       release, while clk_half stands still

The register clock is clk_half in the functional mode and clk in test
mode. The ports of a clock are sampled on, or change after, its rising
edge. The one exception is ``reg_phase``, which is set at once when
``rst_n`` falls.

Sample bus
~~~~~~~~~~

A sample is two beats on ``in_data``, the low byte first. A beat moves on a
rising edge of clk where ``in_valid`` and ``in_ready`` are both high, and the
host may drop ``in_valid`` between beats. ``in_ready`` is a register. It is
high while the synchronised ``start`` is high and the bank has room for
another sample in the group being collected, so the host never has to take
a beat back. A group is complete after BLOCK samples, and the next group's
first sample waits until the complete one has become a block.

Results
~~~~~~~

A block's results leave on ``out_data`` channel by channel, channel 0
first, and oldest first within a channel. Each result is four beats, low
nibble first, with ``out_valid`` high, and the beats of one chain come in
consecutive cycles. There is no back-pressure. The port carries no channel
number, so a receiver counts: beat 4 · (BLOCK · c + p) + b of a chain is
nibble b of y_c[n + p]. At least one idle cycle separates two chains.

For example, at full size with the taps at 1, coefficient 0 at 0x4000 in
every channel, SHIFT at 15 and the samples 0x1000, 0x2000, 0x3000 and
0x4000, the chain is the results 0x0800, 0x1000, 0x1800 and 0x2000 of
channel 0 and the same for channels 1 and 2, that is the beats 0, 0, 8, 0,
0, 0, 0, 1, and so on, 48 in all.

Register bus
~~~~~~~~~~~~

A register access is a frame of nibble beats on ``reg_data``, each taken on
a rising edge of the register clock where ``reg_valid`` and ``reg_ready``
are both high. Beat 0 is the address, and ``reg_write`` is sampled with it.
A write frame then carries two data beats, low nibble first. The access is
then carried to clk by a four-phase request and acknowledge, and
``reg_ready`` is low until it is acknowledged. A read frame then returns
two beats, low nibble first, on ``reg_rdata``, each taken as a beat of
its own. A new frame's address beat waits until the last acknowledge has
fallen.

The register clock does not leave the block, so a master on clk finds its
rising edges from ``reg_phase``. That output comes from a register on clk
and, outside the core reset, is high in exactly those clk cycles that end
with a rising edge of the register clock. The master moves a beat at each
clk edge that ends a cycle with ``reg_phase`` high. It samples ``reg_ready``
and ``reg_rdata`` at that edge and drives ``reg_valid``, ``reg_write`` and
``reg_data`` right after it, and leaves them alone at every other edge. In
the functional mode ``reg_phase`` is high in every second cycle, the one
before each rising edge of clk_half, and in test mode it is high in every
cycle. For example, in the functional mode, if ``reg_phase`` is high in the
cycles ending at clk edges 8, 10 and 12 and ``reg_ready`` is high before
edge 8, an address beat driven after edge 6 is taken at edge 8, and the
first data beat, driven after edge 8, can be taken at edge 10.

While the core is in reset, ``reg_phase`` is high although clk_half stands
still, and ``reg_ready`` is low, so no beat moves.

.. list-table:: Registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x0
     - TAPS
     - rw
     - 0x0f
     - taps less one; a write above 247 (251 in dsp_small) writes that
       limit
   * - 0x1
     - SHIFT
     - rw
     - 0x0f
     - output shift; a write above 24 writes 24, bits 7:5 read 0
   * - 0x2
     - CADDR
     - rw
     - 0
     - coefficient address, moved on by each access to CHIGH
   * - 0x3
     - CSEL
     - rw
     - 0
     - channel of CHIGH's accesses; a write above CHANNELS − 1 writes that
   * - 0x4
     - CLOW
     - rw
     - 0
     - low byte of the coefficient written or read through CHIGH
   * - 0x5
     - CHIGH
     - rw
     -
     - a write stores {data, CLOW} as coefficient CADDR of channel CSEL; a
       read returns that coefficient's high byte and leaves its low byte
       in CLOW; either moves CADDR on by one, modulo 256
   * - 0x6
     - STATUS
     - ro
     - 0
     - bit 0 the synchronised start, bit 1 a block in progress, bit 2
       results in the chain
   * - 0x7
     - BLOCKS
     - ro
     - 0
     - blocks finished, modulo 256
   * - 0x8
     - SATS
     - ro, wc
     - 0
     - results that were clipped, saturating at 255; a write clears it
   * - 0x9 to 0xf
     -
     - ro
     - 0
     - read 0

TAPS is taken when a block starts and SHIFT when its results enter the
chain, so a change between blocks never splits one. A coefficient access
takes the SRAM port for one cycle, ahead of a tap step, and may come while
the bank runs. A coefficient written while a block is in progress can meet
that block before or after its tap step, so coefficients should be written
while STATUS reads 0x1 with no samples offered. The coefficient SRAMs are
not cleared by any reset, so every coefficient that a filter uses must be
written after power-up.

Clocks and modes
----------------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Modes
   * - clk
     - port clk
     - 10 ns
     - func, test
   * - clk_half
     - generated, divide by 2, at ``u_half_drive/Y``
     - 20 ns
     - func

The divider flop ``half_n`` toggles on every clk edge once the core reset
has been released, and the generated clock sits on the inverter
``u_half_drive`` after it, because the tree builder fails on a generated
clock at a register's own output. clk_half rises at the first rising edge of
clk after the core reset's release, and at every second edge after that.
While the core is in reset it stays low. Because ``rst_n`` is asynchronous,
the first rise comes at the third or the fourth rising edge of clk after
``rst_n`` rises, and a master takes the edges from ``reg_phase``.
``reg_phase`` comes from a second flop that toggles with ``half_n`` and is
reset with it, so that the port adds no load to the clock's source. In test
mode ``test_mode`` holds that flop high.

The kit mux ``u_reg_clk_mux`` (sg13g2_mux2_2) takes clk_half on A0 and clk
on A1, so clk reaches it by both inputs. ``test_mode`` drives its select
and must be set before the resets end and held. The two modes have their
own constraints, ``flow/dsp/func.sdc`` with ``test_mode`` low and
``flow/dsp/test.sdc`` with it high, each with case analysis on the select.
The flow repairs both at once from ``flow/dsp/flow.sdc``, in which both
clocks pass the mux. Once the tree is built, each mux input gets its own
generated clock on the mux output there, and the two are physically
exclusive, so that repair leaves alone the paths that would join the two
modes.

clk_half is derived from clk, so every path between the bus side and the
register file is timed as an ordinary path between two related clocks, in
both modes, and the design has no multicycle or false path inside or
between them. The only exceptions are the bounds on the asynchronous inputs
below.

Port timing
~~~~~~~~~~~

Every port is budgeted at the mean clock arrival of its clock's registers.
Inputs may arrive up to 40% of the period after the edge and hold for 5%,
and outputs must be valid within 40% and may change at once. That is 4.0
and 0.5 ns on clk and 8.0 and 1.0 ns on clk_half. In test mode the register
bus ports are budgeted on clk instead, since that is then their clock.
``reg_phase`` is an output on clk in both modes.
Ports are driven by ``sg13g2_buf_4`` and load 10 fF (assumed).

In the functional mode clk_half reaches its registers later than clk
reaches its own, through the divider flop, ``u_half_drive`` and its own
tree. The judge's run on the start gives these mean arrivals:

.. list-table:: Clock arrival at the registers, func mode
   :header-rows: 1

   * - Corner
     - clk
     - clk_half
     - Offset
   * - slow
     - 1.723 ns
     - 3.122 ns
     - 1.40 ns
   * - typical
     - 1.093 ns
     - 1.959 ns
     - 0.87 ns
   * - fast
     - 0.754 ns
     - 1.312 ns
     - 0.56 ns

A master on clk times the register bus from clk's edge, as it does the
sample bus, so the bus's budgets move by the offset. It must bring
``reg_valid``, ``reg_write`` and ``reg_data`` within 8.0 ns plus the offset
after the edge that launches them, and hold them until 1.0 ns plus the
offset after the edge that takes them, that is 2.40, 1.87 and 1.56 ns at
the three corners. ``reg_ready`` and ``reg_rdata`` are valid 8.0 ns plus
the offset after their edge, and change no earlier than the offset after
it. The offsets belong to the start's clock tree, and a new tree must be
judged again.

Resets and start
----------------

``rst_n`` resets the core and ``rst_reg_n`` the bus side of the register
bus. Each is asserted low asynchronously and released through a two-flop
chain in the domain that it resets. The bus side is reset by either of
them, since every access it makes goes to the register file on clk.

.. list-table:: Reset of one domain alone
   :header-rows: 1

   * - Reset
     - What it does
   * - ``rst_n``
     - The bank forgets its history, the group being collected (with a
       sample whose low byte was taken) and every result not yet sent.
       The registers return to their reset values, BLOCKS and SATS to 0,
       and the divider stops. The bus side is reset too. The coefficient
       SRAMs keep their contents, except that a coefficient write that
       meets the assertion is dropped, or, if the assertion falls within
       the macro's setup and hold window at the edge that would write it,
       leaves the word it addresses undefined. No other coefficient
       changes, because the SRAM's write flip-flop is the only one of its
       pins with a reset. The first outputs after the reset treat every
       earlier sample as 0.
   * - ``rst_reg_n``
     - A frame in progress is dropped, and the bus waits for the next
       address beat. The registers keep their values and the bank runs on.
       An access whose request had already reached clk is carried out
       there, and a write stores its whole word. A CHIGH read then moves
       CADDR on and loads CLOW with the coefficient's low byte, but the
       high byte never reaches the master. After a bus reset the master
       therefore writes CADDR again and repeats the access that was cut.

A coefficient access whose request a bus reset has dropped is still
carried out on clk, as the table says, but raises no acknowledge. The
access after the reset is therefore never ended by the cut one, however
short the reset.

No port accepts a transfer while the logic behind it is in reset.
``in_ready`` and ``out_valid`` are low during the core reset. When
``start`` is already high, ``in_ready`` rises at the fifth rising edge of
clk after ``rst_n`` rises, or at the sixth when ``rst_n`` rises within the
first flop's setup and hold window, once the core reset and ``start`` have
passed their synchronisers. ``reg_ready`` is low while either reset is
asserted, and rises once the bus side is out of reset and the acknowledge
of any access that a reset cut short has fallen. When no access was cut
short, that is at the fourth rising edge of the register clock after both
resets are high, or at the fifth for a rise within that window. The host
and the bus master need not count these edges: each offers its beat and
waits for ``in_ready`` or ``reg_ready``.

``start`` is asynchronous and passes a two-flop synchroniser
(``u_start_sync``). While it is low the sample bus takes nothing, and
blocks already collected still run.

Crossings
~~~~~~~~~

.. list-table:: Crossings
   :header-rows: 1

   * - From
     - To
     - How
   * - ``start``
     - clk
     - two-flop synchroniser ``u_start_sync``
   * - ``rst_n``
     - clk, register clock
     - reset synchronisers ``u_core_reset`` and ``u_reg_reset``
   * - ``rst_reg_n``
     - register clock
     - reset synchroniser ``u_reg_reset``
   * - ``test_mode``
     - mux select
     - static strap
   * - request (register clock)
     - clk
     - two-flop synchroniser ``u_regs.u_req_sync``
   * - acknowledge (clk)
     - register clock
     - two-flop synchroniser ``u_regs.u_ack_sync``, taken as high out of
       reset
   * - access_write, access_addr, access_wdata
     - clk
     - held from the request until the acknowledge has fallen, with no
       reset, and after a bus reset the next beat comes only once the
       register file is done with them
   * - read_hold
     - register clock
     - held from the acknowledge until the request falls

The asynchronous inputs are bounded at 8 ns up to their first flops and
have no hold check. The nets between the two flops of the ``start`` and
reset synchronisers (``u_start_sync.stage``, ``u_core_reset.stage`` and
``u_reg_reset.stage``) are dont-touch in the flow and in the block's
pardalote configuration, so that neither repair nor the tool changes them.

SRAMs
-----

The bank has four RM_IHPSG13_1P_256x16_c2_bm_bist macros, each with
flip-flops on its pins, so that an access issued in cycle t reaches the
macro at the end of t + 1 and its word is read in cycle t + 3.

.. list-table:: SRAM use
   :header-rows: 1

   * - Instance
     - Contents
     - Accesses
   * - ``u_bank.u_history``
     - the last 256 samples, circular
     - a write for each sample, a read for each tap step
   * - ``u_bank.g_coef[c].u_coef``
     - the 256 coefficients of channel c
     - a read for each tap step, a register access through CHIGH

A sample's write has the history port first. A coefficient access from the
register bus has the coefficient ports next, and a tap step waits for both.
A_DLY is tied high as the datasheet asks, and the BIST port is idle.

Workload
--------

The workload run (``+test=workload``) sets the activity for power. It loads
64 coefficients in each channel, drawn uniformly from −1,024 to 1,023, sets
TAPS to 63 and SHIFT to 15, and offers a sample every 20 cycles of clk at
10 ns, that is 5 MS/s, each drawn uniformly over the full 16 bits. The bank
keeps up, so it sends 15 M results a second. The run takes 1,200 samples
and prints the cycles from the first sample until every result has left
(``FIGURE cycles``, 24,101 in the judge's bench run) and the cycles per
sample (20.08).

Configurations
--------------

.. list-table:: Parameters
   :header-rows: 1

   * - Parameter
     - dsp
     - dsp_small
   * - CHANNELS (filters, coefficient SRAMs)
     - 3
     - 2
   * - BLOCK (outputs a channel per block)
     - 4
     - 2
   * - multipliers
     - 12
     - 4
   * - largest TAPS + 1
     - 248
     - 252
   * - SRAMs
     - 4
     - 3

BLOCK sets the block's size. Each step of BLOCK adds three 16 × 16
multipliers with their product and accumulator registers and three places
in the result chain, about 5,000 cells in the flow's synthesis with Booth
multipliers. BLOCK = 3 gave 19,597 cells in a trial synthesis and BLOCK = 4
gives 24,060, near the middle of the planned 20,000 to 28,000.

Floorplan
---------

Size
~~~~

The flow's synthesis (``synth_stat.txt``) gives 24,060 cells with 1,879
flip-flops and 309,400 µm² of standard cells once ABC's buffers and the ties
are set aside, and the four SRAMs take 4 × 236.8 × 118.78 = 112,509 µm².
The flow adds area in repair, so the die is sized from the area after the
flow.

Die and pads
~~~~~~~~~~~~

The die is pad-limited. Each side holds N pad slots of 100 µm and a
180 µm corner cell at each end, the IO cells are 180 µm deep, and the core
ring lies 45 µm inside them, so the block outline is a square of
100 · N − 90 µm. The core keeps the platform's margin of 17.76 µm at the
sides and 18.9 µm at the bottom and top, and we take the N whose core gives
the utilization nearest 65%. With 20% added in repair the area is about
488,000 µm². Ten slots give a core of 874.1 × 869.4 µm in rows
(759,925 µm²) and about 64%, and eleven give about 945,000 µm² and 52%, so
N is 10, an outline of 910 µm. The start came to 373,567 µm² of standard
cells, 20% over synthesis, and 64.0% with the SRAMs.

The ports take 32 slots and the supplies 8, so every slot is used. The
pad plan ``blocks/dsp.pads`` is written from the RTL's ports by
``blocks/dsp_pads.py`` (``make dsp-pads``), which reads the ports with
``blocks/make_pads.py``.

.. list-table:: Pads
   :header-rows: 1

   * - Side
     - Supply pads
     - Signal pads
   * - top
     - VDDT, VSST
     - reg_data, reg_rdata
   * - right
     - VDDR, VSSR
     - reg_ready, reg_valid, reg_write, out_data, out_valid
   * - bottom
     -
     - in_data, in_ready, in_valid
   * - left
     - VSSL, IOVDDL, IOVSSL, VDDL
     - reg_phase, clk, rst_n, rst_reg_n, start, test_mode

The bottom side carries the sample bus and no supply, so the core is fed
from three sides. ``reg_phase`` takes the top slot of the left side, across
the corner from the register bus. Each signal pin is placed on the outline
facing its pad (``flow/memctl/pins.tcl``).

SRAM column
~~~~~~~~~~~

Every pin of the SRAM lies on its bottom edge, and only Metal5 crosses the
macro. The four macros therefore stand in one column along the core's
left edge, as on the memory controller, 60 µm in from it, in two pairs
whose pins face each other across a 70 µm band that opens into the logic.
The 60 µm channel takes the left side's pins past the column. The macros
are placed by ``flow/memctl/place_srams.tcl``, with a placement blockage of
15 µm around each. Before global routing every SRAM signal pin gets a
buffer of its own at the pin (``flow/dsp/pre_global_route.tcl``), because
the flops behind the pins are pulled towards the multipliers and their
wires would otherwise load the SRAM outputs past 64 fF.

.. list-table:: SRAM column, top to bottom
   :header-rows: 1

   * - Macro
     - Orientation
     - Lower left (µm)
   * - u_bank.g_coef[0].u_coef
     - R0
     - (77.76, 767.34)
   * - u_bank.g_coef[1].u_coef
     - MX
     - (77.76, 578.34)
   * - u_bank.g_coef[2].u_coef
     - R0
     - (77.76, 457.38)
   * - u_bank.u_history
     - MX
     - (77.76, 268.38)

The grid is the platform's own (Metal1 rails, TopMetal1 and TopMetal2 straps
of 2.2 µm at 75.6 µm, the TopMetal core ring), and a macro grid lays Metal5
pairs across each SRAM, 2 µm wide with 3 µm between VDD and VSS every 20 µm,
down to the macro's Metal4 supply pins and up to the TopMetal1 straps
(``flow/dsp/pdn.tcl``).

Supply pads and drop budget
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core's current sets the number of core supply pads. As on the other
blocks, we assume a core supply pad (sg13g2_IOPadVdd or sg13g2_IOPadVss) may
carry 50 mA (assumed; the IO library's documents give no rating). The start
draws 31.8 mW at the workload (judge's power check, ``make dsp-judge``),
so 26.5 mA a net enter the core. One pad a net would carry that at
53% of the rating. We give each net one pad on each of the three
supply sides, so each carries 8.84 mA, 18% of the rating, and every
part of the core ring has a feed on its own side or the next. The bottom
side has none, so the cells along it are fed from the left and right ends
of the ring and from the top, across the whole core.

The specification's limit is 5% of the 1.2 V supply, 60 mV, on each net.
The chip level and the block share it, because their drops add. As for the
other blocks, the chip level is the pad, which we assume at 0.1 Ω from its
bond pad to its core-side rail (assumed; the kit gives no figure), and the
45 µm joint from the pad's rail to the core ring on TopMetal1 and TopMetal2,
0.0054 Ω. Each pad carries 8.84 mA, so the chip level takes

    8.84 mA × (0.1 Ω + 0.0054 Ω) = 0.93 mV

and every standard cell has 59.0 mV, rounded down. An SRAM also gives
10 mV to its own supply network between its Metal4 pins and its bit cells
(assumed; the SRAM's datasheet gives no figure), which leaves 49.0 mV.
These are the class budgets of the block configuration
(``blocks/dsp.toml``, ``policy.budget``).

Verification
------------

The bench drives the sample bus and the register bus and keeps a model of
the bank of its own: the samples taken since the last core reset, every
channel's coefficients as written, and the registers. When the last sample
of a group is taken, the model computes that block's results by the sum
above, with the taps and shift of that moment, and queues them in the
order of Results. Every result on ``out_data`` is checked against the
queue, and every register read against the model at its address beat.
The bench drives its inputs at the falling edge of clk. Its register master
moves a beat at each rising edge of clk that ends a cycle with
``reg_phase`` high, and never counts clk edges from a reset. It checks that
``in_ready`` and ``out_valid`` are low in the core reset and ``reg_ready``
in either reset, and that ``reg_ready`` is low at the register clock edge
after a beat that sends a request, so no beat is taken twice. Once the bus
is up, ``reg_phase`` must alternate in func mode and be high in every cycle
of test mode. A watchdog ends a run that stops making progress.

.. list-table:: Bench runs
   :header-rows: 1

   * - Run
     - What it does
   * - ``+test=workload``
     - the workload above; prints ``FIGURE cycles`` and the cycles per
       sample
   * - ``+test=impulse``
     - ramps of coefficients in every channel, impulses every T + 7 samples
       at 1, 16 and the largest number of taps, which wraps the history,
       then full-scale samples that clip both ways
   * - ``+test=random +seed=1``, ``+seed=2 +test_mode``
     - six rounds of random taps (writes past the limit too), shift,
       coefficients, gaps and stalls, with coefficient reads while the
       bank runs; the second in test mode
   * - ``+test=reset_core``
     - six core resets in mid-traffic, some in the middle of a sample;
       a sample and a register read are offered in the first cycle after
       each reset ends, and the registers must read their reset values
       while the coefficients stay
   * - ``+test=reset_reg``, ``+test_mode``
     - five bus resets, each cutting a register read at a later beat while
       samples flow; a register read in the first cycle after each, and
       the outputs must not notice. Then chigh_read_cut and
       chigh_write_cut: CHIGH reads and writes, each cut by a bus reset
       of 1 to 80 ns (eight lengths) that falls 0.5 to 156.5 ns after the
       access's last beat, in steps of 4 ns. The first access after each
       reset reads TAPS and must return it. A cut read must have moved
       CADDR on by one with the coefficient's low byte in CLOW, or changed
       neither, and after CADDR is written again the coefficient must read
       back whole. A cut write must have stored its whole word and moved
       CADDR on, or done neither. At least one read and one write must
       have reached clk (296 of 320 of each do in both modes and sizes)
   * - ``+test=reset_write``
     - writes of CHIGH, TAPS, SHIFT and CSEL, each cut by a bus reset 0 to
       80 ns after its last beat in steps of 1 ns; each must read back its
       old or its new value, and CADDR must have moved on if, and only if,
       the coefficient was written
   * - ``+test=reset_release``
     - 40 core resets released 0 to 19.5 ns after a rising edge of clk, in
       steps of 0.5 ns, in func mode and then 40 in test mode (set while
       ``rst_n`` is low), each followed at once by register and coefficient
       writes that are read back, and a read of every register
   * - ``+test=regs``
     - every register written with values on both sides of each clamp and
       read back, coefficients written and read back across address 255 in
       every channel and past CHANNELS − 1, STATUS with start low, SHIFT
       written while a block's results leave, and BLOCKS taken past 256
   * - ``+test=saturate``
     - results clipped both ways, SATS read, cleared and taken to its
       limit of 255

Because clk_half comes from a register on clk, the simulator clocks the
registers on clk_half after those on clk at an edge that both share, so in
the functional mode they take what clk launches at that edge a cycle early.
Test mode, in which the register clock is clk itself, has no such shift,
and ``+test=reset_reg`` runs in both modes.

``make dsp-bench`` and ``make dsp-bench-small`` build the bench with
Verilator, reading the kit's SRAM model in its functional form and
``tb/dsp_cells.sv`` for the two kit cells in the RTL, and run every run of
the design file, each of which must end with BENCH PASS. The reduced
bench is part of CI.
