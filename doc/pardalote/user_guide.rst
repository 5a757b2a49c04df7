User guide
==========

pardalote strengthens the power grid of a block that has already been
through detailed routing. It solves the static drop of VDD and VSS with the
supply current entering only where the chip's core supply pads face the core
ring, groups the instances that are above their working target into hot
spots, and fills free tracks on the layers you permit with straps and vias,
worst hot spot first. Every added shape keeps the technology's rules, and a
candidate is kept only while no timing endpoint of any mode, at the slow or
the fast corner, falls below its floor. Signal nets are never rerouted and
the input database is never written. A pass gives a new database, a change
list that replays the same shapes onto the start, and a report of every hot
spot before and after, with the reason for each one that is left.

Our example is the memory controller. ``blocks/memctl.toml`` and
``blocks/memctl.pads`` describe the full block, and
``blocks/memctl_small.toml`` with ``blocks/memctl_small.pads`` the reduced
block that CI runs. The output quoted here comes from one run of the reduced
block on a fresh clone of commit 4c4856f, on four cores of a busy machine.
Paths in it are shortened to ``...``.

What the tool reads
-------------------

Every input is named in one TOML file, the block configuration. The flow
must provide these:

==================  ============================  =================================================
Input               Keys                          What it must be
==================  ============================  =================================================
routed database     ``block.odb``                 OpenROAD database after detailed routing and
                                                  filler cells, without metal fill
LEFs                ``block.tech_lef``,           the technology LEF, and the cell and macro LEFs
                    ``block.lefs``                of the flow
extraction rules    ``block.rcx_rules``           the OpenRCX rules that sign-off extracts with
Liberty             ``corner.slow.liberty``,      cells and SRAMs at each corner
                    ``corner.fast.liberty``
SPEF                ``corner.slow.spef``,         the start's extraction at each corner
                    ``corner.fast.spef``
SDC                 ``mode[i].sdc``               one file for each mode, with the 5% derate
instance power      ``power.instances``,          every instance's power at a stated workload, and
                    ``power.workload``            that workload in words
pad plan            ``pads.plan``,                the chip's pads side by side, and the block's
                    ``pads.domain``               power domain in the plan
ring geometry       ``[ring]``                    the IO cells and the gap to the core ring
policy              ``[policy]``                  permitted layers, budgets, target, timing settings
==================  ============================  =================================================

A few of these need care.

* Metal fill is refused, because the free tracks are where fill would go.
  Filler cells are fine. They have supply pins, so they are counted as
  instances and often turn up as the worst instance of a tile.
* The corners must be named ``slow`` and ``fast``, and both must be given.
  Sign-off extracts once at nominal and scales every capacitance by 1.12 at
  the slow corner and 0.88 at the fast one, and the timing guard extracts
  the start and every result the same way with ``block.rcx_rules``. The SPEF
  files are checked against the database and hashed into the change list, so
  give the ones that the start is signed off with.
* Every SDC must derate cell and net delays by 5%, early and late
  (``set_timing_derate -early 0.95`` and ``-late 1.05``), or it is refused.
  The SDCs are read from the root of the checkout that holds the
  configuration, so a relative ``source`` in them resolves from there. The
  memory controller has a clock mux and so two modes, ``func`` and
  ``bypass``, each with its own SDC.
* The power table is tab-separated with a header line, and its columns are
  found by name. ``instance`` and ``total_w`` (watts) are read and any others
  are ignored, which is the layout of the judge's ``power/instances.tsv``.
  The drop scales with the power, so the workload must be the one that the
  drop limit is meant for.
* The defaults of ``[ring]`` are the IO ring of IHP SG13G2: IO cells 80 um
  wide and 180 um deep on a 100 um pitch, 180 um corner cells, and the core
  ring 45 um inside the IO cells. Change them only for another ring.

Building the example
~~~~~~~~~~~~~~~~~~~~

The memory controller's flow writes all of these. In a fresh checkout, with
``openroad`` and the judge (``signoff``) on the path:

.. code-block:: console

   $ export PDK_ROOT=/opt/pdk FLOW_HOME=/opt/orfs/flow
   $ make venv
   $ make -j1 memctl-small MEMCTL_SMALL_CORES=4
   $ make memctl-small-judge MEMCTL_SMALL_CORES=4

``make venv`` makes the Python environment in ``build/venv`` that
``bin/pardalote`` runs in. ``make memctl-small`` runs the flow and copies
the routed database into ``build/memctl_small/start``. ``make
memctl-small-judge`` runs the judge's quicker checks on it and copies the
judge's slow and fast SPEF and its instance power next to the database,
which is where ``blocks/memctl_small.toml`` looks for them. The tool cannot
run before the judge has finished, but the judge's verdict does not matter
here, because the files are copied whatever it is. ``MEMCTL_SMALL_CORES``
defaults to 6, and the flow's own makes must run one target at a time. The
venv took 25 s, the flow 14.5 minutes (10.3 of them in detailed routing) and
the judge 4.6 minutes.

For the full block, ``make memctl`` does all three steps on
``MEMCTL_CORES`` cores and leaves the files in ``build/memctl/start``.

The pad plan
------------

The pad plan is a text file in the entry syntax of the PREP-IC pad ring
planner (its README, section "Entry syntax"). Each side starts with a heading
(``[top]``, ``[right]``, ``[bottom]`` or ``[left]``, each exactly once), and
its pads follow in the order in which they stand on the die, top and bottom
from left to right and left and right from top to bottom. The top side of
the memory controller's plan begins:

.. code-block:: text

   [top]
   IOVSS1 [iovss]
   host_data[0] [in]
   host_data[1] [in]
   VSS3 [vss]
   host_data[2] [in]

