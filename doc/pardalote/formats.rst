Data formats
============

Every step of a pardalote pass reads and writes plain files in its work
folder, so a step can be rerun and its result inspected on its own. All
lengths in files written by the tool are integer database units (DBU, 1000 a
micron on IHP SG13G2) unless a key ends in ``_um``. Paths in the block
configuration are relative to the folder that holds the configuration, and
may use ``$PDK_ROOT`` and ``$FLOW_HOME``.

Block configuration
-------------------

One TOML file a block. Unknown keys are an error.

.. code-block:: toml

   [block]
   name = "memctl"
   odb = "../build/memctl/start/6_final.odb"     # routed, fill cells, no metal fill
   tech_lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef"
   lefs = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
           "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef"]
   rcx_rules = "$FLOW_HOME/platforms/ihp-sg13g2/IHP_rcx_patterns.rules"
   supply = { VDD = 1.2, VSS = 0.0 }
   route_settings = "../flow/memctl/fastroute.tcl"   # needed with policy.reroute

   [corner.slow]
   liberty = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib"]
   spef = "../build/memctl/start/slow.spef"
   [corner.fast]
   liberty = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"]
   spef = "../build/memctl/start/fast.spef"
   [corner.typ]                 # optional: slew and capacitance limits only
   liberty = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]
   spef = "../build/memctl/start/typ.spef"

   [[mode]]
   name = "func"
   sdc = "../flow/memctl/func.sdc"
   [[mode]]
   name = "bypass"
   sdc = "../flow/memctl/bypass.sdc"

   [power]
   instances = "../build/signoff/memctl/power/instances.tsv"
   workload = "host traffic at the rate of the specification's workload run"

   [pads]
   plan = "../blocks/memctl.pads"
   domain = "CORE"              # the block's power domain in the pad plan
   feed_step_um = 5.0           # spacing of the feed points along a span

   [ring]                        # IO ring of the pad-limited die
   io_width_um = 80.0
   io_depth_um = 180.0
   pitch_um = 100.0
   corner_um = 180.0
   core_gap_um = 45.0
   split_gap_um = 10.0

   [policy]
   target_share = 0.70          # or target_mv; working target = min(class budget, target)
   timing_guard_ns = 0.010
   timing_guard_min_ns = 0.002  # least that the measured guard near a passing view's WNS may reach
   timing_noise_ns = 0.0        # allowance below every floor, at most the rerun's noise
   timing_tns_noise_ns = 0.0    # rerun's TNS band, shared by the endpoints below zero
   timing_slew_noise_ns = 0.0   # slew a net past its limit may still gain
   timing_cap_noise_pf = 0.0    # capacitance a net past its limit may still gain
   past_limit = "noise"         # or "timing": a net past its limit may move by the unedited round's move
   past_limit_band_pf = 0.0     # with "timing", nets at most this past their capacitance limit are held
   past_limit_band_ns = 0.0     # and nets at most this past their slew limit, by the noise allowances
   past_limit_move_pf = 0.0     # with "timing", the unedited round's largest load move on a pin past a limit
   past_limit_move_ns = 0.0     # and its largest slew move, either way
   dont_touch = []              # net names, * allowed
   keepout_um = 1.0             # around protected nets, on their own layer
   max_pass_minutes = 30        # a hard stop in wall time
   selection_batches = "auto"   # the selection's budget in batches, by the rule or a whole number
   rework_batches = "auto"      # each timing round's rework, likewise
   reroute = false              # rip up signal wires that block a stack site
   reroute_margin_ns = 0.05
   reroute_max_nets = 200
   room = false                 # headroom step before the first batch
   room_spacing = 2.0           # room rule's spacing, times the layer's minimum
   room_rounds = 3              # routes of the headroom step at most
   room_max_nets = 200          # nets rerouted by it at most
   room_group_nets = 26         # nets in each of its routes
   room_route_iterations = 24   # the detailed router's last iteration in them
   diagnostic_timing_off = false  # diagnostic only; its result is never one to sign off

   [[policy.layer]]
   name = "TopMetal1"
   direction = "vertical"
   width_um = 2.2
   [[policy.layer]]
   name = "TopMetal2"
   direction = "horizontal"
   width_um = 2.2
   max_width_um = 30.0          # optional; lanes up to this width, at most 30

   [[policy.budget]]
   class = "sram"
   masters = ["RM_IHPSG13_*"]
   net = "*"
   budget_mv = 45.0
   [[policy.budget]]
   class = "stdcell"
   masters = ["*"]
   net = "*"
   budget_mv = 59.0

