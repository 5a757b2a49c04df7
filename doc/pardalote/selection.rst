Hot spots and selection
=======================

Once both supply nets are solved, the pass has to decide where the grid is
too weak, why, and which of the shapes that the track maps can offer will
fix it for the least timing risk. This document covers those decisions: the
working targets, the tiles and hot spots, the split of a drop into causes,
the candidates and their ranking, the selection loop with its fresh solves,
the whole ``fix`` pass with its batch budget, and the report. The code is in
``hotspots.py``, ``select.py``, ``budget.py``, ``analyze.py``, ``fix.py`` and
``report.py``.

Working targets
---------------

Every instance gets one working target per net, fixed from the start solve
and kept for the whole pass:

.. code-block:: text

   target = min(class budget, policy target)
   policy target = target_mv, or target_share * (worst start drop on that net)

The class budget is the ``budget_mv`` of the first ``[[policy.budget]]`` that
matches the instance's master and the net. The policy target is needed
because a grid that only just meets its budget gives no margin and cannot
show the cut that the drop bar asks for. As an example, a net whose worst
start drop is 6.4 mV, with ``target_share = 0.70`` and a 59 mV budget, is
worked down to 4.46 mV on every instance. An instance is above target when
its solved drop (the worst of its supply nodes) exceeds its working target.
The report lists the working target of each class on each net.

Tiles and hot spots
-------------------

Instances above target are collected into square tiles one top strap pitch
across. The pitch is measured from the grid rather than configured. For each
strap layer and net, we take the centres of the ``STRIPE`` wires across
their length and the median gap between neighbours, and the tile size is
the largest such median over all layers. The stock grid has TopMetal1 and
TopMetal2 straps of each net every 75.6 um, so the tiles are 75.6 um across.
A grid with no two straps of a net on any layer falls back to 75.6 um. Tiles
start at the lower left corner of the core and are cut back to the core at
its upper and right edges.

An instance belongs to the tile that holds its worst node. Tiles that touch,
corners included, form one hot spot of their net. Each tile keeps its own
worst instance, worst node, drop and cause, so a large hot spot is never
judged from one node only. Every shape whose current exceeds its limit in
some edge is a hot spot of its own, of cause ``current``, at the edge with
the highest ratio of current to limit.

Hot spots are named ``NET-N`` in the order in which they are found. The set
is kept across the pass. After every fresh solve, every instance and every
edge, old and new, is scanned again. A tile above target joins the hot spot
that owns it, or a neighbouring one, or starts a new hot spot marked as
opened during selection. A hot spot with no tile above target is closed,
and a closed one whose tiles rise above target again is reopened.

Causes
------

For the worst node n of a tile we solve the adjoint system G·λ = e_n on the
free nodes, with λ zero at the feeds. The drop at n then splits exactly into
one term per edge,

.. code-block:: text

   drop(n) = sum over edges of g * (λa - λb) * (va - vb)

and the terms are summed by cause:

==========  ===========================================================
Cause       Edges
==========  ===========================================================
feed        core ring, and TopMetal straps and TopVia2 outside the region
mesh        TopMetal straps and TopVia2 inside the region
stack       Via1 to TopVia1 and their landing pads
rail        Metal1 rails, and middle-layer straps outside SRAMs
macro       Metal5 straps and Via4 over an SRAM, and its pin shapes
current     any edge over its current limit, whatever its layer
==========  ===========================================================

The region of a tile is the tile grown by half a pitch on every side, so
that the straps along its edges count as its mesh. The largest sum names the
tile's cause, and the report gives every sum in millivolts.

Two checks guard the split, with a tolerance of 1 uV plus 1e-4 of the drop.
The edge terms must add up to the solved drop, which catches a wrong adjoint
or an edge that was lost or counted twice. The loads seen through the
adjoint (λ·i) must also equal the solved drop, which catches a solution that
does not belong to its grid. Either failure stops the run as an internal
error (exit 1). Both were seen to fire on the development database: an
adjoint taken at the wrong node gave shares summing to 1.86 mV against
6.37 mV, and a solution with 1 mV added at the node gave 6.37 mV through
the loads against 7.37 mV.

Candidates
----------

A candidate is one strap with every via that joins it to its net above and
below, or one via stack, as the track maps offer them. Each worked tile
asks for the remedy of its cause, and also for the remedy of any other cause
holding at least a quarter of its drop, because the largest share alone can
point at a remedy that has no room:

========  ================================================================
Cause     Candidates
========  ================================================================
feed      straps that leave a feed span across the core ring, short straps
          beside the ring at the span, and TopMetal straps in a band
          through the region, running from it to the side of the core that
          faces the nearest feed point
mesh      TopMetal straps within the region
stack     stacks at rail crossings of existing TopMetal1 straps that have
          none (several a crossing under a wide strap), and the rail
          remedies