A pad is a name and its options. The one that a block owner needs is the IO
function (``[in]``, ``[out]``, ``[io]``, ``[vdd]``, ``[vss]``, ``[iovdd]``,
``[iovss]``), and rarely ``@P`` for a pad with its own pitch. A line that
starts with ``#`` is a comment. ``=== NAME`` splits the ring and starts
power domain ``NAME``, and a plan without splits is all in
``pads.domain``.

An empty line is a spacer of one pitch, also at the end of a side. Never put
an empty line between two sides. On the reduced block one empty line after
the last top pad makes the top side one slot longer, and ``check`` then
finds that the plan no longer fits the database:

.. code-block:: text

   pardalote: .../blocks/trial.pads: gives a block outline of 1110 x 1010 um, but the die of 6_final.odb is 1010 x 1010 um

Only the core supply pads of the block's domain feed the grid. A core supply
pad is one whose function is ``vdd`` or ``vss``, by its tag or, without a
tag, by a name that starts with ``VDD`` or ``VSS``. IO supply pads
(``IOVDD*``, ``IOVSS*``) and pads of other domains feed nothing, and a plan
with no core supply pad for either net is refused. Where the core supply
pads stand decides most of the drop on a pad-limited block, so settle the
plan before asking the tool to make up for it.

The die is pad-limited, so its size follows from the plan. With N standard
slots on every side the block outline is a square of 100·N − 90 um, and
``check`` refuses a plan whose outline differs from the database's die by
more than 5 nm. The memory controller's plans are written from the RTL's
ports by ``make memctl-pads`` (``blocks/make_pads.py``), with 13 slots a side
and four core supply pads a net for the full block, and 11 slots with one
pad a net for the reduced one. Change the counts in ``mk/memctl.mk``, not
the plans. The Inputs document gives every rule (section "Pad plan") with a
worked example of a ring with two power splits.

The judge must feed the grid at the same points as the tool, or the two will
disagree on every figure. ``pardalote feeds CONFIG`` writes the feed points
as the judge's power sources, and ``make memctl-sources`` does this for both
memory controller configurations.

The block configuration
-----------------------

Paths in the configuration are relative to the folder that holds it and may
use ``$PDK_ROOT`` and ``$FLOW_HOME``. An unknown key is an error, and so is a
file that does not exist. Start from ``blocks/memctl.toml``:

.. code-block:: toml

   [block]
   name = "memctl"
   odb = "../build/memctl/start/6_final.odb"
   tech_lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef"
   lefs = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
           "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef"]
   rcx_rules = "$PDK_ROOT/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules"
   supply = { VDD = 1.2, VSS = 0.0 }
   route_settings = "../flow/memctl/fastroute.tcl"

   [corner.slow]
   liberty = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib",
              "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib"]
   spef = "../build/memctl/start/slow.spef"

   [[mode]]
   name = "func"
   sdc = "../flow/memctl/func.sdc"

   [power]
   instances = "../build/memctl/start/instances.tsv"
   workload = "the specification's workload run: a host request every 40 clk_ctl cycles, two reads to each write"

   [pads]
   plan = "memctl.pads"
   domain = "CORE"

The fast corner and the ``bypass`` mode follow the same pattern. An optional
``[corner.typ]`` with the typical Liberty files and the judge's typical
parasitics holds every net to its slew and capacitance limits at the
typical corner too, which the judge checks, though the timing bar is taken
at the slow and fast corners only. ``[ring]`` spells out the defaults. ``block.supply`` names exactly one power
net and one ground net, and the power net's voltage sets the drop limit. The
rest of the file is the policy, which the next three sections cover. The
Data formats document lists every key (section "Block configuration"), and
the Inputs document gives each one's type, default and range (section
"Block configuration").

Permitted layers and strap widths
---------------------------------

Each ``[[policy.layer]]`` permits one routing layer in its preferred
direction, with the width of the straps that the tool lays on it. The
memory controller permits three:

.. code-block:: toml

   [[policy.layer]]
   name = "Metal5"
   direction = "horizontal"
   width_um = 2.0

   [[policy.layer]]
   name = "TopMetal1"
   direction = "vertical"
   width_um = 2.2
   max_width_um = 30.0

   [[policy.layer]]
   name = "TopMetal2"
   direction = "horizontal"
   width_um = 2.2
   max_width_um = 30.0

In IHP SG13G2 Metal1, Metal3, Metal5 and TopMetal2 run horizontally and
Metal2, Metal4 and TopMetal1 vertically, and a direction against the
technology LEF is refused. Straps go only on permitted layers. Via stacks
from a permitted layer down to the Metal1 rails are built in any case, with
small landing pads on the layers between.

Which remedies the tool has depends on the layers you give it.

* The drop of a pad-limited block lies mostly in the feed, that is the core
  ring and the first straps off it. Straps that leave a pad's feed span
  cross the ring on TopMetal2 for a pad on the left or right side and on
  TopMetal1 for one on the top or bottom, and short straps on the other
  TopMetal join them to the stock grid. Permit both TopMetals.
* Over an SRAM, Metal1 to Metal4 are blocked and only Metal5 can carry new
  straps across the macro's supply pins. Permit Metal5 for a block with
  macros.
* Metal2 to Metal4 carry most of the signal routing. A strap there finds
  short free stretches and runs beside signal wires all along, so the memory
  controller leaves them out.

``width_um`` is the width of every strap on the layer. It must lie within
the layer's minimum and maximum width in the LEF and be an even number of
5 nm grid steps, so that both edges land on the manufacturing grid. A wider
strap lowers more drop for each track that it takes, but needs a wider free
stretch and adds more coupling to the signals beside and below it. We use
the stock grid's own widths, 2.2 um on the TopMetals and the SRAM grid's
2.0 um on Metal5. On Metal1 to Metal5 a strap of 1.4 um or more takes vias
of two cuts at least.