The first ``[[policy.budget]]`` whose ``masters`` and ``net`` match an
instance gives its class and budget. A layer's ``width_um`` is the width of
every strap that the tool lays on it, except the lanes of a top layer that
gives ``max_width_um`` (no less than ``width_um``, on the manufacturing grid,
and no wider than the 30 um that the kit allows without slits).

Pad plan
--------

A text file in the entry syntax of the PREP-IC pad ring planner (its README,
section "Entry syntax"). A side starts with a heading line ``[top]``,
``[right]``, ``[bottom]`` or ``[left]``, each once. Entries follow in
physical order as seen on the die: top and bottom from left to right, left
and right from top to bottom. An empty line is a spacer of one standard
pitch, also at the end of a side. A line that starts with ``#`` is a comment
and not an entry. ``=== NAME`` starts power domain NAME; walking the ring
clockwise from the top-left corner (top left to right, right top to bottom,
bottom right to left, left bottom to top), pads before the first split belong
to the last domain named, and a plan with no split has the one domain given
by ``pads.domain``. RF groups (``[gsg]`` and the like) are refused as
unsupported.

A core supply pad is one whose IO function is ``vdd`` or ``vss``, by tag or,
without a tag, by name (``VDD*`` and ``VSS*``, but not ``IOVDD*`` and
``IOVSS*``). Its net is ``VDD`` or ``VSS`` of the block.

Grid dump
---------

``pardalote/tcl/dump.tcl`` runs in OpenROAD on the routed database and writes
five files into ``WORK/dump/``, four of them tab-separated. The first field
of each row is its kind.

``block.tsv``

=========  ==========================================================
Row        Fields
=========  ==========================================================
``dbu``    DBU a micron
``die``    x1 y1 x2 y2
``core``   x1 y1 x2 y2
``fill``   number of metal fill shapes (dbFill and FILL wires)
``track``  layer, ``x`` or ``y``, origin, step, count (one row a grid)
``net``    name, signal type, ``clock`` or ``-``, ``dont_touch`` or ``-``
=========  ==========================================================

``net`` rows are written for supply nets and for every clock net (the clock
flag comes from the database's signal type and from nets that the SDCs'
clocks reach, written by the timing step).

``pg.tsv``: the special wiring of every supply net.

=====  ===============================================================
Row    Fields
=====  ===============================================================
``W``  net, layer, x1, y1, x2, y2, shape type (STRIPE, FOLLOWPIN, RING, ...)
``V``  net, cut layer, bottom layer, top layer, x, y, cuts, bottom x1 y1 x2 y2,
       top x1 y1 x2 y2, cut width, cut height
=====  ===============================================================

``V`` rows give one via (all its cuts). x, y is the via's centre.

``insts.tsv``

=====  ===============================================================
Row    Fields
=====  ===============================================================
``I``  instance, master, ``core``, ``block`` (a macro) or ``pad``, x1 y1 x2 y2,
       orientation, placement status
``P``  instance, net, layer, x1, y1, x2, y2 (one supply pin shape, placed)
=====  ===============================================================

``nets.txt``: the name of every net in the block, one a line, as the
database spells it.

``shapes.tsv``: everything else on the routing and cut layers, for the
free-track maps and the coupling estimate.

=====  ===============================================================
Row    Fields
=====  ===============================================================
``S``  net, layer, x1, y1, x2, y2 (a signal wire, or one layer of a signal via)
``O``  instance, layer, x1, y1, x2, y2 (an obstruction or a non-supply pin shape)
``B``  layer, x1, y1, x2, y2, spacing, design-rule width, kinds (a routing
       blockage of the block)
=====  ===============================================================

A macro's own obstructions (the SRAMs' Metal1 to Metal4, for instance) come
from its LEF ``OBS`` and are written as ``O`` rows of its instance, placed
and oriented like its pins. ``B`` rows hold the block's own routing
blockages, the ``BLOCKAGES`` with a ``LAYER`` of its DEF (OpenDB's
``dbObstruction``), on routing and cut layers alike. Placement blockages
are not written. The spacing and the design-rule width are the blockage's
``SPACING`` and ``DESIGNRULEWIDTH`` in DBU, or ``-`` when it has none. The
kinds field is ``-`` for a blockage of all routing, or a comma list of
``fills`` (it bars metal fill only), ``slots`` (slots only) and
``except_pg`` (signal routing only, ``EXCEPTPGNET``). For example, this row
bars every shape from a 6 um strip of TopMetal1:

.. code-block:: text

   B	TopMetal1	60000	20000	66000	180000	-	-	-

A ``B`` row must have exactly nine fields, integer coordinates, a spacing
and a width that are ``-`` or a non-negative integer, and known kinds. Any
other row stops the read with an error that names the file and the line.
The starts of both test blocks and of the reduced memory controller hold no
routing blockage (OpenDB's count on each start database), so their dumps
have no ``B`` row. The free-track maps read the blockages as the tracks page
describes (section "Track maps").

The ``S`` rows include the detailed router's patches (``RECT`` in a DEF
net), which pad a short wire or a via's landing up to the layer's minimum
area. OpenDB's path walker skips them, so the dump reads them from the
wire's own encoding. A patch whose layer cannot be told from that encoding
(one that follows a junction) stops the dump, because leaving it out would
let an added shape sit closer to it than the spacing rule allows. The
decoding is ``pardalote/tcl/wires.tcl``, which also gives the ``R`` rows of
the routing file (section "Routing file"), so the two files always agree on
the patches.

Change list
-----------

JSON, written by ``pardalote fix`` and read by ``pardalote apply``.

.. code-block:: json

   {"format": "pardalote-changes/1",
    "tool_version": "1.1.0",
    "dbu": 1000,
    "inputs": {"odb": "<sha256>", "config": "<sha256>", "pad_plan": "<sha256>",
               "power": "<sha256>", "spef_slow": "<sha256>", "spef_fast": "<sha256>",
               "sdc_func": "<sha256>"},
    "settings": "<sha256 of the resolved configuration>",
    "shapes": [
      {"id": 1, "candidate": 7, "hotspot": "VDD-2", "net": "VDD", "kind": "wire",
       "layer": "TopMetal1", "rect": [100000, 20000, 102200, 980000], "shape": "STRIPE"},
      {"id": 2, "candidate": 7, "hotspot": "VDD-2", "net": "VDD", "kind": "via",
       "cut_layer": "TopVia2", "bottom": "TopMetal1", "top": "TopMetal2",
       "center": [101100, 500000], "cut": [900, 900], "rows": 2, "cols": 2,
       "spacing": [1060, 1060], "enclosure_bottom": [100, 100],
       "enclosure_top": [100, 100]}
    ]}

Shapes are listed in the order in which they were applied. ``apply`` refuses a
list whose ``odb`` hash differs from the database given to it.

The header holds no absolute path, so passes from two checkouts in
different folders write the same list byte for byte. ``settings`` hashes
every resolved setting with each path spelled as the configuration could
spell it: under ``$PDK_ROOT`` or ``$FLOW_HOME`` by that variable, and
otherwise relative to the folder that holds the configuration. A path
outside both that the configuration gives as absolute is hashed relative
to that folder too, so it will differ between checkouts at different depths.

A candidate that needed signal wires out of its way carries a rip-up: the
signal nets that the pass ripped up and routed again for it. A list with
rip-ups has format ``pardalote-changes/2``, so that a reader without the
route refuses it, and two more keys, ``reroute`` after ``settings`` and
``rips`` after ``shapes``:

.. code-block:: json

   {"format": "pardalote-changes/2",
    "...": "header and shapes as above",
    "reroute": {"settings": "../flow/memctl/fastroute.tcl",
                "settings_sha256": "<sha256>",
                "settings_tcl": "# Global routing layers and capacity\n...",
                "cores": 4, "held": ["clk_ctl", "clknet_0_clk_ctl", "..."]},
    "shapes": ["..."],
    "rips": [
      {"candidate": 7, "hotspot": "VDD-2", "nets": ["_0234_", "_1586_"]}
    ]}

=====================  ====================================================
Key                    Meaning
=====================  ====================================================
``settings``           the file of the flow's global-route settings,
                       relative to the configuration's folder (its name
                       alone when the list was written without a
                       configuration)
``settings_sha256``    their hash when the pass routed
``settings_tcl``       their text, sourced before the route
``cores``              router threads in the pass
``held``               clock and dont-touch nets, held as FIXED wires during
                       the route
``rips``               one record a candidate with a rip-up, net names
                       sorted, in the order of the candidates
=====================  ====================================================

