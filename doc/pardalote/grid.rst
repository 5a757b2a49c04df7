Grid model and solver
=====================

pardalote solves the static drop of each supply net on a resistor network
that it builds from the routed database. OpenROAD writes the supply wiring,
the instances and every other shape into a grid dump, the technology LEF
gives resistances and current limits, and the network is solved with a
sparse direct factorization that is kept for the adjoint solves of the cause
analysis. The judge solves the same net with OpenROAD's
``analyze_power_grid``, so this page also says how the judge sets that solver
up and how close the two come. The code is ``pardalote/lef.py``,
``pardalote/dump.py``, ``pardalote/tcl/dump.tcl``, ``pardalote/grid.py``,
``pardalote/solve.py``, ``pardalote/tcl/psm.tcl`` and
``pardalote/compare.py``. Lengths are DBU (1000 a micron) unless a unit is
given.

Technology
----------

``lef.read_tech`` reads the technology LEF into a ``Tech``. Routing and cut
layers are kept in LEF order. ``Layer.index`` is the position in that
combined order (Cont 0, Metal1 1, Via1 2, up to TopMetal2 14), and
``Tech.routing`` lists the routing layers bottom up. Each routing layer's
``below`` and ``above`` name its cut layers, and each cut layer's name its
metals, so ``cut_between("Metal5", "TopMetal1")`` is the TopVia1 ``Layer``.
Cont sits under Metal1 and joins nothing that the grid uses, so Metal1 has no
``below``.

=========  ==========  =========  ===========  ==============  ===========
Layer      Direction   Pitch      Ohm/square   Current limit   Max density
=========  ==========  =========  ===========  ==============  ===========
Metal1     horizontal  420        0.135        1 mA/um         60%
Metal2     vertical    480        0.103        2 mA/um         60%
Metal3     horizontal  420        0.103        2 mA/um         60%
Metal4     vertical    480        0.103        2 mA/um         60%
Metal5     horizontal  420        0.103        2 mA/um         60%
TopMetal1  vertical    2280       0.021        15 mA/um        70%
TopMetal2  horizontal  4000       0.0145       16 mA/um        70%
=========  ==========  =========  ===========  ==============  ===========

=========  =========  ==========  =============  ======================
Cut layer  Cut size   Ohm a cut   Limit a cut    Rule pitch (x and y)
=========  =========  ==========  =============  ======================
Via1       190        20          0.4 mA         480
Via2-Via4  190        20          0.4 mA         480
TopVia1    420        4           1.4 mA         840
TopVia2    900        2.2         10 mA          1960
=========  =========  ==========  =============  ======================

These are the figures of the installed LEF, as the reader returns them. The
LEF states ``MAXIMUMDENSITY`` for every routing layer, so the density limits
come from it (``Layer.max_density``, a fraction, with
``density_window`` 200 by 200 um and ``density_step`` 100 um). Via1 has no
``WIDTH`` statement, and its cut size is taken from ``via1Array``.

The reader also keeps the spacing table (``spacing(width, prl)``, where a row
or column applies when the width or run length is strictly greater than its
entry, so a 0.30 um Metal1 wire at 5 um run needs 0.18 um and a 0.301 um one
0.22 um), plain ``SPACING``, ``ADJACENTCUTS`` spacing, ``MINIMUMCUT``,
``AREA`` (in DBU squared), ``ENCLOSURE`` (below, above or both),
``PREFERENCLOSURE``, ``WIREEXTENSION``, the ``VIARULE GENERATE`` rules
(``Tech.via_rules``, with cut size, cut pitch, cut spacing as pitch less size,
and the enclosure on each metal) and the fixed vias (``Tech.vias``, with
their rectangles and cut count). ``DCCURRENTDENSITY AVERAGE`` is read as mA
per um of width on a routing layer and mA per cut on a cut layer, as the
kit's LEF means it.

