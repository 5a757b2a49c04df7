Memory controller floorplan
===========================

The memory controller is the core of a pad-limited die. Its outline is the
inner edge of the IO ring less the 45 µm gap to the core ring, so the pad
count sets the die, and the block's ports must fit the pads that its area
allows. The flow in ``flow/memctl`` builds the block inside that outline
(``make memctl``, and ``make memctl-small`` for the reduced configuration),
and the judge's run on the result is the start, recorded in ``runs/memctl``.

Size
----

The die is sized from the area that the block has after the flow, standard
cells and SRAMs, over the core that the outline leaves inside the core
ring. The area after synthesis is not enough: in the first release the
standard cells grew from 480,557 µm² after synthesis (without the buffers
that ABC adds and the flow removes) to 642,807 µm² after the flow, by 34%,
most of it in timing repair at the clock tree (636,912 µm² after that
stage). Sized from the synthesis area, that start came to 75.5%.

Each side of the die holds N pad slots of 100 µm and a 180 µm corner cell at
each end. The IO cells are 180 µm deep and the core ring lies 45 µm inside
them, so the block outline is a square of 100 · N − 90 µm. The core keeps
the platform's margin for the TopMetal core ring, 17.76 µm at the sides and
18.9 µm at the bottom and top, snapped to the 0.48 µm sites and the 3.78 µm
rows. We take the N whose core gives the utilization nearest 65%:

    utilization(N) = A / ((100 · N − 125.5) · (100 · N − 127.8))

which is A over the core less a few tenths of a percent for the snapping.

The second release's RTL, run through the flow up to the clock tree on the
14-slot die (``flow/memctl/stages.py --until cts``), gives:

.. list-table:: Area of the full block
   :header-rows: 1

   * - Figure
     - Value
   * - standard cells after synthesis, without buffers
     - 533,551 µm²
   * - standard cells after placement
     - 593,004 µm²
   * - standard cells after the clock tree and its repair
     - 681,042 µm²
   * - standard cells after the flow, estimated
     - 687,200 µm², 0.9% over the clock tree as in the first release
   * - SRAMs (RM_IHPSG13_1P_256x32_c2_bm_bist, 416.64 × 118.78 µm)
     - 8 × 49,488.5 µm² = 395,908 µm²
   * - A, estimated after the flow
     - 1,083,100 µm²

With that A, 14 slots give 66.9% and 15 slots 57.4%, so N is 14. The first
release's A after the flow (1,038,715 µm²) gives 64.2% at 14 slots, where
its 13 slots gave 75.5%. The slots give 56 pads, of which 40 are signal
ports and 12 are supplies, and four stay empty.

