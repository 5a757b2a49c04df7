Inputs
======

A block is described to pardalote by one TOML configuration. It names the
routed database with its extraction, constraints and instance power, the
chip's pad plan, the geometry of the IO ring, and the policy that says where
the tool may add metal and how much drop each instance may see. Every input is
read and checked before any step runs. A fault stops the run with one line that
names the file and the fault, and nothing is written.

The block is the core of a pad-limited die. Its supply current enters the core
ring only where a core supply pad of the block's power domain faces it, so the
pad plan fixes the feeds of the grid. We turn each such pad into a row of feed
points on the core ring. The solver holds exactly those points at the supply,
and ``pardalote feeds`` writes the same points as the judge's power sources, so
the tool and the judge feed the grid alike.

Block configuration
-------------------

One TOML file a block, in the layout of the Data formats document (section
"Block configuration"). Every key is checked on loading. A key that is not
listed below is an error, and so is a key of the wrong type or a required key
that is missing.

Paths are relative to the folder that holds the configuration. ``$PDK_ROOT``
and ``$FLOW_HOME`` (also written ``${PDK_ROOT}``) are replaced by the
environment's value. Any other variable, or one of the two that is not set, is
an error. After loading every path is absolute, and every file that a path
names must exist.

=================================  ==========  ========  ==============================================
Key                                Type        Default   Rule
=================================  ==========  ========  ==============================================
``block.name``                     string      required
``block.odb``                      path        required  routed OpenROAD database
``block.tech_lef``                 path        required  technology LEF
``block.lefs``                     paths       ``[]``    cell and macro LEFs
``block.rcx_rules``                path        required  OpenRCX rules of the flow
``block.supply``                   table       required  net to volts, exactly one net above 0 V (the
                                                         power net) and one at 0 V (the ground net)
``block.route_settings``           path        none      the flow's global-route settings, for a route
``corner.NAME.liberty``            paths       required  at least one file
``corner.NAME.spef``               path        required  NAME is slow and fast, and optionally typ
``mode[i].name``                   string      required  a word (letters, digits, ``_``), unique
``mode[i].sdc``                    path        required  at least one mode
``power.instances``                path        required  instance power, see below
``power.workload``                 string      required  the workload that the power stands for
``pads.plan``                      path        required  the pad plan
``pads.domain``                    string      required  the block's power domain in the plan
``pads.feed_step_um``              number      5.0       above 0
``ring.io_width_um``               number      80.0      above 0
``ring.io_depth_um``               number      180.0     above 0
``ring.pitch_um``                  number      100.0     above 0, the standard pad pitch
``ring.corner_um``                 number      180.0     above 0
``ring.core_gap_um``               number      45.0      above 0
``ring.split_gap_um``              number      10.0      0 or more
``policy.target_mv``               number      none      above 0, exactly one of the two targets
``policy.target_share``            number      none      above 0 and at most 1
``policy.timing_guard_ns``         number      0.010     0 or more
``policy.timing_guard_min_ns``     number      0.002     0 or more, at most the guard (the default is the
                                                         guard where that is smaller)
``policy.timing_noise_ns``         number      0         0 or more, at most the guard; each view's WNS
                                                         allowance
``policy.timing_tns_noise_ns``     number      0         0 or more, each view's TNS allowance
``policy.timing_slew_noise_ns``    number      0         0 or more, for nets past their slew limit
``policy.timing_cap_noise_pf``     number      0         0 or more, for nets past their capacitance limit
``policy.past_limit``              string      noise     ``noise`` or ``timing``
``policy.past_limit_band_pf``      number      0         0 or more
``policy.past_limit_band_ns``      number      0         0 or more
``policy.past_limit_move_pf``      number      0         0 or more
``policy.past_limit_move_ns``      number      0         0 or more
``policy.dont_touch``              strings     ``[]``    net names, ``*`` and ``?`` allowed
``policy.keepout_um``              number      1.0       0 or more
``policy.max_pass_minutes``        number      30        above 0, a hard stop in wall time
``policy.selection_batches``       integer     auto      ``"auto"`` or 1 or more
``policy.rework_batches``          integer     auto      ``"auto"`` or 1 or more
``policy.diagnostic_timing_off``   boolean     false     diagnostic only
``policy.reroute``                 boolean     false     needs ``block.route_settings``
``policy.reroute_margin_ns``       number      0.05      0 or more
``policy.reroute_max_nets``        integer     200       1 or more
``policy.room``                    boolean     false     needs ``block.route_settings``
``policy.room_spacing``            number      2.0       1 or more
``policy.room_rounds``             integer     3         1 or more
``policy.room_max_nets``           integer     200       1 or more
``policy.room_group_nets``         integer     26        1 or more
``policy.room_route_iterations``   integer     24        1 to 64
``policy.layer[i].name``           string      required  at least one layer, names unique
``policy.layer[i].direction``      string      required  ``horizontal`` or ``vertical``
``policy.layer[i].width_um``       number      required  above 0
``policy.layer[i].max_width_um``   number      none      at least ``width_um``, at most 30, on the grid
``policy.budget[i].class``         string      required  at least one budget
``policy.budget[i].masters``       strings     required  master patterns, not empty
``policy.budget[i].net``           string      required  net pattern, must match a net of
                                                         ``block.supply``
