Timing guard
============

The timing guard keeps every new strap and via from making sign-off timing
worse than the noise of an unedited rerun. It times the start database in
eight views and gives each view an allowance of WNS and TNS equal to that
noise. A candidate is admitted only while the estimate of what it and every
earlier candidate add spends at most half of each allowance, and while every
endpoint that passes keeps its floor. After selection the guard checks the
estimate with OpenRCX and the timer, and the result holds when every view
stays within its whole allowance and no net went newly past a slew or
capacitance limit. Otherwise it names the candidates to take out. The guard
lives in ``pardalote/timing.py`` with two scripts, ``tcl/timing.tcl`` (the
timing sessions) and ``tcl/extract.tcl`` (OpenRCX).

The figures below were measured on three routed designs, each with a
configuration of our own in the build folder:

=============  ==========  =========  =========================================
Design         Cells       Nets       Notes
=============  ==========  =========  =========================================
gcd            577         608        the flow's own example, slow and fast
                                      corners, no metal fill
mac            27,969      27,917     a multiply-accumulate array of our own,
                                      with detailed routing cut short, so it
                                      still has router markers
memctl_small   6,117       5,712      the reduced memory controller with its
                                      two SRAMs and its own SDCs
=============  ==========  =========  =========================================

gcd and mac have one clock, so we gave them a second SDC as mode ``bypass``
with a longer period and other port delays. Every SDC sets the sign-off
derates. The mac design stands in for the full memory controller, which was
not yet built, at the size that the pass is budgeted for.

Views
-----

A view is one mode, one corner and one check. With the two modes of the
memory controller (``func`` and ``bypass``) and the corners ``slow`` and
``fast`` there are eight: setup and hold in each mode at each corner. Each
mode and corner is timed in an OpenROAD session of its own, as sign-off does,
because with several corners loaded a generated clock's latency mixes them.
The four sessions run side by side, one core each.

A session reads the corner's Liberty, the database and the corner's SPEF,
then the mode's SDC from the project's root folder, and reads the SPEF once
more because the SDC may have asked for arrivals. Every clock that is not
virtual is propagated, the analysis is on-chip variation, and recovery,
removal and clock gating checks are on. A clock latency that the SDC sets on
a pin is dropped, as sign-off drops it, since it is a target for the tree
builder and would make the clock ideal from that pin on.

The judge also checks slew and capacitance limits at the typical corner. A
block configuration may therefore add ``[corner.typ]`` with the typical
Liberty files and the judge's typical SPEF, which
``make memctl-small-start-files`` copies from the judge's run like the other
two. That corner gets no setup or hold view and no floors. It has one
session a mode, which writes only ``nets.tsv``, and admission and the check
hold its nets' margins like those of the other corners. Both memory
controller configurations name it, so six sessions run instead of four.

The guard never reads the block's database in place. It copies it into
``WORK/timing/start/`` and hashes the copy before OpenRCX or a session
reads it. The fix pass hashes the input when it begins, and the two must
match. If they do not and the input itself has changed, a start rebuilt
during the pass would mix two databases, so the pass stops as on bad input,
with a line that names the database and both hashes. If the input is
unchanged and only the copy differs, the pass stops with an internal error.
The copy is deleted once the sessions have loaded it. Every change list of
the pass carries the hash taken at its start, so the replay refuses a
changed input as well.

The database of every check is bound to the change list that it was built
from in the same way. Right after the pass replays ``changes-N.json`` into
``result-N.odb``, ``record_result`` writes the hashes of both files to
``changes-N.json.sha256`` (in the form that ``sha256sum -c`` reads).
``verify`` is given the change list, checks that the list still has its
recorded hash, copies the database into its own folder and hashes the copy.
A database rebuilt or swapped between the replay and the check has another
hash, and the pass stops with an internal error that gives both. When we
put another pass's result in place of a reduced-block result, the check
stopped with::

   database ../swap/result-1.odb has hash 72bcd19c31ef, not the 6b1e8d30cd29 recorded for ../swap/changes-1.json when it was built

Sign-off times with a 5% derate, early and late, on cell and net delays. We
do not add it ourselves. The session writes the constraints back with
``write_sdc``, and the guard checks that the SDC derates the whole design by
exactly 5% early and late, on cell and net delays, for clock and data paths
and both edges. The bars are stated at 5%, so another figure is refused as
well. If a derate is missing the run stops with an input error that names the
SDC, for example::

   build/timing/gcd/nolate.sdc: sets no 5% timing derate for late cell delay, late net delay

Each session writes these files into ``WORK/timing/start/MODE_CORNER/``:

===================  ==========================================================
File                 Content
===================  ==========================================================
``constraints.sdc``  the constraints as the timer holds them
``endpoints.tsv``    every endpoint with its setup and hold slack (ns)
``nets.tsv``         every driven net: driver pin, cell and port, load (pF),
                     capacitance margin (pF), worst slew and slew margin (ns)
``clock_nets.txt``   every net of the clock network in this mode
``paths.tsv``        the tracked paths (see Admission)
===================  ==========================================================

The margins come from the timer's own limit report, so Liberty's limits and
the SDC's ``set_max_transition`` and ``set_max_capacitance`` are combined
exactly as the timer combines them. A net's slew margin is the smallest over
its pins. The clock nets of both modes together are the guard's
``clock_nets``, which the track maps treat as protected.

Parasitics
----------

Sign-off does not time the flow's SPEF. It extracts the final database afresh
with OpenRCX and the kit's nominal IHP rules, then scales every capacitance by
1.12 at the slow corner (max RC) and by 0.88 at the fast one (min RC). The
guard extracts the same way: ``extract.tcl`` reads the database, sets each cut
layer's resistance from the technology LEF (a flow's ``set_layer_rc`` may have
changed the database's), runs ``define_process_corner -ext_model_index 0 X``
and ``extract_parasitics -ext_model_file`` with ``block.rcx_rules``, and
writes one nominal SPEF. Python writes the corner files from it by changing
``*C_UNIT``, which is exactly what sign-off changes. The typical corner keeps
the nominal scale of 1, as the judge's typical SPEF does. A corner other than
``slow``, ``fast`` and ``typ`` is refused, since its scale is unknown.

We base the start figures and floors on this extraction of the start
database and not on the flow's SPEF. The flow extracts once and gives the same nominal SPEF to both
corners, so its slow corner is 12% light and its fast corner 12% heavy
against sign-off. Comparing a result extracted one way with a start
extracted another would show that difference on every endpoint. On gcd the
two starts differ like this, from
``python -m pardalote.timing compare build/timing/gcd/gcd.toml --work build/timing/gcd/compare``:

============  ==============  ==============  ===============  ===============
View          WNS, own (ns)   WNS, flow (ns)  TNS, own (ns)    TNS, flow (ns)
============  ==============  ==============  ===============  ===============
func/slow     -0.7365         -0.6690         -22.2546         -19.9969
func/fast     1.0553          1.0299          0                0
bypass/slow   -0.2035         -0.1513         -3.9642          -2.3677
bypass/fast   1.7153          1.6899          0                0
============  ==============  ==============  ===============  ===============

Allowances and floors
---------------------

The timing bar judges each view's WNS and TNS, setup and hold, against the
start's, within the noise of an unedited rerun. So each view gets an
allowance equal to that noise, ``policy.timing_noise_ns`` for WNS and
``policy.timing_tns_noise_ns`` for TNS. On the full memory controller the
unedited ECO round moved a WNS by up to 0.48 ps and a TNS by up to 8.2 ps.
A block configuration sets each key no higher than what the unedited round
on its own start measured. Both default to zero, which allows no change.

One rule serves admission, the check after extraction and the check after a
reroute. The estimate, which is what the ledger charges at admission, may
spend at most half of each allowance. The measured change, after extraction
and with whatever the router changed, must stay within the whole
allowance. The other half covers what the estimate cannot see, such as the
extraction's own noise and the router's.

What a candidate spends in a view is counted from the endpoints that its
nets reach. A net's added delay is charged once to every endpoint whose
tracked paths use it, so the TNS that a candidate spends is the sum of its
charges over the endpoints that fail at the start, plus whatever it would
take a passing endpoint below zero. The WNS it spends is how far it would
move the view's worst slack below the start's. For example, on the full
memory controller 124 endpoints fail setup in func at the slow corner. A
candidate that adds 0.02 ps to a net that reaches 60 of them spends 1.2 ps
of TNS, which is admitted while the view's spend stays under 4.1 ps, and the
check agrees as long as the measured loss stays under 8.2 ps.

An endpoint that passes at the start also keeps a floor in each view::

   floor = max(0, min(start slack, guard + max(0, start WNS of the view)) - WNS allowance / 2)