Capacitance, thickness, height, antenna and property statements are read
and dropped. Any other statement, a table form of ``DCCURRENTDENSITY``, a
``VIARULE`` without ``GENERATE``, or a routing layer without ``DIRECTION``,
``WIDTH``, ``PITCH`` or ``RESISTANCE RPERSQ`` stops the reader with
``InputError`` naming the file and line.

Grid dump
---------

``dump.write(config, folder)`` runs ``tcl/dump.tcl`` in
``openroad -exit -no_init`` on ``config.block.odb`` and writes the five
files of the Data formats document (section "Grid dump") into ``folder``,
which the pass gives as ``WORK/dump``. Arguments go through the environment
(``PARDALOTE_ODB``, ``PARDALOTE_DUMP`` and ``PARDALOTE_LEFS``). The database
carries its own technology and libraries, and a LEF of ``config.block.lefs``
is only read for a library that the database lacks. A database or LEF that
OpenROAD cannot read is ``InputError`` on that file. Any other failure of
the script is an error that names ``dump.log``. ``dump.read(folder)`` returns
the ``Dump`` of the Code structure document, and also accepts ``WORK``.

The files hold the following.

- ``block.tsv``: the fill count is every ``dbFill`` plus every special wire
  of shape ``FILLWIRE`` or ``FILLWIREOPC``. The Metal5 patches that the
  stock grid adds over its via stacks have shape ``DRCFILL``, belong to the
  grid and are not fill. Net rows are written for supply nets and for nets
  whose database signal type is ``CLOCK``. Nets that an SDC clock reaches
  through the clock network are left to the timing step, which reads the
  SDCs with Liberty anyway.
- ``pg.tsv``: every non-via special box of a supply net is a ``W`` row with
  its shape type. Every special via is one ``V`` row. Its pads are the
  bounding boxes of the via's bottom and top layer boxes, its cuts are
  counted box by box, and four fields are added after the cut height: cut
  rows, cut columns, and the x and y gaps between cuts. A reader takes a
  ``V`` row without them as one row of its cuts. Block pins of the supply
  nets are not dumped, because on the stock grid they repeat the ring and
  strap wires exactly.
- ``insts.tsv``: every supply pin shape of every instance, placed, as a
  ``P`` row, with the terminal name added as an eighth field (the SRAMs have
  ``VDD!`` and ``VDDARRAY!`` on VDD). A cell's VDD pin is its rail rectangle
  and one or more fingers into the cell (``sg13g2_inv_1`` has 1.44 by 0.44 um
  on the rail and a 0.26 um finger).
- ``shapes.tsv``: signal wires and every layer of signal vias (``S``),
  special wiring of other nets (``S``), obstructions and signal pin shapes of
  instances (``O``), and routing blockages (``B``). ``Dump.shapes`` maps a
  layer to an integer array of these rectangles and ``Dump.shape_owners`` to
  the parallel list of owners.

The dump of the routed gcd block (2,266 instances, 13,385 signal shapes) takes
1.3 s to write and 0.3 s to read. A placed block of 36,130 cells on a 1 mm die
with the stock grid (``tests/cases/grid/block.tcl``, no signal routing) takes
23 s to write and 7 s to read.

Network
-------

``grid.build(tech, dump, net, feed_points, inst_current)`` makes the network
of one net. Metal1 is built the way the judge's solver builds it, and is
described in its own section below. On every other layer the network follows
the metal as drawn. Conductors are the net's special wires, the supply pin
shapes of macros, and the pin shapes of a cell none of whose pin shapes touch
a wire. A conductor runs along its longer side, and a square one along its
layer's direction.

Nodes are placed at:

- the centre of every via, once on its bottom and once on its top layer;
- both ends of every wire, on its centre line;
- the centre of the overlap of every two conductors of one layer that touch;
- the centre of every macro pin shape;
- each feed point (below).

Nodes with the same layer and coordinates are one node. A node belongs to
every conductor of its layer that contains it, edges included.

Edges are:

- wire pieces: the nodes of a conductor, sorted along it, are joined in
  order. A piece of length L along a conductor of width W has R = RPERSQ x L
  / W. Two nodes at the same position along the conductor but apart across it
  by D are joined by RPERSQ x D / length of the conductor, the rule the judge
  uses.
- vias: R = cut resistance / cuts between the bottom and top node.
- terminal links of 1 mOhm: the nodes of one terminal of one instance are
  joined to its first node. The judge joins all pin shapes of a terminal to
  the instance through 1 mOhm. For a macro the links stand for its internal
  grid, and for a cell they short the rail under its own pin.
- pads: a via end that lies on no conductor and meets no other via end
  would dangle, so its pad becomes a conductor of its own. The stacked vias
  of the stock grid meet at their centres and need none.

Instances that are not placed (status ``NONE``, ``UNPLACED`` or
``SUGGESTED``) are left out, as the judge leaves them out.

An instance draws its power divided by the nominal supply (the caller gives
``inst_current`` in amperes), spread evenly over its nodes on the net
(``Grid.load``, ``Grid.inst_nodes``). A macro's current goes onto its pin
shapes, which its links tie together. Instances listed with current but
without a pin on the net are in ``model.missing``.

Each edge has a group (``GROUPS``) for the cause split:

===========  =================================================================
Group        Edges
===========  =================================================================
``ring``     wires of shape ``RING``
``strap``    other wires on the two top routing layers, and vias of the cut
             layer between them (TopVia2)
``stack``    all other vias
``rail``     Metal1 and ``FOLLOWPIN`` wires, Metal2 to Metal5 wires outside
             every macro, cell pins used as conductors, cell terminal links
``macro``    Metal2 to Metal5 wires that overlap a macro, macro pin shapes and
             macro terminal links
===========  =================================================================

Each edge has a current limit in amperes (``edge_limit``): DCCURRENTDENSITY
times the width in um over 1000 for a wire piece, the per-cut figure times
the cuts over 1000 for a via, and none (infinite) for pin shapes and links,
which belong to the cells and macros. ``edge_shape`` indexes ``grid.shapes``
(the wires, vias and pin shapes, in build order) and is -1 for links.
``grid.layer`` is the node's index in ``grid.layer_names`` (the routing
layers), and ``edge_layer`` the edge's index in ``grid.stack_names`` (all
routing and cut layers).

Nodes with no path to a feed are flagged in ``grid.floating``. They are left
out of the solve and their drop is NaN, and an instance whose every node
floats is listed in ``grid.unconnected`` and ``solution.unconnected`` and has
no entry in ``inst_drop``. Such an instance is an open in the grid.

Metal1 as the judge builds it
-----------------------------

The judge's solver merges each layer's wires, via pads and pin shapes into
polygons and cuts every polygon into rectangles, across the layer's direction,
at each change of its cross-section. On Metal1 each cell finger changes the
rail's cross-section, so a rail is cut into pieces a finger or a gap long, and
where the fingers of the rows above and below start a few nm apart it is cut
into slivers of that width. The solver then places nodes and joins them in a
way that gives such a rail a resistance quite unlike the drawn metal's: a
sliver whose two nodes sit at different heights is joined with the sliver's
width as the wire width (a few ohm), while the 1 mOhm links of each cell
short the rail under its pin. On the gcd block the judge's rail drop differs
from the drawn metal's by up to 1.5 mV, so we build Metal1 the same way
(``grid.JUDGE_RAILS``, on by default).

For every polygon of Metal1 (a rail with the pins and Via1 pads that touch
it, and any feed square on the layer):

1. The polygon is cut at every x where its cross-section changes. Each cut
   holds one rectangle for each separate interval of the cross-section, and
   a rectangle runs on through cuts that leave its interval unchanged.
2. Nodes go at every rectangle's centre, at the centre of every overlap of
   two rectangles (the middle of their common edge), at the centre of every
   pin shape of a cell, and at every Via1: at its centre, or at each cut when
   the via is at least one node pitch wide. The node pitch is 10 times the
   layer pitch, at most 10 um (4.2 um on Metal1, 4.8 um on Metal2). Nodes at
   one point are one node.
