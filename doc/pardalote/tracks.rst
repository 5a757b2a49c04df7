Free tracks, candidates and replay
==================================

After detailed routing, new power straps can only go where the signal
routing left room, and every one of them must be legal against everything
already in the block. ``pardalote/tracks.py`` keeps a map of that room for
each permitted layer, offers straps and via stacks that fit it, reserves the
ones the selection takes so that hot spots competing for the same tracks see
the map as it stands, and checks every added shape once more before the
database is written. ``pardalote/changes.py`` and ``pardalote/tcl/apply.tcl``
write the result as a change list and replay it onto the database. Lengths
are DBU (1000 a micron, so 1 DBU is 1 nm) unless a unit is given.

Track maps
----------

Each permitted layer of the fill policy gets a map of where a strap of the
policy's width may run. We start from the database's own track grid for the
layer (the ``x`` grids of a vertical layer, the ``y`` grids of a horizontal
one) and put the strap's centre line on a track. A strap wider than the pitch
simply covers several tracks, so its edges are what we test, not the tracks
it covers. The width must be an even number of manufacturing grid steps, so
both edges land on the 5 nm grid.

Every shape on the layer is an obstacle. That means signal wires and the
metal of signal vias, pins of signal nets, obstructions of cells and macros
(the SRAMs' Metal1 to Metal4 among them), routing blockages, supply wires and
the pads of supply vias. An obstacle blocks every track centre that would put
the strap closer to it than the required spacing, along the obstacle's length
plus that spacing at either end. The blocked stretches of each track are
merged, and the free stretches are the rest of the core.

A routing blockage of the block bars every shape on its layer, as a wire of
its own size would, unless its kinds say that it bars only fill, slots or
signal routing (Data formats, section "Grid dump"). Every shape we add is
supply metal, so such a blockage is left out. A blockage on a cut layer
counts as a cut there, so no added cut comes within the cut spacing of it,
and one on a metal layer blocks the via pads as well as the straps. A
blockage with its own ``SPACING`` s is grown by s less the layer's plain
spacing, and one with a ``DESIGNRULEWIDTH`` w by the layer's spacing for
width w at the longest run less the plain spacing. On Metal1 to Metal5,
which give only a spacing table, the plain spacing is the table's narrowest
entry (0.21 µm). The grown blockage then
gets the ordinary spacing, which is never below the plain one, so the gap
it keeps is at least what its own rule asks and errs on the safe side. A
design-rule width on a cut layer is refused as unsupported, with the dump
named.

In the blockage case of the unit tests, a TopMetal1 blockage covers x = 60
to 66 um and a TopVia2 blockage the crossing of the VDD stripe with the
tracks from 120 to 126 um. A 2.2 um TopMetal1 strap keeps 1.64 um from the
first, so track 24 (56.36 um) and track 30 (70.04 um) are offered and the
five between are not. With ``SPACING 5`` the blockage grows by 3.36 um and
tracks 23 and 30 go as well. Each strap on tracks 52 to 55 would have its
one TopVia2 cut within 1.06 um of the second blockage, so they are not
offered.

The required spacing comes from the technology LEF. For Metal1 to Metal5 it
is the ``SPACINGTABLE PARALLELRUNLENGTH`` entry for the wider of the two
shapes, taken at the obstacle's own length. That is the longest run the two
can share, so the map never lets through a strap that the table would refuse.
The TopMetals have one plain spacing. The LEF states no end-of-line rule for
any of these layers, and corners are taken square, which errs on the safe
side against the deck's Euclidean spacing.

Pads and pins of the strap's own net are handled differently. A strap that
covers one merges with it, so such a shape only blocks the narrow positions
where the strap would pass beside it with a gap under the spacing. This is
what lets a Metal5 strap run under a TopMetal1 strap of its net, straight
through the Metal5 landings of the stock via stacks. Note that the grid
generator writes those landings as supply wires of shape ``DRCFILL``, so we
treat that shape as a pad. Other supply wires of the own net still block like
any other shape, so a new strap never lies on top of an old one.

Such a pad still matters where a stretch ends. A strap that stops short of a
pad of its own net, on a track where it would cover the pad, leaves a gap that
the deck flags like any other, so a stretch that would end in that gap is cut
back to the spacing from the pad. Claimed pads of the net are treated the same
way. In the sites case of the unit tests a signal wire blocks a TopMetal1
track from 640 nm below a VDD TopVia1 pad that the track's strap would cover,
and ``free`` ends the stretch 1.64 um below the pad instead.

Clock nets of either mode and the policy's dont-touch nets are protected. On
their own layer their shapes are surrounded by a keep-out of
``policy.keepout_um`` (1 um by default) in place of the spacing, and no added
shape of any kind may enter it. Coupling to protected nets on other layers is
a timing question and is left to the timing guard.

Maps are built per layer and net on first use. At 1.1 million shapes (the
grid dump of the small gcd design tiled seven by seven, about 1.4 mm a side)
the spatial index of all layers takes 7 to 9 s and each map under 0.1 s.

Straps
------

``straps(net, layer, region)`` walks the tracks whose strap would lie inside
the region clipped to the core, and makes one candidate for every free stretch
that is at least one strap width long. Each strap carries every via that
joins it to supply shapes of its own net on the layers just below and above:
supply wires of the database, supply pins (an SRAM's Metal4 pins, for
instance) and straps that are already claimed. A strap with no such via is
kept only if it overlaps a supply shape of its net on its own layer, since
that overlap joins it as well as a via would. Every candidate is then checked
against all the rules below, and one that fails is dropped.

Neighbouring candidates from one call overlap each other, because every track
is offered. The selection takes one, claims it, and asks again.

Vias
----

A via is sized to the crossing of its two shapes. Its cut array is placed so
that each pad stays inside its own shape with the enclosure below, so a via
on a crossing adds no metal outside the two wires it joins. The array takes
as many cuts as fit, either as one row or column at the plain cut spacing, or
as a full array at the spacing for adjacent cuts, whichever has more. Where
an existing cut is in the way, smaller arrays are tried, anchored at the
centre and at each corner of the crossing, up to 24 tries. Every cut must
keep the plain cut spacing to every other cut on its layer, and the LEF's
``SPACING 0.29 ADJACENTCUTS 3 WITHIN 0.311`` on Via1 to Via4 is held too: a
cut with three neighbours closer than 0.311 um needs 0.29 um to them.

===========  ========  ==============  ============  =============  ===========
Cut layer    Cut       Spacing in one  Spacing in    Enclosure      Enclosure
                       row or column   an array      below          above
===========  ========  ==============  ============  =============  ===========
Via1         190       220             290           50             50
Via2 to 4    190       220             290           50             50
TopVia1      420       420             420           100            420
TopVia2      900       1060            1060          500            500
===========  ========  ==============  ============  =============  ===========

Each enclosure is the larger of the LEF cut layer's ``ENCLOSURE`` and
``PREFERENCLOSURE`` in either direction, so the same figure serves all four
sides of the cut. For Via1 to Via4 that is the 50 nm end-cap enclosure of
rules V1.c1 and Vn.c1. We do not use the enclosures of the LEF's generate
rules, because ``viagen56`` leaves TopVia1 no Metal5 enclosure at all,
against the deck's 100 nm (TV1.c). These are the figures new vias get. The
rules pass accepts any via whose enclosures meet one of the LEF's
``ENCLOSURE`` pairs for that side either way round (5 nm by 50 nm on Metal2
to Metal5, for instance), so copies of stock vias pass too. Metal1 to Metal5 carry
``MINIMUMCUT 2 WIDTH 1.4``, so a via on a wire of that width or more gets two
cuts at least.

Via stacks
----------

``stacks(net, x, y, top)`` builds a stack from the layer ``top`` down to the
net's Metal1 rail at ``(x, y)``. Its footprint is the crossing of the rail
with the net's shape on ``top``. Where there is no such shape yet, because the
strap above is still only a candidate, the footprint is the policy width of
``top`` centred on ``x``, and the top pad is kept inside that width. Via1 gets
the enclosure on the rail and the top via gets it on the shape above. On the
middle layers the pads are new metal, so each must meet the spacing to
everything else there, and each via has two cuts at least so that the middle
pads meet the minimum area (0.144 um² on Metal2 to Metal5). When the full
footprint does not fit, shorter ones (three quarters, a half, three tenths)
are tried at the centre and at both ends.

A stack under a 2.2 um TopMetal1 strap on a 0.44 um rail comes out as one row
of five cuts on Via1 to Via4 and two TopVia1 cuts. On gcd 19 of 21 rail
crossings under a new strap took a stack. At the other two a signal wire on
Metal2 crossed every footprint tried.

A stack takes about 15 ms to find. The answer for each site is kept, and a
claim or release forgets every site within 10 um of its shapes, so a
selection that asks again for the same rails pays once.

Claims
------

``claim(candidate)`` reserves a candidate's shapes. It first checks the
candidate again against everything claimed since it was made, and returns
False, reserving nothing, if that fails. Claimed shapes block the maps,
serve as via landings for later straps and stacks, and count towards density.
``release(candidate)`` returns them.

The check behind a claim holds the spacing to shapes of the candidate's own
net as it does to any other, in the database and among the claims, via pads
included. Only shapes that overlap or touch merge. So a TopMetal1 strap 870 nm
beside a claimed strap of its net is refused (the spacing is 1.64 um), and so
is a TopMetal2 lane 1.81 um beside a pad of its net (2 um).

A pad held by metal of its own net adds no edge, so a candidate's own check
passes over it. The rules pass still checks every claimed shape beside such
a pad against it, and on the full memory controller it removed lane pieces
that ended 1.01 um short of the next piece's TopVia1 pad, or 1.81 um from
the TopVia2 pad of a strap that crossed the piece beside them. So ``claim``
and ``fits`` also check the claimed metal within reach of a candidate's via
pads as the rules pass will, and a strap that is built leaves out any via
whose pad would give such a fault.

A claim is kept under a key of the maps' own rather than under the
candidate's id. The selection numbers some candidates itself, and its copies
of a candidate keep the id, so two different candidates can carry one id. A
claim used to take such a second candidate as claimed already, without
checking or holding its shapes, and the fault then surfaced only in the rules
pass. Now every candidate object is checked and held on its own.
``release`` finds the claim by the object, or else by an equal copy (same id
and shapes).

A candidate's ``depends_on`` lists the claimed candidates whose straps its
vias land on. Releasing a candidate does not release its dependants, so the
caller must remove them too. The rules pass reports a via left without metal
above or below as ``via lands on no VDD metal on TopMetal1``.

Wide straps
-----------

A permitted layer may give a ``max_width_um`` above its ``width_um``. The
selection then asks ``lanes(net, layer, span, max_width)`` for straps that
run the whole span (from the net's ring on one side of the core to its ring
on the other) and are as wide as the rules and the free room allow. The
track map at the policy's width marks every track that is free over the
whole span. A run of such tracks is a band, bounded on each side by
something that a policy-width strap keeps its spacing to. The band is filled
with the fewest straps no wider than ``max_width`` and no wider than 30 um,
each keeping the spacing of its own width to its neighbours and to the
band's edges. A wider strap needs more spacing than a narrow one only where
a rule says so, and the band gives that extra up at its edges.

Two kit rules that the technology LEF does not state bound the width. Metal
wider than 30 um must be slotted (Slt.c of the kit's extra rules), and we
draw no slots, so no strap is wider. TopMetal2 lines wider than 5 um need
5 um to a neighbour over a parallel run of more than 50 um (TM2.bR). The
spacing function of the maps applies TM2.bR everywhere, in the map, in the
band split and in the rules pass.

Every lane of a layer may be filled, by one net or the other, so each is
narrowed by the share of its fullest window that all the lanes of the layer
leave room for (counting what is claimed already), and dropped if that
leaves less than the policy's width. As an example, the stock TopMetal2
straps of the memory controller sit 37.8 um apart (2.2 um wide), so a band
between two of them is 35.6 um less 2 um of spacing at each edge. One strap
fills it at 25.6 um (5 um at each edge), which with the stock straps would
take a 200 um window to 73.5%, so every lane there comes out near 24 um.
Where the band is narrow, a strap of 5 um or less keeps only the plain
2 um. A lane's layout is fixed when the selection first asks for it.

Each lane is also given in pieces between the crossings of its net's
straps on the other top layer, each piece covering both crossings, so that
the timing guard can refuse the pieces over a net it protects and take the
rest. The candidate's ``lane`` gives (layer, centre, start, end). A strap
built here carries its vias like any other (a TopVia2 array at every
crossing of its net, TopVia1 onto the net's Metal5), and its rules check
waits until the selection wants it (``fits``).

A lane's long edges fall between tracks, so a pad of its own net that merged
with the policy-width strap on a track of the band can lie beside the lane
under the spacing. Each lane is narrowed from that side until the gap meets
the spacing, and dropped if less than the policy's width is left. In the
unit tests' sites case a band between two TopMetal2 stripes would take a
20.2 um lane 1.81 um above a VDD TopVia2 pad, and the lane gives up 190 nm at
that edge.

Under a strap more than twice the policy's width, a stack to a rail keeps to
the usual footprint (two policy widths at most, centred near the asked
point), since one as wide as the strap would rarely find room between the
signal wires. The selection asks for a site every two policy widths across
such a strap.

Rip-ups
-------

A stack site or strap stretch that only signal wiring blocks can be had by
ripping up those wires and routing them again elsewhere. The maps answer two
questions for that.

``blockers(net, layer, rect)`` gives the signal nets whose shapes on
``layer`` break the spacing (or short) to ``rect``, a shape of ``net`` that
the selection would like to place, as a sorted list. The list is empty when
nothing is in the way. The answer is None when anything else is: a supply
shape of either net at a gap, a pin, an obstruction or a macro, a routing
blockage, a clock or dont-touch net or its keep-out, or a claimed shape. A
signal net's pin on a cell comes into the dump as an obstruction of the cell,
so it gives None too. On a cut layer a signal cut counts when it is closer
than the LEF's adjacent-cut spacing, since the neighbour count of that rule
depends on cuts not yet placed. ``blockers_of(candidate)`` asks the same for
every wire, pad and cut of a candidate.

``free``, ``straps``, ``strap`` and ``stacks`` take ``ignore``, a set of net
names whose shapes are treated as absent while the candidate is built. The
candidate's ``rip`` names them, and ``claim``, ``fits`` and ``check`` leave
those nets out of its own check. Supply and protected nets are never ignored.
The claim holds only the candidate's own metal and its spacing, and the
database's shapes of the ignored nets stay in place for every other candidate,
because the router may put their new wires anywhere nearby. ``ignore=SIGNALS``
builds a candidate with every unprotected signal net ignored and then sets its
``rip`` to what ``blockers_of`` finds, so the selection can learn the
geometry of a blocked stack and the nets that it needs moved in one call.

In the unit tests a VDD stack at a rail crossing meets ``s3`` on Metal3 and
``s4`` on Metal4 and Via3. It is refused as it stands and with ``s3`` alone
ignored, built with both ignored, and claimed under its strap with a clean
check. The same shapes without ``rip`` short to ``s3``, and ``blockers`` near
``s3`` still names it after the claim.

Dense pattern
-------------

``finest_pitch(layer, width)`` is the smallest centre-to-centre pitch of two
parallel straps of that width that keeps the spacing, taken at a parallel run
of the die's longer side unless a ``length`` is given. ``pitch_tracks(layer,
width, region)`` gives the tracks at that pitch whose strap lies inside the
region, as (track index, centre, slot) triples. It takes every step-th track
counted from the layer's first one, with step the fewest tracks that span the
pitch, so every tile gets the same phase and straps of the two nets can
alternate by slot.

==========  =========  ===========  ===========  =====================
Layer       Width      Spacing      Pitch        On the track grid
==========  =========  ===========  ===========  =====================
TopMetal1   2.2 um     1.64 um      3.84 um      every 2nd (4.56 um)
TopMetal2   2.2 um     2 um         4.2 um       every 2nd (8 um)
TopMetal2   6 um       5 um         11 um        every 3rd (12 um)
Metal5      1.2 um     0.24 um      1.44 um      every 3rd (1.44 um)
==========  =========  ===========  ===========  =====================

The last column is for the flow's track grids (2.28 um on TopMetal1, 4 um on
TopMetal2 and 0.48 um across Metal5). The 6 um TopMetal2 figure comes from
TM2.bR, and the Metal5 one from the LEF's spacing table at a run over 10 um.

Density
-------

The kit's DRC deck bounds the density of every metal over the whole die (60%
on Metal1 to Metal5 by Mn.k, 70% on the TopMetals by TM1.d and TM2.d) and, on
Metal1 to Metal5, in 800 um windows stepped by 400 um (75% by MnFil.k). The
LEF states 60% and 70% in 200 um windows stepped by 100 um, which the deck
does not check. We hold added metal to the deck's rules on every layer and
to the LEF's on the permitted layers, where straps add metal in bulk. Below
them the tool adds only via pads, and a 200 um window that holds part of a
macro (its obstruction counted as solid) would refuse every stack near it.