rail      upright straps on the permitted middle layers and TopMetal1, with
          stacks down to every rail they cross, and straps on a permitted
          middle layer that runs along the rails, each over a rail of the
          net, with a stack down to it every 4.8 um where one fits
macro     Metal5 straps across the SRAM's supply pins within the region,
          with their Via4 and TopVia1
current   within the region of the tile that holds the shape: on a
          permitted layer, straps beside it; on a rail, stacks and strapped
          stacks; on a via, a copy of the via beside it inside the crossing
          of its two wires
========  ================================================================

The feed span is where most of a feed drop lies. A pad's current enters the
ring along an 80 um span, and the stock straps cross the ring every 75.6
um, so one strap a layer (sometimes none) takes the whole current off the
span and the rest runs along the ring to the next straps. We therefore
offer a strap on every free track of the crossing layer that faces the span
or lies within one stock pitch of it (TopMetal2 for a span on the left or
right side, TopMetal1 on the top or bottom), running from the ring's outer
edge into the core. The tracks just past the span take their current
through a short stretch of ring, and they are often the only way round a
path that the guard protects. Each track gets one strap for every stock
strap of the other top layer that its free stretch reaches, ending just
past it, and one over the whole stretch up to the opposite ring. The
shorter straps are there for the timing guard. On the reduced memory
controller the full-length straps cross the path to the endpoint at the
start WNS, whose floor is its own start slack, so the guard refuses every
one of them and takes a strap that stops short of that path instead. The
track maps stop their own straps at the core edge, so these wires are cut
here and the maps only add their vias (the TopVia2 onto the ring and onto
every TopMetal1 strap crossed) and check their rules. A block with several
pads a net is offered thousands of these straps, and a batch takes three,
so their rules are checked only when one reaches the head of the queue
(``TrackMaps.fits``). One that fails is skipped there and not offered again
until a claim or a release near it. On the other layer,
short straps in a band one pitch deep along the ring, reaching half a pitch
past the span at each end, join the new straps to the stock ones. On the
reduced memory controller the span alone has room for 14 TopMetal2 straps a
net beside the one stock strap.

A drop caused by the feed or the top mesh is seldom local. On the memory
controller both nets form one hot spot each that covers the whole core, and
most of the drop lies in the ring and the 2.2 um straps that leave it, so
single straps of the policy's width barely move it. Where a top permitted
layer may be widened (``max_width_um``), these causes therefore also get
the layer's lanes (the tracks page, Wide straps): straps as wide as the
rules and the density windows allow, from the net's ring on one side of the
core to its ring on the other. A feed cause is offered every lane of its
net, a mesh cause the lanes that cross its tile's region. The two nets
compete for the same bands, and the first to claim a band takes it. Because
hot spots are worked in order of worst drop and every batch lowers its own,
the nets take turns, and each gets the lanes that serve it best (those near
its own pads rank highest). The lanes' stacks come later, when the tiles
under them turn to a stack or rail cause.

Note that every crossing of the stock grid already has its stack, so more
stacks mostly come with new straps. Building the stacks of a strap costs a
search on every layer, so a strap is first ranked as if it had one stack at
each rail it crosses, and its stacks are only built when it reaches the
head of the queue. Its gain is then computed again on the stacks that were
found, and it goes back into the queue if it no longer leads. At most nine
straps are built in one batch. The share of stack sites found free is kept
for each tile, and the assumed stacks are weakened by it.

The answers of the track maps are kept for each net, layer and region until
a candidate is claimed or released within 10 um of the region, since the
maps change nowhere else. The final rules pass checks every added shape
again in any case.

Ranking
-------

The gain of a candidate is the cut it makes in the drops of every open tile
of its net. One solve gives it for all tiles at once. With w the vector
holding 1 at each open tile's worst node, we solve G·μ = w, and a candidate
whose own metal reduces to the conductance matrix K between the grid points
p that it touches is credited with

.. code-block:: text

   gain = μ(p)ᵀ · K · v(p)

K comes from a Kron reduction of the candidate's own network: its wire
pieces, its via stacks and the points where they land, each landing taken
on the wire edge under it with linear weights. This is the first-order
term, which overstates every strap that parallels a path already there
(see the design review, D6). A candidate with exactly two landing points,
such as a single stack, gets the exact rank-one update instead,

.. code-block:: text

   gain = g (uᵀμ)(uᵀv) / (1 + g uᵀG⁻¹u),   u = e_a - e_b

for the four best stacks of each round. For a current hot spot, w is the
overloaded edge's own row (g on one end and -g on the other), so the gain is
the predicted cut in that edge's current.

Predictions only rank. Each fresh solve compares the cut it shows in the
worked nodes' drops with the cut the batch predicted, and the ratio (kept
between 0.02 and 1.5) is averaged into an efficiency for each kind of
candidate (kind, layer, and whether it reaches the rails). Later gains of
that kind are scaled by it.