``apply`` replays such a list in two steps. It adds every shape as for a
format 1 list, then rips up the union of the nets in ``rips`` and routes
them with the same router step and checks as the pass, from the same
inputs, so the replay gives the same signal routing. The settings are
sourced from ``settings_tcl``, so the replay needs no file of the
checkout. It refuses a list whose ``settings_tcl`` does not match
``settings_sha256``, and fails when the route leaves a marker, an open or a
moved held net. A rip-up may not name a held net, and a format 1 list may
not carry ``reroute`` or ``rips``.

Lists written by version 2.0 have no ``settings_tcl`` and give
``settings`` as an absolute path. ``apply`` replays them from that file,
and refuses them when the file is missing or its hash has changed.

A pass whose headroom step kept nets (timing document, section "Headroom
step") writes format ``pardalote-changes/3``. It carries ``reroute`` even
when no candidate ripped a net, a ``rips`` list that may be empty, and a
``room`` key after ``reroute``:

.. code-block:: json

   {"format": "pardalote-changes/3",
    "...": "header as above",
    "reroute": {"...": "as above, the room nets among the held ones"},
    "room": {"nets": ["_0119_", "net1223"],
             "spacing": [["Metal2", 0.42], ["Metal3", 0.42], ["Metal4", 0.42], ["Metal5", 0.42]],
             "blockages": [],
             "routing_sha256": "<sha256>", "sha256": "<sha256>",
             "groups": [["_0119_", "net1223"]], "iterations": 24},
    "shapes": ["..."],
    "rips": []}

==================  ========================================================
Key                 Meaning
==================  ========================================================
``nets``            nets routed again under the room rule, as the database
                    names them, sorted
``spacing``         the rule's spacing by layer (µm)
``blockages``       routing blockages of the room route, [layer, x1, y1, x2,
                    y2] in DBU, taken out after it
``routing_sha256``  hash of every signal net's routing rows after the route
``sha256``          hash of the database after the room route
``groups``          the nets of each route of the kept round, in order, as
                    the database names them, each route on the last one's
                    database
``iterations``      the detailed router's last iteration in those routes
==================  ========================================================

``groups`` and ``iterations`` come together. Lists written before version
2.2 have neither, and ``apply`` routes their ``nets`` in one route to the
router's own last iteration, as the pass did then.

``apply`` given the start routes the room groups first, one after the
other with the same router step, and fails when the hash of every signal net's routing rows differs from
``routing_sha256``. Given the database whose hash is ``sha256``, it skips
that route. It then adds the shapes and routes the rip-ups as for format 2,
comparing the result with the room step's database. The room nets are
among ``held``, since the later route holds them as FIXED wires, and they
are ripped up in the room route alone.

Routing file
------------

``pardalote/tcl/routing.tcl`` and the route itself write the signal routing
of a database as tab-separated rows, which the tool compares with the
start's and uses for its connectivity check.

=====  ===============================================================
Row    Fields
=====  ===============================================================
``U``  DBU a micron
``N``  net, signal type (one row for every net written)
``S``  net, layer, x1, y1, x2, y2 (a straight piece of wire)
``V``  net, via, x, y (a via placed at its origin)
``R``  net, layer, x1, y1, x2, y2 (a router patch)
``D``  via, layer, x1, y1, x2, y2 (one box of a via used above, about its
       origin)
``P``  net, pin (``INST/TERM`` or ``PIN/NAME``), layer, x1, y1, x2, y2, or
       ``-`` for a pin with no shape
``A``  net, antenna violations that OpenROAD's check finds on it
=====  ===============================================================

``P`` and ``A`` rows are written only for the nets that a check names.
Two routings are equal for a net when they hold the same ``S``, ``V`` and
``R`` rows, counted with repeats.

Report
------

``report.json`` holds the same content as the text report ``report.txt``:

=================  ==========================================================
Key                Content
=================  ==========================================================
``status``         ``met``, ``open`` (some instance above target) or ``error``
``target``         working target per net and class, in mV
``hotspots``       one record each: id, net, region (um), class, worst
                   instance, drop before and after (mV), cause shares,
                   shapes added, status (``closed`` or ``left``), reason,
                   and the number of times it was reopened after it was left
``current``        every segment and via over its limit, before and after
``timing``         WNS, TNS and worst hold per mode and corner, start and
                   result, and the guard near each view's WNS (below)
``room``           the headroom step, when it ran (below)
``steps``          wall time of each step in seconds
``budget``         the batch budget of ``fix`` and how it was sized (below)
``batches``        batches used by every selection of the pass together
``selections``     one record for each call of the selection, in order:
                   ``after`` (``first selection``, ``first rules pass 1``,
                   ``timing round 2 selection`` and so on), ``budget``,
                   ``batches`` used and ``end``
``selection_end``  ``end`` of the first selection: ``no candidate left``,
                   ``budget`` or ``hard stop``
=================  ==========================================================

The ``budget`` record:

======================  =====================================================
Key                     Content
======================  =====================================================
``selection``           the first selection's budget in batches, or ``null``
                        when the ceiling diagnostic turned it off
``selection_set_by``    ``rule``, ``hand`` (an integer in the block
                        configuration) or ``off``
``rework``              each timing round's rework budget in batches
``rework_set_by``       ``rule``, ``hand`` or ``off``, as for the selection
``rules_rework_share``  share of its round's budget that the rework after a
                        rules pass gets (0.25)
``rule``                what the rule gives whatever the settings say:
                        ``selection``, ``rework``, ``hot_spots``, ``tiles``,
                        ``pattern_tiles``, ``tile_batches``,
                        ``pattern_batches``, ``current_batches`` and
                        ``reopen_batches``
``hot_spots``           one record for each hot spot open before the first
                        batch: ``id``, ``net``, ``kind``, ``batches``, and for
                        a drop hot spot ``tiles``, ``pattern_tiles``,
                        ``causes`` (tiles by main cause) and the three terms
======================  =====================================================

Besides the protected endpoints, tiles, rounds and rerouted nets, the
``room`` section counts the step's nets and says why each one went:

=====================  =====================================================
Key                    Content
=====================  =====================================================
``chosen_nets``        nets chosen for the room route
``chosen_protected``   of those, nets with a protected endpoint
``chosen_limit``       of those, nets past a limit at the start (a net can be
                       both)
``limit_nets``         each net past a limit that was chosen, with the words
                       that chose it
``routed_nets``        nets that a finished route rerouted, in any round
``kept_nets``          nets kept on the room rule
``taken_out_nets``     nets taken out after the plan chose them
``taken_out``          each such net's ``cause``, ``reason`` and, for
                       ``neighbour_limit``, the ``neighbour``
``group_nets``         ``policy.room_group_nets``
``route_iterations``   ``policy.room_route_iterations``
``routes``             router calls of the step, finished or not
``kept_routes``        finished routes of the kept round
=====================  =====================================================

A rerouted net past a limit at the start also has ``limit_margin`` in its
row of ``rerouted``, its margins past the limit by view and kind at the
start and after (fF or ps). The causes are:

====================  ======================================================
Cause                 Meaning
====================  ======================================================
``unfinished_group``  its group's route did not finish twice, or its markers
                      named none of the group's nets
``marker``            a marker of its group's route named it
``lost_slack``        a protected endpoint lost slack, a hold endpoint fell
                      below its floor, or a view outside its allowance was
                      blamed on it
``no_gain``           no protected endpoint gained, or a margin past its
                      limit did not gain
``lost_margin``       one of its slew or capacitance margins fell
``own_limit``         it went newly past a limit itself
``neighbour_limit``   it pushed ``neighbour`` past a limit
``unchanged``         the router left it as it was
``rounds_spent``      the step's rounds were spent
====================  ======================================================

Each mode and corner under ``timing`` has a ``guard`` entry with one record
for ``setup`` and one for ``hold`` (timing document, section "Guard near a
view's WNS"). Times are in ns.

====================  =======================================================
Key                   Content
====================  =======================================================
``passing``           every endpoint of the view passes at the start, so the
                      measured guard may apply
``configured_ns``     ``policy.timing_guard_ns``
``minimum_ns``        ``policy.timing_guard_min_ns``
``measured_ns``       the larger of the minimum and twice the largest error,
                      or null before the first comparison
``guard_ns``          the guard in force at the end of the pass
``largest_error_ns``  largest error at the near endpoints, or null
``compared``          comparisons of estimate and measurement so far
``near_endpoints``    endpoints within ``configured_ns`` of the start WNS
``lowered_floors``    endpoints whose floor is lower than the configured
                      guard gives
``changes``           each time the guard shrank: where (``retime N`` or
                      ``check N``), the new ``guard_ns``, the
                      ``largest_error_ns`` and ``compared`` at that point
====================  =======================================================

The text report gives the same figures in picoseconds, in a table after
the timing figures.

Exit status
-----------

======  =======================================================
Status  Meaning
======  =======================================================
0       done, every instance at or under target
1       internal error, nothing written
2       bad or unsupported input, nothing written
3       done, some instance above target (listed in the report)
======  =======================================================