Density is kept on a 100 um grid of cells. The metal of a cell is the union
of every shape on the layer (wires, pins, obstructions and via pads, but not
routing blockages, which hold no metal), taken from a raster of 0.2 um steps
with edges rounded to the nearest step, so shapes that overlap count once. An SRAM's obstructions count as solid metal,
which errs high. Claimed metal is added on top, overlaps counted twice. A
via pad inside metal of its own net adds nothing. A candidate that would
take a window over its limit is refused.

On the memory controller's start the union gives 48%, 36%, 40%, 36% and 12%
on Metal1 to Metal5 and 7.25% on each TopMetal, against 31.6%, 19.2%, 23.7%,
23.9%, 11.6% and 7.25% from the kit's density deck on the start's GDS. The
earlier count, with every overlap counted twice, put Metal1 and Metal2 at 66%
and 68% of the die and so refused every new stack on the full block.

Rules pass
----------

``check(candidates)`` is the final pass, and the selection also uses it on
single candidates before taking them. Every shape of the given candidates is
tested against the database and against every other added shape (the given
candidates and the claimed ones). It returns ``(shape, fault)`` for each
offender. The tests are these:

* width within the layer's minimum and maximum and at most 30 um, area at
  least the minimum,
  inside the die and on the manufacturing grid;