``policy.budget[i].budget_mv``     number      required  above 0 and at most the drop limit
=================================  ==========  ========  ==============================================

Numbers may be written as integers or floats. A boolean is never a number.

The drop limit of the specification is 5% of the nominal supply, which is the
voltage of the power net, and it applies to the ground net too. With
``VDD = 1.2`` every ``budget_mv`` must lie in (0, 60].

The first budget whose ``masters`` and ``net`` both match gives an instance its
class and budget. Patterns are shell patterns and are matched case-sensitively.

``load(path)`` returns a ``Config``. Its sections are the attributes
``block``, ``corners`` (name to ``Corner(name, liberty, spef)``), ``modes``
(a list of ``Mode(name, sdc)``), ``power``, ``pads``, ``ring`` and ``policy``,
with the keys above as attributes. Two attributes are named apart from their
keys: ``policy.layers`` and ``policy.budgets`` hold the ``layer`` and
``budget`` arrays, and a ``Budget`` keeps its class as ``class_``, because
``class`` is a Python keyword. ``config.power_net`` and
``config.ground_net`` name the two supply nets, ``config.nominal_v`` is the
power net's voltage, and ``config.budget_for(master, net)`` returns the first
matching ``Budget`` or ``None``. ``config.sha256`` is the SHA-256 of the
resolved settings (every key after defaults, variables and paths are applied,
written as JSON with sorted keys), so two configurations that differ only in
spelling, comments or order but resolve alike hash alike. Each path is
hashed in a form without the checkout's folder, under ``$PDK_ROOT`` or
``$FLOW_HOME`` by that variable and otherwise relative to the
configuration's folder, so that two checkouts hash alike.

Pad plan
--------

The pad plan is a text file in the entry syntax of the PREP-IC pad ring planner
(its README, section "Entry syntax"). It lists the pads of each side in
physical order as seen on the die: top and bottom from left to right, left and
right from top to bottom.

Lines
~~~~~

========================  =====================================================
Line                      Meaning
========================  =====================================================
``[top]``                 starts a side; also ``[right]``, ``[bottom]``,
                          ``[left]``, each exactly once, in any order
``# text``                comment, not an entry
empty line                spacer of one standard pitch, also at the end of a
                          side
``NAME options``          a pad
``=== NAME``              power split: a gap of ``ring.split_gap_um`` in the
                          ring, and domain ``NAME`` starts here
========================  =====================================================

Leading and trailing blanks of a line are ignored, so a line of blanks is a
spacer. Empty lines and comments before the first heading are ignored. Note
that an empty line between two sides is a spacer at the end of the first, so
sides are best separated by comment lines.

A pad line is a name followed by options, separated by blanks. The name is the
first word and may hold brackets (``DOUT[3]``).

==========================  ===================================================
Option                      Meaning
==========================  ===================================================
``[p]`` ``[g]`` ``[a]``     type: power, ground, analog, RF, digital, clock,
``[rf]`` ``[d]`` ``[c]``    no connection (at most one)
``[nc]``
``[in]`` ``[out]``          IO function (at most one)
``[tri]`` ``[io]``
``[analog]`` ``[vdd]``
``[vss]`` ``[iovdd]``
``[iovss]`` ``[none]``
``[4mA]`` ``[16mA]``        drive strength, accepted and not used
``[30mA]``
``[lock]``                  accepted and not used
``{WxH}``                   bond pad size in um, accepted and not used (at most
                            one)