3. A node on the edge of two rectangles is shared and never merged away.
   In each rectangle, the shared nodes, then the nodes on the rectangle's
   centre lines, then the rest, each in (x, y) order, take over every other
   unshared node of that rectangle within half a node pitch in x and in y.
   The taken node's via, link or load moves to the node that took it.
4. In each rectangle the kept nodes, in (x, y) order, are each joined to
   the nearest kept node not yet visited. A step longer in x than in y has
   R = RPERSQ x dx / (rectangle height), any other R = RPERSQ x dy /
   (rectangle width). A pair joined twice keeps the first length and adds
   the widths.

The pieces belong, for ``edge_shape`` and the current limit, to the widest
wire that holds both their ends (or else their middle), with that wire's
width. A cell's landings are the kept nodes that its pin shapes' centres
went to, joined by 1 mOhm links.

A via that ``grid.add`` brings onto Metal1 must land where a fresh build of
the written database puts it. Its pad and its node (a node a cut for a via
at least one node pitch wide) change the cuts and the merging only in the
rectangles that hold them and in their neighbours. So we build the polygon
twice in a window around the via, without the via and with it, and put only
the difference into the network. The window grows until the changed
rectangles, with two rings of neighbours, are clear of its ends. A pad that
joins two polygons or lies on none, or a window that would take half its
polygon, has those polygons built again whole. Old nodes that the via's node
takes over are left floating, so the other node numbers still hold. A wire
that ``grid.add`` brings onto Metal1 changes how the layer is cut, so the
network is then built again from the dump with the added shapes, and its
node numbers are new.

An added via used to land on the nearest kept node within one node pitch
instead. On VSS of a fix pass on the reduced block, 23 of the 121 Via1
arrays it added landed up to 3.5 um from where the fresh build puts them.
That alone put the report's worst drop after the pass 0.54 uV above that of
the written database, and 0.78 uV with the feed squares of the next section.

Feeds
-----

``feed_points`` is a list of ``(layer, x, y)`` in DBU. Each point is held
the way the judge holds it. The judge makes a square as wide as the first
wire of that layer that contains the point (in dump order), centred on the
point and pushed inside the wire, and every node of that layer inside the
square is a source. We add a node at the square's centre and hold it and
every node of the layer inside the square at the supply. A point on no wire
of its layer is ``InputError``. ``grid.fixed`` lists the held nodes.

Nodes that ``grid.add`` brings into a square are held as well. They used to
be left free, and on the reduced block the TopVia2 arrays that a fix pass
added on the TopMetal1 ring fell inside the VDD squares, so the report's
worst VDD drop after the pass read 3.2704 mV where the written database
gives 3.2699 mV.

Solver
------

``solve.solve(grid)`` solves G d = I over the free nodes, where d is the drop
(positive on VDD and VSS alike), G the conductance matrix and I the load. The
matrix is factored once with SuperLU (``scipy.sparse.linalg.splu``, ordering
``MMD_AT_PLUS_A``), and the factor is kept on the grid (``grid.factor``) and
reused while the conductances are the same arrays, so a copy of the grid with
another ``load`` solves without a new factorization. The ``Solution`` holds
``drop``, ``inst_drop`` (each instance's worst node), ``current`` (g x
(d_b - d_a) in each edge, so positive from ``edge_a`` to ``edge_b`` in the
direction of the supply current), ``over_limit`` (indices of edges whose
absolute current exceeds ``edge_limit``) and ``unconnected``.

``solve.adjoint(grid, node)`` solves G la = e_node with the same factor, and
is zero at held and floating nodes. ``solve.cause_shares(grid, solution,
node)`` splits the drop at the node into one term per edge, g (la_a - la_b)
(d_a - d_b), summed by group. The terms add up to the node's drop exactly,
since la^T G d = e_node^T d. On the small agreement case (5,428 nodes on
VDD) the shares at the worst node, after adding a TopMetal1 strap, are ring
0.0617, strap 0.1715, stack 0.1170 and rail 0.0727 mV, which sum to the
solved 0.422857 mV.