* no short to another net, and the table spacing to every other shape, or the
  keep-out to a protected net, with gaps to metal of its own net held to the
  spacing too;
* for a via, the cut size of its layer, the spacing inside its array, its
  enclosures, the cut spacing to every other cut on the layer, and the
  minimum cut count of the widest metal of its net that it lands on;
* every via lands on metal of its net on both layers, and every added shape
  reaches a supply shape of its net in the database, through the other added
  shapes if need be;
* density as above.

A pad that lies inside a wire of its own net adds no edge, so it is not tested
for spacing. A pad inside another new pad is tested, because that pad is no
more legal than this one.

Known gaps: the pass tests gaps between separate shapes, but not a notch
inside the merged outline of a strap and a pad of its own net that it only
partly covers. A strap wider than 30 um is refused (slit rule), and two
straps of one net that touch side by side are not tested for the merged
width.

Change list
-----------

``changes.write`` writes the list of the data formats page. The header holds
the hashes of the database, the configuration, the pad plan, the power file,
each corner's SPEF and each mode's SDC, with the hash of the resolved settings
and the tool version. The shapes follow one a line, in the order the
candidates were taken and, within a candidate, in its own order. ``read``
checks every field and refuses a bad list with one line that names the file
and the shape.

Replay
------

``changes.apply(changes, db_in, db_out)`` and ``pardalote apply CHANGES --db
IN --out OUT`` refuse a list whose database hash differs from ``IN``, and
refuse to write over ``IN``. The shapes go to ``tcl/apply.tcl`` in OpenROAD,
which reads the database and adds them as special wiring. Each net that gets
shapes gets one new ``dbSWire`` (``ROUTED``), so the added wiring stays apart
from the stock grid. Wires become ``STRIPE`` boxes on their layer. Vias
become generated block vias with the listed parameters, under the
technology's generate rule for their cut layer, and are named after those
parameters (for example ``pardalote_Via1_190x190_1x5_220_220_50_50_50_50``).
The same parameters always give the same name, and the vias are made in the
order of first use. The database is written to a scratch file and moved into
place only when OpenROAD has finished, so a failed replay leaves nothing.