``@P``                      the pad's own pitch in um, above 0 (at most one)
==========================  ===================================================

Tags are read without regard to case. The IO function of a pad is its function
tag if it has one. Otherwise a pad of type ``[nc]`` or named ``NC`` has none,
and any other pad takes it from its name, without regard to case: a name that
starts with ``IOVDD`` is ``iovdd``, ``IOVSS`` is ``iovss``, ``VDD`` is ``vdd``
and ``VSS`` is ``vss``. Every other pad is a signal pad. A pad typed ``[p]`` or
``[g]`` whose function is neither tagged nor found from its name is refused,
because we cannot tell a core supply from an IO supply.

A core supply pad is one whose IO function is ``vdd`` (the IO cell
``sg13g2_IOPadVdd``) or ``vss`` (``sg13g2_IOPadVss``). It feeds the block's
power net or ground net if it belongs to the block's domain. IO supply pads,
signal pads and pads of other domains feed nothing.

The plan is refused for any of these faults:

* an unknown tag, option or heading;
* an RF group (``[gsg]``, ``[gs]``, ``[sg]``, ``[gsgsg]``), which is not supported;
* a side heading given twice, or a side missing;
* an entry before the first side heading;
* an entry without a name, or a split without a name;
* a pad with two types, two functions, two pitches or two bond pad sizes;
* a ``[p]`` or ``[g]`` pad whose IO function cannot be told;
* a pad whose IO cell would overlap a corner cell or the IO cell before it;
* no core supply pad of the block's domain for the power net or for the ground
  net;
* a block outline that differs from the database's die by more than the
  manufacturing grid (5 nm), checked by ``pardalote check``.

Die and outline
~~~~~~~~~~~~~~~

The die is pad-limited, so its size follows from the plan. Each entry takes a
length along its side. A pad takes its own pitch, or ``ring.pitch_um`` without
one, a spacer takes ``ring.pitch_um``, and a split takes ``ring.split_gap_um``.
A side's run ``R`` is the sum over its entries. With ``c`` the corner size
(``ring.corner_um``), the die is

.. math::

   W = \max(R_{top}, R_{bottom}) + 2c, \qquad H = \max(R_{left}, R_{right}) + 2c

in die coordinates with the origin at the die's lower-left corner. The seal
ring lies outside this and is not counted.

Each entry gets a slot of its length. A side's run starts at ``c + (R_max -
R)/2`` from its starting corner, where ``R_max`` is the longer run of the side
and its opposite, so the pads of a shorter side are centred on it. Top and
bottom runs start at the left corner and go right, left and right runs start
at the top corner and go down. A pad's IO cell is ``ring.io_width_um`` wide,
centred in its slot, and ``ring.io_depth_um`` deep from the die edge.

The block outline is the inner edge of the IO ring less the core gap. With
``d`` the IO depth and ``g`` the core gap it runs from ``(d + g, d + g)`` to
``(W - d - g, H - d - g)`` in die coordinates, so it is ``W - 2(d + g)`` wide
and ``H - 2(d + g)`` high. With N standard slots on every side the outline side
is 100·N - 90 um. The block's core ring runs along this outline.

Block coordinates have their origin at the outline's lower-left corner, which
is the lower-left corner of the block database's die. Feed spans are given in
block coordinates.

Domains
~~~~~~~

Domains are found by walking the ring clockwise from the top-left corner: the
top side left to right, the right side top to bottom, the bottom side right to
left and the left side bottom to top. A split ``=== NAME`` sets the domain of
every entry after it on the walk, up to the next split. Entries before the
first split on the walk belong to the last domain that the walk names, because
the ring is closed. A plan without splits has the single domain
``pads.domain``.

Feed spans
~~~~~~~~~~

A core supply pad's core-side supply rail runs across its whole IO cell, so
its feed is the part of the outline edge that faces the cell. For a top or
bottom pad whose cell runs from ``x1`` to ``x2`` in die coordinates, the span
runs from ``max(x1 - d - g, 0)`` to ``min(x2 - d - g, W_b)`` along the top edge
(``y = H_b``) or the bottom edge (``y = 0``) of the block, where ``W_b`` and
``H_b`` are the outline's width and height. A left or right pad is treated the
same way along ``y``, on the edge ``x = 0`` or ``x = W_b``. A pad in the middle
of a side gets a span of exactly ``ring.io_width_um``. A pad near a corner can
face the outline only in part. With standard slots, the first pad of a full
side faces the outline from 0 to 45 um.