Current density
---------------

A wire piece of width W um carries at most DCCURRENTDENSITY x W mA, and a via
of n cuts at most n times its cut figure. The limit is checked on every
piece between two nodes, so a strap is over its limit where its own current
is, not on average. Links and pin shapes are not checked. The judge does not
check current density itself. It writes each segment's current into
``ir/NET.current.csv``, in amperes, for a check of the project's own.

The judge's solver
------------------

The judge runs ``analyze_power_grid`` once a net in a fresh OpenROAD, on the
routed database with no Liberty. ``tcl/psm.tcl`` sets it up the same way:

- each routing layer's resistance is set to the LEF's ``RESISTANCE RPERSQ``
  and each cut layer's to its ``RESISTANCE`` (20, 4 and 2.2 ohm a cut), so
  ``set_layer_rc`` of the flow plays no part;
- the power nets are set to the supply of the corner's Liberty
  (``nom_voltage``, 1.2 V), the ground nets to 0;
- each instance gets its power with ``psm::set_inst_power``, and draws
  power / 1.2 V;
- the net's block pins become plain wires, and the feed squares become the
  net's only pin, so the solver holds exactly the nodes in them;
- a square that holds no node of the solver's network is stretched along its
  wire to the nearest node, and the run repeated, up to four times.

``analyze_power_grid`` builds every layer the way the previous section
describes for Metal1. Above Metal1 we keep the drawn metal, and these
differences remain:

- its nodes closer than half a node pitch merge (2.1 to 2.4 um on Metal2 to
  Metal5, 5 um on the TopMetals), which moves a via's landing on a strap by up to
  5 um;
- it puts a node at each cut of a wide via (the 12-cut Via1 to Via4 arrays
  under the ring) and merges them again into one or two nodes;
- it adds nodes every 10 um along the wires of the top layer;
- its instance drop is the voltage at its own terminal node, ours the worst
  of the instance's landings, which the links hold within microvolts of each
  other.

None of these moves an instance by more than 0.1 mV in the cases below. The
Metal1 model follows ``analyze_power_grid`` of the installed OpenROAD
(26Q2), and ``compare.py`` is the check that it still does after an update.

Agreement
---------

The targets are the plan's: within 5% on the worst drop and 0.5 mV on each
instance, on the same feeds. The worst drop is taken over instances with
non-zero power, as the judge counts only cells and macros with signal pins.
``compare.py`` runs both on one database:

.. code-block:: text

   build/venv/bin/python -m pardalote.compare --odb DB --tech-lef LEF \
       --power POWER.tsv --sources SOURCES.txt --work build/grid/NAME

and prints, for each net, the worst drop of each, the largest instance
difference and where it lies, the count over 0.5 mV, and the via currents
matched by position. With ``--nodes`` it also reads the judge's debug dump of
its network (``set_debug_level PSM dump 2``, slow on a large block) and
compares the drop at every node that both networks place at the same layer
and point. It exits 1 when a net is outside the targets. With ``--config``
it takes the database, power and feed points from a block configuration.

The agreement case is ``tests/cases/grid``: ``block.tcl`` builds a placed
block of 983 cells on a 200 um die with the platform's stock grid (ring,
Metal1 rails, TopMetal1 and TopMetal2 straps at 75.6 um), ``power.py``
gives each instance 0.05 uW a square micron of its area (0.86 mW in all),
and ``sources.txt`` feeds each net through one 80 um span of the ring's
TopMetal2, points 5 um apart, the single-pad case of design review D3.
``PARDALOTE_CASE_DIE_UM`` makes the same block larger. To run it::

   PARDALOTE_CASE_ODB=$PWD/build/grid/case/case.odb openroad -exit -no_init tests/cases/grid/block.tcl
   build/venv/bin/python -m pardalote.compare --odb build/grid/case/case.odb \
       --tech-lef '$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef' \
       --power build/grid/case/power.tsv --sources tests/cases/grid/sources.txt \
       --work build/grid/case/cmp