A net that is not a supply net, a layer that the database lacks, or a cut
layer that does not join the two named metals stops the replay with one line
naming the list and the shape.

The fix pass writes its own result through the same step, so a replay of its
change list on the start gives the same special wiring. To check it, pass
``def_out`` to ``changes.apply``, or write the DEF of any database with
``changes.write_def(odb, path)``, and compare ``changes.specialnets()`` of
the two files.

What we ran
-----------

The trial ran on the routed gcd design of the flow scripts for IHP SG13G2
(slow and fast corners, no metal fill), with TopMetal1 and TopMetal2 at 2.2 um
and Metal5 at 1.2 um as permitted layers. One strap per net was taken on each
layer, and stacks under both new TopMetal1 straps, for 37 candidates and 175
shapes. The TopMetal2 straps and one Metal5 strap landed on the new TopMetal1
straps and so depend on them. A second trial added one Metal5 strap per net
across a rail of its own net, so that it runs through the Metal5 landings of
the stock stacks under the TopMetal1 straps (39 candidates, 178 shapes).

==============================================  =====  =========  =========
Measure                                         Start  Trial      Second
                                                                  trial
==============================================  =====  =========  =========
``check`` faults                                       0          0
Router's checker (``drt::check_drc``) markers   0      0          0
KLayout deck, main and extra rules, markers     8      8          8
SPECIALNETS of two replays                             identical
==============================================  =====  =========  =========