On TopMetal1 and TopMetal2, ``max_width_um`` (no less than ``width_um`` and
at most 30 um, the widest metal that the kit allows without slots) lets the
tool also lay lanes. A lane is a strap from the net's ring on one side of
the core to its ring on the other, as wide as the free band, the spacing
rules and the density windows allow. Lanes are offered to hot spots caused
by the feed or the top mesh, which single straps of the policy's width
barely move. Leave the key out to keep every strap at ``width_um``.

``check`` tests both widths against the layer's rules and the
manufacturing grid, as the track maps will. A TopMetal1 width of 2.205 um is
refused with one line:

.. code-block:: text

   pardalote: .../blocks/width.toml: policy.layer TopMetal1 width 2.205 um puts the strap edges off the manufacturing grid

Budgets and the working target
------------------------------

Each ``[[policy.budget]]`` gives a class of instances its drop budget on one
net. The first budget whose master patterns and net both match an instance
gives it its class, so list the SRAMs before the catch-all:

.. code-block:: toml

   [[policy.budget]]
   class = "sram"
   masters = ["RM_IHPSG13_*"]
   net = "VDD"
   budget_mv = 48.8

   [[policy.budget]]
   class = "stdcell"
   masters = ["*"]
   net = "VDD"
   budget_mv = 58.8

The same two follow for VSS. ``check`` refuses a configuration in which a
core cell or macro has no budget on a net, or in which a budget is never the
first match of any instance.