The cost of a candidate is 1, plus its added metal in um² over 2000, plus
the length of signal shapes within one track pitch of its wires, on its own
layer and the layers above and below, over 200 um. Clock shapes count ten
times. Candidates are ranked by gain over cost.

A lane piece whose wires come within one pitch of a clock wire is dropped
from the ranking when another lane piece of the same net and layer, clear of
every clock wire, gains at least 0.9 of what it gains. On the ECC datapath
the lanes run over the clock tree, and a clock net's load moves both sides
of many paths and the port budgets that follow the mean clock arrival, far
more than its tenfold coupling cost says. The report counts the pieces
dropped this way (``lanes_clear_of_clocks``).

Selection
---------

Current hot spots are worked first, since their bar is absolute, and then
drop hot spots in order of worst drop. A round on one hot spot goes as
follows:

1. Its two worst open tiles get fresh adjoints, shares and causes, and
   their candidates are gathered. The other tiles still take part through
   the ranking, which credits every open tile. When the rails and stacks
   of one of the two together hold at least a quarter of its drop and it
   has not had the dense pattern yet, the batch becomes a pattern batch
   (below) for up to four such tiles of the hot spot.
2. The best candidates by gain over cost are taken, up to three, or until
   their predicted gain at the hot spot's own worst node is 1.5 times its
   excess over target there. A hot spot with many open tiles takes one
   candidate for every 12 of them, at least three and up to 24 a batch,
   since a die-wide excess met three straps a solve cannot be worked in the
   pass time (the memory controller's hot spots start with about 250
   tiles). A
   candidate that clashes with one already in the batch is skipped. The
   timing guard admits each one first, after the test against failed paths
   below. A refused candidate is barred for the rest of the pass and its
   reason kept. A strap refused by an endpoint's floor or a view's
   allowance gets variants (below), each admitted on its own.
3. Taken candidates are claimed on the track maps and charged to the
   guard, and the net is solved afresh with every shape taken so far.
4. If the fresh solve puts an instance that was within its class budget
   past it, or a segment or via that was within its current limit over it,
   the batch is released and its candidates are tried one at a time, each
   with its own solve. An instance that only crosses its working target is
   not refused, since the rescan opens a hot spot for it. One that still does harm is barred. A wire edge that lies
   on a stretch of its shape which was already over its limit is not new,
   because new nodes split old edges. A pattern batch that does harm is
   taken back whole, since one solve a piece is out of reach.
5. Every instance and edge is scanned again, and hot spots are opened,
   reopened or closed. Each worked tile's solved gain is compared with the
   gain predicted for its worst node, and a tile that got less than a
   quarter of it moves on to the remedy of its next cause, unless the
   batch still lowered that node by a tenth of its excess over the target.
   First-order predictions of parallel straps overlap, so a strong remedy
   can fall short of its prediction. On the memory controller after the
   netlist drop, a feed batch that gained 0.91 of 3.93 mV predicted sent
   its tile on to rail and macro remedies that gained nothing, and the hot
   spot was left at 5.5 mV after four stalls.
6. If the hot spot is still open and its worst drop fell by less than 2%
   of its excess, the round counts as a stall, and after four stalls in a
   row the hot spot is left. A batch that gained less than 0.5% of the
   excess is also taken back and barred, since it is metal and timing risk
   for nothing.

Dense pattern
~~~~~~~~~~~~~

Where the drop of a tile lies in the rails or in the stacks under it, one
strap at a time cannot help much, because each only shortens the rail
between two stacks. So a tile whose rails and stacks together hold at
least a quarter of its drop gets the owner's fixed-pitch pattern, laid over
the batch's tiles and a quarter of a tile around them, in one batch with
one solve. One pattern covers all the tiles of a batch, since patterns laid
over neighbouring tiles alone would overlap with the same vias. The pattern has two parts. Narrow upright
straps on the permitted layer below the top (TopMetal1 on the memory
controller) sit on the finest pitch that the spacing allows, the two nets
in turn, with the same phase in every tile so that pieces of two tiles never
clash. Each gets a stack onto every rail of its net that it crosses. Straps
on the permitted layer along the rails (Metal5) sit over each rail of the
net with a Via1 to Via4 stack every 4.8 um. Every piece still passes the
rules check, its claim and the timing guard alone. The pieces refused for
timing are counted in the hot spot's record. A tile gets its pattern once
and then moves on to the ordinary remedy of its cause.