where the guard is ``policy.timing_guard_ns``. In a view that passes at the
start, the endpoints within that guard of the WNS can take a smaller guard
measured during the pass (see Guard near a view's WNS). An endpoint with slack to spare may lose it down to the guard above
the view's WNS when the view passes, or down to the guard when it fails. For example, with a guard of
10 ps, no allowance and a view whose WNS is +15 ps, the worst endpoint keeps
15 ps and an endpoint at 35 ps may fall to 25 ps. Because the floor is never
below zero, a passing endpoint never becomes a new WNS of a failing view and
never adds to TNS. An endpoint that fails at the start has no floor of its
own, since the view's WNS and TNS allowances bound it. Unconstrained
endpoints get no floor. The floors are written to
``WORK/timing/floors.tsv``, with ``-inf`` for the failing endpoints.

``spend(candidate)`` gives the share of what is left of the estimate's half
allowances that a candidate would take, the largest over the views and over
WNS and TNS. A candidate that moves no view's WNS or TNS gets 0 and one that
takes all that is left gets 1. Where nothing is left, the share is taken
against 2 fs, so it is large but finite. The selection ranks candidates by
drop gained over 1 + metal + spend, which is never zero.

The allowance is needed on a start that fails setup. A long strap crosses
clock nets on every layer below it, and each crossing moves the arrival of
the clock by a few femtoseconds. On the full memory controller's provisional
start, with about 380 endpoints failing at the slow corner, every long strap
moved about 100 of them by 4 to 13 fs, and with no allowance the check loop
removed all but a few short straps. The reduced block's start passes every
view, so only its WNS allowance (0.5 ps) matters there, and its
configuration leaves the TNS allowance at zero.

Guard near a view's WNS
-----------------------

With a fixed guard of 10 ps, an endpoint within 10 ps of its view's WNS
keeps its start slack less half the allowance. On the ECC datapath that
allowance is 0.17 ps, and the selection stops on the hold floors at the slow
corner of ``stage_word`` registers about 9 ps above that view's WNS, each
allowed 0.085 ps. The 10 ps is there because the estimate may be wrong by
some amount near the WNS, so we measure that amount during the pass and
shrink the guard to it.

The measured guard applies only in a view in which every endpoint passes
at the start (no TNS). A view with a failing endpoint keeps the configured
guard, and so do all its floors. The near endpoints of a view are those
with a start slack at most ``timing_guard_ns`` above its start WNS. In a
passing view their floor becomes::

   floor = max(0, min(start slack, start WNS + g) - WNS allowance / 2)

where g starts at ``policy.timing_guard_ns`` and can only shrink. An
endpoint further from the WNS keeps its floor at WNS + ``timing_guard_ns``
less half the allowance, because nothing was measured at it. We compare the
estimate with a measurement at the near endpoints only, at two points of
the pass.

1. At each retime, the ledger in force before the retime gives each near
   endpoint's estimated slack change, the charge of the load removed since
   the last retime less the charge of the load added since. The measured
   change is the timer's slack now less its slack at the last read, both
   as the timer gives them, before the retime ceiling.
2. At each check of a written result, the slack that the ledger holds for
   the endpoint (its retimed slack less its charges) is compared with the
   extracted result's. Here the comparison counts the coupling estimate's
   own error, and the router's, on top of the delay model's.

A comparison counts when the estimate or the measurement moved the
endpoint by more than 2 fs from where it was (the last read for a retime,
the base for a check). Its error is the absolute difference of the two.
After each retime or check the view's measured guard and the new g are::

   measured = max(policy.timing_guard_min_ns, 2 × largest error so far)
   g = max(measured, g / 2)      when that is lower than g

Until the first comparison g stays at ``timing_guard_ns``. The halving
step is there because the near endpoints are held to their start slack
until g moves, so the first comparisons see only small loads. In our first
pass on memctl_small without it, the first retime took every view's guard
to the 2 ps minimum on one to six comparisons of 0.12 to 0.49 ps, and the
second retime then measured errors of 2.2 to 4.2 ps at the endpoints that
had just been given room. With the step, those errors are seen while g is
still 5 ps.

A later, larger error cannot raise g again, because floors never rise once
candidates have been admitted against them. The log then says that g stays
below what the error asks for, and the check of the written result is what
holds the view's WNS from there on. Each time g shrinks, the floors of that
view are worked out again, each is the lower of its old and new value,
``floors.tsv`` is written again, and the log gives a line such as this one
from memctl_small::

   retime 1: guard near the WNS of func/fast/hold 10.000 -> 5.000 ps (largest error 0.164 ps over 6 comparisons, minimum 2.000 ps), 1 floors lowered

``timing_guard_min_ns`` defaults to 2 ps. That is about twice the 1.12 ps
between what a retime showed for ``stage_word[66]$_DFF_PN0_/D`` in the ECC
datapath's attempt 11 (0.87 ps above its start) and what extraction of the
written result found (0.25 ps below it). Everything here comes from the
pass's own tables, counted in retimes and checks and never in seconds, so
the same inputs give the same guard on any machine.

The bar does not move with g. The check of the written result still
holds every view's WNS and TNS within the whole allowance, so an endpoint
that falls further than the estimate said is caught there and its
candidates are taken out, as before.

For example, take the ECC datapath's func/slow hold view, whose start WNS
is 290.262 ps. ``stage_word[224]$_DFF_PN0_/D`` starts about 8.8 ps above it,
so with the configured guard its floor is its start slack less 0.085 ps
(299.0 ps in attempt 12). Say the retimes keep finding a largest error of
0.6 ps at the near endpoints. The measured guard is then max(2, 1.2) = 2 ps,
and g goes from 10 to 5 ps at the first retime with a comparison, to 2.5 ps
at the second and to 2 ps at the third. The floor falls to
290.262 + 5 - 0.085 = 295.177 ps, then to 292.677 ps and last to
292.177 ps, so the endpoint may lose about 6.9 ps where it could lose
0.085 ps. A largest error of
1.5 ps would stop g at 3 ps and the floor at 293.177 ps. Endpoints less
than g above the WNS keep their start slack less 0.085 ps as before. For
such an endpoint to set a new WNS outside the 0.17 ps allowance, the
estimate would have to be wrong by more than g plus 0.085 ps.

The data nets of the setup paths within ``timing_guard_ns`` of a view's
WNS, which the selection keeps clear (see Critical paths kept clear), keep
the configured guard. That list is made once, before the first batch, when
no comparison exists, and the small errors that the retimes then measure
near those endpoints are small partly because no metal runs beside their
data nets. Releasing the nets on that evidence would be circular.

The guard's summary gives, for each mode and corner, a ``guard`` entry for
setup and hold with the configured, measured and current guard, the
largest error, the number of comparisons, the near endpoints, the number of
floors that the measured guard lowered, and each change (see the formats
document, section Report).

Nets past a limit
-----------------

A start can already break slew and capacitance limits. The full memory
controller's does at the slow corner on 9 SRAM inputs (slew) and on 46
nets, 45 of them SRAM data outputs (capacitance). When such nets could take
no added load at all, 14 of the 20 refusals that the full-size pass logged
for VDD were for them (fix record). The unedited rerun moves them too, so a
net past a limit at the start may go further past it by a noise allowance,
and every other net must stay within its limit::

   margin floor = start margin - allowance   (start margin below zero)
   margin floor = 0                          (otherwise)

The allowance is ``policy.timing_slew_noise_ns`` for slew and
``policy.timing_cap_noise_pf`` for capacitance, and both default to zero.
Admission refuses a candidate whose added slew or capacitance at any
corner, with what earlier candidates added, would take the net's margin
below its floor, and the check compares each net's margin in every mode and
corner with the same floor.

On the first release's start of the full memory controller the unedited
round raised the capacitance of a net past its limit by at most 1.25 aF and
its slew by at most 5 fs (noise record). A strap beside such a net adds
femtofarads, a thousand times more, so on that start the rule refused about
what the blanket refusal did. On the netlist drop's start the round raised
no such pin, so the block leaves both keys at zero. The reduced block's
start breaks no limit, so its configuration leaves them out.

The bars judge setup and hold slack, and a net past its limit fails the
judge's electrical check on the start and the result alike. So under
``policy.past_limit = "timing"`` such a net may end no further past its
limit than its start figure plus the largest move that the unedited round
made on any pin past a limit, up or down::

   margin floor = start margin - move   (past the limit by more than the band)

The moves are ``policy.past_limit_move_pf`` for capacitance and
``policy.past_limit_move_ns`` for slew, both zero by default, and the band
is described below. Admission and the check use this floor as they use the
one above, and the net's added load is charged to the endpoints it reaches
like any other net's. The default, ``"noise"``, is the rule above. The full
memory controller sets ``"timing"``, because with ``"noise"`` every whole
lane that crosses one of the first release's 45 SRAM data outputs was
refused.

Before this rule ``"timing"`` did not test such a net's margin at all, and
attempt 3 on the netlist drop (run ``memctl-fix``) moved the worst pins a
little further past, the slew of ``_16359_`` from 2.622 to 2.641 ns and the
load of the SRAM data net driven by ``u_host.chunk[8]$_DFFE_PN0P_/Q`` from
306.3 to 310.4 fF (fix record). A bound at the figure that the unedited
round leaves would be tighter than the start itself. That round left
``place15462/X`` 5.4 aF below its start load of 302.3 fF, so the unchanged
start would fail it and no candidate could load the net. Taking the move
both ways avoids that. The judge's limit reports of the start and of the
unedited round (runs ``memctl-start`` and ``memctl-noise``) list the same
six pins at the slow corner and none at the fast or typical one. The worst
pin of each of their four nets reads, in the unit of its limit:

==============================================  ==============  ==========  ==========
Pin                                             Limit           Start       Unedited
==============================================  ==============  ==========  ==========
``place15834/A`` (net ``_16359_``)              2.5074 ns       2.621830    2.621830
``u_host.g_rob[0].u_sram.u_macro/A_DIN[11]``    0.5952 ns       0.637393    0.637393
``u_host.chunk[8]$_DFFE_PN0P_/Q``               300 fF          306.272614  306.272614
``place15462/X``                                300 fF          302.320953  302.315552
==============================================  ==============  ==========  ==========

The largest moves are therefore 5.4 aF and no slew, and the block sets
``past_limit_move_pf = 0.0000054`` and ``past_limit_move_ns = 0``. The
guard's own extraction of the start agrees with these figures to its print
resolution of 1 aF and 1 fs. With no slew move allowed, every candidate
that would add load to ``_16359_`` or to the SRAM input's net is refused,
and the SRAM data net and ``place15462/X`` may take 5.4 aF at the slow
corner. The ECC datapath has no pin past a limit at its start (baseline
record) or after its unedited round (the judge's limit reports), so both
moves are zero there, and its configuration keeps ``"noise"``.

A net past its capacitance limit at the slow corner may still be inside it
at the typical one, where ``"timing"`` does not apply. Before the guard held
the typical corner, such a net could cross its limit there unseen. On the
full block's result the judge counted 30 pins past their capacitance limit
at the typical corner against the start's 29 (run ``memctl-fix3``), and the
same 9 and 46 at the slow corner. With ``[corner.typ]`` in the
configuration, every net that is inside a limit at the typical corner at
the start must stay inside it.

That was not enough on attempt 6 (run ``memctl-fix``). The judge again
counted 30 pins at the typical corner, and at the slow corner one pin
newly past and another back inside. Both new pins are SRAM outputs
(``A_DOUT[0]`` and ``A_DOUT[17]`` of one read-data SRAM) that our own
extraction of the start put 0.97 and 0.69 fF past their 64 fF limit, so
``"timing"`` freed them, while the judge counted them as inside at the
start and past at the result (65.49 and 67.17 fF). The judge's readings of
the other SRAM outputs equal ours to the attofarad, so the difference lies
in where the judge starts to count a pin as past, which its manual does not
state. ``policy.past_limit_band_pf`` and ``policy.past_limit_band_ns`` are
therefore a band past each limit. A net past its limit by no more than the
band is held as one past it under ``"noise"``: it may lose no more of its
margin than the noise allowance. Only a net further past is held by the
moves above. The full memory controller sets 2 fF, twice the largest gap
seen, and 10 ps of slew, which no result has tested yet (about 2% of the
SRAM inputs' 0.595 ns limit at the slow corner).

With the bound at the start figure plus the move, a pin past its limit
refuses almost every candidate that loads its net. In attempt 5 on the
netlist drop that bound refused 451 candidates. So the headroom step
(section "Headroom step") routes these nets again under its room rule,
which lowers their own coupling load. Their bound does not move, so what
the route gains is room under it for metal laid beside the net later.

Critical paths kept clear
-------------------------

The endpoints within ``timing_guard_ns`` of their view's setup WNS set
that view's WNS after any change, and the view may lose no more WNS than
its allowance, a few tenths of a picosecond on our blocks. That is finer
than the coupling estimate. On the ECC datapath the estimate admitted
straps beside the data nets of the paths that set the WNS at both corners,
and the check then measured 0.21 to 0.47 ps of loss against a 0.17 ps band,
round after round. So before the selection starts, the data nets of every
setup path to those endpoints that the guard wrote at the start take no
new metal near them, as the losing side of a path that a check found
failing does. Their clock nets stay open, since a clock net reaches far
beyond the path, and their load is charged to the endpoints instead. On the ECC datapath that is
35 nets of 8 endpoints, all on the paths from the register bus input
``reg_valid``. A candidate refused by such a net names the endpoint with
"kept clear" in its reason, and the pass's tally of refusals counts these
apart from the nets of paths that a check found below their floors.

Such a net refuses only a new wire that runs alongside it. Where the net's
metal within 4 µm spans no more than 1 µm along the new wire, measured
inside the wire's own length, the net crosses the wire, and the guard
charges that crossing to the endpoints like any other load. On the
memory controller after the netlist drop the paths that set the fast
corner's WNS start at the host inputs and cross the core, and while
crossings were refused too, those nets refused 340 straps in the first
pass. A net that later fails a check loses this allowance and refuses
every wire within 4 µm on any layer, as any net of a failing path does.

Headroom step
-------------

On both second-release starts the selection stopped on the floors of the
few endpoints that set a view's WNS, while the baseline buys its figure by
giving up that slack. Kept clear or not, those data nets run through the
hot tiles, so the straps and stacks that would cure the drop there couple
to them. With ``policy.room`` set, the pass first makes room on those nets,
measures it, and only then lays metal beside them.

Protected paths. Before the first batch the pass plans the dense pattern
(hot spots and selection document, section "Dense pattern") over every open
tile whose drop lies for at least a quarter in its rails and stacks. Each
upright strap of the plan gets a 0.38 µm pad on every metal between it and
each rail it crosses, in place of the stack that a batch would build. The
admission estimate prices the whole plan at once, and every setup endpoint
that it would take below its floor is protected. Its charge is the sum over
every tile that its paths cross, so an endpoint well above the view's WNS
whose path crosses two planned tiles is caught too. Hold views are never
protected, because delay on a data net only helps hold. The data nets of
the tracked setup paths to the protected endpoints are the protected nets.
Clock and dont-touch nets are never among them, and the clock nets of those
paths stay open to the guard's charge as before.

Endpoints charged through the clock tree. A lane or strap over any hot tile
loads the clock nets beneath it, and that delay reaches every endpoint
behind those nets, and every port path timed from the mean clock arrival,
wherever the metal lies. So the pass also lays the dense pattern over every
open drop tile, whatever its cause, and takes from it only the load that it
adds to the clock nets. The plan prices one load: the rail and stack
pattern's on the data nets plus this clock load, so an endpoint that both
reach is charged the sum. An endpoint that the clock load alone would take
below its floor is said to be charged through the clock tree. The clock
load is estimated on an index of the clock nets' own wires, which gives the
same figures for those nets as the full index in a fraction of the time.
On the ECC datapath, which has no tile of a rail or stack cause, this
protects the counter endpoints behind ``reg_valid``.

A protected net is rerouted only when its speed-up leaves every hold
endpoint that it reaches at the fast corner above its floor, less what the
clock load over every hot tile takes from that endpoint, and, unless one
of its endpoints is charged through the clock tree, when its wires cross a
planned tile or the pattern's margin around it. Slack gained anywhere on
the path of an endpoint charged through the clock tree pays for that
charge, so such a net is taken wherever it runs. We bound the speed-up by
the net's whole coupling capacitance in the start's fast SPEF, at its
delay slope. A net that fails this is left out, with the hold endpoint and
both figures in the report. The hold endpoints that a net reaches at the
slow corner are not weighed before the route, but they are listed with the
fast ones and held to their floors by the check after it. The nets are
ranked by the summed charge of their protected endpoints, and at most
``policy.room_max_nets`` are taken. The report gives the count of tiles of
a rail or stack cause, of tiles priced for their clock load, and of the
shapes priced.

Nets past a limit at the start. Every net that the start has past a slew
or capacitance limit, in any mode and corner that the guard reads, joins
the chosen nets wherever it runs, provided it is a plain signal net with
routing of its own. Clock and dont-touch nets never join. Such a net is
weighed against hold like a protected net, and it is kept when none of its
slew and capacitance margins fell in any view and every margin that was
past its limit gained, with the other rules below unchanged. A net that is
both protected and past a limit must pass both tests. On the netlist
drop's start the guard's own tables (release 2.1's pass) hold four such
nets, all at the slow corner in both modes. They are the nets of the six
pins in the table of section "Nets past a limit":

==============================  =================================  =========  ===========  =====
Net                             Driver                             Limit      Start        Past
==============================  =================================  =========  ===========  =====
``net19122``                    ``hold19123/X``                    595.2 ps   637.393 ps   7.09%
``_16359_``                     ``_50135_/Y``                      2507.4 ps  2621.830 ps  4.56%
``g_wdata[0].u_sram.wdata[8]``  ``u_host.chunk[8]$_DFFE_PN0P_/Q``  300 fF     306.273 fF   2.09%
``net15461``                    ``place15462/X``                   300 fF     302.321 fF   0.77%
==============================  =================================  =========  ===========  =====

These nets are routed first, worst share first, and the protected nets
follow by charge. The rule stays on a routed net, so every later group
keeps its neighbours at the rule's distance from it. The plan's log names
each of them with the figure that chose it, and the report lists them
under ``limit_nets``.

Room by routing. The chosen nets are ripped up and routed again under a
non-default rule, ``pardalote_room``, of ``policy.room_spacing`` times the
minimum spacing on Metal2 to Metal5 (0.42 µm on SG13G2 at the default of
2). The rule stays on the nets, so every later route keeps their
neighbours at that distance as well. The route runs in groups, each on
the database that the groups before it left (see Groups below). The whole
result is then extracted and timed once in all eight views and compared
with the start, since it is the first change of the pass. A protected net
is kept when

- no protected endpoint of its paths lost slack and at least one gained
  (an endpoint that the room route's timing no longer reports, or reports
  unconstrained, counts as neither),
- every hold endpoint that it reaches keeps its floor at both corners,
- every view keeps its WNS and TNS within the allowance of the start, and
- no net went newly past a slew or capacitance limit.

A view outside its allowance is blamed on the rerouted nets that lie on the
paths to the endpoints that lost the most in it, that run within 2.52 µm of
those paths' wires, or that lie within 10 µm of a net which the router moved
unasked on or beside those paths. Only when none is found do all the nets
go. A net newly past a limit blames itself when it was rerouted.
Otherwise it blames the one rerouted net whose new wires, those that the
start does not have, run longest within 2.52 µm of its own on one layer.
Only when no new wire comes that close, or two nets run exactly as long,
does it blame every rerouted net beside it or near a net moved unasked,
and the log says that no single net could be named. Before this rule, the
route of 26 nets in attempt 4 on the netlist drop lost 24 of them to two
neighbours, ``net15011`` among them for ``_16359_``. A net that the router
left as it was gained nothing and goes too, but it does not fail the
round, since its wires are the start's. The nets that fail are taken out,
the pass goes back to the start and routes the rest again, in groups, for
at most ``policy.room_rounds`` rounds. A net taken out is kept clear with
crossings allowed, like a critical net (section "Critical paths kept
clear").

Groups. The chosen nets are routed in their order in groups of
``policy.room_group_nets``, and the detailed router stops after iteration
``policy.room_route_iterations`` (its ``-droute_end_iter``). A group whose
route leaves router markers, an open or an antenna fault goes back to the
database that the finished groups before it left. The nets that the faults
name are taken out, and the rest of the group is routed once more. If that
route fails too, or if the faults name none of the group's nets, the whole
group is taken out, because a second route of the same nets on the same
database would only repeat the first. A route that does not run to its end
at all, such as a crash of the router, stops the pass with an error. The
bound is counted in nets and iterations and never in time, so the same
inputs keep the same nets on any machine, and the pass's hard stop stays
its only limit in wall time. The change list records the kept round's
groups and the limit, and ``pardalote apply`` replays the same chain of
routes.

The kept result becomes the pass's base. Its database is where every later
round's change list is applied, its extraction is what retimes annotate,
and its routing replaces the start's signal shapes in the grid dump, so the
track maps and the coupling estimate see the rerouted nets where they now
run. Floors stay those of the start. The slack that a rerouted net gained
is therefore room that later metal beside it may take, and nothing is
credited before it is measured. The kept nets are no longer kept clear as
critical nets, although the track maps give them the keep-out of a held
net on their own layer, the remedies' own rip-ups never take them, and the router
compares later routes with the room step's database instead of the start.

After every later route a kept net whose wires moved, or whose extracted
load in any view rose above the room step's by more than the estimate of
the candidates beside it and 0.5 fF, is treated like a net newly past a
limit: the rip-ups that changed a net beside it are blamed. So a neighbour
routed into the free track next to it is found and taken out.

The change list records the room step (data formats document, section
"Change list"), and ``pardalote apply`` routes it again on the start before
it adds the shapes, failing when the replayed wires of any signal net
differ from the pass's. The room step's router takes at most
``policy.room_max_nets`` nets, apart from ``policy.reroute_max_nets``.

On the reduced block, in a pass at commit 974de77 with that block's first
settings for the step (no cap on the nets, three rounds), the
plan covered 78 tiles and 40,667 priced shapes, and protected 50 setup
endpoints (2 in each slow view, 23 in each fast one) through 72 data nets.
The first route rerouted all 72 and moved 78 more unasked. Every protected
endpoint gained, by up to 403 ps, but bypass/slow hold WNS fell from 24.597
to 23.207 ps against a 0.5 ps allowance, and 44 nets beside the losing hold
paths went out. The second route of the other 28 held every view and was
kept::

   room 1: protected endpoints gained 50, lost 0, unchanged 0; largest gain 402.86 ps, largest loss 0.00 ps
   room 1: round 1: 72 nets rerouted, 78 moved unasked, 44 fail, route 289 s, timing 10 s
   room 2: round 2: 28 nets rerouted, 34 moved unasked, 0 fail, route 78 s, timing 8 s

Sizing the room route
~~~~~~~~~~~~~~~~~~~~~

We set the group size and the iteration limit from the room routes that
we have logged. Release 2.1's pass routed the same 26 and then 2 nets as
attempt 4, and its router logged 4 and 3 as the last iterations. The other
rows are read from each route's own log:

===============================  ====  =================  ============  =============
Route                            Nets  Last iteration     Markers left  Route (s)
===============================  ====  =================  ============  =============
netlist drop, attempt 4, first   26    4                  0             509
netlist drop, attempt 4, second  2     3                  0             371
netlist drop, attempt 6          83    13, stopped in 14  13            over 1680
ECC datapath, attempt 11         157   20                 0             538
reduced block, CI                21    21                 0             120
===============================  ====  =================  ============  =============

On the memory controller a route costs about 370 s before it adds
anything, since the route of 2 nets took 371 s. Most of that is pin access
and the router's first two iterations, which took about 2 minutes each
for 2 nets and for 26. Each further net cost about
5.5 s in the route of 26 ((509 - 371) / 24). The 83 nets of attempt 6
never converged among the SRAM columns: 76 markers were left after
iteration 6, and 13 from iteration 12 on. So the memory controller takes
groups of 26, the largest room route that finished on that start. Its 83
protected nets and 4 nets past a limit then make four groups (26, 26, 26
and 9), about 32 minutes of routes per round when each group finishes as
the first 26 did.

The limit only matters for a route that does not finish, since the router
stops at its first clean iteration anyway. Every logged route that
finished did so by iteration 21. The two that ran longest carried a single
marker from iteration 7 (ECC datapath) or 3 (reduced block) until a late
iteration cleared it, so a limit just past the optimization iterations
would have taken out nets whose routes the router later finished. A limit
of 24 leaves every logged route as it was and stops a stalled group 40
iterations short of the router's 64. In attempt 6 iterations 7 to 13 took
13 to 50 s each for 83 nets. Note that no stubborn-tile iteration has been
timed on the memory controller (attempt 6 was stopped in its first), so
what a stalled group of 26 costs there is not yet known.

We tried the groups with the real router on the reduced block's 21 nets,
with a limit of 5 and groups of 12, and without the step's timing. The
first group's route kept its lingering marker (``mem_data[0]`` against VDD
on Metal3), so that net went out. The other 11 were routed again and
finished, and the second group of 9 finished on their database. That took
three routes and 365 s, against one route of 120 s with the limit at 24.
A pass on the reduced block with its settings below routed and kept the
same nets as before, 8 of 21.

The ECC datapath keeps one group of 157, because that route finished in
iteration 20 and gave attempt 12 its figure. The reduced block keeps all
of its at most 30 nets in one group, as CI has always routed them. All
three blocks use the limit of 24. The defaults are the memory
controller's figures, 26 nets and 24 iterations.

The estimate near the WNS endpoints
-----------------------------------

In attempt 3 on the memory controller's netlist drop (run ``memctl-fix``)
the check after the second route found ``u_sched.cand[27]$_DFF_PN0_/D``,
which sets func/slow's setup WNS, at 0.249825 ns. That is 3.6 ps below its
start and 2.5 ps more than the half allowance that the estimate may spend
(fix record). We compared the estimate with the extraction on the nets of
every start path to the three endpoints within 10 ps of a view's WNS. The
command reads the pass's own work folder::

   python -m pardalote.timing near-wns blocks/memctl.toml --work build/memctl/fix_pass/work --changes build/memctl/fix_pass/work/changes-2.json --check 1

For each of those nets it prints the capacitance that ``Coupling.estimate``
puts on it over every shape of the change list, and what OpenRCX added
between the start and that check, both nominal. Of the 60 nets, 19 were
loaded by one or the other. Those of the failing endpoint's data path and
the two where the extraction came out higher read (fF):

==============================  ========  =========  ========================
Net                             Estimate  Extracted  Path
==============================  ========  =========  ========================
``net15011``                    0.721     0.399      data
``_09616_``                     0.705     0.108      data
``delaynet_36_clk_ctl``         0.525     0.078      common clock
``delaynet_35_clk_ctl``         0.228     0.584      common clock
``_25560_``                     0.024     0.045      data, ``g_wdata[3]``
==============================  ========  =========  ========================

So the estimate was not short on the data path. Both nets that gained more
than the estimate gained it from the route. With change list 2's shapes
added and nothing routed, OpenRCX gave ``delaynet_35_clk_ctl`` 0.042 fF and
``_25560_`` 0.007 fF, and ``_09616_`` and ``net15011`` exactly the check's
figures. The second route had moved ``net19604`` and
``u_host.g_rob[0].u_sram.wdata_q[17]``, rip-ups of candidate 15164 (a strap
with stacks), to the Metal3 track next to the clock net, 0.64 µm from it
for 35 µm where they had been 1.06 and 1.9 µm away. That clock net is
common to the launch and capture clocks of the path, and ``report_checks``
on the start and on the check's database shows ``delaybuf_35_clk_ctl``
0.18 ps slower at launch and 0.17 ps at capture, which cancels.

The 3.6 ps came from ``_09616_`` (1.3 ps with the slew that it passes on),
``net15011`` (2.1 ps) and the clock (0.15 ps), and the ledger had stopped
charging the two data nets to the endpoint. From retime 15 on, the timer's
tracked paths to it were four paths through ``u_sched.addr[334]`` (0.251850
to 0.310257 ns), while the start's worst path, through ``_43047_/Y``, stood
at 0.252579 ns. A session on the start with retime 15's annotation returned
the same four paths with ``-unique_paths_to_endpoint`` and an
``-endpoint_path_count`` of 8 or 32, and the path through ``_43047_/Y``
without that option. Three straps whose TopMetal1 crosses the Metal5 of the
two nets (candidates 12541, 12547 and 12566, estimated at 0.69, 0.33 and
0.33 fF) were then admitted, and retime 22 timed the endpoint at 0.241387 ns
with the estimated loads. A retime that finds an endpoint below its floor
refuses further load on it but takes nothing out, so only the check caught
it. The ledger now keeps every earlier link (see Admission). Rebuilt from
attempt 3's start and retime 21 tables, it refuses all three straps, for
example::

   endpoint u_sched.cand[27]$_DFF_PN0_/D in func/slow/setup would reach 0.2419 ns, below its floor
   0.2524 ns, through nets _09616_, _28007_

No margin is added to the floors of these endpoints. What a rerouted
neighbour adds is what the half of the allowance that the estimate never
spends is for. In the same check ``g_wdata[3]``'s endpoint, whose data net
``_25560_`` took a neighbour's load, lost 0.656 ps in bypass/slow against
the 2.168 ps allowance. A whole pass with the kept links has not been run.

Port paths and the mean clock arrival
-------------------------------------

Both blocks set their port delays at the mean clock arrival of the
registers (the judge's ``at_mean_arrival``), which hangs each delay on the
clock pin of the register whose arrival lies closest to the mean. That
choice is made again each time the constraints are read, so a port path
follows the mean arrival of its clock's registers, although no net of the
path changes. On the ECC datapath the tool's clock loading moved the paths
from ``reg_valid`` by 0.44 to 0.48 ps while their own nets took 2 aF. The
trunk and leaf nets to the reference pin of the start had taken 1.13 fF,
and a first fix that charged only those nets still lost 0.46 ps
(attempts 3 and 4 of the ECC datapath's record).

So the guard models the mean itself. When the constraints are first read,
each clock net gets its share of the clock's registers, the part of them
whose clock path runs through it (1 for the root, about a half for each of
the first two branches, 1/4,000 for a leaf of one register). A delay added
on a clock net moves the mean arrival by its share of that delay. Paths
from an input port carry a token for the mean on their launch side, and
paths to an output port on their capture side, and the ledger charges each
such endpoint the shares of the clock nets' added delay. A setup path from
an input port therefore loses the mean's shift, and a hold path to an
output port likewise. Only clocks that ``at_mean_arrival`` has served are
modelled this way. A port delay on a reference pin of its own is followed
through that pin's clock path instead (see Port delays below).

A strap on a setup path's capture clock gives slack back, and one on the
common part of its launch and capture clocks costs less than its delay,
yet neither is credited. We tried crediting both (attempt 6 of the ECC
datapath's record), and a review of that rule with OpenSTA runs on small
trees found it optimistic in every case it tried (design review, G1 to
G5). The coupling estimate is an upper bound, so a credit taken from it
can cancel a real loss elsewhere. A load on a common net still slows the
clock edge, which changes clock-to-output and setup time. A reference pin
that stays put moves an input's launch by its whole clock path. So the
ledger keeps charging the launch side only, which can cost candidates but
not the allowance.

Shares
~~~~~~

The registers of a clock are those that the judge's helper averages over
(``::clock_arrival::measure``), which are the register clock pins that the
clock reaches, macros left out. For each register the guard walks back
from the net on its clock pin. At each net it takes the cell that drives
the net and goes on through every input pin of that cell that the clock
reaches. The walk ends at a net driven by a port, or at a cell none of whose
inputs the clock reaches. A net's share is the number of registers whose
walk passes it, divided by the number of registers. A register counts once
on a net even where its clock reaches the net by two ways.

Whether the clock reaches a pin is the timer's answer (``get_property PIN
clocks``) after the mode's case analysis and the constants of tie cells. A
clock mux therefore passes the walk on by the input that the mode selects,
a clock gate by its clock pin, since its enable carries no clock, and a mux
whose select is not constant by both inputs, each for its own clock. In the
small design of ``test_mean_arrival.py`` the mux ``u_cm`` has clk_b on A0
and clk_a on A1. With the select tied low, clk_b's one register gives a
share of 1 to ``cb_leaf``, ``clk_mux`` and ``clk_b``. With the select
driven from an input, that register is also one of clk_a's five, and
``clk_mux`` and ``cb_leaf`` get 0.2 of clk_a.

The earlier rule stopped the walk at any cell with more than one input, so
the nets above a clock mux had no share of the registers behind it. On the
memory controller the mux is ``u_clk_mux``. In func mode ``bypass`` is held
low, the mux passes clk_mem at A0, and every register of clk_mem lies behind
it. In bypass mode it passes clk_ctl at A1. We wrote the shares of the
netlist drop's frozen start (``6_final.odb``, SHA-256 d41dd12e…, with the
start's ``slow.spef``) at the slow corner with the slow Liberty files of
``blocks/memctl.toml``, once with the tool of commit 6abde72 and once with
that commit and the walk above. Each was one session of
``openroad -threads 1 -no_init -no_splash -exit`` on these commands, with
``START`` the start's folder and ``SLOW`` the two Liberty files, and
``bypass.sdc`` in place of ``func.sdc`` for the second mode::

   source pardalote/tcl/timing.tcl
   pardalote::load $START/6_final.odb $SLOW $START/slow.spef flow/memctl/func.sdc .
   pardalote::write_mean_shares mean.tsv

These are the shares that changed. A net that had no row in 6abde72's
file had no share at all, so a load on it was never charged to a port path.

======  =======  ==============================================  =========  ============
Mode    Clock    Net                                             6abde72    present rule
======  =======  ==============================================  =========  ============
func    clk_mem  ``clk_mem``, the port                           none       1
func    clk_mem  ``net18831`` and ``net18830``, two buffers on   none       1
                 to ``u_clk_mux/A0``
bypass  clk_ctl  ``clk_ctl``, the port, and ``net18784`` after   0.849756   1
                 its first buffer
bypass  clk_ctl  seven nets from ``net18783`` through            none       0.150244
                 ``clknet_0_clk_ctl`` and
                 ``clknet_1_0_1_clk_ctl`` to ``net18811`` at
                 ``u_clk_mux/A1``
======  =======  ==============================================  =========  ============

Every other share stayed as it was, on the rest of 6abde72's 1,083 clk_ctl,
215 clk_mem and 16 clk_reg nets in func and of its 1,298 clk_ctl and 16
clk_reg nets in bypass. In func a load on the clk_mem port net is now
charged whole to the memory port's paths, where the estimate charged them
nothing before. The same sessions wrote the tracked paths of each view
(``write_paths`` at the view's horizon, 54 rows in func and 8 in bypass),
and those came out the same before and after. The reduced block changed
the same way on its own start (in func ``clk_mem`` gained a share of 1, and
in bypass ``clk_ctl`` went from 0.77104 to 1 and two nets gained 0.22896).
On the ECC datapath's frozen start, which has no mux, ``mean.tsv`` and
``paths.tsv`` were identical byte for byte at both corners.

Port delays
~~~~~~~~~~~

The session notes each port delay as the SDC sets it, by direction, port
and clock, and sorts it into one of three kinds.

=================  ==========================================================
Kind               Delay
=================  ==========================================================
plain              no ``-reference_pin``
at the mean        a reference pin that ``at_mean_arrival`` picked for the
                   delay's clock just before the command. The last pick
                   before the ``set_input_delay`` or ``set_output_delay``
                   began names that clock and that pin, and no other such
                   command came in between. ``{*}[at_mean_arrival CLOCK]``
                   in the command gives exactly this.
own pin            any other reference pin
=================  ==========================================================

A path from an input port is launched by the clock of the port's input
delay (the path end's startpoint clock), which need not be its capture
clock. In the small design ``in_x`` hangs on clk_a and is captured by
``r_b0`` on clk_b, so its paths carry the token of clk_a. A path to an
output port goes by its capture clock, which is the clock of the output
delay. Taking all of the port's delays on that clock together, ``-max``
and ``-min``, rise and fall alike, the launch side of an input port's path
and the capture side of an output port's path get:

* the token ``@mean:CLOCK`` if any of them is at the mean,
* the nets of the walk above from the net of each own pin, for that clock,
  as plain nets.

A plain delay adds nothing, because the timer starts it at the clock's
source edge, which no load on the tree moves. A path from a port with no
delay on a clock (a reset under ``set_max_delay``, for example) carries
nothing either. A later command that replaces a delay does not take back
what the earlier one noted.

A delay on an own pin follows that pin's clock arrival in full, now and
whenever sign-off reads the constraints again. On the input side the
ledger charges each net of the pin's clock path whole to the path's setup
endpoint. On the output side the timer's capture path of the port already
runs through its reference pin, so the row has those nets and hold is
charged with them. The unit case ``tests/cases/timing/reference_pin.sdc``
hangs ``in_c`` and ``out_c`` on ``r_a3/CLK`` at the end of ``ca_right``,
while ``at_mean_arrival`` picks ``r_a0/CLK`` on ``ca_left``. 5 fF more on
``ca_right`` moved the arrival at ``r_a3/CLK`` by 2.815 ps in the timer,
the setup slack of ``r_c0/D`` (from ``in_c``) by 2.814 ps and the hold
slack of ``out_c`` by 2.816 ps, and left ``r_a0/D`` (from ``in_a``, at the
mean) where it was (``test_reference_pin_moves_with_timer`` holds the
three to 0.01 ps). The ledger charges both endpoints the whole delay of
``ca_right`` and ``r_a0/D`` a quarter of it.

A pin that ``at_mean_arrival`` picked can also reach a command by another
way, as a pick kept in a variable and used by a second command, or as the
picked pin written out by hand. We cannot tell the two apart, so such a
delay counts as both at the mean and an own pin. The path carries the
token and the pin's nets, the ledger charges the nets of the pin's clock
path whole and the rest of the tree by share, and either reading is
covered. In the unit case ``in_b`` names ``r_a0/CLK`` by hand, and its
path to ``out_b`` takes 1 fF on ``ca_left`` whole and 1 fF on ``ca_right``
at a quarter.

Two port delays cannot be followed, and the session refuses them as it
reads the SDC: a reference pin on a delay without ``-clock``, and a
reference pin on a delay set on a pin inside the design rather than on a
port. The session stops with an input error before it writes any view,
and the error names the SDC, its line and the port or pin. With the unit
case's ``in_c`` lines left without ``-clock`` it gave::

   noclock.sdc: the timer cannot use it (line 22: port in_c has an input delay with a reference pin but no clock, which the timing guard cannot follow)

Coupling model
--------------

New metal adds capacitance to every signal net that runs beside it on its own
layer, or above or below it on other layers, clock nets included. We estimate
that capacitance from the OpenRCX rules that the flow names
(``block.rcx_rules``), on the signal shapes of the grid dump. The rules give,
for each metal and each pattern of planes below and above, the capacitance
per micron of a minimum-width wire at a set of spacings to its neighbours
(coupling plus fringe). We use two quantities from them.

* Beside, on the same layer: for a neighbour at spacing s, the added
  capacitance per micron of parallel run is the table's total at s minus its
  total at the largest spacing, the worst over all the patterns of that
  metal. Beyond the largest spacing of the tables (2.52 um on Metal2 to
  Metal5, 13 um on TopMetal1) nothing is added.
* Above or below: a victim wire covered by a plane on another layer gains
  the difference between the isolated totals of the two patterns, for
  example ``Metal 4 OVER 3 UNDER 6`` against ``Metal 4 OVER 3``, per micron
  of the victim's length that the new shape covers. We multiply that by
  ``VERTICAL_SCALE`` (1.5), because it fell short on crossings under wide
  straps. The new shape is widened on every side by ``REACH_UM`` (1.0 um)
  for the next layer, and by ``REACH_PER_LAYER_UM`` (0.5 um) more for each
  layer between.

Every other layer is included and intermediate metal is not taken as a
shield, because OpenRCX charges a TopMetal1 strap to a Metal2 wire wherever
the layers between are empty. On a dense block that overstates the load. Via
landing pads count as small wires on their layers. Shapes of instances
(obstructions and pins) and supply nets are not victims.

We calibrated the model against OpenRCX. For each design, eight straps a
layer were put on free stretches of Metal2 to TopMetal1 (policy widths where
given, else four times the minimum width), 30 to 80 um long, in a copy of
the database, and every net's total capacitance was compared with the
extraction without them. The command was, for gcd,
``python -m pardalote.timing coupling build/timing/gcd/gcd.toml --work build/timing/gcd/coupling --dump build/timing/gcd/dump --trials 8``,
and the same for the other two.

=====================================  ==========  ==========  =============
Figure                                 gcd         mac         memctl_small
=====================================  ==========  ==========  =============
capacitance added by OpenRCX (fF)      13.55       11.92       7.66
capacitance added by the model (fF)    52.22       37.94       16.29
nets that gained more than 0.03 fF     110         114         45
model at or above OpenRCX              108         103         40
model at or above 0.8 of OpenRCX       109         111         44
nets the model missed                  0           0           0
=====================================  ==========  ==========  =============

With only the layers next to the strap and one table for lateral coupling,
the model had missed 15 nets of gcd and 4 of mac, and fallen short on a
Metal2 wire 1.5 um beside a Metal2 strap in memctl_small, where the table
of the layer below gives no gain at that spacing.

Delay and slew model
--------------------

A net that takes added load ΔC (pF, scaled to the corner) slows its driver,
and the driver's slower transition slows the cells it drives. We read both
slopes from Liberty: for the driving cell and output pin, over every timing
arc, the rise and fall delay slope and transition slope against load at the
net's present load, taking the worst over the table rows with an input slew
up to 0.7 ns. The added delay charged to the net is::

   Δd = DELAY_SCALE × (delay slope + SLEW_WEIGHT × transition slope) × ΔC

with ``DELAY_SCALE`` 1.1 and ``SLEW_WEIGHT`` 0.5, and its added slew is the
transition slope times ΔC. A cell without tables is given the worst slopes of
its corner's libraries. Wire resistance is ignored, because the added load is
put at the driver.

The constants come from the timer. For 60 nets a view, drawn from the
tracked paths, we added 5 fF (nominal) at the driver in a one-net SPEF, read
it into the session, and took the slack change of an endpoint whose tracked
path uses the net. The command was, for gcd,
``python -m pardalote.timing delay build/timing/gcd/gcd.toml --work build/timing/gcd/delay --trials 60``.

=====================================  ==========  ==========
Figure                                 gcd         mac
=====================================  ==========  ==========
trials                                 240         240
trials that lost slack                 224         181
loss over the model's, median          0.53        0.55
loss over the model's, 90%             0.75        0.81
loss over the model's, largest         0.94        0.92
=====================================  ==========  ==========

The model covered every trial. With the transition slope left out, the
largest ratio on gcd was 1.66. Together with the coupling model, a typical
estimate is three to six times what the timer will see, which costs
candidates but never the allowance.

The added slew does not stop at the loaded net. Each cell that the net
drives passes part of it on to the net that the cell drives, and a strap
beside the net before a driver could so push a net near its slew limit past
it. The guard therefore carries the slew one stage on. At the start one
session writes ``WORK/timing/start/stages.tsv``, a row for each input pin of
a cell and each output of that cell (input net, cell, both pins, output
net). For each row whose cell has a Liberty arc between the two pins we
read, at the output net's load and the input net's present slew, how much
the output transition and the cell delay rise per ns of added input
transition (the slope along the slew axis of the transition and delay
tables, worst over rise and fall, over the interval that holds the present
slew and the next one). A flip-flop's data pin has no arc to its output, so
no slew passes there. A candidate that adds slew Δs on a net then adds::

   Δs' = transition gain × Δs
   Δd' = DELAY_SCALE × sink delay gain × Δs'

to each net one stage on, where the sink delay gain is the largest delay
gain of the cells on that net (``SLEW_WEIGHT`` where a sink has no arc, such
as the data pin of a flip-flop). Δs' is charged to that net's slew margin and
Δd' to the endpoints that its tracked paths reach. The loaded net's own delay
keeps the calibrated model above, whose ``SLEW_WEIGHT`` term already covers
the first cell on it. On memctl_small at the slow corner 4,628 of 5,776 nets
drive such a cell. The transition gain has a median of 0.18 and a largest
value of 0.27, and the sink delay gain a median of 0.46, near
``SLEW_WEIGHT``. A second stage would see less than a tenth of the first
stage's slew, so we stop after one.

Admission
---------

``admit(candidate)`` estimates the candidate's added capacitance to every
signal net near its shapes and refuses it if any of the following holds.

1. A dont-touch net (``policy.dont_touch`` patterns, or the database's flag)
   is among them, on any layer.
2. A touched net would pass its capacitance limit, or a touched net or a
   net one stage on would pass its slew limit by the added slew, at any
   corner, counting what earlier candidates added. A net that already
   breaks a limit at the start may go no further past it than its allowance
   or the unedited round's move (see Nets past a limit).
3. A touched net would take more added delay than the horizon (below), at
   a timed corner.
4. A passing endpoint that a touched net reaches would fall below its floor
   in any view, counting the charges of every candidate committed so far.
5. A view would spend more than half its WNS or TNS allowance, counting
   what the timer measured at the last retime and every charge since.

Charges add up along a path as they will in sign-off. For each view we
track the paths whose slack is within ``guard + max(0, WNS) + HORIZON_NS``
(``HORIZON_NS`` is 50 ps), from ``find_timing_paths``. A setup path is
charged the added delay of its data nets and its launch clock nets, and up to
eight setup paths to each endpoint are tracked. A hold path is charged that
of its capture clock nets alone, since added delay on the data or the launch
clock only helps hold, and two hold paths an endpoint are enough because
they share the capture clock. The capture clock's help to setup and the
launch clock's help to hold are never credited. Each net's added delay is charged in full to every
endpoint whose tracked paths use it, even where those are different paths,
which can only overstate. A strap over a clock net is so charged to every
tracked endpoint that the clock reaches, launch and capture, in every view
(design review D7). Endpoints outside the horizon have at least 50 ps to
spare, and rule 3 keeps any single net from spending that between retimes.

The exception is a clock net that a register path's launch and capture
clocks share, such as ``clknet_2_3_1_clk`` above the ``stage_word``
registers of the ECC datapath. OpenSTA's common path pessimism removal (on
by default) takes that net's delay out of the check, so the ledger links it
to neither setup nor hold of an endpoint that is a register pin, and each
branch below the split is charged to the check that it hurts. A port
endpoint, and a path whose other side carries the mean arrival, keep every
net of the charged side, because their other side is a reference arrival.

``commit(candidate)`` adds its charges and its load. ``remove(candidate)``
takes them back, except for a candidate whose load the timer already holds
(below), which stays charged until the next retime.

The reason for a refusal names the endpoint or view and the nets. Two
examples, from mac and from the E3 unit case (see Test cases)::

   endpoint acc[9][31]$_SDFF_PP0_/D in func/slow/setup would reach 2.2849 ns, below its floor
   2.2851 ns, through clock nets clknet_4_8__leaf_clk; nets net3996, net3997

   func/slow/setup would lose 4.800 ps of TNS, more than half its allowance (4.100 ps),
   on 60 endpoints through nets n0, most at r51/D

Retime
------

A batch of the selection starts with a retime once 24 candidates have been
committed since the last one. The count, not the clock, decides, so the
same inputs retime at the same points on any machine. The retime puts the
added load of every committed candidate into the timer, reads back what
that load can move, and starts charging afresh from the new slacks against
the same floors and the start's WNS and TNS, so what the timer measured
counts as spent. The port budgets that the SDC set at the start are kept,
so only the check loop sees them move.

A retime can lower an endpoint's slack but never raise it above the slack
measured on the base (the start, or the room route once the headroom step
has kept nets). The estimate's error differs from net to net, so on a
register path whose launch and capture clocks run through different
branches of the tree it can put more delay on the launch branch than on
the capture branch where extraction finds the opposite, and the timer then
shows a gain that extraction does not. On the ECC datapath a retime put
hold endpoint ``stage_word[66]$_DFF_PN0_/D`` at the slow corner 0.87 ps
above its start slack, the selection spent that, and extraction of the
written result found the endpoint 0.25 ps below its start, past the view's
band. Only gains that the room route measured are room to spend. An
endpoint that the room route no longer reports, or reports unconstrained,
is held at its start slack.

Capping the timer's figure at the base is not enough on its own, because
that figure is the sum of a loss on the charged side of a path and a gain
on the other side (the capture clock for setup, the data path and launch
clock for hold), and a gain can still offset a loss below the base
(design review, N1). So the ledger also records, for every tracked path,
the nets of the side that helps the check and not the charged side. A net
on both sides moves both by the same delay and is left out. When the timer
holds load on such a net since the base, the endpoint is held at no more
than its base slack less the ledger's charge for all the load that the
timer holds on its charged side. A selection then spends only what the
estimate charged, whatever the timer shows on the other side.

For example, hold endpoint ``w/D`` starts at 12.5 ps with its floor 10 ps
lower. A candidate on its launch clock makes the timer show 0.87 ps of
gain at a retime, held at 12.5 ps. 9.5 ps of capture clock load then
leaves 0.5 ps, and at the next retime the timer gives 3.87 ps. The ledger
takes 12.5 - 9.5 = 3.0 ps, so a further 1 ps is refused. An endpoint with
no load on its helping side keeps the timer's figure under the base, so
the retime still gives back what the delay model overstated (see Delay and
slew model). The cost is that a strap over both clock branches of a hold
path pays its capture side's charge in full, with no credit for the
launch side.

A net's added load is the sum of the nominal capacitance that the committed
candidates and those already annotated put on it. The net has changed when
that sum, written as ``%.6g`` pF, differs from what the last retime wrote
(a net that had none counts as 0). For each corner the guard writes
``WORK/timing/retime-N/CORNER.spef`` with the changed nets alone, each
with its added load as a capacitor at its driver, and reads it into every
session of that corner. OpenSTA replaces the parasitics of those nets and
keeps every other net, so the timer holds exactly what it held at the last
retime apart from the changed nets. Note that OpenSTA then times the whole
design again, whatever the number of nets.

The guard keeps the tables of the last read (endpoint slacks, net rows and
tracked paths of every session) and reads back only the fanout cone of the
changed nets. The cone is built as follows.

1. Every changed net is in the cone.
2. A net driven by a cell with an input on a net of the cone is in the
   cone, when Liberty gives the cell an arc from that input to the output
   (or the output has no arc that we read). The rows of ``stages.tsv``
   give the cells. This is repeated until no net is added, so the cone
   runs through every stage and through registers, from the clock pin to
   the output.
3. Port delays hung on a reference pin (``at_mean_arrival``) move with the
   clock arrival at that pin. For every such pin in the constraints that a
   timed session wrote back at the start, if the pin's net is in the cone,
   the nets of the input ports whose delays hang on it join the cone (and
   step 2 runs again), and the output ports whose delays hang on it are
   endpoints of the cone.
4. An endpoint is in the cone when its own net, or the net of any input pin
   of its cell, is in the cone. That covers the capture clock of a
   register and the clock of a gating check.

Each session then writes the rows of ``nets.tsv`` for the nets of the cone,
and each timed session the slacks of the endpoints of the cone, and these
replace the kept rows. Paths to the endpoints of the cone are found again
with the view's new bound (``guard + max(0, WNS) + HORIZON_NS``, from the
merged slacks). A path to any other endpoint keeps its slack, so it stays
tracked while its slack is below the new bound. An endpoint with a path
within 20 fs of the bound has its paths found again, since the rows are
rounded to 1 fs. When a view's bound rises, paths that the last read left
out may come in, so all of that view's paths are found again. Clock nets,
constraints and the mean arrival shares cannot change and are not read.

A cone of more than half of the block's nets (``CONE_SHARE``) is read in
full, as at the start, because on memctl_small a cone of 5,170 of its 5,776
nets took longer to read than all of them. Either way the ledger is
then built on the new tables. Its views are built afresh. A net's slopes,
margins and stages come from its own row and the rows of the nets that its
cells drive, so only the nets whose row differs from the kept one in some
session, and the nets whose cells drive those, are worked out again. The
other entries are kept. The result is the ledger that a full read of every
session gives, which the reduced-block case below checks to 1e-6 ns and
1e-9 pF.

The cone must run through every stage. Reading back only the changed nets
and the nets one stage on gave the same ledger on memctl_small for loads on
a data net, a clock leaf, an input port and an output port, but with 2 fF on
a clock net near the root, 11 to 13 nets a corner two or more stages on
moved their slew margin by 1 to 6 fs, which a full read sees.

The pins of the limit report are mapped to their nets, and each net's
driver is found, once a session, when the start writes ``nets.tsv``. Before,
every read of the nets did that again. On the full block one session's
first write of the nets took 11.7 s, which includes timing the design, and
a later write of every net 2.1 s, the same as for a cone of 19,507 nets,
because the limit report covers the whole design either way. So the cone
saves its time in the endpoints, the paths and above all the ledger.

On the netlist drop's frozen start, with the added loads that a full-size
pass had annotated at its third, fourth and fifth retimes replayed in turn,
one retime took the times below (six sessions pinned to four cores, with
other jobs on the machine at a load average of 5 to 7). Before is the full
read of every session with the SPEF of every net touched so far.

==========================  =======  =======  ======  ===========  ==========
Loads of the pass's retime  Nets     Changed  Cone    Before (s)   After (s)
==========================  =======  =======  ======  ===========  ==========
3                           15,763   15,763   43,609  44.8         22.2
4                           17,373   2,842    19,507  39.5         13.6
5                           21,008   5,049    40,510  49.9         16.4
==========================  =======  =======  ======  ===========  ==========

The block has 45,412 nets, so the first and third cones were read in full.
In a run with the steps timed, the fourth took 16.0 s, of which 9.5 s went
to the sessions timing the design again and writing their rows, 1.7 s to
reading the SPEF and 3.0 s to the ledger. In another run, a full read after
each of the three retimes gave the same ledger as the retime. The first six
retimes of that pass changed 86 to 475 clock nets each, and five of their
six cones held more than half of the nets, so most retimes of a pass on
this block are read in full.

Every link between a net and an endpoint that an earlier ledger held is
kept in the new one, because the timer's search can drop a path that it
returned before. With ``-unique_paths_to_endpoint`` OpenSTA may return
milder paths to an endpoint and leave out a worse one, so a net of that
path would charge the endpoint nothing from then on (see The estimate near
the WNS endpoints). Keeping a link can only overstate a charge.

Check loop
----------

``verify(odb, candidates, changes)`` first matches the database with the
change list that it was built from (see Views). It then extracts its copy
with ``extract.tcl`` exactly as the start was extracted, opens fresh
sessions on it and writes every view. The result holds when every view's
setup and hold WNS and TNS have fallen by no more than the whole allowance
(to within 2 fs, twice the timer's print resolution) and no net in any mode
and corner, typical included, has gone newly past a slew or capacitance
limit. That is the only criterion, so an endpoint below its floor in a
view that holds costs nothing. The guard writes each view's figures to
``WORK/timing/verify-N/views.tsv``. The row of func/slow/setup from the
reduced block's pass reads (start and result WNS, start and result TNS,
both allowances, held)::

   func  slow  setup  1.060046  1.060073  0.000000  0.000000  0.000500  0.000000  yes

When a view falls outside its allowance, the check traces the endpoints that
lost the most in it. It takes those below the start's WNS by more than half
the WNS allowance, then those with the largest loss of TNS until what is
left of the loss fits in half the TNS allowance, at most 60 a view. For each
the session reports up to eight paths with slack at or below the endpoint's
start slack, with the nets of their data, launch clock and capture clock. A
candidate is returned when the coupling model puts any load on one of those
nets, or on a net newly past its limit. Where no candidate is near,
candidates within four times the coupling distance are taken. If there is
still none, the candidates that load any clock net are taken, because a
port budget set from the mean clock arrival (``at_mean_arrival``) moves with
any load on the clock network, far from the path. On memctl_small that was
the only cause seen: a path from the input ``host_valid`` lost 12 fs. If no
candidate loads a clock net either, every candidate is returned and the log
says so. A net newly past its limit with no candidate near it returns the
candidates with rip-ups instead, when there are any, because only a route
can then have changed its load. In the second pass on the netlist drop an
SRAM output routed as at the start went past its limit in this way, and
the old rule took out all 511 candidates. The traced endpoints and the nets are written to ``below.tsv``, and
the paths to ``failing.tsv`` in each view's folder. The fix pass keeps the
selection clear of the losing side of each path and of every clock net on
it from then on (hot spots and selection document, section "The fix pass").

``bar_held()`` is kept for the pass and gives the same verdict as the last
check, with the first figure outside its allowance. We checked the same
reduced-block result with the WNS allowance set to 0.01 ps, and it gave::

   bypass/fast/setup WNS 3.986082 -> 3.986029 ns, past its allowance of 0.010 ps

So ``verify`` names candidates exactly when ``bar_held()`` is false and some
candidate is taken. A reroute is checked the same way. Its database is
recorded against its change list after the route, and the measured change
then includes whatever the router moved.

``summary()`` gives, for each mode and corner, WNS, TNS, worst hold and hold
TNS of the start and of the last verified result (``start_wns``,
``result_wns`` and so on), and the guard near each view's WNS.

Speed
-----

The timing loop has 12 minutes of a 30-minute pass on a 32,000-cell block
with two modes. The figures, in seconds, came from
``python -m pardalote.timing start CONFIG --work DIR``, from ``verify`` in
the same form, and from the trial runs below. Other jobs shared the machine,
so they vary by a fifth or so between runs.

==========================================  =======  =============  =========
Step                                        gcd      memctl_small   mac
==========================================  =======  =============  =========
start extraction                            0.5      3.8            12 to 20
start views, four sessions, tracked paths   2.1      16 to 18       33 to 42
retime                                      1 to 4   3.7            16 to 19
verify, extraction and four sessions        2 to 3   18 to 21       42 to 62
==========================================  =======  =============  =========

On mac the whole start took 55 s. With retimes held to a fifth of the
10-minute selection and four check rounds at about a minute each, the loop
comes to about 7 minutes at that size. The memory controller's SDCs cost
more than mac's: on memctl_small, sourcing one (twelve ``at_mean_arrival``
calls) took 12 s of a session's 25 s load, and that part grows with the
number of registers. The full memory controller had not been built, so its
figures are still open.

With the typical corner the reduced block's start opens six sessions. Run
on four cores, its start extraction took 1.3 s, the start views 9.9 s, and
each check 12 to 14 s. Reading the slew gains of its 21,640 stage rows from
Liberty took 2.0 s for the three corners at the start, and rebuilding the
ledger at a retime 0.35 s.

Test cases
----------

The pure part of the guard, ``Ledger`` with ``View`` and ``NetTiming``,
needs no database, and ``floors``, ``compare_view`` and ``losers`` are plain
functions. The cases below cover the design review's findings.

*Several nets on one path (D1).* A setup view at the slow corner has two
endpoints, ``wns/D`` at 15 ps and ``path/D`` at 35 ps, and a guard of 10 ps,
so the floors are 15 ps and 25 ps. Six nets ``n0`` to ``n5`` are linked to
``path/D``, each with a delay slope of 5 ns/pF, and the corner scale is 1. A
candidate adding 1 fF to any one net passes (30 ps). A candidate adding
1 fF to all six is refused with ``path/D`` reaching 5 ps. Six candidates of
one net each are admitted in turn until the third, which is refused at
20 ps. In a failing view where ``path/D`` sets the WNS at -20 ps with a
0.48 ps allowance, the six nets add 0.05 ps each. Four are admitted, the
fifth is refused for WNS, and the check keeps a measured loss of 0.3 ps.

*One rule for admission and check (E3).* A setup view has 124 failing
endpoints, as many as the full memory controller's func/slow view, spread
from -1695 to -1 ps, and 376 passing ones, with allowances of 0.48 ps and 8.2 ps. A net at 5 ns/pF reaches 60
failing endpoints, and 0.004 fF on it adds 0.02 ps, so a candidate spends
1.2 ps of TNS and ``spend`` gives 1.2 / 4.1. Three such candidates are
admitted and the fourth, at 4.8 ps, is refused. The measured loss of the
same 1.2 ps holds in the check, and a loss of 8.4 ps does not, with the 31
endpoints that lost most traced. A candidate that reaches no endpoint, or
keeps every passing endpoint above its floor and zero, spends 0, so its
ranking cost is 1 plus its metal.

*A strap over a clock net (D7).* A hold view at the fast corner has
``r1/D`` at 20 ps, whose capture clock runs through ``clk_leaf`` (2 ns/pF),
and a setup view has ``r2/D`` at 300 ps launched through ``clk_leaf``. A
candidate adding 1 fF to ``clk_leaf`` is refused, ``r1/D`` reaching 18 ps
against its floor of 20 ps, through clock net ``clk_leaf``. A candidate on
the data net ``d1`` of the setup path passes. With a slew margin of 5 ps and
a transition slope of 10 ns/pF, 1 fF on ``d1`` is refused for slew.

*Slew through the driver.* A two-stage chain is read from a small Liberty
file written by the test: ``n1`` drives a buffer whose output transition
rises 0.5 ns and whose delay rises 0.3 ns per ns of input transition, into
``n2``, which has 1 ps of slew margin left. At 10 ns/pF of transition, 0.3 fF
on ``n1`` would add 1.5 ps on ``n2`` and is refused, while without the stage
it would pass. 0.1 fF is admitted, and the endpoint behind ``n2`` is
charged 1.1 × 0.5 × 0.5 ps on top of ``n1``'s own delay. A flip-flop's data
pin passes no slew to its output.

*The database of each check.* A change list and a database are recorded,
and the database is then rewritten. ``verify`` stops with an internal error
that gives both hashes, before any extraction. A rewritten change list, a
missing record and a call with neither list nor hash stop it too.

*The typical corner.* A configuration with ``[corner.typ]`` loads with the
corners slow, fast and typ, and ``[corner.typical]`` is refused. In the
ledger a typical capacitance margin refuses a candidate that slow and fast
admit, and a net inside its limit at the typical corner at the start and
past it in the result is reported by the check.

*Cone against full read.* On memctl_small the guard is started, and
candidates put 4, 3, 2 and 2 fF on a data net of a tracked setup path, the
clock net of a pin that port delays hang on, the input port ``host_valid``
and the net of a host output port. After the retime the same sessions are
read in full and a ledger is built from scratch. Every view's slacks,
floors, start slacks and links, and every net's slopes, margins, floors and
stages, must agree to 1e-6 ns and 1e-9 pF, and the retime must have read a
cone. A second case retimes 5 fF on a data net, then takes that candidate
out and puts 3 fF on another net, so that two nets have changed and one is
back at its extracted load. A third puts 2 fF on the clock net with the
widest cone, which must hold more than half of the nets and so be read in
full. With step 2 of the cone stopped after one stage, the first two cases
found differences and the third found its cone too small.

*On a real database.* The 40 calibration straps of each design were offered
as single candidates in order, then the check loop ran as the pass runs it:
verify, remove what it names, verify again. These figures were taken with
the earlier rule, under which every endpoint kept a floor and the check
removed the candidates near any endpoint below its floor.

==============================  ==========  ==========  =============
Figure                          gcd         mac         memctl_small
==============================  ==========  ==========  =============
admitted                        14          33          37
refused                         26          7           3
below the floor, first check    4           0           2
candidates removed              3           0           3
below the floor, second check   0           none run    0
kept                            11          33          34
==============================  ==========  ==========  =============

On gcd most refusals were for endpoints that fail at the start and may not
get worse. Its first check found four endpoints 5 to 8 fs below their
floors, on nets that the model had not loaded, and the second check found
none. On memctl_small the two endpoints were the ``host_valid`` path above.
In every case the kept straps left each view's WNS, TNS and worst hold
exactly as at the start (for example memctl_small func/slow: 1.1346 ns,
0 ns and 0.2057 ns). With all 40 straps of mac in, refused ones included,
the check found three endpoints below their floor and named candidates 8,
19, 29 and 33, all four among the seven that admission had refused.

We ran the whole pass on the reduced block with the present rule and, for
comparison, with the earlier one, each on four cores
(``bin/pardalote fix blocks/memctl_small.toml``). Both met their target in
one check.

=====================================  ============  ============
Figure                                 earlier rule  present rule
=====================================  ============  ============
candidates, shapes                     21, 154       20, 142
refusals by an endpoint's floor        35            40
views outside the allowance            none checked  0 of 8
func/slow setup WNS, result (ns)       1.060053      1.060073
func/slow hold WNS, result (ns)        0.004347      0.004328
worst VSS drop after (mV)              2.547         2.563
pass time (min)                        1.6           1.8 to 2.2
=====================================  ============  ============

The start's func/slow setup WNS is 1.060046 ns and its hold WNS 0.004331 ns.
The present rule refuses a few more candidates because a passing endpoint
may spend only half the 0.5 ps WNS allowance at admission, where the earlier
floors gave it the whole allowance.

What is not covered
-------------------

* Intermediate metal is not taken as a shield, and coupling between two
  signal nets that a new strap separates is not taken off, so the estimate
  is high on dense blocks.
* A path outside the horizon that runs through several loaded nets could
  lose more than 50 ps before the next retime. The retime and the check loop
  catch it.
* The timer does not model crosstalk, so neither does the guard.
* The estimate reads the start's signal wires, so it does not see a
  neighbour that a route moves beside a net (0.54 fF on
  ``delaynet_35_clk_ctl`` in attempt 3 on the netlist drop).
* A retime that times an endpoint below its floor takes no candidate out.
  Only the check does.
* OpenSTA times the whole design again after every SPEF it reads, whatever
  the number of nets in it, and on the full memory controller that is now
  most of a retime.
* The full memory controller's figures (views, extraction, one verify, and
  the rate of refusals) have not been measured yet.
* At the typical corner the guard holds Liberty's and the SDC's slew and
  capacitance limits, but not the judge's own limit on clock-pin slew.
* Slew is carried one stage past the loaded net. At a flip-flop's data pin
  the setup and hold move with the slew by ``SLEW_WEIGHT``, not by the
  constraint tables.
* The measured guard only shrinks. An error found after it shrank, at a
  later retime or at a check, leaves it below twice that error, and only
  the check of the written result then holds the view's WNS. No full-size
  pass has been run with the measured guard or the one-sided ceiling yet.
* The error near the WNS is taken in absolute value, so the delay model's
  overstatement of the timer's loss counts as error too and keeps the guard
  larger than the estimate's shortfall alone would.
* A load on a clock net common to launch and capture still moves the check
  through the slew that it passes to the cells below, which common path
  removal leaves. On the small tree of test_spec_common_clock_timed.py,
  5 fF on a leaf that clocks both registers cost 2.83 ps of setup where the
  ledger charged 0.007 ps, and 5 fF on the trunk cost 0.40 ps of hold where
  it charged 0.27 ps (strict expected failures). This reopens design review
  G2 for register paths.
* The one-sided ceiling knows the helping side of the tracked paths only.
  A gain on a path that the timer does not return is still credited up to
  the base.
* The walk of a clock's registers ends at the source pin of a generated
  clock, because the divider's inputs carry the master clock and not the
  generated one. A load on the master's tree above a divider is therefore
  not charged to port paths at the mean of the divided clock. Neither test
  block has a generated clock.