The eight deck markers are the same in all three. They are the whole-die
minimum density rules (M1.j to M5.j, TM1.c, TM2.c and AFil.g), which fail because the
flow adds no fill. Free share of the track length in the core came to 83% on
TopMetal1, 77% on TopMetal2 and 98% on Metal5, for either net.

The first run of the router's checker found 14 markers (13 shorts and one
spacing fault on Metal2 to Metal4), all at new stacks. The cause was that a
stack's middle pad was excused from the spacing test because the next via's
identical pad counted as metal of its own net. Only database metal and added
wires excuse a pad now, and a stack through one of those signal wires is
refused with ``short to net net280 on Metal2``.

The check was also seen to fail on these inputs:

=================================================  =========================================
Input                                              Fault reported
=================================================  =========================================
a 2 by 3 Via2 array at 0.22 um spacing             3 cuts within 311 and one under 290
a VDD strap laid over a VSS strap                  short to net VSS on TopMetal1, and not
                                                   connected to the VDD grid
a Metal5 strap whose TopMetal1 strap is released   via lands on no VDD metal on TopMetal1
a TopMetal2 plate over most of the die             TopMetal2 density 79.5% over the deck's 70%
a Metal3 wire 0.6 um from a clock wire             inside the keep-out of net clknet_0_clk
a Metal3 wire 0.22 um beside a 10 um signal wire   gap 220 under the spacing 240
a TopVia2 cut 0.6 um beside a stock cut            TopVia2 cut ... is 600 from a cut
=================================================  =========================================