Feed points
~~~~~~~~~~~

Each span becomes a row of feed points on the core ring. The ring wires that
face a span are the database's special wires of the span's net with shape
``RING`` that run along the span's side: horizontal wires (at least as wide as
they are high) in the upper half of the die for the top side and in the lower
half for the bottom side, and vertical wires in the right or left half for the
right and left sides. Every such wire gets points, on whatever layer it lies.
The stock ring of the platform has TopMetal2 wires on the top and bottom
sides and TopMetal1 wires on the left and right, so each span gets one row.

On each facing wire the span is cut to the wire's own extent along the side,
giving a stretch of length ``L`` (in DBU). With the step ``s`` =
``pads.feed_step_um`` in DBU, the row has ``n = max(1, floor(L / s))``
points, exactly ``s`` apart, centred on the stretch (the first lies
``floor((L - (n - 1)s) / 2)`` DBU from its start), on the wire's centre line.
Points are computed in integer DBU in database coordinates, which are block
coordinates plus the database die's lower-left corner, and written in um. A
point that two spans share is kept once. A span that meets no ring wire of its
net is an error, so every supply net has at least one feed point.

``pardalote feeds CONFIG`` writes the points as a TOML fragment for the
judge's configuration. Its first line says that it is generated and by which
command:

.. code-block:: toml

   # Generated by pardalote feeds memctl.toml; do not edit.
   [power]
   sources.VDD = [
     ["TopMetal2", 267.500, 923.930],
     ...
   ]
   sources.VSS = [
     ...
   ]

Layer names are the database's, and coordinates are um with three decimals.

Worked example
--------------

The plan below has 14 pads on top, 11 pads and one spacer on the bottom, 10
pads on the right, and 10 pads with two power splits on the left. The block's
domain is ``CORE``, and the ring takes the default geometry.

.. code-block:: text

   # worked example: unequal sides and a power split
   [top]
   D0
   D1
   D2
   VDD_T
   D3
   D4
   IOVDD
   IOVSS
   D5
   D6
   VSS_T
   D7
   D8
   D9
   # bottom: 11 pads and one spacer
   [bottom]
   Q0
   Q1
   VSS_B
   Q2

   Q3
   Q4
   VDD_B
   Q5
   Q6
   Q7
   Q8
   [right]
   R0
   R1
   R2
   VDD_R
   R3
   R4
   R5
   R6
   R7
   R8
   [left]
   L0
   VSS_L
   L1
   === CORE
   VDDA
   AIN
   VSSA
   === ANA
   L2
   L3
   L4
   L5

The runs are 1400 um on top, 1200 um on the bottom, 1000 um on the right, and
10 × 100 + 2 × 10 = 1020 um on the left. So the die is (1400 + 360) × (1020 +
360) = 1760 × 1380 um, and the outline runs from (225, 225) to (1535, 1155),
1310 × 930 um.

The top run starts at x = 180, so slot k spans 180 + 100k to 280 + 100k and its
cell 190 + 100k to 270 + 100k. The bottom is 200 um shorter and starts at 180 +
100 = 280. The left run is the longer of the two sides and starts 180 um below
the top edge (y = 1200). The right run starts 10 um lower, at y = 1190.

Walking clockwise, the left side is taken bottom to top: L5 to L2 belong to
the domain named last on the walk, which is ``CORE``, then ``=== ANA`` gives
VSSA, AIN and VDDA to ``ANA``, and ``=== CORE`` gives L1, VSS_L and L0 back to
``CORE``. The top, right and bottom sides come before the first split on the
walk and so are ``CORE`` too. VDDA and VSSA are core supply pads by name but
belong to ``ANA``, and IOVDD and IOVSS are IO supplies, so none of the four
feeds the block.

=======  ======  =====  ===================  ==========================  ====
Pad      Side    Slot   IO cell, die (um)    Span, block (um)            Net
=======  ======  =====  ===================  ==========================  ====
VDD_T    top     3      x 490 to 570         (265, 930) to (345, 930)    VDD
VSS_T    top     10     x 1190 to 1270       (965, 930) to (1045, 930)   VSS
VDD_R    right   3      y 800 to 880         (1310, 575) to (1310, 655)  VDD
VSS_B    bottom  2      x 490 to 570         (265, 0) to (345, 0)        VSS
VDD_B    bottom  7      x 990 to 1070        (765, 0) to (845, 0)        VDD
VSS_L    left    1      y 1010 to 1090       (0, 785) to (0, 865)        VSS
=======  ======  =====  ===================  ==========================  ====