.. list-table:: Die, outline and core of the full block
   :header-rows: 1

   * - Figure
     - Value
   * - die (IO ring and corners)
     - 1,760 × 1,760 µm
   * - inner edge of the IO ring
     - 1,400 × 1,400 µm
   * - block outline (the flow's DIE_AREA)
     - 1,310 × 1,310 µm
   * - core (the flow's CORE_AREA)
     - (17.76, 18.9) to (1,292.16, 1,288.98) µm, 1,618,589 µm²
   * - utilization after the clock tree, A over the core, start before the
       reset and timer mends
     - 66.5% (1,076,950 µm²)
   * - utilization of the routed start (start record)
     - 67.5% (1,093,097 µm², SRAMs 395,908 µm²)

SRAM placement
--------------

Every pin of the SRAM lies on its bottom edge, and Metal1 to Metal4 are
blocked over the macro, so no signal crosses a macro upright and only
Metal5 crosses it sideways. The eight macros therefore stand in one column,
60 µm in from the core's left edge, in pairs that face each other across a
band. R0 macros face down and MX macros face up, and the pairs stand back to
back:

.. list-table:: SRAM column, top to bottom
   :header-rows: 1

   * - Macro
     - Orientation
     - Lower left (µm)
   * - g_wdata[0]
     - R0
     - (77.76, 1,168.02)
   * - g_wdata[1]
     - MX
     - (77.76, 979.02)
   * - g_wdata[2]
     - R0
     - (77.76, 858.06)
   * - g_wdata[3]
     - MX
     - (77.76, 669.06)
   * - u_host.g_rob[0]
     - R0
     - (77.76, 548.10)
   * - u_host.g_rob[1]
     - MX
     - (77.76, 359.10)
   * - u_host.g_rob[2]
     - R0
     - (77.76, 238.14)
   * - u_host.g_rob[3]
     - MX
     - (77.76, 49.14)

The column hangs from the top of the core and leaves 30 µm of rows below
it. Each band is 70 µm high and opens on the right into the logic,
which fills the 798 µm wide field to the right of the column, and on the left
into the 60 µm channel that takes the pins of the left side to the bands. A
placement blockage of 15 µm around each macro keeps cells clear of its pins.
The macros are placed before the grid, on the row grid, by
``flow/memctl/place_srams.tcl``. The reduced block has two macros, one above
and one below a 120 µm band in the middle of its core.

The bands were 51 µm high until every SRAM pin got its own flip-flop. With
them the global route after the timing repair stopped with GRT-0232, on
horizontal edges one track over capacity at the two ends of a band (x from
100.8 to 108 µm and from 252 to 259.2 µm), where those flip-flops' nets
leave the band. At 70 µm the same flow routes with no overflow, and the
column still fits the 14-slot core.

We came to the column after two layouts in rows of two macros, flush with
the core's left and right edges. There every band between two rows was
closed but for the 341 µm channel between the macros, and global routing
could not take the traffic through it (the start record has the figures).

The SRAMs' supply pins (VDD!, VDDARRAY! and VSS!) run upright on Metal4.
The stock grid does not reach them, so a macro grid lays Metal5 pairs across
each macro, 2 µm wide with 3 µm between VDD and VSS every 20 µm, with vias
down to the pins and up to the TopMetal1 straps that pass over the macro.
The pitch leaves Metal5 tracks for the signals that cross the column.

Pins and pad plan
-----------------

The pad plan ``blocks/memctl.pads`` is generated from the RTL's port list by
``blocks/make_pads.py`` (``make memctl-pads``) and lists each side in
physical order as seen on the die, in the entry syntax of the PREP-IC pad
ring planner (its README, section "Entry syntax"). The whole ring is the
block's power domain CORE, so the plan has no split. Supply pads are spread
evenly around the ring. The signal ports follow in clockwise order grouped by
interface: host port, memory side, register bus, then clocks, resets and
``bypass``.

.. list-table:: Pads of the full block
   :header-rows: 1

   * - Side
     - Supply pads
     - Signal pads
   * - top
     - IOVSS1, VSS3, VDD0
     - host_data, host_rdata, host_ready, host_rvalid, host_valid
   * - right
     - IOVDD0, VSS0, VDD1
     - mem_cmd, mem_data, mem_rdata
   * - bottom
     - IOVSS0, VSS1, VDD2
     - reg_data, reg_rdata, reg_ready, reg_valid, reg_write
   * - left
     - IOVDD1, VSS2, VDD3
     - the clocks, resets and bypass, and four empty slots

Each signal pin is placed on the outline facing the centre of its pad, on
Metal2 at the top and bottom and on Metal3 at the sides
(``flow/memctl/pins.tcl``). With the pads of a side numbered i = 0, 1, ...
in file order and the shorter sides centred, a top pad's pin lies at
x = 100 · i + 5 µm. Pins closer than 20 µm to a corner are moved in to
20 µm. The flow refuses a pad plan whose outline differs from the die and a
port without a pad.

Supply pads
-----------

Of the 12 supply slots we give two to each IO supply net (IOVDD and IOVSS),
one on each half of the ring, and the other eight to the core: four pads for
VDD and four for VSS, one of each on every side. The core current decides
whether four are enough. We assume a core supply pad (sg13g2_IOPadVdd or
sg13g2_IOPadVss) may carry 50 mA (assumed; the IO library's documents give
no rating).

The figures of this section and the next two come from the first
release's start, on 13 slots a side. The netlist drop's start has not been
built yet, and they are to be taken again from it. That start draws 55.0 mW
at the workload (judge's power check of the start, ``make memctl-judge``),
so 45.8 mA a net enter the core. One pad would carry
that within its assumed rating, but at 92% of it, and a single feed would
leave the far side of the ring 1,100 µm of core ring away from its supply.
With one pad of each net on every side each carries 11.5 mA, 23% of the
rating, and no cell is more than half a side from a feed.

Drop budget
-----------

The specification's limit is 5% of the 1.2 V supply, 60 mV, on each net. The
chip level and the block share it, because their drops add. The chip level
is the pad itself and the joint of 45 µm between the IO cell's core-side
rail and the core ring. The pad's rail spans the whole 80 µm cell on
TopMetal1 (0.021 Ω/□) and 65 µm on TopMetal2 (0.0145 Ω/□), so the joint is

    R_joint = (0.021 · 45 / 80) ∥ (0.0145 · 45 / 65) = 0.0118 ∥ 0.0100 = 0.0054 Ω

We assume 0.1 Ω for the pad from its bond pad to the core-side rail
(assumed; the kit gives no figure). The SRAM's own supply network between its
Metal4 pins and its bit cells also drops, and we assume 10 mV for it
(assumed; the SRAM's datasheet gives no figure).

Each pad carries 11.5 mA, so the chip level takes

    11.5 mA × (0.1 Ω + 0.0054 Ω) = 1.21 mV

of the 60 mV, which leaves 58.8 mV for a standard cell. An SRAM also gives
10 mV to its own network, which leaves 48.8 mV. These are the class budgets
of the block configuration (``policy.budget``).

A grid that only just meets its budget has no margin, and the bar asks for a
worst drop at least 25% below the start's and below the baseline's. The
owner's baseline on the netlist drop's start fell with every finer pitch down
to 8.4 µm, the finest at which its 2.2 µm TopMetal2 straps keep the 2 µm
spacing, where the judge gave 2.49 mV (run ``memctl-baseline-8.4``, baseline
record). That is far below 0.75 of the start (5.99 mV on VDD). The full
block's working target is therefore 2.3 mV on each net
(``policy.target_mv``), the baseline's figure divided by 1.05 for the
difference between the tool's solver and the judge's, less a margin. On the
first release's start the same rule gave 2.7 mV from 2.87 mV. The reduced
block keeps 0.70 of its start's worst drop (``policy.target_share``), which
is enough for CI to find hot spots and add shapes.

Timing noise allowance
----------------------

The timing bar forgives the noise of an unedited rerun, and the tool's
allowances equal it (``policy.timing_noise_ns`` and
``policy.timing_tns_noise_ns``, timing guard document, section "Allowances
and floors"). On the netlist drop's start the unedited ECO round moved a
hold WNS by 2.17 ps and no TNS (noise record), so each view may lose
2.17 ps of WNS and no TNS. The start passes every view, so no endpoint may
fall below zero. On the first release's start, which failed setup at the
slow corner, the round gave 0.48 ps and 8.2 ps. On the reduced block an
unedited round moved setup WNS by up to 0.7 ps, and its allowance is 0.5 ps.

Reduced configuration
---------------------

``memctl_small`` has the same 40 ports. Its area after synthesis
(187,326 µm²) would need only 7 slots a side, but 40 signal pads and at
least one pad for each of VDD, VSS, IOVDD and IOVSS need 44 slots, so its
ring has 11 slots a side and an outline of 1,010 µm. Its core is mostly
empty, which CI does not mind. It has one core supply pad a net, so its
feeds are the single-pad case of the tool's unit tests.

The reduced block's start, judged with the quick checks of CI (``make
memctl-small-judge``), draws 9.53 mW at the workload, so 7.9 mA a net enter
through its single pad of each net. Its chip-level share is then
7.9 mA × 0.1054 Ω = 0.84 mV, which leaves 59.1 mV for standard cells and
49.1 mV for the SRAMs. Its worst drop is 4.89 mV on VDD and 3.69 mV on VSS,
and its working target is 0.70 of that on each net (``policy.target_share``).