For the macro case we took a scratch block of our own through the same flow:
one ``RM_IHPSG13_1P_256x8_c3_bm_bist`` SRAM with a few registers, and a
Metal5 macro grid (2.2 um straps at a 20 um pitch) joined to the SRAM's
Metal4 supply pins. With Metal5 (2.2 um, horizontal) and TopMetal1 permitted,
``straps`` offered 124 VDD and 69 VSS Metal5 straps across the SRAM, each
with 20 or more 4 by 6 Via4 arrays on the SRAM's pins. We took two of each
and one TopMetal1 strap per net over the SRAM, whose TopVia1 cuts land on the
new Metal5 straps (6 candidates, 112 shapes).

=========================================  =====  ======
Measure (SRAM block)                       Start  Result
=========================================  =====  ======
``check`` faults                                  0
Router's checker markers                   0      0
KLayout deck, main and extra rules         264    264
=========================================  =====  ======

The 264 deck markers are the same in both: the eight minimum density rules
and 256 off-grid Metal1 pin shapes inside the SRAM's own layout.

The added cuts are in the GDS that the deck read. On gcd it holds 155 more
Via1 cuts, 70 more TopVia1 cuts and 10 more TopVia2 cuts than the start, and
on the SRAM block 1,920 more Via4 cuts.