with the power table made by ``python tests/cases/grid/power.py
build/grid/case/cmp/dump build/grid/case/power.tsv`` after a first dump.
The larger cases used 1 mm and 400 um dies and a span at the middle of the
top (VDD) and bottom (VSS) ring. The gcd block is the routed ORFS gcd on
IHP SG13G2, with a hand power table of 0.5 uW a square micron of cell area
(3.6 mW, four times the density of the other cases) and one span a net.
The reduced memory controller was taken at its floorplan with the grid in
place (``2_4_floorplan_pdn.odb``), where only the two SRAMs and the tap cells
are placed. Each SRAM draws 5 mW, so the case tries the macro pins on Metal4,
their links and the Metal5 macro grid.

====================================  ====  ========  ========  =========  ===========
Case                                  Net   Ours mV   Judge mV  Worst      Largest
                                                                 drop       instance
====================================  ====  ========  ========  =========  ===========
case, 983 cells, 200 um die           VDD   0.443     0.441     +0.56%     +0.005 mV
                                      VSS   0.414     0.412     +0.61%     +0.004 mV
case, 5,104 cells, 400 um die         VDD   1.883     1.876     +0.37%     +0.012 mV
                                      VSS   1.741     1.747     -0.32%     -0.010 mV
case, 36,130 cells, 1 mm die          VDD   14.214    14.146    +0.48%     +0.086 mV
                                      VSS   13.935    14.006    -0.51%     -0.094 mV
gcd, routed, 3.6 mW                   VDD   3.259     3.254     +0.14%     +0.038 mV
                                      VSS   3.322     3.293     +0.87%     +0.049 mV
reduced memory controller,            VDD   4.830     4.814     +0.34%     +0.017 mV
floorplan, 2 SRAMs at 5 mW            VSS   4.770     4.747     +0.48%     +0.023 mV
====================================  ====  ========  ========  =========  ===========

Every case meets both targets with a wide margin, and no instance differs
by more than 0.1 mV. Node by node on gcd, 8,511 of the judge's 8,909 VDD
nodes and 10,621 of 11,038 VSS nodes sit where ours do, and their drops differ
by 0.045 and 0.051 mV at most, both on Metal1 beside the ring, where the judge
splits the 12-cut Via1 arrays into single cuts. The via currents agree within 0.08 mA (largest via
current 3.6 mA). Before Metal1 was built the judge's way, the same runs gave
-5.1% and 0.05 mV on the small case, -0.2% and 0.44 mV on the 1 mm case, and
-16% and 0.66 mV (VDD) and -22% and 0.97 mV (VSS) on gcd, where the judge has
steps of up to 1.5 mV across single rail slivers. With the drawn rails and
without the cell links the small case read +7% and +11%. A test can take
the small case's figures with a tolerance of 2% on the worst drop and
0.02 mV on each instance.

Run time
--------

On the 36,130 cell case VDD has 186,000 nodes and 272,000 edges and VSS
221,000 and 308,000. Building takes 22 and 28 s and solving 2.1 and 2.5 s,
so both nets take under a minute against the plan's 2 minutes. Most of the
build is the Metal1 model (about 80%), in plain Python. The dump takes 23 s
to write and 6 s to read, and ``analyze_power_grid`` 65 to 95 s a net.

Adding a TopMetal1 strap with its TopVia2 and a via stack down to each of
its 127 rails (650 shapes) takes 2 s on the 186,000 node grid, most of it in
the 127 window builds of the Via1 arrays, a new solve 1.3 s and an adjoint
0.05 s. On this case and on the small one, the grid with the shapes added
gives every instance within 1e-13 V of a fresh build with the shapes in the
dump. On the reduced block, adding the 1,046 VSS shapes of a fix pass (121
of them Via1 arrays) takes 3 s, against 1.6 s with the old nearest-node
landing, on a machine busy with other runs.
