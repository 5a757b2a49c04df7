Design review
=============

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan, and who worked concrete cases through it. A
second reading of the plan added two cases (R1 and R2), work on the full
memory controller added R3 to R10, and a reviewer who had no part in the
remedy for a die-wide drop (lanes, the density estimate, the noise bands and
the rule for nets past a limit) found R11 to R18 in it, and a full-size
attempt added R19. A reviewer of the remedies planned after the first release
(the dense pattern, the batch budget, one timing rule, variants and
rerouting) found E1 to E5 in the plan, and a reviewer who had no part in
their implementation found I1 to I9 in what it added beyond them. A
reviewer of the ECC datapath's plan and of the memory controller's netlist
drop found C1 to C9 and M1 to M5. The full-size passes on the ECC datapath
and the second release run on the memory controller added F1 to F6, and a
reviewer of the capture clock credit tried in ECC attempt 6 found G1 to G5.
A reviewer of the plan for timing headroom and pass time after the second
release, who read the whole plan and the project's records, found H1 to H6,
and a reviewer who had no part in their implementation found K1 to K10 in
what it added. Later sections keep the rows of the reviews that followed
(L, N, P and S).
Each row gives the failing case, its severity, the fix and the test or run
that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - A per-net timing guard lets delays add up along a path. With a start
       WNS of +15 ps and a 10 ps guard, six nets of one path beside one
       Metal5 strap each pass alone at 5 ps, and WNS falls by 10 ps.
     - high
     - Every endpoint gets a floor in each view, the lower of its start
       slack and the guard above max(0, start WNS). A candidate's delay is
       charged to every endpoint it reaches, and the check loop uses the
       same floor.
     - unit test of charging along a path; judged timing of the memory
       controller in all eight views
   * - D2
     - With four supply pads a net the start's worst drop is near 6 mV
       against a budget near 59 mV. A target taken from the budget flags
       nothing, and bar 1 fails for want of the 25% cut.
     - high
     - The working target is the lower of the class budget and the
       policy's target (mV or a share of the start's worst). A run above
       target says so in its report and exit status.
     - CI end-to-end run on the reduced block, which must find hot spots
       and add shapes; judged worst drop of the memory controller
   * - D3
     - A span held at supply against a judge that feeds one point reads up
       to 4 mV better with one pad a net. The plan's 70 um pin was the
       bond side.
     - high
     - The feed is the 80 um span facing the pad, held as points at a fixed
       step on both ring layers. ``pardalote feeds`` writes exactly the
       points that the solver holds.
     - unit test with one supply pad a net against analyze_power_grid
   * - D4
     - Side lists alone do not place the pads: unequal sides, lists in
       numbering order and power splits put feeds in the wrong place.
     - high
     - Physical order as seen on the die, one stated sizing and centring
       rule, only core supply pads of the block's domain feed, and a plan
       that disagrees with the outline is refused.
     - unit test with unequal sides and a power split, worked by hand
   * - D5
     - At 65% utilization a 32-bit register bus alone needs about 76 pads,
       and the die grows until utilization falls to 8%.
     - medium
     - The memory controller's ports are sized to fit 4N pads less the
       supply pads, with N derived from cell and SRAM area.
     - size derivation in the memory controller's floorplan document;
       start run's outline and utilization
   * - D6
     - A first-order benefit credits a parallel strap with the whole drop
       of the strap it parallels, and closes a hot spot that is still over
       target.
     - high
     - Predictions only rank. The network is solved afresh every few
       candidates, a hot spot closes only on its solved drop, and hot spots
       are split into tiles with their own worst node and cause.
     - unit test with a parallel strap on a known network
   * - D7
     - A TopMetal1 strap over a Metal4 clock trunk, or a Metal5 strap across
       clock leaves, loads the clock from another layer.
     - medium
     - The coupling estimate covers nets above, below and beside, clocks
       included, and a shape that loads a clock net is admitted only if
       every endpoint the clock reaches keeps its floor.
     - unit test with a strap over a clock net; judged setup and hold in
       both modes
   * - D8
     - A repaired net near its slew limit takes a strap beside it and
       breaks the judge's electrical check. Fast-corner setup and
       slow-corner hold were not guarded.
     - medium
     - Eight views (two modes, two corners, setup and hold) and each net's
       slew and capacitance margins are guarded.
     - judged timing and electrical checks of the memory controller
   * - D9
     - Removing a strap leaves the vias of a later strap that landed on it
       with nothing above them.
     - high
     - Each candidate records the added shapes its vias land on. Removal
       takes the dependants along and requeues their hot spots, and a final
       pass checks every added shape.
     - unit test that removes a strap with a dependant; judged drc,
       routing and grid
   * - D10
     - CI cannot hold 20 minutes with a flow run for each planted fault.
     - medium
     - CI builds the reduced block once and shares it. The fault in
       constraints or settings is caught by a check on the built database.
     - CI run time in the run records
   * - R1
     - A strap that cures region A (70 mV against 59) raises the current
       through the feed vias of SRAM region B, which was never a hot spot,
       and puts B over its drop budget and its vias over their limit.
     - high
     - After every fresh solve every instance and every edge, old and new,
       is scanned again, and hot spots are opened or reopened from the
       result. A candidate whose solve puts a passing instance or edge over
       its limit is refused.
     - unit tests of a strap refused for the drop it causes elsewhere and
       for the via current it causes, and taken when harmless
   * - R2
     - After the third check round a removal for hold leaves another
       endpoint below its floor, and the plan has no way to write a result.
       The grid is also not solved again after the removals.
     - high
     - Removal, extraction and timing repeat until every endpoint meets its
       floor, which ends at the start grid at worst. Both nets are solved
       again before the result and report are written.
     - unit test of a fix pass with offenders injected past the third
       round, which must end clean with the written database's drop equal
       to the report's
   * - R3
     - On a start that fails setup (about 380 endpoints at the slow corner on
       the full memory controller's provisional start) every long strap
       crosses clock nets and moves about 100 failing endpoints by 4 to
       13 fs. Floors equal to the start slack remove all but a few short
       straps, so the drop bar cannot be met at all.
     - high
     - Every floor is lowered by ``policy.timing_noise_ns``, which the block
       configuration sets no higher than the WNS noise of an unedited ECO
       round on its start. The endpoints that fail in a view share that
       round's TNS band (``policy.timing_tns_noise_ns``), so together they
       stay inside it. This replaces the plan's rule that the tool's own band
       is zero.
     - unit tests of the floors with an allowance and with a band (124
       failing endpoints sharing 8.2 ps), and of a configuration that sets
       the allowance above the guard; judged timing of the full memory
       controller against the start and the noise round
   * - R4
     - The full memory controller's start has 9 SRAM inputs past their slew
       limit and 46 nets past their capacitance limit. The guard let them
       take no added load at all, and 14 of the 20 refusals logged for VDD
       were for them.
     - medium
     - A net past a limit at the start may go further past it by the slew
       or capacitance noise of an unedited round, in admission and in the
       check. Every other net keeps its limit.
     - unit tests of a net inside and beyond its allowance, in admission and
       in the check; not yet run at full size
   * - R5
     - The start is rebuilt while a pass runs. The guard times the new
       database, while the dump, the solve and the change list describe the
       old one.
     - high
     - The pass hashes the input when it begins. The guard times a private
       copy whose hash must match, and every change list carries the same
       hash, so the replay refuses a changed input too.
     - unit tests of the copy, and a pass on the reduced block whose input
       changes before the guard reads it
   * - R6
     - On a start that fails setup, the rework after a failed check learns
       only the losing side of each failing path, and can put straps back
       beside its clock nets, which the next check removes again.
     - medium
     - The rework also keeps clear of every clock net of a failing path,
       launch and capture.
     - unit test of the nets learned for a setup and a hold path
   * - R7
     - The density estimate counted every overlap twice and a macro's
       obstructions as solid, which put Metal1 and Metal2 of the full memory
       controller at 66% and 68% of the die, over the deck's 60%, while the
       kit's density deck reads 31.6% and 19.2%. Every new via stack was
       refused, so the remedies for stack and rail causes never ran.
     - high
     - The metal of a density cell is the union of the layer's shapes, from
       a 0.2 um raster. The LEF's 200 um windows are held on the permitted
       layers only, where straps add metal in bulk.
     - unit tests of the union and of a window over its limit; the kit's
       density deck on the start and on the result
   * - R8
     - A feed-caused hot spot covers the whole core (about 250 tiles on the
       memory controller), and 2.2 um straps taken three at a time, one
       solve each, lowered VDD by 9% in the selection's time.
     - high
     - Top permitted layers may give a ``max_width_um``. A feed or mesh cause
       is offered lanes, straps as wide as the rules and the density windows
       allow from ring to ring, whole first and in pieces between crossing
       straps once the whole lane is refused, and a hot spot with many tiles
       takes up to 24 candidates a batch.
     - unit tests of the lanes' widths, pieces and density; the full memory
       controller's judged drop
   * - R9
     - A lane wider than 5 um on TopMetal2 beside a stock strap keeps the 2 um
       of TM2.b but breaks TM2.bR (5 um for a line wider than 5 um over a run
       of more than 50 um), and one wider than 30 um needs slits that the tool
       does not draw.
     - medium
     - The maps' spacing applies TM2.bR, and no strap is wider than 30 um, in
       the lanes and in the rules pass.
     - unit tests of a wide lane beside a stock strap and of a strap over
       30 um; the judge's DRC of the result
   * - R10
     - Lanes filling every band between the stock TopMetal straps at their
       widest (25.6 um in 37.8 um) take a 200 um window to 74%, past the
       70% that the LEF states, and the first net to claim a window would
       leave the other none.
     - medium
     - Each lane is narrowed by the share of its fullest window that all the
       lanes of the layer leave room for, whichever net takes them.
     - unit test of lanes filling a window; the kit's density deck on the
       result
   * - R11
     - A candidate adds 1 fF to a net whose driver feeds an SRAM input that
       is already past its slew limit. Admission tests only the touched net,
       but the driver's output slew grows by 60 to 150 fs, far past the
       SRAM net's 5 fs allowance, and the check then removes candidates
       that do not load that net.
     - high
     - Not fixed in admission. With ``past_limit = "timing"`` such a net is
       held by its endpoints' floors, which the delay model charges through
       the driver. A margin failure on a net that no candidate loads is
       still blamed on the candidates near it (known issue).
     - the check loop on the full memory controller; no unit test
   * - R12
     - Every lane runs ring to ring, so one that crosses any protected or
       over-limit net is refused and barred, and on the memory controller
       nearly every lane crosses one.
     - high
     - Each lane is also offered in pieces between the crossings of its
       net's straps on the other top layer, once the whole lane is refused.
     - unit test of the pieces; the full memory controller's pass
   * - R13
     - A VDD pad and a VSS pad 200 um apart on one side. VDD works first
       and its lanes, ranked nearest its pad, take the bands in front of the
       VSS pad before VSS gets a turn.
     - medium
     - Bands within one stock pitch of a net's span are kept for that net
       while it has an open hot spot.
     - full memory controller's pass (no unit test of the reservation)
   * - R14
     - A hot spot of 250 tiles. A batch cuts 200 tiles by 0.3 mV but its
       worst node by 5 uV, so it counts as a stall, is taken back and
       barred, and after four such batches the hot spot is left.
     - medium
     - A batch of a drop hot spot is judged on the excess summed over its
       open tiles, the objective that ranked it.
     - full memory controller's pass (no unit test)
   * - R15
     - A claim fails on density after the guard admitted the candidate, and
       the plan does not say whether it is charged or solved.
     - low
     - A failed claim drops the candidate from the batch. It was not
       charged to the guard, which is charged only after the claim, and it
       is not barred.
     - code reading; the rules pass on every result
   * - R16
     - The documents' figures were off: the lane in a 37.8 um band is
       25.6 um before density (not 23.6 um), the inputs table lacked
       ``max_width_um``, a narrow band got no lane at all (6.2 um band) or
       one too narrow, and lanes had no pieces when only TopMetal2 was
       widened. A TopMetal2 lane never gets a stack (its crossing with a
       rail is 0.44 um wide), which the plan did not say.
     - low
     - Figures and table corrected. A strap of 5 um or less keeps only the
       plain spacing, pieces are cut at the other top layer's straps
       whether or not it is widened, and the selection document says that
       stacks come under TopMetal1 straps and along the rails.
     - unit tests of narrow bands and of pieces with one widened layer
   * - R17
     - A net 0.5 aF inside its capacitance limit gets no noise allowance,
       while the unedited round moves such nets by up to 1.25 aF.
     - low
     - None. The check compares the result with the start through the same
       extraction, so an unedited net does not move, and a net inside its
       limit at the start must stay inside it.
     - none
   * - R18
     - An endpoint whose floor is held at zero may end 2 fs below it (the
       check's tolerance) and add to TNS outside the shared band.
     - low
     - Not fixed. It is at most 2 fs an endpoint, under the picosecond
       rounding of the judge's figures.
     - none
   * - R19
     - On the full memory controller the third timing check found one
       endpoint 43 fs past its floor with no candidate near its paths, so
       every candidate that loads a clock net (126, most of the lanes) was
       removed, though every view's WNS and TNS stayed far inside the
       unedited round's band.
     - high
     - Before removing anything, the check compares each view's setup and
       hold WNS and TNS with the start's within the policy's noise bands,
       which is how the bar judges them, and keeps a result that holds.
     - unit tests of views inside and outside each band; the full memory
       controller's judged timing
   * - E1
     - The dense remedy cannot fit the selection's budget. A 75.6 um tile
       in the scheduler holds about 10 rails a net, so the baseline's
       pattern there is 19 straps and about 250 stacks a net. At four
       candidates a batch with a solve and a retime each, a tile takes
       about 10 batches, and the selection holds about one tile.
     - high
     - A tile's whole pattern is one batch with one solve, for up to four
       tiles of a hot spot at once; pieces refused by the rules or the guard
       are left out and counted. The budget is counted in batches, and the
       guard retimes once 24 candidates have been committed.
     - the full-size pass's batch count and step times in the tool's
       full-size record; unit tests of a pattern batch
   * - E2
     - A working target equal to the baseline's judged figure ties it, since
       the solver agrees with the judge only to 5%; and where failing
       endpoints' nets fill the worst tiles, no pattern site there is
       admitted.
     - high
     - The working target is the baseline's judged 2.87 mV over 1.05 less a
       margin (2.7 mV), and a judged figure at or above the baseline's is a
       miss. A site blocked by signal wires is freed by rerouting them when
       every endpoint they reach keeps a margin above its floor, and refused
       pattern pieces are counted in the report.
     - the judged full-size result against the baseline's figure; unit
       tests of the rip-up rules
   * - E3
     - A half-band spend contradicts the endpoint floors. With 124 failing
       endpoints each floor is its start slack, so a variant adding 0.02 ps
       to a net that reaches 60 of them (1.2 ps of TNS) passes the band and
       fails the floors, and the check loop spends its rounds removing it.
       Ranking by gain per picosecond divides by zero.
     - medium
     - One rule in admission, check and reroute: each view's allowance is
       the noise band, the estimate spends at most half, a net's delay is
       charged once for every failing endpoint it reaches, the measured
       change must stay within the whole allowance, and the ranking cost is
       1 plus metal plus the share of the allowance taken.
     - unit tests of the charge, the check and the ranking cost;
       checks/timing.py on the judged result
   * - E4
     - A rerouted net that harms another path is never blamed: net A is
       rerouted beside net B on a path to failing endpoint E, and the check
       removes candidates near E's nets, far from the stack that ripped A,
       round after round.
     - high
     - A rerouted net belongs to the candidate that ripped it. A failing
       path through a rerouted net blames that candidate, and after the third
       round every rip-up goes, so the last resort is the start's routing.
     - unit test of the blame; reduced-block test of a rip-up on a failing
       path
   * - E5
     - Restoring one net from the start can short: A is rerouted, the router
       moves B into A's old track, A is rejected and its old wire lands on B.
     - high
     - The database before each route is kept, a rejected rip-up is handled
       by a fresh replay from the start and a new route of the rest, and
       after every route the router's DRC, its checker over the die and a
       connectivity and antenna check run on every changed net before timing.
       Clock and dont-touch nets are held fixed during the route and compared
       wire by wire with the start, and any difference stops the pass.
     - reroute tests on the reduced block (planted moved clock wire, open,
       antenna, short to a held clock); the judge's drc, lvs and routing
       checks on every full-size result
   * - I1
     - Pattern pieces of neighbouring tiles in one batch overlap by half a
       tile with the same vias where a stock strap crosses, so the second
       piece fails the cut spacing, is barred for the pass, and its tile is
       still marked as patterned (a 2 by 2 block of rail tiles ended with 26
       stacks on one rail and one on the other).
     - high
     - One pattern is laid over all the tiles of a batch.
     - unit test of a pattern batch over neighbouring tiles
   * - I2
     - The database escapes brackets in net names and the timer does not,
       and four new comparisons mixed the two: the rip-up margin of such a
       net read infinite, so a net on a failing path could be ripped, and
       its blame, its keep-clear test and the split variants missed it (905
       of 5,776 nets on the reduced block).
     - high
     - Names are compared as the timer spells them in all four places.
     - unit tests with an escaped name
   * - I3
     - A rip-up whose rerouted net runs beside a failing path, or a net that
       the router moved unasked, is never blamed, so the check removes
       candidates near the path and keeps the rip-up, round after round.
     - high
     - A rerouted net within 2.52 µm of a failing path's wire on its own
       layer, or crossing one on a neighbouring layer, blames the candidate
       that ripped it, and a net moved unasked on or beside the path blames
       the rip-ups within 10 µm of it. After the third round every rip-up is
       still taken out.
     - unit tests of the beside blame; not yet run at full size
   * - I4
     - The quarter-yield rule fell back to the same causes, and a second
       cause needed a quarter of the drop alone, so a tile with feed 3.31,
       rail 1.11 and stack 0.99 of 5.55 mV got the feed remedy for ever.
     - high
     - The pattern is offered when rails and stacks together hold a quarter
       of a tile's drop, and a tile past its own causes moves to its next
       untried cause by share.
     - unit tests of the dense trigger and the yield rule
   * - I5
     - A failed route on a net that the router moved unasked drops the later
       half of the rip-ups, which is not a bisection, and failed routes use
       up the timing rounds.
     - medium
     - The rip-ups whose ripped nets lie within 10 µm of the failed net's
       wiring at the start are taken out, the later half only when none
       does, every rip-up at the third failed route, and failed routes are
       counted apart from the timing rounds.
     - unit tests of the blame; not yet run at full size
   * - I6
     - Retimes counted in commits with no spacing can make the selection
       longer than its hard stop at full size, so the stop would decide the
       result.
     - medium
     - The memory controller's batch budget is set from a timed full-size
       pass, whose record shows whether it ends on its budget.
     - the tool's full-size record
   * - I7
     - Variants of a pattern piece may shift onto the other net's slots, and
       the variant limit could be passed inside one candidate.
     - low
     - The limit is kept inside the loop. Shifted variants still go through
       the claim and the rules check like any candidate.
     - unit test of the variant limit
   * - I8
     - The rip-up margin reads only the paths that the guard tracks, so a
       ripped net on a hold path below the horizon is not held back.
     - low
     - Not fixed; the check after the route times every endpoint.
     - the check after each route
   * - I9
     - A checker marker that the start already has fails every route.
     - low
     - Not fixed; the memory controller's start has no marker.
     - known issues
   * - F1
     - A via pad held by metal of its own net adds no edge to its own
       candidate's check, but the rules pass measures claimed pieces
       against it, so a lane piece claimed first loses to the next piece's
       TopVia1 pad 1.01 um away (53 candidates in memory controller attempt
       6, 26 in ECC attempt 1).
     - high
     - Claims and built straps check the claimed metal near their via pads
       as the rules pass does.
     - test_own_net_claims.py; no rules-pass removal in ECC attempts 2 to 5
       and memory controller attempt 7
   * - F2
     - Port delays set at the registers' mean clock arrival move with any
       load on the clock tree, and neither the estimate nor the path rows
       saw that: ECC paths from reg_valid lost 0.44 to 0.48 ps against a
       0.17 ps band while their own nets took 2 aF.
     - high
     - Each clock net gets its share of the registers behind it, and port
       endpoints are charged the shares of clock delay.
     - test_mean_arrival.py; ECC attempt 5, whose check passed first time
   * - F3
     - With ``past_limit = "timing"`` a net 0.69 to 0.97 fF past its limit by
       our reading, which the judge counts as inside it, was freed and went
       past at the judge.
     - medium
     - A band past each limit is held like a net under it.
     - test_limit_band.py; memory controller attempt 7, no pin newly past
   * - F4
     - After the third timing round every offending candidate goes without
       rework, and when the loss is not on any candidate's nets (F2) that is
       nearly all of them (248 and 250 on the ECC datapath).
     - high
     - Not fixed beyond F2, which removes the case seen.
     - known issues
   * - F5
     - ``memctl-fix`` listed pass, judge and checks as prerequisites, so under
       ``memctl-all``'s ``-j 2`` the judge started before the pass ended and
       the release run failed.
     - medium
     - The fix targets run their steps in turn.
     - release record (release 1.1 run); make -n of the targets
   * - F6
     - A rip-up of a net held to a limit moves its load by femtofarads, far
       past the noise allowance.
     - medium
     - A net held to a limit needs 5 fF and 20 ps of room to be ripped.
     - test_rip_limits.py
   * - G1
     - Crediting the capture clock at 0.905 from the coupling estimate, which
       is an upper bound (3 to 4 times OpenRCX on the calibration's trials),
       lets a credit cancel another net's charge: a leaf credit of 4.40 ps
       estimated against 3.01 ps measured admitted a path that lost
       0.789 ps against a 0.48 ps allowance, and a credit pooled in TNS
       let 24 ps of data charge through at a 2.3 ps spend.
     - high
     - The credit was withdrawn. Setup stays charged on the launch side
       alone, which can only overstate.
     - test_mean_arrival.py (the one-sided charge); ECC attempt 6, judged
       with the credit, gained nothing from it
   * - G2
     - A net common to the launch and capture clocks still costs setup
       through the clock slew, which changes clock-to-output and setup time
       and which common-path removal leaves: 0.567 ps/fF measured on a
       shared leaf where the credit's rule charged nothing.
     - medium
     - Withdrawn with G1. Common nets kept their full charge until
       commit adf3b51, which charges a register's shared clock nets to
       neither check. The slew case of this row then came back: on a
       small tree the timer loses 2.83 ps of setup for 5 fF on a shared
       leaf, against 0.007 ps charged (open, known issue in the README)
     - test_mean_arrival.py, test_spec_common_clock_timed.py (three strict
       expected failures)
   * - G3
     - Where the reference pin of ``at_mean_arrival`` stays put, an input
       path's launch moves with the whole clock path of that pin and gets no
       common-path removal, so a branch with a share of 0.5 that holds the
       pin weighs about +0.1 and not 0.5 - 0.905. An output's credit on a
       net off that pin's path is likewise a phantom.
     - high
     - Withdrawn with G1. The shares charge the launch side only, as
       before.
     - test_mean_arrival.py
   * - G4
     - The clock chain stops at a clock mux or gating cell, so the port net
       above it has no share and a capture credit on it is never offset
       (the memory controller's ``mem_*`` inputs in func), and a port-driven
       net takes the worst slopes of any driver.
     - high
     - Withdrawn with G1. The chain through a mux is a listed miss (strict
       expected failure in test_mean_arrival.py).
     - test_shares_through_clock_mux (expected failure)
   * - G5
     - A credit taken on eight tracked paths survives where a ninth,
       untracked path to the same endpoint shares the leaf, and where a
       second clock reaches the endpoint through a mux (the largest weight
       is taken only over paths that name the net). Generated clocks,
       bounds set with ``-ignore_clock_latency`` and a rise launch against a
       fall capture break the rule likewise.
     - medium
     - Withdrawn with G1.
     - none needed while no credit is taken
   * - M1
     - A read-data FIFO at the ordering document's depth (64 words of 135
       bits) costs about 28,000 cells in flip-flops, more than the rest of
       the block, and buys nothing: runs with 4 and 64 words took the same
       cycles, since the pins and the host port already bound the reads in
       flight.
     - high
     - Keep the 4-word FIFO with its read credit, amend the ordering
       document, and model the credit with a planted overflow.
     - ``make model``: messages with the credit and a one-word read data
       FIFO (4.9 million states, 90 s) finds no error, and
       messages_no_credit and messages_credit_at_push report the overflow.
       Bench read_burst_room passes at both sizes, but a copy of the RTL
       with the credit counted from the push passed it too, because the ROB
       pops the FIFO almost every cycle, so only the model shows the
       overflow
   * - M2
     - An age cap alone cannot bound a request's wait: with a refresh
       interval of 1 and tRFC 8, tRCD from 7 up completed no read in 3,000
       cycles, and a write miss behind a stream of read hits waits until the
       reorder buffer fills.
     - high
     - Enforce register ranges (every run passed at tRFC + tRCD at most
       16 refresh intervals less 3), let the cap override the pending-hit
       rule for the oldest entry's bank, and state the bound as a formula.
       As built, the register file clamps TRFC + TRCD + 8 ≤ 16 · REFI (3
       cycles of pipeline, 5 for the FIFO's room behind the REF), and the
       override covers only a row that has served a column command, since
       a capped miss otherwise closed a row before its opener's column
       command.
     - ``make model``: pipeline (3.6 million states, 165 s) with a wait
       limit of 27 cycles, exact by pipeline_wait_bound, and
       pipeline_no_cap and pipeline_cap_closes_unused_row fail as they
       must. The bench checks every request against the specification's
       bound in all runs at both sizes (longest wait 27% of its bound), and
       write_starved_by_reads fails on a copy with the cap disabled;
       capped_beside_opener, capped_beside_write_opener and the clamp
       checks of ``+test=regs`` pass. Reduced block judged with
       ``--only function,logic``: pass, mutants 28 of 30
   * - M3
     - Pipelining the pick behind the one-stage bypass issues ACT twice to
       one bank, and REF with a bank just opened by a pick in the new stage.
     - high
     - Hide the entries and banks of both stages, issue REF and PREA only
       when both are empty, and run the pipeline model with three stages.
     - ``make model``: the three-stage pipeline model passes, and
       pipeline_no_stage2_hide (a second ACT inside the first one's timer)
       and pipeline_ref_beside_pick (REF with a bank open) fail as they
       must. Bench act_bypass and refresh_beside_pick fail on copies of the
       RTL without those rules. Full block routed and judged (start
       record, run ``memctl-start``): setup WNS +0.224 ns and TNS 0 at the
       slow corner with 5% derates in both modes
   * - M4
     - Registering the SRAM ports adds a stage that the command FIFO's room
       and the read credit do not count, so a full FIFO can take one more
       command and the host can get the previous line.
     - medium
     - One in-flight count for room and credit, the return load delayed by
       the added latency, and a push-while-full assertion.
     - ``make model``: messages_room_at_push reports a push into a full
       command FIFO. The bench passes at both sizes, and fails on copies of
       the RTL whose room leaves out the push stages (the FIFO's assertion
       reports a push into a full FIFO) or whose ROB loads its line a cycle
       early (the host gets the previous line). Reduced block's timing
       judged with ``--only timing``: no SRAM pin past a limit at the three
       corners. The full block's start judged in full has one SRAM input
       (A_DIN[11] of u_host.g_rob[0]) and five logic pins past their limits
       at the slow corner (start record, known issues)
   * - M5
     - About 65% utilization needs 14 pad slots a side, not 13, since the
       start grew 39.7% over its synthesis area and the sizing rule leaves
       out the core ring's margin.
     - medium
     - Size the die from the area after the flow and the ring's margin,
       and rebuild the pad plan. The rule takes the N nearest 65%, because
       rounding up gives 15 slots and 57%.
     - ``make memctl-pads`` with 14 slots. The routed start comes to
       67.1% of the core (start record), derived in the floorplan
       document. ``make memctl-sources`` on the routed start wrote the same
       sources as the clock-tree database had, and the reduced block's
       came out unchanged
   * - C1
     - Periodic host writes starve the scrubber: with write-backs dropped
       whenever a host write uses the port, a host writing every 17 cycles
       against a scrub step of 17 dropped 301 of 302 write-backs, and a
       planted single error was never corrected.
     - high
     - The scrubber holds its read in the cycle that a write's last beat is
       taken and the next one, so no write-back is ever dropped.
     - bench run ``starve`` (seen to fail on the old drop rule)
   * - C2
     - The specification and the RTL disagreed on the host port (word width,
       depth, frame lengths, status byte, return timing), so the
       specification's own example frame was misparsed.
     - high
     - The specification states the four-lane word, and the bench sends its
       example frame byte for byte.
     - bench run ``single``
   * - C3
     - The clock period was 8 ns in the specification and 10 ns in the
       design file, the judge's limits and the bench, which moves power and
       drop by about 20%.
     - medium
     - One period, 10 ns, everywhere.
     - ``make ecc-period``, which compares 13 statements of it
   * - C4
     - The cell count, and with it the pad count and utilization, was taken
       from a rough synthesis; the flow's synthesis gave 33,072 cells at 8
       words against the planned 24,000.
     - medium
     - The store holds 4 words (22,331 cells), and the pad slots follow from
       the flow's area.
     - the start record (cells, utilization, pads)
   * - C5
     - The error location, syndrome and kind registers are read as separate
       frames and the record is rewritten nearly every cycle, so the three
       reads describe one word in 0.33% of cycles.
     - medium
     - The first error is held until its status bit is cleared.
     - bench run ``regs``
   * - C6
     - Counters recount persistent errors, wrap, tear across two byte reads
       and lose events on clear.
     - medium
     - Counters saturate, a low-byte read latches the count, a write clears
       only what was read, and an uncorrectable word counts once.
     - bench runs ``regs`` and ``workload``; saturation itself is not reached
       by any run
   * - C7
     - The workload does not make the correction logic switch every cycle
       (about 2% of cycles carry a correction).
     - low
     - The specification gives the measured rates and says that the port
       cannot keep the correction busy.
     - the workload run's figures
   * - C8
     - A triple error cannot be reached from the ports and its outcome was
       unstated, so a decoder that takes every odd syndrome as single would
       survive.
     - low
     - The outcome table is in the specification, and a unit bench of the
       checker applies every syndrome and every error of up to three bits.
     - ``make ecc-check-bench``
   * - C9
     - The host's obligation after a reset was unstated, so a frame resumed
       after a reset misaligns every later frame.
     - low
     - Both masters restart with a header or address beat after a reset.
     - bench run ``reset`` (reset in mid-write and mid-register frame)
   * - H1
     - The room step was to be kept only if every view stayed at least as good
       as at the start. The unedited round on the netlist drop already loses
       2.168 ps of bypass/slow hold WNS, so a step that gains 4 ps in
       func/slow alone is refused and the method never acts.
     - high
     - The step is measured against its own saved database. A net is kept
       when its protected endpoints gained and every view stays within its
       allowance of the start's WNS and TNS, and failing nets are taken out
       one round at a time.
     - ``test_room.py`` (one slower net taken out, the rest routed again
       from the start); the room rounds in the full-size attempts' logs
   * - H2
     - Protecting hold views works against hold. Rerouting the data nets of
       endpoints just above the 50 ps hold margin with double spacing makes
       data arrive earlier, and one such net refused the whole step.
     - high
     - Setup views only are protected. A net's speed-up, bounded by its whole
       coupling capacitance at its fast-corner delay slope, is charged to the
       hold endpoints it reaches, and a net without that margin is left out.
     - ``test_room.py`` (hold charge); the report's list of nets left out
   * - H3
     - A fixed window misses the endpoints that stop the pattern. With
       func/slow WNS at 253.5 ps and a 20 ps window, an endpoint at 290 ps
       whose path crosses two tiles is not protected, and selection stops on
       it as release 2.0 stopped on the first tier.
     - medium
     - Every setup endpoint that the whole planned pattern would take below
       its floor is protected, its charge summed over every tile.
     - ``test_room.py`` (a path across two tiles); the count of protected
       endpoints in the full-size records
   * - H4
     - With a room step per tile, the fixed steps, three checks after routes
       and seven room steps leave about 2 minutes for selection, against
       56 batches of 36 s in attempt 3.
     - high
     - One room step for all planned tiles before the first batch, a
       retime that reads back only the fanout cones of the changed nets, and
       the batch budget set from measured step times with the room step
       counted.
     - the step times in the full-size record, timed with no other full-size
       job on the machine
   * - H5
     - The unedited round left ``place15462/X`` 5.4 aF below its start load
       of 302.3 fF. Holding start pins to what the round leaves makes the
       unchanged start fail and refuses every candidate that loads the net.
     - medium
     - A pin past a limit at the start is bounded by its start figure plus
       the largest move that the round made on any such pin, in either
       direction (``past_limit_move_pf`` and ``past_limit_move_ns``).
     - ``test_past_limit_move.py`` (2.622 to 2.641 ns and 306.3 to 310.4 fF
       refused, 5.4 aF either way accepted)
   * - H6
     - Comparing a protected net's wires after a later route cannot see a
       neighbour that moves into the free track beside it, so its load
       returns and the check removes candidates far from the cause.
     - medium
     - The room nets are held as fixed wires in later routes and keep their
       spacing rule. After every later route their wires and their extracted
       load are compared with the room step's, and a change is blamed on the
       rip-ups beside them.
     - ``test_room.py`` (a load rise past the estimate and 0.5 fF, moved
       wires)
   * - K1
     - The room route's timing drops an endpoint, the step counts it as
       unchanged and keeps the route, and the first later check raises on the
       same endpoint, so the pass dies after its whole selection.
     - high
     - Once a room base is adopted, every check counts an unreported endpoint
       as unchanged.
     - ``test_room.py`` (endpoints left unreported or unconstrained)
   * - K2
     - A retime still writes every endpoint, every net's limits and every
       tracked path and rebuilds the ledger, which is the cost that H4
       measured.
     - high
     - A retime reads back only the fanout cone of the nets whose load
       changed; on the netlist drop most cones hold more than half the nets
       and are read in full, and a retime still takes 14 to 22 s.
     - ``test_retime_cone.py``; the retime times in the timing document
   * - K3
     - Endpoints that fail at the start have no floor, so the plan never
       protects them, although the view's WNS budget refuses the pattern beside
       them (the first release's start had 124).
     - high
     - None; neither second-release start has a failing endpoint. Listed in the
       known issues.
     - none
   * - K4
     - A clear lane piece that clashes with a taken lane or is banned still
       hides the clocked piece beside it, batch after batch.
     - medium
     - Only a clear piece that the batch could take hides a clocked one, and
       each hidden piece is counted once.
     - ECC datapath attempt 10 was run before this fix; no test
   * - K5
     - A Metal5 strap along a rail is priced with one stack of pads at its
       middle, against the 20 stacks that its batch builds, so coupling on
       Metal2 to Metal4 is under-priced.
     - medium
     - None yet (known issues).
     - none
   * - K6
     - The replay checks the room nets' wires only, so a neighbour that the
       replayed route put elsewhere goes unseen.
     - medium
     - The replay hashes every signal net's routing rows after the room route.
     - ``test_room.py`` (format 3 round trip); no replay was run at full size
   * - K7
     - ``room_max_nets`` above ``reroute_max_nets`` makes the router refuse the
       room route with an uncaught error.
     - medium
     - The room step's router takes its own limit.
     - configuration of both blocks (200 and 800)
   * - K8
     - One router marker between two nets that were moved unasked takes out
       every room net.
     - low
     - None yet; the main loop's blame by distance is not used here (known
       issues).
     - none
   * - K9
     - A net that the router left as it was failed a round in which every view
       held.
     - low
     - Such a net leaves the step without failing the round.
     - ``test_room.py`` (a net left as it was)
   * - K10
     - Planned tiles one above the other price the overlap of their margins
       twice.
     - low
     - None; the charge is an upper bound, so it protects more endpoints than
       needed.
     - none

Endpoints charged through the clock tree
----------------------------------------

A reviewer who had no part in the headroom step's rule for endpoints charged
through the clock tree (the tool's timing document, section "Headroom
step") worked cases through ``room.plan`` and found L1 to L4. The unit
cases are in ``test_review_clock_room.py``. No pass was run for this
review. On a random index of 240,000 signal wires the clock nets' own index
priced 5,000 straps in 1.4 s, against 3.6 s for the full index.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - An endpoint that both patterns reach gets the larger of its two
       charges, never their sum. ``e_both/D`` lies 5 ps above its floor and
       takes 3 ps on its data net ``nA`` in a rail tile and 3 ps on its
       launch clock under a strap tile. Neither charge alone protects it, so
       ``nA`` is not rerouted, although together they take the endpoint 1 ps
       below its floor and the selection stops there as it did before the
       step.
     - medium
     - Fixed. The plan prices one load, the rail and stack pattern's on
       the data nets plus the clock load over every hot tile, so the two
       charges add.
     - ``test_review_clock_room.py`` (data and clock charge add)
   * - L2
     - The hold rule reads only the fast corner's tracked hold paths, while a
       net of a clock-charged endpoint is now taken anywhere, including on
       register paths whose slow hold endpoints lie within the guard of the
       view's hold WNS and so only half the allowance above their floors
       (0.085 ps on the ECC datapath). ``hB`` reaches ``h_slow/D`` only in
       the slow corner's paths and is chosen with no hold endpoint listed,
       against a speed-up bound of 8.8 ps. The room check tests the floors
       of listed endpoints only, so ``h_slow/D`` can end below its floor
       inside the view's allowance. Once the room result is adopted, the
       ledger then refuses every candidate that loads its capture clock,
       the root clock nets included.
     - high
     - Fixed. The hold endpoints reached at every timed corner are listed,
       so the room check after the route holds the slow ones to their
       floors too. The speed-up is still weighed before the route at the
       fast corner alone, as the plan has it.
     - ``test_review_clock_room.py`` (slow hold endpoint listed)
   * - L3
     - The plan prices the clock load of the pattern over every hot tile
       for setup views only, and the hold rule weighs a net's speed-up
       against the start's margin alone. ``h_cap/D`` is 12 ps above its
       floor at the fast corner and captures on ``clk_a``, which that
       pattern loads by 10 ps at the fast corner. ``hB`` and its 8.8 ps
       speed-up pass, which can leave 3.2 ps for the 10 ps of clock load, so
       the room step uses up the hold room that the metal over ``clk_a``
       needs later.
     - medium
     - Fixed. A fast hold endpoint's margin is taken less what the clock
       load over every hot tile takes from it.
     - ``test_review_clock_room.py`` (capture charge reaches the hold
       endpoint, and counts against its room)
   * - L4
     - When no tile has a rail or stack cause, the plan records 0 tiles and
       0 priced shapes even though the pattern over every hot tile protected
       endpoints. The case's one strap tile protects ``e_clk/D`` and
       ``hB`` is chosen. On the ECC datapath the log and the report
       therefore read "protected over 0 planned tiles", and the size of the
       pattern that was priced is recorded nowhere.
     - low
     - Fixed. The plan keeps the tiles priced for their clock load, the
       shape count holds both patterns, and the report gives
       ``clock_priced_tiles``.
     - ``test_review_clock_room.py`` (plan figures)

Retime ceiling
--------------

A reviewer who had no part in the retime ceiling (the tool's timing
document, section "Retime") worked cases through ``Guard._ledger`` and the
check loop and found N1 and N2. The unit cases are in
``test_review_retime_ceiling.py``. No pass was run for this review, and the
cone cases on memctl_small were not run because they need its build.

Several cases held. An endpoint whose annotated candidate a failed check
took out comes back to its base slack at the next retime and no further,
which is right, since the base holds no candidate. The floors come from the
start and lie at or below it, so with the start as the base every endpoint
keeps the room between its floor and its start slack. Each endpoint is
capped on its own, so a view's WNS and TNS are built from capped slacks and
one endpoint's gain cannot offset another's loss. The views keep the
start's endpoints, so ``View.carry`` still finds the same list. An endpoint
unconstrained at the start gets no view, and one that the base lacks is
held at the start. The fast corner's views are capped like the slow ones,
and the typical corner has none. On 20,000 endpoints in eight views the
ceiling takes 0.09 s a retime on one core, against 16 to 19 s for a retime
on mac. Load on a setup path's capture clock is never charged at admission
and never lifts the endpoint above the base at a retime, so it is not
counted twice. N1 shows how it can still pay for the path's data load.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N1
     - The ceiling caps a retime's whole figure, so a gain that the timer
       shows on the side of a path that helps the check still pays for load
       charged on the other side, one retime later. Hold endpoint ``w/D``
       starts at 12.5 ps with its floor 10 ps lower. Its launch clock shows
       0.87 ps of gain at a retime, held at the start. 9.5 ps of capture
       clock load then leaves 0.5 ps, and 1 ps more is refused. At the next
       retime the timer gives 3.87 ps, below the ceiling, and the 1 ps is
       admitted, so 10.5 ps is charged against 10 ps of measured room, as
       before the change. Setup behaves the same with a capture clock gain
       and data load, and a candidate that loads a setup path's capture
       clock more than its data is charged at admission and not at all
       after the retime. With ``w/D`` setting the hold WNS and the ECC
       datapath's 0.17 ps budget, 0.25 ps is admitted.
     - high
     - Fixed. The ledger records, for every tracked path, the nets on the
       side that helps the check and not on the charged side. Where the
       timer holds load on such a net since the base, a retime holds the
       endpoint at no more than its base slack less the ledger's charge for
       every load on its charged side. In the case above ``w/D`` is held at
       3.0 ps and the 1 ps is refused. An endpoint with no load on its
       helping side keeps the timer's figure under the base.
     - ``test_review_retime_ceiling.py`` (phantom gain spent across
       retimes, for hold and setup, and from the WNS budget), and
       ``test_retime_ceiling.py`` for the ceiling at the base
   * - N2
     - The timing document's reason for the ceiling does not hold. If the
       estimate overstated the delay added to the launch and capture clocks
       by the same factor k, the timer's gain k(L − C) would have the sign
       of the extracted gain L − C, and extraction would show a gain as
       well. The ECC datapath's run record (attempt 11) gives the cause
       that was seen, the estimate's load on the launch branch being worth
       more than on the capture branch.
     - low
     - Fixed. The timing document now gives the cause that was seen.
     - none

Bar 1 in a release and a held-out block
---------------------------------------

A reviewer who had only the requirements and the plan for the work after
release 2.1 (bar 1 in a release, and a block that the tool was never tuned
on) worked cases through it and found P1 to P5. Four were accepted as
stated and P1 in part.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The bar compares the block's worst drop over both nets with the
       baseline's worst, so a result can pass while one net stays above its
       own baseline figure. On the memory controller's netlist drop the
       baseline judged 2.41 mV on VDD and 2.49 mV on VSS, and 2.45 and
       2.40 mV would pass the gate of 2.49 mV. On the ECC datapath the pass
       at c0eda8d judged 5.53 mV on VSS against that net's 4.94 mV.
     - high (accepted in part)
     - The bar keeps the reading that every release has used, the block's
       worst drop over both nets against the baseline's lowest judged worst
       drop. Every record and the README show each net beside its own
       baseline figure as well, so the stricter reading is never hidden.
     - The ceiling's record and the release tables, with both readings
   * - P2
     - Bar 1 on the ECC datapath rests on 0.02 mV. The pass at c0eda8d
       judged 5.53 mV against 5.55 mV, a fourteenth of the solver's 5%
       agreement, and stopped on hold floors at the slow corner of
       registers 9 ps above that view's WNS, each allowed 0.085 ps. A
       bounded room route may keep fewer protected nets, and the retime
       ceiling refuses a strap over both clock branches for its capture
       side's charge.
     - high
     - Bar 1 on the ECC datapath is claimed only from a pass of the
       release's own commit from a clean checkout, judged again after the
       route, floor and retime changes. In a view that passes with no TNS
       the guard near WNS comes from the estimate's measured error instead
       of a fixed 10 ps.
     - ECC attempts 13 and 14 (ECC record): attempt 13 with the changes
       judged 6.35 mV, and attempt 14, which also stops charging clock
       nets common to launch and capture, judged 4.98 mV. The release run
       is still to come
   * - P3
     - A ceiling run before the budget changes keeps the 20 batches and the
       451 refusals of the bound on the start's pins past a limit, stops on
       its budget near 2.7 mV, and the remedies are then changed though none
       ran out of candidates.
     - medium
     - ``pardalote fix --diagnostic-ceiling`` turns the timing guard (with
       that bound), the batch budget and the hard stop off, so only the hot
       spots' own candidates end the selection. Its record gives each open
       tile's reason and the batches used, and only tiles that stopped
       because nothing helped change their remedy.
     - ``make memctl-ceiling`` and its record in the tool's full-size
       record (50 batches, both hot spots left with no candidate helping,
       their remedies widened), and ``test_spec_budget.py`` for the
       budget that the option turns off
   * - P4
     - A wall-time cap on the room route makes the change list depend on
       the machine. A cap that allows three routes of 8 minutes cuts the
       third group where each takes 10 minutes, its nets keep their
       neighbours, and the selection refuses straps beside them.
     - medium
     - The room route's bound is counted in groups and router iterations,
       set once from a measured route and recorded in the settings. Wall
       time stays the pass's hard stop only, with status open.
     - ``test_determinism.py`` (room route on, one group on the reduced
       block), ``test_spec_room_route_built.py`` (two groups, one undone
       alone) and ``test_spec_room_groups.py`` (a clock that jumps ten
       hours at every reading keeps the same nets)
   * - P5
     - A hand-set batch budget cannot be written for a block that the tool
       has not seen. The third block would carry the 20 batches derived from
       the memory controller's own passes, and a miss there could not be
       told from its budget.
     - medium
     - The tool sizes its batch budget from the plan that it prices before
       the first batch, counted in batches, by the rule that the user guide
       gives, and no block file sets a figure.
     - ``test_spec_budget.py``, ECC attempts 13 and 14 (28 and 33 of 90
       batches). The memory controller's pass with the rule and the third
       block's held-out pass are still to come

Resets, bank timers and the register bus phase
----------------------------------------------

A reviewer who had no part in them and had only the requirements and the
specifications reviewed the test blocks' reset scheme, the bank timers at
the pins, the refresh keep rule and the filter bank's register bus phase,
and found S1 to S16. Only S9 changed the RTL, because it lost data with
any short bus reset. Where another case would need an RTL change, the
specification states what the design does and the condition under which
its guarantee holds.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - ``rst_ctl_n`` is low for 1.02 clk_ctl periods, falling 0.1 ns before
       one edge and rising 0.1 ns after the next. Both samples of the
       flush synchroniser can resolve high, so no flush happens, while the
       asynchronous copy drops ``host_ready``. The host starts again at
       beat 0, which the unflushed frame takes as its next beat.
     - high
     - Every reset pin must stay low for at least two full cycles of its
       domain's clock, with the clock running. The memory controller's
       specification also states that the asynchronous copies and the
       flush are released independently, each at the second or third edge,
       and that every port waits for both.
     - text only; no test (zero-delay simulation samples every pulse).
       Every reset pulse of the memory controller's bench now lasts two
       full cycles
   * - S2
     - The specification said that a command issued before the flush still
       reaches the memory, while the flush clears the push stages. A RD
       issued one edge before the flush would carry the new epoch if it
       were kept.
     - medium
     - The RTL clears the push stages. The specification now says so, and
       that only commands already in the command FIFO reach the memory.
     - reset_at_push and reset_at_pop (``+test=directed_reset``)
   * - S3
     - The count point of NRD, NWR, NACT and NREF was not stated. Reads in
       the command FIFO at a memory-side reset are counted but never reach
       the device, and commands in the FIFO at a controller reset reach it
       after the counters have restarted. counters_across_resets resets
       from idle only.
     - medium
     - A command counts when stage 3 issues it and stays counted if a reset
       removes it. After ``rst_mem_n`` the counters exceed the device's
       count by at most FIFO + 2, and after ``rst_ctl_n`` the device
       receives at most FIFO + 1 commands counted before it.
     - counters_mid_traffic (``+test=regs``), new
   * - S4
     - The ordering document's row for a memory-side reset empties the
       queues and the ROB in the same instant as the FIFOs, against the
       specification's flush at the second clk_ctl edge.
     - medium
     - The row is written again: the FIFOs, the count of reads in flight
       and ``host_ready`` at once, the flush at the second or third edge,
       and nothing that the scheduler issues in between enters the FIFO.
     - text only; no test. mem_reset_mid_traffic and rob_full_reset
       (``+test=directed_reset``) cover the behaviour
   * - S5
     - With REFI 16, TRCD 3 and TRFC 245 a REF loads 256 cycles. REFI 32
       and then TRCD 255 written while TRFC runs are in range, yet the
       first ACT issues with 9 cycles left and refresh closes its row
       before its RD.
     - medium
     - No RTL change, which a clamp against the loaded REFI or a reload on
       a REFI write would need. The specification states that the range
       keeps every setting live, and that W holds, from the first REF
       issued after the last write of REFI, TRCD or TRFC, with this case
       as its example.
     - text only; no test
   * - S6
     - The longest REF-to-REF spacing at the pins was not given. With REFI
       1 and TRAS 255 an ACT just before refresh falls due holds the PRE,
       so a user cannot size REFI against a device's refresh period.
     - medium
     - The specification derives R = 16 · REFI + C + TRP +
       m · (NBANK · (3 + COLN + L) + 2) + 6 · D + 24, 1,982 cycles with the
       reset values at full size.
     - every run of the memory controller's bench fails a spacing past R
       (longest 671 of 2,112 cycles at full size and 594 of 996 reduced,
       in ``+test=full``)
   * - S7
     - The host port's example sent line 0x1234 as five beats from 0x0,
       but with 15 address bits the frame is four beats from 0x1 (0x9 for
       a write).
     - medium
     - The example is corrected.
     - text only; no test. The bench builds its frames from the table
   * - S8
     - A coefficient write issued in cycle t reaches the filter bank's SRAM
       at the end of t + 1. ``rst_n`` clears the write flip-flop at once, so
       an assertion just before that edge changes the enables inside the
       macro's setup window.
     - medium
     - The reset table states it: a write that meets the assertion is
       dropped, or, within the macro's setup and hold window, leaves the
       word it addresses undefined. No other coefficient changes.
     - text only; no test (zero-delay simulation shows no window)
   * - S9
     - A CHIGH read cut by ``rst_reg_n`` after its request reached clk
       moves CADDR and overwrites CLOW, but the master gets no data, and a
       retry returns coefficient CADDR + 1. A bus reset that ends within
       eight clk cycles of the address beat also lets the cut read's
       acknowledge, raised seven or eight cycles after the beat, end the
       next access with the cut read's high byte.
     - medium
     - The reset table states the read's effects, and the master writes
       CADDR again after a bus reset. The RTL is changed for this case
       (commit 3d49ea3). A coefficient access raises its acknowledge only
       while its request is still seen, so a cut access never ends the
       next one, and the reset may be of any length.
     - chigh_read_cut and chigh_write_cut in ``+test=reset_reg`` and
       ``+test=reset_reg +test_mode``, both sizes, with resets of 1 to
       80 ns. The test-mode runs fail on the RTL before the change
   * - S10
     - The register bus is budgeted at clk_half's arrival, but a master on
       clk has only ``reg_phase`` and the offset of clk_half behind clk was
       not given.
     - medium
     - The specification gives the arrivals from the start's judge run,
       offsets of 1.08, 0.67 and 0.44 ns at the slow, typical and fast
       corners, and the master's budgets from clk's edge.
     - the start's judge run; no test of a master
   * - S11
     - Whether a controller flush keeps the record of commands on their way
       was not stated. With a WR frame on the pins, an ACT in the command
       FIFO and a two-cycle ``rst_ctl_n``, a lost record would let the PREA
       follow the ACT too soon.
     - medium
     - The record is kept. It is found again every cycle from the stages
       and the FIFO's words, so after the flush it holds the FIFO's
       commands, and the PREA waits for the ACT and TRAS. The reset table
       lists it.
     - ctl_reset_mid_traffic (``+test=directed_reset``) and
       counters_mid_traffic (``+test=regs``), with the device's timing
       check
   * - S12
     - W used RL, COLN and NBANK without defining them. D of 191 and 49
       implies RL = 3, while the fourth cycle after the RD reads as 4.
     - low
     - The terms table defines all three, RL as 3 with the first nibble
       RL + 1 cycles after the RD's first beat.
     - every run's wait-bound check, which uses the same terms
   * - S13
     - The refresh range held "at any ratio", yet the run at
       ``mem_ns=13.7`` left refresh_limit out as derived for a faster
       memory side. The command FIFO was said to drain faster than the
       scheduler fills it, which is false at equal clocks.
     - low
     - The argument holds at any ratio and says why, refresh_limit runs in
       every random run, and the clock limit's reason is m = 1 alone. The
       room check, not the ratio, keeps the FIFO from overfilling.
     - refresh_limit in ``+test=random +seed=3 +mem_ns=13.7``
   * - S14
     - Reset releases were given as exact edges, but a pin that rises
       within the first flop's window releases an edge later, and the
       filter bank told the master both to count edges and to take them
       from ``reg_phase``.
     - low
     - Second or third edge in both specifications (``in_ready`` fifth or
       sixth, ``reg_ready`` fourth or fifth), and no port asks for counted
       edges.
     - text only; no test (the benches release between edges)
   * - S15
     - ``reg_phase`` is high through the core reset with no edge of
       clk_half, and it is set at once when ``rst_n`` falls, against its
       own definition and the port timing rule.
     - low
     - The Ports table states the reset exception, and the timing rule
       excepts the asynchronous set.
     - text only; no test
   * - S16
     - The memory controller's table of mutant survivors is stale: it says
       the bench's device does not time commands and no run works at the
       range's limit.
     - low
     - The survivors table is written again from the next judge run of the
       start.
     - the next judge run's mutants check