On the tiled gcd dump, a ``straps`` call over a 100 um square of Metal5
took 0.8 s with nothing claimed and 4.4 s with 374 candidates (2,299 shapes)
claimed, and the full ``check`` of those 374 took 9 s.

Reduced memory controller
-------------------------

The reduced memory controller (1.01 mm die, two ``RM_IHPSG13_1P_256x32``
SRAMs, 253,167 signal and obstruction shapes and 428,352 supply pin shapes in
its grid dump) was tried with the permitted layers of its own configuration:
Metal5 at 2.0 um, TopMetal1 and TopMetal2 at 2.2 um. The 217 clock nets were
protected.

=====================================  ==================================
Step                                   Figure
=====================================  ==================================
``TrackMaps`` (index of all layers)    1.4 s
Map of one layer and net               0.03 s at most
Free share, Metal5                     86%
Free share, TopMetal1 and TopMetal2    80% and 77%
Worst density, Metal5 and TopMetals    6.7% and 7.6%
``straps`` over one 75.6 um tile       156 on Metal5 (0.6 s), 25 on
                                       TopMetal1, 15 on TopMetal2
Stacks under one new TopMetal1 strap   84 of 129 rails (2.4 s)
=====================================  ==================================

Of the 45 rails without a stack, 32 are rows where the SRAM stands and no
rail runs, and 13 had signal metal on Metal2 or Metal3 in every footprint.
We took one TopMetal1 strap per net with its stacks, one TopMetal2 strap that
lands on the new TopMetal1 strap, and one Metal5 strap per net over each
SRAM, with Via4 arrays on the SRAM's Metal4 pins (175 candidates, 1,023
shapes). ``check`` found nothing in 2.9 s, each replay took about 2 s, and
the SPECIALNETS of two replays were identical. The router's checker found no
marker on the start and none on the result.

The kit's deck gave the same 1,050 markers on start and result in each of its
38 main rule tables: the minimum density and fill coverage rules (M1.j to
M5.j, TM1.c, TM2.c, AFil.g, AFil.g2 and M1Fil.h to M5Fil.h), which need the
fill that this flow leaves out, and 1,024 off-grid Metal1 pin shapes inside
the SRAMs' own layouts. The result's GDS holds 840 more Via1 cuts, 2,616 more
Via4 cuts, 584 more TopVia1 cuts and 40 more TopVia2 cuts than the start's.
The extra rules (``sg13g2_maximal``) run on one core. They did not finish on
this block within 90 minutes, nor in a second run that we stopped after 50,
so they are not covered here. The full memory controller was not yet routed,
so nothing on this page was measured on it.

To see how the claims scale, we then took a TopMetal1 strap every 75.6 um
for each net with a stack at every rail under it, and a TopMetal2 strap every
75.6 um for each net: 2,392 candidates and 12,984 shapes, from 3,354 calls of
``stacks``. That took 121 s in all. Afterwards ``straps`` over one tile of
Metal5 took 2.9 s, and the full ``check`` of all 2,392 candidates 51 s with
no fault. Releasing the first TopMetal1 strap then left faults on the stacks
that depend on it, and its track was offered again.