A hot spot whose drop lies in the feed and the top mesh over a wide region
stops in a different way. Every strap of its feed remedy is worth a few
microvolts, too little to pass the stall rule, while the owner's pattern
over the whole region lowers it by tenths of a millivolt. So when no remedy
of its own causes helps a drop hot spot any more (a batch with no candidate,
or the fourth stall), it is widened once instead of being left. Every open
tile then gets the dense pattern whatever its cause, and with it narrow
straps at the finest pitch on both top permitted layers over the tile's
feed band, which runs from the tile to the side of the core that faces its
nearest feed point. These straps take the two nets in turn like the
pattern's, are cut to the core, and are laid whole in the same batch. A
tile that had its pattern already gets its feed band alone. Tiles are
worked four to a batch in order of drop, and each gets its widening once.
A band strap on a track that a pattern strap already holds stops a spacing
short of it, so over the pattern the band is only as long as its free
stretches. A hot spot that timing or the headroom step holds
back is not widened, since a later change can still lift it, and one that
was widened is left the next time nothing helps.

On the ceiling diagnostic's result on the memory controller's netlist drop
(its first selection without the widening), the widening took the solver's
worst drop from 3.23 and 3.08 mV to 2.74 and 2.90 mV in 51 batches. It then
stopped on the feed, with 1.81 of the 2.90 mV on VSS between the pads and
the hot spot (0.48 mV in the core ring), where the owner's pattern lays
straps over the whole die.

Variants of a refused strap
~~~~~~~~~~~~~~~~~~~~~~~~~~~

When the guard refuses a strap for an endpoint's floor or a view's
allowance, the selection tries the same strap narrower (the layer's least
width), moved one or two tracks either way, and split around the stretches
of the three nets that its estimate loads most, with two track pitches to
spare. Each variant is built afresh with its own vias and stacks, ranked
again and admitted with its own added delay. A batch tries at most 24
variants, and a variant gets no variants of its own.

Stacks behind signal wires
~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``policy.reroute`` on, a stack site blocked only by signal wires is
not given up. The track maps build the stack with every signal net treated
as absent and name the nets in its way. If none of them is a clock or
dont-touch net (those block a site as any supply shape does), every one
keeps ``reroute_margin_ns`` of slack above its floor in every view after
the charges so far, and the pass's count of ripped nets stays within
``reroute_max_nets``, the stack is kept and its nets go into its candidate's
rip-up set. The pass then routes those nets again (Rerouting, below). A net
that the guard holds to a slew or capacitance limit at some corner must
also keep room above its floor there after the load added so far, whether
or not another stack has ripped it already, since a route moves its load
far more than the noise allowance of a held net. The room is the larger
of 5 fF and 30% of the net's load at the start, and of 20 ps and 30% of
its slew at the start. The shares come from the memory controller after
the netlist drop, where a rerouted net came back 63 fF heavier (257 fF at
the start, 43 fF below its limit) and went past its limit.

Then the next hot spot is picked on the fresh solution. A hot spot is
closed only on its solved drop. One that is left gets exactly one reason:

================================================  =============================================
Reason                                            When
================================================  =============================================
drop in the feed beyond what added straps can     in the last solve the feed holds the largest
lower                                             share at the worst node, the last round ranked
                                                  no feed candidate with a positive gain, and
                                                  the guard refused none of them in the pass
candidates refused for timing                     none was taken and the guard refused some; the
                                                  first refusal names the endpoint, view and nets
every candidate pushes a passing place over its   none was taken and candidates were barred in
limit                                             step 4; the first one is named
via sites blocked on the cut layers               no candidate was found and stack sites were
                                                  tried and blocked
no free stretch within reach on the permitted     no candidate was found at all
layers
current limit on a shape the tool may not change  a current hot spot with no candidate
no further candidate lowers the solved drop       candidates ran out or stalled
its candidates were removed after the timing      the timing check took its shapes out after
check on the written result                       the third round
its candidates broke a rule in the final rules    the rules pass took its shapes out
pass
the selection's budget of batches was spent       the budget ran out first
the pass reached its hard stop in wall time       the wall-time stop came first (the pass is then
                                                  open and says so)
================================================  =============================================

Reopening a hot spot that was left
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A closed hot spot opens again on its own when a rescan finds its tiles
above target. A left one does not, so two of the reasons above are looked
at again as the pass goes on, because later batches can lift them. A hot
spot is left for timing when its reason is "candidates refused for timing"
or "no further candidate lowers the solved drop, and others were refused
for timing". It is left for room when its reason is "no free stretch within
reach" or "via sites blocked". No other reason is ever lifted, since a feed
beyond reach, a harmed neighbour, a fixed shape or a removal after the
timing check stays as it was.

The selection looks for changes before each of its batches. Two kinds of
change count, on either net:

* a release, which is a candidate that was taken at the last look and is
  not taken now. Within a selection a batch only takes back its own
  candidates (step 4, a batch undone, a pattern taken back), which were not
  there at the last look, so releases come from the removals between
  selections: after a timing check, after the rules pass, or after a failed
  route.