Slots count every entry of the side from 0, spacers and splits included. On
the right, VDD_R's slot runs 300 to 400 um down the run, so its cell runs 310
to 390 um down, which is y = 1190 - 390 = 800 to 880 in die coordinates and
575 to 655 in block coordinates. On the left, VSS_L's slot runs 100 to 200 um
down from y = 1200, its cell from y = 1010 to 1090.

Suppose the block database's die starts at (0, 0) and its stock ring has the
VDD TopMetal2 wire of the top side from (1.26, 921.43) to (1308.77, 926.43).
The VDD_T span lies inside that wire along x, so L = 80 um and with the 5 um
step it gets n = 16 points at x = 267.5, 272.5, ... 342.5 and y = 923.93 (the
wire's centre line), as ``["TopMetal2", 267.500, 923.930]`` and so on.

Checks against the database
---------------------------

``pardalote check CONFIG`` reads every input and checks it against the
database. It writes nothing outside a temporary folder, which it removes. In
order it checks that:

1. the configuration loads (see above);
2. the pad plan reads, and its block domain has a core supply pad for each net;
3. the technology LEF, RC rules, LEFs, Liberty and SDC files can be read and
   are not empty;
4. every layer of ``policy.layer`` is a routing layer of the technology LEF with
   the stated direction;
5. the database can be dumped, and holds no metal fill (dbFill shapes or fill
   wires);
6. the power net and the ground net of ``block.supply`` are nets of the
   database with signal type POWER and GROUND;
7. the pad plan's outline equals the database's die size within 5 nm in width
   and in height;
8. every supply net has at least one feed point on the core ring;
9. every net of each SPEF file (the ``*D_NET`` names, through the
   ``*NAME_MAP``) is a net of the database;
10. the instance power file parses, and each of its instances is in the
    database;
11. every core cell and macro of the database has a budget on each supply net,
    and every budget is the first match of at least one of them.

On success it prints a short summary (die size, feed spans and points, total
power) and exits with status 0.

Names are compared without backslashes, because the SPEF, the power file and
the database escape special characters differently.

Instance power
~~~~~~~~~~~~~~

The instance power file is a table in the layout of the judge's
``power/instances.tsv``: tab-separated, with a header line and one instance a
row. Columns are found by their header name. ``instance`` holds the instance
name and ``total_w`` its total power in watts. Other columns are ignored, but
every row must have as many fields as the header. The judge writes:

.. code-block:: text

   instance	cell	internal_w	switching_w	leakage_w	total_w

A row whose power is not a number, is negative or is not finite is an error, as
is an instance listed twice, a file without rows, or a header without either
column.

Errors and exit status
----------------------

Bad or unsupported input raises ``InputError(path, fault)``. The command line
prints it as exactly one line on standard error and exits with status 2:

.. code-block:: text

   pardalote: /work/blocks/memctl.pads: line 12: RF groups ([gsg]) are not supported

The file named is the one that holds the fault: the configuration for a bad
key, the referenced file when it is missing (``no such file (named by
pads.plan in ...)``), the pad plan with its line number, the SPEF or the power
file for their own faults, and the database for metal fill or a missing ring
wire. Nothing is written and the design is never changed.

Any other failure is an internal error: one line, ``pardalote: internal
error: ...``, and status 1. A command whose module is not built is such an
error, never a silent success. A usage fault of the command line (an unknown
command or a missing argument) is bad input and gives one line and status 2.

Command line
------------

``bin/pardalote`` runs the package with ``build/venv/bin/python`` where it
exists, and with ``python3`` otherwise.

==================================================  =========================================
Command                                             Does
==================================================  =========================================
``pardalote check CONFIG``                          checks every input, as above
``pardalote analyze CONFIG [--out DIR]``            solves both nets and reports hot spots
``pardalote fix CONFIG --out DIR``                  the whole pass
``pardalote apply CHANGES --db IN --out OUT``       replays a change list on a database
``pardalote feeds CONFIG [--out FILE]``             writes the feed points for the judge, to
                                                    standard output without ``--out``
==================================================  =========================================