The specification's drop limit is 5% of the nominal supply, 60 mV at 1.2 V,
on VDD and on VSS alike. The chip level and the block share it, because
their drops add. The block's budget is the limit less the chip level's
share, which is the current of one core supply pad times the resistance of
the pad and of the joint between the IO cell's rail and the core ring. An
SRAM also gives up the drop of its own supply network between its pins and
its bit cells. For the memory controller this leaves 58.8 mV for standard
cells and 48.8 mV for SRAMs, and 59.1 mV and 49.1 mV on the reduced block
with its single pad a net (Memory controller floorplan, sections "Drop
budget" and "Reduced configuration"). A ``budget_mv`` above the limit is
refused.

The budgets alone would give the tool nothing to do. The memory
controller's starts are at 4 to 8 mV against budgets near 60 mV. A grid that
only just meets its budget has no margin left for a busier workload or a
changed netlist, and shows none of the cut against the start that the drop bar asks
for. So the pass works every instance down to its working target:

.. code-block:: text

   working target = min(class budget, policy target)

The policy target is given in exactly one of two ways:

``target_mv``
   a fixed figure on both nets. The full block uses 2.7 mV, the owner's
   baseline figure on the final start less 5% (Memory controller floorplan,
   section "Drop budget").
``target_share``
   a share of each net's own worst drop at the start. The reduced block uses
   0.70, which gave 3.41 mV on VDD and 2.58 mV on VSS in our run.

A share is the easy choice for a first look. Use a figure in mV once there
is a result to beat, because a share moves with every rebuild of the start.
A target that cannot be reached is not an error. The hot spots are then left
with their reasons and the pass still writes its best result.

Timing settings
~~~~~~~~~~~~~~~

The rest of ``[policy]`` guards timing and the pass time.

==========================  =======  ===================================================
Key                         Default  Use
==========================  =======  ===================================================
``timing_guard_ns``         0.010    an endpoint with slack to spare keeps this much
                                     above the view's WNS, or above zero when the view
                                     fails
``timing_guard_min_ns``     0.002    in a view that passes at the start, the least
                                     that the guard may shrink to from the estimate's
                                     measured error near the WNS
``timing_noise_ns``         0        each view's WNS allowance, the WNS noise of an
                                     unedited rerun of the start
``timing_tns_noise_ns``     0        each view's TNS allowance, the TNS noise of that
                                     rerun
``timing_slew_noise_ns``    0        slew that a net already past its limit may gain
``timing_cap_noise_pf``     0        capacitance that a net already past its limit
                                     may gain
``past_limit``              noise    ``timing`` holds a net past its limit to its start
                                     figure and the unedited round's move
``past_limit_band_pf``      0        with ``timing``, a net at most this past its
                                     capacitance limit is still held by the noise
                                     allowance
``past_limit_band_ns``      0        the same band for slew
``past_limit_move_pf``      0        with ``timing``, the largest load move that the
                                     unedited round made on a pin past a limit, up or
                                     down
``past_limit_move_ns``      0        the same move for slew
``dont_touch``              ``[]``   net patterns that no shape may come near
``keepout_um``              1.0      keep-out around clock and dont-touch nets on their
                                     own layer
``max_pass_minutes``        30       the pass's time budget, a hard stop in wall time
``selection_batches``       auto     the first selection's budget in batches, by the
                                     rule below, or a whole number set by hand
``rework_batches``          auto     each timing round's rework budget, likewise
``reroute``                 false    rip up signal wires that block a stack site, and
                                     route those nets again
``reroute_margin_ns``       0.05     slack above its floor that every endpoint of a
                                     ripped net must keep, in every view
``reroute_max_nets``        200      most nets ripped up in one pass
``room``                    false    headroom step: reroute the protected data nets
                                     with wider spacing before any metal
``room_spacing``            2.0      the room rule's spacing, times each layer's minimum
``room_rounds``             3        routes of the headroom step at most
``room_max_nets``           200      most nets that the headroom step reroutes
``room_group_nets``         26       nets in each route of the headroom step
``room_route_iterations``   24       the detailed router's last iteration in those
                                     routes, at most 64
``diagnostic_timing_off``   false    diagnostic only, see below
==========================  =======  ===================================================

The estimate may spend half of each view's allowance, and the check after
extraction, and after a route, holds the result to the whole of it. The
batch budgets, not the clock, decide how far the selection goes (section
"Batch budget" below). A pass that reaches ``max_pass_minutes`` before its
budget is spent stops, writes a checked result with status ``open`` and
says so in its notes.

``diagnostic_timing_off`` (or ``pardalote fix --diagnostic-timing-off``)
admits every candidate without timing it and skips the timing check. It
shows how far the remedies reach when timing does not limit them, which
tells whether a missed target lies in the remedies or in timing. Its
result can break setup and hold anywhere and is never one to sign off, so
the report carries a ``diagnostic`` line and the pass never exits 0.

With ``reroute`` on, the report lists every net whose routing differs from
the start, each with the candidate that ripped it up or marked as moved by
the router unasked, and gives the pass time with and without the route.
The pass needs ``block.route_settings``, the flow's global-route settings
file, so that the route uses the flow's own layer range and adjustments.

Clock nets of every mode are protected without being listed, and a route
holds them fixed. The noise allowances come from an unedited ECO round on the start (``make
memctl-noise-small``, ``make memctl-noise``). With them all at zero an
endpoint that fails at the start, or a net past its slew or capacitance
limit, may not get worse at all. The Timing guard document explains the
floors (sections "Floors" and "Nets past a limit").

Batch budget
~~~~~~~~~~~~

The selection stops after a number of batches that the pass works out for
itself before the first batch, from the hot spots that it finds. A count
rather than a time keeps the change list the same on every machine, and a
rule rather than a figure in the block file lets a block that the tool has
never seen get a budget that fits it. Leave ``selection_batches`` and
``rework_batches`` out, and the pass adds up, for every hot spot open at
the start:

* one batch for every four tiles over target;
* one batch for every four pattern tiles, the tiles whose rails and stacks
  hold at least a quarter of the drop, because the dense pattern is laid
  over up to four of them in one batch;
* two batches for a current hot spot;
* eight batches for reopening, four for each of the two times that a hot
  spot may be opened again after a change.

Each timing round's rework gets six batches for every hot spot open at the
start, and the rework after a rules pass gets a quarter of its round's
budget.

The counts come from the passes that we have logs of. The ECC datapath's
two feed hot spots (145 and 146 tiles) took 23 and 53 batches in attempt
11's first selection and 28 and 36 in attempt 12's (tool's record of the
ECC datapath, section "Batches by hot spot in attempts 11 and 12"). Over
the block that is one batch for 3.7 and 4.5 tiles, so we count four. The
budget is one pool for all hot spots, so a slow hot spot can use what a
quick one left. A pattern tile counts twice, once among the tiles and once
for its pattern, because after the pattern it goes on to the remedy of its
next cause like any other tile. In attempt 12 a hot spot that was reopened
once after a retime took 8 more batches, which the reopening allowance of
two hot spots covers. After attempt 11's first timing round took out 114
candidates, its rework used 12 batches on two hot spots, hence six a hot
spot. No block has had a current hot spot yet, so its two batches are a
guess that allows one batch after a stall.

On each block the rule gives these budgets (tiles and causes as the pass
reports them at the start):

=============================  ===============  ================  ===========
Count                          ECC datapath     Memory            Reduced
                                                controller        memory
                                                (netlist drop)    controller
=============================  ===============  ================  ===========
hot spots                      2                2                 2
tiles over target              145, 146         242, 239          152, 156
pattern tiles                  0, 0             39, 97            46, 68
batches for tiles              37 + 37          61 + 60           38 + 39
batches for patterns           0                10 + 25           12 + 17
batches for reopening          16               16                16
selection budget               90               172               122
each timing round              12               12                12
=============================  ===============  ================  ===========

On the ECC datapath 90 covers the 65 batches of attempt 12, its best pass,
and the 78 of attempt 11's first selection. On the memory controller 172
covers the 56 batches of attempt 3's first selection, and the 50 that the
ceiling diagnostic's selection used on the same start before no candidate
was left (timing and budget off). The hand-set 20 that the block carried
before stopped attempt 5's selection with both hot spots still open
(tool's full-size record). Bar 1 comes before the 30-minute aim, so the
rule does not shrink the budget to fit the aim. The report gives the pass
time without the routes against the aim, and a miss stays a known issue
with its step times.

A whole number in the block file overrides the rule, and the report marks
that figure as set by hand. Only the reduced memory controller does this,
for CI's time, and its block file gives the reason.

Set ``max_pass_minutes`` past the time of the whole budget, since it is
only a hard stop and the selection stops at 80% of it. A batch took 47 s on
the memory controller (attempt 4) and 19 s on the ECC datapath (attempt
12), so the memory controller's 172 batches take about 135 minutes and it
sets 180, and the ECC datapath's 90 take about 28 minutes and it sets 60.
A selection still ends as soon as no hot spot has a candidate left, and
attempt 3's took 33.5 minutes for its 56 batches. A pass that does reach the stop says so in its notes and ends
open, and its change list may then differ from machine to machine. The
report's ``budget`` record
gives the figures and the counts that made them, ``selections`` each
selection's batches and how it ended (no candidate left, on budget or on
the hard stop), and ``report.txt`` has the same under "Batch budget".

Running the tool
----------------

Every command takes the block configuration. Run it from the checkout,
with PDK_ROOT and FLOW_HOME set as for the flow and ``openroad`` on the
path.

check
~~~~~

``check`` reads every input, checks it against the database and writes
nothing. Run it after every change to the configuration or the plan. It
took 47 s, most of it in dumping the database:

.. code-block:: console

   $ bin/pardalote check blocks/memctl_small.toml
   pardalote check: pad plan: die 1460 x 1460 um, 2 feed spans in domain CORE
   pardalote check: VDD: 16 feed points
   pardalote check: VSS: 16 feed points
   pardalote check: power: 201328 instances, 9.535 mW
   pardalote check: .../blocks/memctl_small.toml: inputs are consistent

A fault gives one line that names the file and the fault, as in the pad plan
example above, and status 2.

analyze
~~~~~~~

``analyze`` solves both nets and reports the hot spots and their causes
without changing anything. It writes ``report.txt`` and ``report.json`` into
the folder given by ``--out``, or into ``NAME-analyze`` in the current
folder without it. It took 111 s:

.. code-block:: console

   $ bin/pardalote analyze blocks/memctl_small.toml --out build/memctl_small/analyze
   step dump: 33.8 s
   ...
   VDD: 73884 nodes, 88832 edges, worst drop 4.875 mV
   VSS: 71273 nodes, 85019 edges, worst drop 3.687 mV
   step solve: 44.6 s
   step hotspots: 7.3 s
   VDD-1: 4.8749 cause feed
   VSS-1: 3.6865 cause feed
   status open, report in .../build/memctl_small/analyze

It exits with status 3 whenever some instance is above target, which is the
normal case before a fix. Use it to see where the drop lies and why before
spending a whole pass.

fix
~~~

``fix`` runs the whole pass. On the reduced block it took 5.4 minutes:

.. code-block:: console

   $ bin/pardalote fix blocks/memctl_small.toml --out build/memctl_small/fix_guide
   step check: 37.2 s
   ...
   step timing start: 21.5 s
   step tracks: 2.4 s
   VDD-1: 4.875 mV -> 4.224 mV with 3 candidates (3 taken, 1 solves)
   VDD-1: 4.224 mV -> 3.655 mV with 3 candidates (6 taken, 2 solves)
   VSS-1: 21 candidates refused for timing, the last because endpoint u_memctl.u_sched.older[13]$_DFF_PN0_/D in func/slow/setup would reach 1.0514 ns, below its floor 1.0595 ns, through nets _1523_, _1555_, net1224
   VSS-1: 3.687 mV -> 3.170 mV with 3 candidates (9 taken, 3 solves)
   ...
   VDD-1: 3.655 mV -> closed with 3 candidates (12 taken, 4 solves)
   ...
   VSS-1 left: no further candidate lowers the solved drop, and others were refused for timing, ...
   step selection: 143.6 s
   ...
   timing: verify 1: 0 endpoints below their floor, 0 nets past their limits, 0 candidates to remove (extraction 4 s, all 21 s)
   ...
   status open: 44 candidates, 484 shapes, 1 timing rounds, 5.0 min; report in .../build/memctl_small/fix_guide

Each line of the selection is one batch of candidates and a fresh solve. The
folder given by ``--out`` then holds:

==================  ============================================================
File                Content
==================  ============================================================
``result.odb``      the start with the added special wiring, checked for timing
``changes.json``    the change list, with the hashes of every input
``report.txt``      the report, and ``report.json`` with the same content
``work/``           the grid dump, each timing round's change list and
                    database, and the timing guard's files
==================  ============================================================

The result still has to go through the flow's DEF and GDS steps and be
judged. For the reduced block ``make memctl-small-gds
ODB=build/memctl_small/fix_guide/result.odb OUT=DIR`` writes the DEF and GDS.
``make memctl-fix`` runs the pass, the judge and the project's own checks on
the full block.

Exit status
~~~~~~~~~~~

======  ================================================================
Status  Meaning
======  ================================================================
0       done, every instance at or under target
2       bad or unsupported input, one line on standard error, nothing
        written
3       done, some instance above target or some shape over its current
        limit, each left hot spot with its reason in the report
1       internal error, nothing written
======  ================================================================

``fix`` writes its result with status 3 as well as with 0, so a script that
runs it must accept both, as ``mk/memctl.mk`` does.

Reading the report
------------------

``report.txt`` begins with the working targets and the worst drop of each
net before and after. Then comes one row for each hot spot, named
``NET-N``, with its class, its worst instance at the start, its drop before
and after, its target, the cause at its worst tile and the shapes added for
it:

.. code-block:: text

   pardalote 1.1.0 report for block memctl_small: open

   Working targets (mV)
   net  class    target
   ---  -------  ------
   VDD  stdcell  3.41
   VDD  sram     3.41
   VSS  stdcell  2.58
   VSS  sram     2.58

   Worst drop (mV)
   net  before  instance                               after  instance                               over target
   ---  ------  -------------------------------------  -----  -------------------------------------  -----------
   VDD  4.87    clkbuf_5_3__f_u_memctl.clk_mem_int     3.27   clkbuf_5_3__f_u_memctl.clk_mem_int     0
   VSS  3.69    u_memctl.u_host.filled\[0\]$_DFF_PN0_  2.60   u_memctl.u_host.filled\[0\]$_DFF_PN0_  18

   Hot spots (2)
   id     net  class    worst                                  before  after  target  cause  shapes  status
   -----  ---  -------  -------------------------------------  ------  -----  ------  -----  ------  ------
   VDD-1  VDD  stdcell  clkbuf_5_3__f_u_memctl.clk_mem_int     4.87    3.27   3.41    feed   100     closed
   VSS-1  VSS  stdcell  u_memctl.u_host.filled\[0\]$_DFF_PN0_  3.69    2.60   2.58    feed   384     left

Below the table each hot spot shows its region, the split of its worst drop
at the start into causes, one line for each of its tiles at the start (75.6
um squares, one stock strap pitch), and the reason when it is left:

.. code-block:: text

   VSS-1  region [93.36, 94.5, 924.96, 623.7] um
     causes (mV): feed 1.940  mesh 0.046  stack 1.048  rail 0.645  macro 0.007  current 0.000
     tile [93.36, 94.5, 168.96, 170.1]: clkbuf_0_clk_reg 2.712 mV, 76 over, cause feed
     ...
     tile [773.76, 472.5, 849.36, 548.1]: u_memctl.u_memside.captured\[1\]$_DFFE_PN0P_ 3.271 mV, 1458 over, cause feed
     ...
     reason: no further candidate lowers the solved drop, and others were refused for timing, the first because endpoint u_memctl.u_sched.older[13]$_DFF_PN0_/D in func/slow/setup would reach 1.0595 ns, below its floor 1.0595 ns, through nets _1523_, net1224

The causes are the parts of the drop in the feed (the core ring and the
straps outside the region), in the TopMetal mesh inside the region, in the
via stacks, in the rails, in the SRAM grid, and in shapes over their current
limit. The Hot spots and selection document defines them (section
"Causes"). Figures in a reason are printed to 0.1 ps, so an endpoint can
read the same as its floor and still be below it.

The report ends with every supply segment and via over its current limit,
the setup WNS and TNS and the worst hold of each mode and corner at the
start and in the result, and the time of each step. The text rounds the
timing to 10 ps, so read the exact figures in ``report.json``. In our run
every view moved by less than 0.25 ps (func at the slow corner went from
1.060046 to 1.059803 ns of setup WNS), and TNS stayed at zero.

The headroom step
-----------------

With ``policy.room = true`` the pass first gives room to the data nets of
the setup paths that the planned dense pattern would take below their
floors, by routing them again with double spacing, and keeps only the nets
whose timing was measured to gain (Timing guard, section "Headroom step").
Paths that metal over any hot tile would take below their floors through
the clock nets alone, such as port paths timed from the mean clock
arrival, are protected too, and their data nets are rerouted wherever they
run. On the ECC datapath this gave the counter paths behind ``reg_valid``
up to 113 ps (ECC datapath's tool record, attempt 12).
Nets that the start already has past a slew or capacitance limit join the
step wherever they run, and each is kept when its margins gained.
It needs ``block.route_settings`` but not ``policy.reroute``. Six settings
steer it:

=========================  =======  ==================================================
Key                        Default  Meaning
=========================  =======  ==================================================
``room``                   false    run the headroom step before the first batch
``room_spacing``           2.0      the room rule's spacing, times the layer's minimum
``room_rounds``            3        rounds of routes at most, each from the start
``room_max_nets``          200      nets rerouted at most, largest charge first
``room_group_nets``        26       nets in each route, each route on the last one
``room_route_iterations``  24       the detailed router's last iteration in a route
=========================  =======  ==================================================

The last two bound the step's routes by work rather than time, so two
machines keep the same nets. A group that is not finished by its last
iteration is undone, the nets that its markers name go, and the rest are
routed once more. Set the group to the largest room route that finished
on the block, or leave the defaults, which come from the memory
controller's routes (Timing guard, section "Sizing the room route"). A
group that large has cost about 8.5 minutes of routes there. A smaller
group finishes more often but pays about 6 minutes of the router's fixed
cost again in every route.

The report's section "Headroom step" lists the protected endpoints and
nets, one line for each route, the nets rerouted on the room rule with
their length, load and the worst slack of their protected endpoints before
and after, and every protected net that was not rerouted with its reason.
Since version 2.2 its first line also gives the count of hot tiles whose
clock load was priced. The next line counts the nets chosen (protected,
and past a limit at the start), routed, kept and taken out, and each net
past a limit follows with the figure that chose it. The table of nets left
out or taken out gives each one's cause, such as ``marker`` or
``neighbour_limit`` (data formats document, section "Report"). On the reduced block (the pass at commit 974de77 of the Timing guard, section
"Headroom step") it reads:

.. code-block:: text

   Headroom step: 50 setup endpoints protected over 78 planned tiles, 72 data nets
     round 1: 72 nets rerouted, 78 moved unasked, 44 fail, route 340 s, timing 13 s
     round 2: 28 nets rerouted, 34 moved unasked, 0 fail, route 126 s, timing 14 s
   Nets rerouted on the room rule (28)
   net      length um  after   load fF  after  worst protected slack (ns)
   -------  ---------  ------  -------  -----  ----------------------------------------------------
   _0119_   12.40      13.20   3.44     2.85   bypass/fast 4.0148 -> 4.0548; func/fast 4.0234 -> 4.0633

A net that went out names the view or the endpoint that failed, for
example ``bypass/slow/hold WNS 0.024597 -> 0.023207 ns, past its allowance
of 0.500 ps, and the net lies on or beside a path that lost``. Such nets are
kept clear from then on, like the critical nets. The routes of the step are
counted in the report's route time, and its extraction and timing in the
pass time. On the full memory controller two routes took 15 minutes
(tool's full-size record), so leave the step off while you try settings on
a block without rail or stack tiles, where it finds nothing to protect.

Replaying a change list
-----------------------

``apply`` puts the shapes of a change list onto the start database, for
example when the start was copied to another place:

.. code-block:: console

   $ bin/pardalote apply build/memctl_small/fix_guide/changes.json \
       --db build/memctl_small/start/6_final.odb --out build/memctl_small/replay.odb
   pardalote: applied build/memctl_small/fix_guide/changes.json to build/memctl_small/start/6_final.odb, wrote build/memctl_small/replay.odb

It took 2.4 s. ``apply`` refuses a database whose hash differs from the one
that the list was made for, so a start that was rebuilt, even from the same
files, needs a new pass. Given the result instead of the start it stops with
status 2:

.. code-block:: text

   pardalote: .../fix_guide/changes.json: was made for a database with hash 9952cbde5d72, and .../fix_guide/result.odb has 5664e0b09871

It refuses to write over its input, and a replay that fails leaves nothing
behind. The replay gives the same special wiring as ``result.odb``, which
can be checked on the DEF of each:

.. code-block:: console

   $ build/venv/bin/python -c "
   from pardalote import changes
   changes.write_def('build/memctl_small/replay.odb', 'build/memctl_small/replay.def')
   changes.write_def('build/memctl_small/fix_guide/result.odb', 'build/memctl_small/result.def')
   print(changes.specialnets('build/memctl_small/replay.def') == changes.specialnets('build/memctl_small/result.def'))"
   True

When a hot spot is left
-----------------------

A hot spot that is still above target at the end is left with exactly one
reason, and the reason says what to change. Run ``analyze`` after each change
before spending another pass.

=============================================  ====================================================
Reason starts with                             What to change
=============================================  ====================================================
drop in the feed beyond what added straps can  the pads. Every useful track at the feed span is
lower                                          taken, so add a core supply pad of that net or move
                                               one nearer the hot spot
N candidates refused for timing                the timing at the start. The reason names the
                                               endpoint, the view and the nets, and no strap near
                                               that path will be admitted until the path has slack
no free stretch within reach on the permitted  the permitted layers. Add a layer, or give a width
layers                                         that fits the stretches there are. Near clock nets
                                               a smaller ``keepout_um`` frees tracks
via sites blocked on the cut layers            the permitted layers, since straps on another layer
                                               land their stacks elsewhere
every candidate pushes a passing place over    the width or the layers, since the straps on offer
its limit                                      overload a segment or via that passes today
current limit on the ..., a shape the tool     the stock grid or the pads, since the shape belongs
may not change                                 to the flow's grid or to a pin
no further candidate lowers the solved drop    the target, which asks for more than the free tracks
                                               can give, or the pads when the feed holds most of
                                               the drop
its candidates were removed after the timing   the timing noise settings, when the rerun's noise
check on the written result                    allows it, or nothing
its candidates broke a rule in the final       nothing; the result is legal without them
rules pass
the selection's share of the pass time was     ``max_pass_minutes``, or a target that leaves less to
spent                                          do
=============================================  ====================================================

The pass itself reopens a hot spot left for timing or for want of room when
a later removal or retime lifts that reason (Hot spots and selection,
section "Reopening a hot spot that was left"). The report
counts this as ``reopened``, and the reason given is the one from its last
leave.

In our run VSS-1 was left at 2.60 mV against a target of 2.58 mV, with 18
instances above target and every instance far below its budget. Most of its
drop lies in the feed from the single VSS pad on the left side, and most of
the straps that the guard refused would have loaded the path to
``u_memctl.u_sched.older[13]$_DFF_PN0_/D``. That endpoint sets the slow
corner's setup WNS, so its floor is its own start slack less the 0.5 ps
noise allowance. Both remedies of the table apply. A second VSS pad would feed the
core without crossing that path, and a target above 2.60 mV accepts the
result as it is. The reduced block keeps its share of 0.70, since CI needs a
hot spot to work on.

Second example: the ECC datapath
--------------------------------

The ECC datapath is the second test block (ECC datapath specification). It
holds four words in flip-flops, each four 137-bit SECDED codewords wide,
corrects every word that it reads, and has a scrubber that writes back one
corrected word in every cycle the host leaves free. It has one clock
(``clk``, 10 ns), one mode and no macros. The start has 26,148 placed
instances at 60.4% utilization and draws 53.3 mW at the workload, 19.1 mW of
it in the clock tree.

Its drop comes from dense, busy logic over the whole core, with no SRAM grid
or macro blockage to work around. Each net has two core supply pads on
opposite sides of the ring, and most of the current crosses half the core
ring to reach them, so the drop lies in the feed. The tool's solver put
11.61 mV of the worst VDD cell's 14.16 mV and 11.45 of 12.92 mV on VSS in
the feed (the ECC datapath's tool record, attempt 1). The remedy is feed
lanes on the TopMetals, and these cross the clock tree everywhere, which is
where timing stops them.

Running it
~~~~~~~~~~

The commands are those of the full-size runs in the ECC datapath's start,
baseline and tool records. This section was not itself run step by step as a
tutorial on this block, and the records hold no run of ``make ecc-all``.

======================  =======================================================
Target                  What it does
======================  =======================================================
``make ecc``            the flow, the start's copy in ``build/ecc/start``, the
                        judge's power sources, and a whole judge run whose SPEF
                        and instance power are copied next to the database
``make ecc-baseline``   after ``make ecc``, the owner's straps and ECO round at
                        18.9, 12.6, 9.45 and 8.4 um, each judged in full, then
                        the unedited round and the summary table
``make ecc-noise``      the unedited ECO round alone, judged for timing only
``make ecc-fix``        the pass, the result's DEF and GDS, a whole judge run
                        held to the start (the start's record rows, and no
                        check failing that the start passes), the project's
                        own checks, and ``make ecc-density``
``make ecc-density``    the kit's density deck on the start and the result,
                        failing on any marker that the start does not have
``make ecc-all``        all of these from committed files, the judge beside the
                        baseline's straps and the baseline beside the pass
======================  =======================================================

Its block configuration
~~~~~~~~~~~~~~~~~~~~~~~

``blocks/ecc.toml`` follows ``blocks/memctl.toml`` key by key. These differ:

================================  ==========================  ==============
Key                               Memory controller           ECC datapath
================================  ==========================  ==============
``block.lefs``, ``liberty``       cells and SRAM              cells only
``[[mode]]``                      ``func``, ``bypass``        ``func``
``policy.budget`` (mV)            58.8 cells, 48.8 SRAM       57.6 cells
``policy.target_mv``              2.7                         5.2
``policy.timing_noise_ns``        0.00048                     0.00017
``policy.timing_tns_noise_ns``    0.0082                      0
slew and capacitance allowances   5 fs, 1.25 aF               defaults
``past_limit``, bands and moves   ``timing``, 2 fF, 10 ps,    defaults
                                  5.4 aF, 0
``policy.reroute``                true                        false
================================  ==========================  ==============

The cell budget is the specification's 60 mV limit less the chip level's
2.34 mV, which is 22.2 mA a pad through 0.1054 Ω of pad and joint (ECC
datapath specification, section "Supply pads and drop budget"). ``check``
refuses a budget that no instance matches first, so the SRAM budgets go with
the SRAM files. The bar asks for a worst drop 25% below the start's and
below the baseline's 5.55 mV, the 8.4 um pitch's figure on VDD. The solver
agrees with the judge to within 5%, so the target is 5.55 / 1.05 = 5.29 mV
less a margin, 5.2 mV on both nets (the ECC datapath's baseline record,
section "Targets").

The unedited ECO round on this start (run ``ecc-noise``) moved the
fast corner's setup WNS from 3.809661 to 3.809493 ns, the largest loss of
any view, and TNS was zero in every view. So each view may lose 0.17 ps of
WNS and no TNS, and ``make ecc-fix`` judges the result against the same
band. The start has no net past a slew or capacitance limit, so those keys
keep their defaults. Rip-ups are off because no route fits in the band. With
them on (attempt 1), every route of the 121, 55, 53 and 53 ripped nets moved
a setup WNS by 0.19 to 0.46 ps, and the fourth timing round removed 248
candidates with their rip-ups. The batch budget is the rule's, 90 batches
on this start (section "Batch budget"), and ``max_pass_minutes`` is 60 as on
the memory controller. At attempt 12's 19 s a batch the whole budget would
take 28 minutes, past the selection's stop of 24 minutes under the 30 that
the block set before, so it now sets 60.

Reading its report
~~~~~~~~~~~~~~~~~~

The hot spots of this block are left for timing, not for want of tracks.
Attempt 6 printed these lines, and its report gives the same reasons:

.. code-block:: text

   VDD-1: 187 candidates refused for timing, the last because endpoint u_regs.count[20]$_DFF_PN0_/D in func/slow/setup would reach 0.8507 ns, below its floor 0.8509 ns, through clock nets clknet_1_1_0_clk, clknet_1_1_1_clk, clknet_7_31__leaf_clk, clknet_7_74__leaf_clk, clknet_7_98__leaf_clk and 15 more (2 endpoints in all)
   VDD-1 left: no further candidate lowers the solved drop, and others were refused for timing, the first because endpoint stage_word[224]$_DFF_PN0_/D in func/slow/hold would reach 0.2988 ns, below its floor 0.2990 ns, through clock nets clknet_4_8_0_clk, ...
   timing: verify 1: 0 views outside their allowance, 0 endpoints traced, 0 nets newly past their limits, 0 candidates to remove (extraction 8 s, all 35 s)

"Through clock nets" means that the candidate would load the clock tree, not
the path's own data nets, which the guard keeps clear of new metal. Both
endpoints lie within the 10 ps guard of their view's WNS, so the estimate
may spend only half the allowance, 0.085 ps, on them.

The setup loss comes from the port budget. The constraints set every host
and register port delay at the registers' mean clock arrival
(``at_mean_arrival``), which hangs the delay on the clock pin of the
register closest to the mean and picks that pin again whenever the
constraints are read. A strap on a clock net therefore delays the launch of
every input port path by the net's share of the registers times its added
delay, although no net of the path changes. The guard charges that shift to
the port path's endpoint and gives a setup path back 0.905 of what its own
capture clock gains. Most of the tree lies outside the
capture clock of the ``u_regs`` counters at the end of the ``reg_valid``
paths, so a lane over it still moves the mean against them with no credit. Hold takes no credit,
and the refusal on ``stage_word[224]`` is the same loading seen from the
capture side. The Timing guard document explains both (sections "Port paths
and the mean clock arrival" and "Capture clock and common path"). Neither
reason points at a setting, since the allowance is the measured band.

Result
~~~~~~

The best pass is attempt 8 of the ECC datapath's tool record (commit
925f8b1, judged in full as run ``ecc-fix`` of that attempt), which ended
open after 7.1 minutes with 135 candidates and 572 shapes.

=======================================  ==============  ===============  ==============
Figure                                   Start           Baseline 8.4 um  Attempt 8
=======================================  ==============  ===============  ==============
worst drop VDD, VSS, judged (mV)         14.12, 12.90    5.55, 4.94       6.92, 7.19
worst drop VDD, VSS, tool's solver (mV)  14.16, 12.92                     7.18, 7.28
worst current, share of the limit        46%, 35%        39%, 22%         23%, 32%
setup WNS slow, fast (ns)                0.8415, 3.8097  0.825, 3.805     0.8414, 3.8096
hold WNS slow, fast (ns)                 0.2903, 0.0846  0.291, 0.086     0.2902, 0.0846
=======================================  ==============  ===============  ==============

The drop fell by 51% on VDD and 44% on VSS, which meets the 25% cut, and
timing stayed within the band in every view. Every check of the judge run
passed but record, and the density deck found 19 markers on the result,
all of them on the start. The block's worst drop of 7.19 mV is still above
the baseline's 5.55 mV, so bar 1 is not met on the ECC datapath. The
baseline is judged whatever its timing and costs 16.6 ps of setup WNS at
the slow corner, about a hundred times the band. Lanes kept off the clock
nets altogether are the one remedy in the tool record not yet built.