* a retime of the guard, which happens at the start of a batch once enough
  candidates were committed (section "Budget").

A commit never counts. It only adds load and delay, and every test of the
guard only gets harder with more of either. A change counts for a hot spot
only when it was made after the batch in which the hot spot was left,
since a retime at the start of that batch came before its refusals. What
the first look of a selection finds was made between selections, so it
counts for every hot spot left by then. Everything is counted in batches,
so the pass stays the same on any machine.

A hot spot keeps up to 24 of its timing refusals, in the order they were
made, and one made while 24 are kept is not kept. When it is left for
timing, any release or retime sends each kept refusal through the test
against failed paths and the guard again. If one or more are admitted now,
the hot spot is reopened. Each one admitted is struck from its refusals
(and so from its reason), is no longer barred, and is offered to the hot
spot's next batch beside its usual candidates, as an ordinary candidate
even if it was a pattern piece. It still has to rank, fit, claim and pass
the guard in that batch. The refusals that still hold stay barred.
On d6 in the unit tests, S2 is refused on endpoint e1 while a stub strap
taken elsewhere is committed. Removing the stub before the next selection
reopens VDD-1, which takes S2 down to 5.44 mV and is then left with the
feed reason, since no refusal is left to name.

A hot spot left for room is reopened by a release with a wire or a via pad
inside its reach. The reach is the box of the regions of the tiles that
its last batch worked (each tile grown by half a pitch, as for its
candidates), grown by 10 um to cover every permitted layer's spacing. When
a feed remedy was among them, the reach is the whole die, since the span
straps start at the ring and the lanes cross the core. On the strap case
of the unit tests the tile (132, 0) worked the dense pattern, so its reach
runs from x = 9931.4 to 10102.6 um. A 5 um Metal1 piece released from x =
9927 um reopens it, one from x = 9920 um does not.

A hot spot is reopened at most twice in a pass, and each time only for a
change made after it was last left, so it cannot swing between left and
open. It is reopened only while the selection has batches left and before
the hard stop. Once open it competes by its worst drop like any other, its
stalls count from zero, and a later leave gives it a fresh reason. The
report gives the count as ``reopened``. A hot spot opened for rework after
a removal of its own candidates (section "Removal") is no reopening and
does not count.

Removal
-------

Each candidate names, in ``depends_on``, the candidates whose added shapes
its vias land on. Removing a set of candidates takes every dependant along,
repeated until nothing more depends on a removed one, so no via is left
without metal above or below it (design review, D9). Removed candidates are
released on the track maps, taken back from the guard and barred, the nets
they were on are solved again, and their hot spots are reopened for rework
or left, as the caller asks.

The fix pass
------------

``pardalote fix CONFIG --out DIR`` runs these steps, and the time of each
goes into the report:

==============  =============================================================
Step            Work
==============  =============================================================
check           every input, as ``pardalote check`` does, before anything is
                written, and the check's grid dump kept in ``work/dump``
dump            that grid dump read back
tech            the technology LEF
feeds           the feed points of both nets (given in um, passed to the
                grid in DBU)
power           the instance power, as amperes at the nominal supply
solve           both grids built and solved
timing start    the guard: start extraction and the eight views, with floors
tracks          the track maps, with clock and dont-touch nets protected
selection       hot spots, causes and the selection loop above
rules           the track maps' check of every added shape, offenders removed
                with their dependants until it is clean
apply           the change list written, and replayed on a copy of the input
                database
route           with rip-ups only: the ripped nets routed again (below)
timing check    OpenRCX and the eight views on that copy, after the guard has
                checked that the database is the one replayed from the list
final solve     both nets solved on the shapes that were written
write           ``changes.json`` and ``result.odb`` into DIR
==============  =============================================================

When the timing check finds endpoints below their floors, the guard names
the candidates to remove. They are removed with their dependants, their hot
spots are reworked with a short selection, and the rules pass, apply and
check run again. After the third round, offenders are removed without
rework, and the check repeats until it is clean.

Each check that fails also teaches the selection. The guard writes the
paths to every endpoint below its floor, and two groups of nets of each
path are kept clear for the rest of the pass. The first is the side that
loses slack, which is the data and launch clock nets for setup and the
capture clock nets for hold. The second is every clock net of the path,
launch and capture, shared or not. A clock net reaches far beyond the
failing path. Load on it moves the hold of the same endpoint, the paths
launched from it, and port budgets set from the mean clock arrival, which
is how the reduced block's ``host_valid`` path lost 12 fs (timing guard
document, section "Check loop"). The data nets of a hold path are not kept
clear, since added delay there only helps hold. From then on a candidate
whose wire comes within 4 um of a shape of such a net, in plan view and on
any layer, is refused before the guard is asked. The test is deliberately
wider than the guard's coupling estimate, because that estimate has already
missed those nets once. The losing side alone narrows the removal. The
guard names every candidate near any net of a failing path, shared clock
nets included, and of those only the ones whose estimated load lies on a
losing side are removed. A net on both sides of a path takes the same added
delay on each, so it does not count there. All named ones go when none
does, when the check also found a net past its slew or capacitance limit,
or when an endpoint has no path written. On an earlier build of the reduced
memory controller the flagged endpoints lost between 0.003 and 0.28 ps, and
on the rebuilt one 0.013 ps. They sit at the start WNS, where the floor is
the start slack itself, so any load at all on their paths fails the check.

Rerouting
~~~~~~~~~

When the taken candidates carry rip-ups, the replay adds their shapes to a
copy of the start that is kept as it is (``work/pre-route-N.odb``), and
the router step (``pardalote/reroute.py``) destroys the ripped nets' wires,
routes them again with the flow's incremental global routing and its
detailed router, holds every clock and dont-touch net fixed meanwhile, and
writes ``result-N.odb``. Before any timing, the router's own DRC count and
its checker over the whole die must find no marker, every changed net must
connect all its pins and keep the antenna rule, and every wire and via of
every clock and dont-touch net is compared with the start. A difference
there stops the pass. Every other net whose routing differs from the start
is listed in the report with the candidate that ripped it, or as moved by
the router unasked, and its endpoints are timed like the rest.

A failed route takes out the candidates whose rip-ups named the faulty net.
When the fault lies on a net that the router moved unasked, it takes out
the candidates whose ripped nets lie within 10 µm of that net's wiring at
the start, since the router moves a net to make room for a rerouted
neighbour, and only when none does, the later half of the rip-up candidates.
The third failed route takes out every rip-up. Failed routes are counted
apart from the timing rounds. The round is made again from a fresh replay
of the start, never by putting old wires back over new ones (design review,
E5). After a timing check, a rerouted net on a failing path blames the
candidate that ripped it. So does a rerouted net beside such a path, that
is within 2.52 µm of one of the path's wires on its own layer (where the
extraction tables stop) or crossing one on a neighbouring layer. A net that
the router moved unasked and that lies on a failing path or beside it
blames the candidates whose rerouted nets lie within 10 µm of it, since
the router moves a net to make room for a rerouted neighbour. A net that
the check found newly past a slew or capacitance limit counts here as a
path of its own wires, and from then on it is kept clear as the nets of a
failing path are. Without that, a rerouted neighbour beside such a net went
unblamed. In the second pass on the memory controller's netlist drop, an
SRAM output (`g_wdata[0].u_sram.dout[15]`, 2.07 fF inside its limit at the
start, routed as at the start) stayed 0.63 fF past its limit through three
rounds, each taking out only the one or two straps that the estimate put
near it. The wires are read
from the route's own listing of the routed database. After the third timing
round every rip-up goes, so the last resort is the routing of the start. The report gives the
pass time with and without the route.

Since removal only ever shrinks the set, this ends at the start grid at
worst, so a result is always written and never with an endpoint below its
floor. The input database is never written. DIR holds ``result.odb``,
``changes.json``, ``report.json``, ``report.txt`` and ``work/``, which
keeps the dump, the change list and database of each round and the guard's
files.

Budget
------

The selection is bounded by a count of batches, never by seconds, so the
same inputs give the same change list on any machine. With
``selection_batches`` and ``rework_batches`` at ``auto`` (the default) the
pass sizes both in ``budget.py`` from the hot spots that are open once the
selector is built, before the first batch. Every tile's cause shares are
known by then, because the rescan that opens a hot spot describes each of
its tiles. The rule adds up, for every open hot spot:

* one batch for every four of its tiles over target
  (``TILES_PER_BATCH``), whatever their cause;
* one batch for every four of those tiles whose rails and stacks together
  hold at least a quarter of the tile's drop, since the dense pattern is
  laid over up to four such tiles in one batch (``PATTERN_TILES``);
* two batches for a current hot spot (``CURRENT_BATCHES``);
* four batches for each of the two times that it may be opened again
  after a change (``REOPEN_BATCHES`` times ``REOPEN_LIMIT``).

A pattern tile counts in both of the first two terms, because once its
pattern is laid it goes on to the remedy of its next cause like any other
tile. Each timing round's rework gets six batches for every hot spot that
was open at the start (``REWORK_BATCHES``), and the rework after a rules
pass gets a quarter of its own round's budget. The timing guard retimes at
the start of a batch once 24 candidates have been committed since its last
retime, which is again a count.

An integer in the block configuration overrides either figure, and the
report then marks it as set by hand. ``pardalote fix --diagnostic-ceiling``
turns the budget off (reported as ``off``), so that only the hot spots'
own candidates end its selection. The user guide gives the reasoning
behind the four counts and works the rule on each block (section "Batch
budget").

Wall time is only a hard stop: the selection ends at 24/30 of
``max_pass_minutes`` and a rework at 27/30, the time of the routes not
counted. Both full-size blocks set 60 minutes, and the user guide gives
the arithmetic against their budgets (section "Batch budget"). A pass that
reaches a hard stop
leaves its open hot spots with that reason, does no further rework, writes a
checked result with status ``open`` and says in its notes that the result is
not the one that its budget sets. The timing checks themselves are never cut
short, because a result must never be written unchecked.

Every call of the selection is recorded with its budget, the batches it
used and how it ended. It ends with no candidate left when every hot spot
is closed, or left because nothing more lowers its drop or timing refused
the rest. It ends on budget when its batches are spent with a hot spot
still open, and on the hard stop when the wall time ran out first.

After each selection the final rules pass runs. A candidate that it still
removes sends its hot spot back to selection, for two rounds, and the
solver's worst drop of each net after each selection and each rules pass
goes into the report (``solver_figures``), so a rule found late can no
longer cost a whole lane unseen.

Measured figures
----------------

The reduced memory controller (``blocks/memctl_small.toml``: 6,058 placed
instances and two SRAMs, with fill cells about 201,000 instances, on a
1010 um die) was run with every module in place, on at most four threads:

.. code-block:: text

   pardalote analyze blocks/memctl_small.toml --out build/select/runs/small_analyze
   pardalote fix blocks/memctl_small.toml --out build/select/runs/small_fix

=====================================  ============  ============
Figure                                 VDD           VSS
=====================================  ============  ============
grid nodes, edges                      74833, 90272  72428, 86697
worst start drop (mV)                  5.55          3.78
working target (mV, share 0.70)        3.88          2.65
instances above target                 27736         13552
tiles in the one hot spot              44            39
cause shares at the worst node (mV)    feed 3.31,    feed 1.91,
                                       mesh 0.13,    mesh 0.07,
                                       stack 0.99,   stack 1.05,
                                       rail 1.11,    rail 0.74,
                                       macro 0.01    macro 0.01
=====================================  ============  ============

``analyze`` took 148 s of wall time (dump 47 s, both grids built and solved
69 s, hot spots and causes 5 s). Building one grid took 30 s, its
factorization 2.2 s, an adjoint solve 0.02 s, and a fresh solve after
``grid.add`` 3.3 s.

The figures above and the next paragraph come from an earlier build of the
reduced block. In ``fix``, the first selection took VDD from 5.55 to 4.70
mV with ten candidates and VSS from 3.78 to 3.69 mV in 198 s. The timing
check then flagged every round. In rounds 1 and 2 it found a slew limit
passed on an SRAM's write net with no candidate near it, and removed every
candidate. From round 3 it found 582 endpoints below their setup floors in
the four setup views (161 in func/slow, 149 in bypass/slow, 119 in
func/fast and 153 in bypass/fast), with no candidate near their paths, and
this stayed so once every candidate was gone. The result is therefore the
start database, and the report's result timing, taken on the unchanged
start, shows a slow-corner setup WNS near 0.92 ns against 1.92 ns at the
start. The check reads the start differently from the start views, so no
selection figure from this run reaches the written result. The pass took
16.3 minutes (selection 583 s over four selections, timing check 158 s over
six rounds, check and dump 83 s, grids 60 s, start views 30 s).

Feed spans on the reduced block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reduced block has one core supply pad a net, VDD on the right side and
VSS on the left, both with their span at 465 to 545 um. Before the straps
that leave the span were added, the pass gave up on both hot spots after a
few batches with the feed reason. It was then run twice on the same,
rebuilt start, once without and once with the span straps, on at most
four threads:

.. code-block:: text

   pardalote fix blocks/memctl_small.toml --out build/effect/orig_fix   (without)
   pardalote fix blocks/memctl_small.toml --out build/effect/fix5       (with)

=====================================  ==============  ==============
Figure                                 Without         With
=====================================  ==============  ==============
VDD worst drop, start 4.83 mV          4.68 mV         3.34 mV
VSS worst drop, start 3.67 mV          3.67 mV         3.06 mV
VDD instances above 3.38 mV            44,707          0
candidates, shapes                     1, 12           30, 253
timing checks                          3               1
endpoints below a floor, all checks    4               0
pass time                              5.6 min         5.2 min
=====================================  ==============  ==============

With the span straps, VDD is cut by 31% and closes with nine TopMetal2
straps from its ring. The first four stop at the TopMetal1 strap at 597.26
or 521.66 um, and later ones reach as far as 143.66 um. VSS took twelve
TopMetal2 straps from its ring, none longer than to 259.26 um, and eight
short TopMetal1 straps beside the ring. It is cut by 17% and is left open
at 3.06 mV against its target of 2.57 mV, with the reason that no further
candidate lowers the solved drop and others were refused for timing. The
endpoint that refuses most of them is
``u_memctl.u_sched.older[13]$_DFF_PN0_/D``, which sets the slow-corner
setup WNS (1.1346 ns in func, 1.1089 ns in bypass) and so has its start
slack as its floor. Its path runs on Metal2 to Metal5 in the box from 80 to
246 um in x and 425 to 580 um in y, right beside the VSS span, so every
long VSS strap that leaves the span crosses it. In the result the largest
terms at the worst VSS node are the left ring near the span (0.40 mV), the
TopVia2 arrays from the ring onto the new straps (0.25 mV), and the via
stacks and rails under the hot spot near (594, 503) um, about 0.8 mV
together. Every view's WNS, TNS and worst hold in the result are within 2
fs of the start or better. The worst case is bypass/slow setup WNS at
1.108916 ns against 1.108917 ns, inside the guard's 2 fs tolerance.

An earlier run with the tracks limited to half a pitch past the span
(``build/effect/fix4``) reached 3.30 and 3.23 mV. Its first check found
``older[13]`` 13 fs below its floor in bypass/slow setup and removed 14 of
26 candidates (nine named by the guard, five as their dependants). After
that check the 13 data nets of the failing path were kept clear, and the
second check passed.

The flow's gcd example served for development before the test blocks were
built, with a stand-in feed (one 80 um span on the bottom ring of each net)
and synthetic power spread by cell area. Its start fails setup at the slow
corner (-0.74 ns), so every failing endpoint's floor is its start slack, and
the guard refused the best candidates there. With a guard that admits
everything, the same run closed VSS, from 6.63 mV to its target of 4.64 mV,
and took VDD from 6.37 to 6.29 mV, whose worst tile sits in the dense centre
where most stack sites were blocked. It took 26 candidates in 0.9 minutes.

The routed full memory controller was not built in time for this document,
so the 30-minute budget has not been measured on its signed-off start. As a
measure of scale, the pass was run on its placed database (``3_place.odb``:
41,336 cells and eight SRAMs on a 1210 um die, with the grid but no signal
routing) with synthetic power (65 mW spread by cell area, 1 mW an SRAM) and
a guard that admits everything. The grids had 168,608 (VDD) and 150,032
(VSS) nodes and took 36 s to build and solve. Selection ran to its deadline
(998 s, 44 fresh solves, about 20 s a round, most of it in the track maps'
strap search) and took 120 candidates with 3,389 shapes. VDD went from 6.00
to 4.99 mV against a target of 4.20 mV and was left with the feed reason
(4.79 mV of its start drop lay in the feed). VSS went from 5.21 to 4.62 mV
against 3.64 mV and was cut off by the deadline. The pass took 18.3 minutes
without any timing work, which leaves about 12 minutes for the start views
and the timing rounds.

Report
------

``report.json`` and ``report.txt`` hold the same content. Besides the keys
of the report format (``status``, ``target``, ``hotspots``, ``current``,
``timing``, ``steps``), the JSON carries ``worst`` (worst drop and instance
per net, before and after, with the count of instances still above target),
``block`` and ``tool_version``, and after ``fix`` also ``timing_rounds``,
``failed_routes``, ``candidates``, ``shapes``, ``solves``, ``pass_seconds``,
``pass_budget_seconds``, ``notes`` (such as a timing check that flagged
the unchanged start) and the batch budget's keys (``budget``,
``selections``, ``selection_end``, ``batches``), which the report format
describes.

==================  ==========================================================
Hot spot key        Content
==================  ==========================================================
``id``              ``NET-N``
``kind``            ``drop`` or ``current``
``region_um``       bounding box of its tiles, or of the reach around a shape
``class``           class of the worst instance
``worst_instance``  worst instance at the start
``target_mv``       its working target
``drop_before_mv``  its start drop
``drop_after_mv``   worst drop over the hot spot's tiles in the written result
``cause``           cause at the worst tile
``causes_mv``       every cause's share at the worst tile
``tiles``           each tile's region, worst instance, drop, count over
                    target and causes
``shapes_added``    shapes of the candidates taken for it
``status``          ``closed`` or ``left``
``reason``          one reason when left
``reopened``        times it was reopened after it was left
==================  ==========================================================

A current hot spot gives ``layer``, ``shape``, ``at_um``, ``limit_ma``,
``current_before_ma`` and ``current_after_ma`` in place of the drop keys.
``current`` lists every segment and via that is over its limit at the start
or in the result. ``status`` is ``open`` when any instance is above target
or any segment or via is over its limit in the written result, and the exit
status is then 3. ``analyze`` marks its hot spots as left, since it changes
nothing, and reports no timing.
