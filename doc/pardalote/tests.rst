Unit tests
==========

The unit tests pin pardalote's behaviour to its documents. Every expected
value comes from a document or from hand working, never from running the
code, and the arithmetic sits in a comment block above the test that uses it.
Inputs that we wrote are in ``tests/cases``: block configurations, pad plans,
small grid dumps in the layout of the Data formats document (section "Grid
dump"), and an OpenROAD script for the solver agreement case. The tests run
with::

   build/venv/bin/python -m pytest -q tests/unit

They need the project's venv, OpenROAD on the path, and ``$FLOW_HOME`` for
the technology LEF and Liberty of IHP SG13G2. A missing tool or file fails
the test that needs it. The 471 tests that need no build take about 80 s on
two cores.

Tests marked ``needs_build`` work on the routed reduced memory controller
through its configuration ``blocks/memctl_small.toml``. They look for its
start in ``build/memctl_small/start`` (``6_final.odb``, ``slow.spef``,
``fast.spef`` and ``instances.tsv``), and when a file is missing they fail
with a line that names it and the make targets that build it (``make
memctl-small memctl-small-judge``). They are never skipped. CI runs them
with ``-m needs_build`` after the build, and the rest with ``-m "not
needs_build"`` before it. One fix pass is shared by every test that needs
its output, and the R2 test runs one of its own. On the reduced block the
16 of them take about 50 minutes on two cores.

Inputs
------

==================================  =========================================  ========================================
Test                                Pins                                       Source
==================================  =========================================  ========================================
``test_config_fault_refused``       74 faults in the configuration, one at a   Inputs, "Block configuration" and
                                    time: unknown keys, wrong types, booleans  "Errors and exit status"
                                    as numbers, missing keys, supply nets,
                                    ranges, both or neither target, budgets
                                    over 5% of VDD, variables, TOML syntax.
                                    Each gives status 2, one line naming the
                                    configuration, nothing written, and
                                    ``InputError`` with its path
``test_missing_file_named``         a missing referenced file is the one       Inputs, "Errors and exit status"
                                    named
``test_usage_fault``                an unknown command or a missing argument   Inputs, "Errors and exit status"
                                    gives status 2 and one line
``test_edge_values_accepted``       60 mV at 1.2 V, zero split gap, guard and  Inputs, "Block configuration"
                                    keep-out, a share of 1.0, integers
``test_drop_limit_follows_supply``  the limit is 5% of the power net's volts   Inputs, "Block configuration"
``test_budget_*``                   first match, per net, case-sensitive       Inputs, "Block configuration"
``test_hash_*``,                    the settings hash ignores comments,        Inputs, "Block configuration"
``test_portable_paths``             order, spelling, written-out defaults and
                                    the checkout's folder
``test_noise_bands_*``              the TNS, slew and capacitance noise bands  Inputs, "Block configuration"
                                    are read, and a negative or non-number
                                    value is refused with its key named
``test_policy_layer_against_lef``   a layer the LEF lacks, a cut layer, a      Inputs, "Checks against the database"
                                    wrong direction
``test_empty_*``,                   empty SDC and Liberty, a broken LEF        Inputs, "Checks against the database"
``test_not_a_lef``
``test_refused_plan``,              21 plans in ``tests/cases/pads/refused``,  Inputs, "Pad plan"
``test_refused_plan_by_check``      one fault each, refused with the plan and
                                    its line named, directly and by ``check``
``test_no_core_supply_*``           no core supply pad of the block's domain   Inputs, "Pad plan"; design review D4
                                    for VDD (an ``[iovdd]`` tag, another
                                    domain) or for VSS
``test_worked_*``                   the worked example, figure by figure       Inputs, "Worked example"; design review D4
``test_domains_*``                  pads before the first split on the walk    Inputs, "Domains"
                                    take the last domain named; the feeds
                                    follow ``pads.domain``
``test_functions``                  IO functions by tag and name, tags over    Inputs, "Lines" and "Pad plan"
                                    names, ``[nc]`` and ``NC``
``test_own_pitch_sets_run`` and     own pitches, spacers, blank lines, side    Inputs, "Die and outline"
others                              order, 100·N - 90, corner pads, the
                                    ring's geometry from the configuration
``test_worked_points``              feed points of the worked plan on a hand   Inputs, "Feed points"
                                    dump: 57 on VDD and 49 on VSS, with a
                                    clipped 45 um stretch and a 3 um one
``test_span_without_ring_wire``     the database is named                      Inputs, "Feed points"
``test_sources_file``               the judge's TOML fragment                  Inputs, "Feed points"
``test_power_*``, ``test_spef_*``   instance power faults and SPEF net names   Inputs, "Instance power"
``test_outline_disagrees_*``        one more pad on top and bottom is refused  Inputs, "Pad plan" (``needs_build``)
``test_*_not_in_database``          a SPEF net and a power instance that the   Inputs, "Checks against the database"
                                    database lacks                             (``needs_build``)
==================================  =========================================  ========================================

The case of design review D4, with unequal sides and a power split, is the
worked plan (``tests/cases/pads/worked.pads``). Its runs are 1400, 1200,
1000 and 1020 um, so the die is 1760 by 1380 um and the outline 1310 by
930 um from (225, 225). The comment block in ``test_padplan.py`` works every
cell and span, and the one in ``test_feeds.py`` every feed point.

Grid, solver and technology
---------------------------

==================================  =========================================  ========================================
Test                                Pins                                       Source
==================================  =========================================  ========================================
``test_strap_drop``                 a 10,000 um by 1 um Metal1 rail fed at     Grid model, "Network" and "Feeds"
                                    one end: 1349.92 ohm, 13.4992 mV at 10 uA
``test_strap_on_metal4_*``          the same on Metal4 with a macro pin        Grid model, "Network"
``test_parallel_*``                 straps of 1 and 3 um in parallel: 3.376    Grid model, "Network"
                                    mV, and a quarter of the current in the
                                    narrow one
``test_via_array_*``                Via1 arrays of 1 to 9 cuts: 20/n ohm,      Grid model, "Network" and "Grid dump"
                                    with and without the dump's array fields
``test_wire_limit``,                1 mA/um on Metal1 and 0.4 mA a Via1 cut,   Grid model, "Current density"
``test_via_limit``                  each loaded 1% under and 1% over
``test_adjoint_*``,                 the adjoint at the load is the driving     Grid model, "Solver"
``test_cause_shares_sum``           point resistance and zero at feeds, and
                                    the shares add up to the node's drop
``test_add_*``                      ``grid.add`` of a third strap: 1.930 mV,   Grid model, "Network",
                                    the old grid unchanged, a fresh build      "Metal1 as the judge builds it" and
                                    within 2e-8 V. A Via1 added onto a rail    "Feeds"
                                    (1.6445 mV), two onto a row of cells,
                                    joined in windows, and a Via4 whose node
                                    falls in a feed square and is held
                                    (5.2476 mV), each matching a fresh build
``test_strap_can_raise_*``          joining two rails lowers one cell's drop   design review R1
                                    from 13.50 to 8.13 mV and raises the
                                    other's from 2.70 to 8.07 mV
``test_floating_instance``,         an open rail, a feed on no wire, a cell    Grid model, "Network" and "Feeds"
``test_feed_on_no_wire``,           without a pin on the net, unplaced cells
``test_instance_without_pin``,
``test_unplaced_*``
``test_routing_layer``,             the LEF's figures as the reader returns    Grid model, "Technology"
``test_cut_layer``,                 them, the spacing table's strict
``test_spacing_table``              thresholds
``test_broken_lef``                 five broken statements, each refused with  Grid model, "Technology"
                                    file and line
``test_every_instance_within_*``,   our solver against ``analyze_power_grid``  Grid model, "Agreement"; design review
``test_worst_drop_within_*``        on the case of ``tests/cases/grid`` fed    D3
                                    through one 80 um span a net, at ten
                                    times its power: every instance within
                                    0.5 mV, worst within 5%
==================================  =========================================  ========================================

The agreement test builds the case block itself (0.3 s) and runs
``analyze_power_grid`` through its own script,
``tests/cases/agreement/psm.tcl``, not through the package, with feed squares
made as the Grid model document says the judge makes them. At the case's own
power the worst drop is under 0.5 mV, so no difference could fail the
instance bound, and the test runs at ten times that power. There the worst
drops were 4.432 mV (ours) and 4.427 mV (OpenROAD) on VDD, 4.145 and 4.123
mV on VSS, with the largest instance difference 0.038 mV.

Selection
---------

The selection tests run the real selector, grid and solver on hand-made
networks, with track maps that offer a fixed list of candidates and a timing
guard that admits everything, both through the interfaces of the Code
structure document.

==================================  =========================================  ========================================
Test                                Pins                                       Source
==================================  =========================================  ========================================
``test_d2_*``                       a 13.5 mV start under a 59 mV budget: a    Hot spots and selection, "Working
                                    20 mV target flags nothing, 0.70 of the    targets"; design review D2
                                    start (9.45 mV) flags the cell, and the
                                    budget caps a share above it
``test_tile_size*``,                the tile is the largest median strap gap   Hot spots and selection, "Tiles and
``test_hot_spots_join_at_corners``  (100 um here, 75.6 um with no gap), cut    hot spots"
                                    back to the core; tiles that touch at a
                                    corner form one hot spot
``test_current_hot_spot``,          a rail 1% over its limit is a hot spot of  Hot spots and selection, "Tiles and
``test_no_current_hot_spot_*``      its own, 1% under it is not                hot spots"
``test_d6_causes``,                 feed and mesh split by the region, shares  Hot spots and selection, "Causes"
``test_split_guard_*``              that add up, and both guards of the split
                                    (a wrong adjoint, a foreign solution)
``test_d6_closes_only_on_*``        a parallel TopMetal2 strap credited 10.27  Hot spots and selection, "Ranking";
                                    mV at first order cuts the drop from       design review D6
                                    10.54 to 5.44 mV, over the 4.74 mV
                                    target, so the hot spot is left, not
                                    closed
``test_r1_*``                       a strap that cures m_a (11.50 to 7.00 mV)  Hot spots and selection, "Selection",
                                    is refused when it takes m_b from 1.05 to  step 4; design review R1
                                    3.01 mV over a 2.5 mV budget, or, at 19
                                    times the load, m_b's vias from 3.8 to
                                    10.2 mA over 10 mA; with a loose budget
                                    it is taken, and when m_b only crosses
                                    its working target, J is taken and m_b's
                                    tile joins the hot spot
``test_d9_dependants``              removing a strap removes the two that      Hot spots and selection, "Removal";
                                    land on it, releases and uncharges all     design review D9
                                    three, solves again and leaves the hot
                                    spot with the removal reason
``test_*clock_nets*``               after a failed check the selection learns  Hot spots and selection, "The fix
                                    every clock net of a failing path besides  pass"
                                    its losing side, and no data net of a
                                    hold path
``test_r2_removal_until_clean``     with the real guard reporting one more     Hot spots and selection, "The fix
                                    offender in each of the first four         pass"; design review R2
                                    rounds, fix goes on past the third round   (``needs_build``)
                                    until a check is clean, writes none of
                                    the offenders, and the fourth removal's
                                    hot spot is closed or left with the
                                    removal reason
``test_r2_written_drop_*``          the same pass: its drop after the pass     Hot spots and selection, "The fix
                                    is that of ``analyze`` on the written      pass"; design review R2
                                    database, within 0.2 uV                    (``needs_build``)
``test_removal_reopens``,           on d6, removing the stub that held S2's    Hot spots and selection, "Reopening a
``test_change_that_keeps_*``,       refusal reopens VDD-1, which takes S2      hot spot that was left"
``test_commit_asks_nothing``,       (5.44 mV); a removal that lifts nothing,
``test_retime_reopens``             and a commit, leave it; a retime reopens
                                    it
``test_reopenings_capped``,         at most two reopenings, each for a change  Hot spots and selection, "Reopening a
``test_room_reopenings_capped``,    after the batch that left the hot spot     hot spot that was left"
``test_change_before_leaving_*``
``test_release_in_reach_*``,        on the strap case a release from x = 9927  Hot spots and selection, "Reopening a
``test_other_reasons_stay_left``    um reopens the hot spot left for room,     hot spot that was left"
                                    one from 9920 um does not; the feed
                                    reason stays left
==================================  =========================================  ========================================

Timing
------

==================================  =========================================  ========================================
Test                                Pins                                       Source
==================================  =========================================  ========================================
``test_floors_*``                   min(start slack, guard + max(0, WNS)) in   Timing guard, "Allowances and floors"
                                    passing and failing views
``test_floors_spend_*``,            passing endpoints keep their floors less   Timing guard, "Allowances and floors"; design
``test_change_*``, ``test_losers_*``  half the WNS allowance; a view is held     review E3
                                    when its WNS and TNS stay within the
                                    allowance, and the endpoints that lost
                                    most are traced when it is not
``test_e3_*``                       the design review's E3 case: 1.2 ps of     Timing guard, "Allowances and floors"; design
                                    TNS on 60 failing endpoints is admitted    review E3
                                    under half the allowance, the fourth such
                                    candidate is refused, and the check agrees
``test_spend_*``, ``test_guard_spend``  the ranking's allowance share: zero      Timing guard, "Allowances and floors"; design
                                    without timing effect, finite when none    review E3
                                    is left
``test_slew_*``, ``test_stages_*``,  a slew change carried one stage through   Timing guard, "Delay and slew model";
``test_read_stages``                a driver to the nets it drives            design review R11
``test_record_result``,             every check's database hashed against the  Timing guard, "Views"
``test_verify_*``                   change list it was built from; a swapped
                                    or changed one is an internal error
``test_typ_*``                      the typical corner's limits in the ledger  Timing guard, "Parasitics"
                                    and the check, and its configuration
``test_limit_floor``,               a net past a limit at the start takes at   Timing guard, "Nets past a limit";
``test_past_*``,                    most its allowance in admission and in     design review D8
``test_guard_floors_past_nets``,    the check, and any other net none past
``test_check_past_nets``            its limit
``test_timer_copy*``,               the timer reads a copy hashed as the       Timing guard, "Views"
``test_start_rebuilt_during_pass``  input was when the pass began; a changed   (``needs_build`` for the last)
                                    input is bad input, named, with status 2
                                    and nothing written, and a bad copy an
                                    internal error
``test_d1_*``                       six 5 ps nets on one path are refused      Timing guard, "Test cases"; design
                                    together, and one at a time at the third   review D1
``test_d7_*``                       a strap over a clock net is refused for    Timing guard, "Test cases"; design
                                    the hold endpoint it captures, and         review D7
                                    charged to every linked endpoint in every
                                    view
``test_cap_margin_*``,              capacitance and slew margins at both       Timing guard, "Admission"; design
``test_d7_slew_margin``,            corners, scaled by 1.12 and 0.88, and      review D8
``test_margins_add_up``             adding up over candidates
``test_horizon``                    no net takes more than 50 ps between       Timing guard, "Admission"
                                    retimes
``test_derates_*``                  exactly 5% early and late on cell and net  Timing guard, "Views"
                                    delays
``test_check_of_start_is_clean``    the check of the start database itself     Timing guard, "Check loop"
                                    finds no endpoint below its floor          (``needs_build``)
``test_unknown_corner_refused``,    fix refuses a corner named neither slow,   Timing guard, "Views" and "Parasitics";
``test_sdc_without_derate_*``       fast nor typ and an SDC without derates,   Inputs, "Checks against the
                                    with one line and nothing written, and     database" (``needs_build``)
                                    ``check`` refuses them as well
==================================  =========================================  ========================================

Free tracks and change list
---------------------------

==================================  =========================================  ========================================
Test                                Pins                                       Source
==================================  =========================================  ========================================
``test_patch_dumped``,              the router's patches in the dump on the    Data formats, "Grid dump"
``test_patches_read_back``          right layer after a path or a via
``test_junction_patch_stops_dump``  a patch after a junction is refused        Data formats, "Grid dump"
``test_strap_spacing``              which TopMetal1 tracks are free beside a   Free tracks, "Track maps"
                                    signal wire, a strap of the other net and
                                    a clock wire
``test_keepout_wider_*``            a 4 um keep-out around a clock wire        Free tracks, "Track maps"
``test_strap_vias``                 a TopVia2 array of 2 by 1 cuts             Free tracks, "Vias"
``test_stack_under_strap``          Via1 to Via4 as 1 by 5, two TopVia1 cuts   Free tracks, "Via stacks"
``test_claim_*``                    a claim refuses a neighbour 80 nm away     Free tracks, "Claims"
                                    and frees it on release
``test_dependant_*``                a Metal5 strap depends on the TopMetal1    Free tracks, "Claims"; design review D9
                                    strap it lands on, and its via is
                                    reported after that strap is released
``test_short_*`` and others         rules pass faults: short, via in the air,  Free tracks, "Rules pass"
                                    keep-out, table spacing, density, grid,
                                    adjacent cuts
``test_document``,                  the change list's fields, round trip,      Data formats, "Change list"
``test_round_trip``,                header hashes, a header that is the same
``test_header_*``,                  from two folders, refusals
``test_read_refuses``
``test_apply_refuses_*``            a list made for another database gives     Data formats, "Change list"
                                    status 2, one line, and nothing written
``test_replay_matches_fix``         replaying fix's list on the start gives    Free tracks, "Replay" (``needs_build``)
                                    the same SPECIALNETS in DEF
``test_replay_refuses_shape``       a signal net, a missing layer, a cut       Free tracks, "Replay" (``needs_build``)
                                    layer between other metals
``test_fix_report``                 the report's sections and hot spot keys,   Data formats, "Report" and "Exit
                                    status against exit status, a reason for   status"; Hot spots and selection,
                                    every hot spot left, the steps and the     "Report" (``needs_build``)
                                    output folder
``test_band_between_stock_straps``  a 24.2 um lane 5 um from the stock         Free tracks, "Wide straps";
                                    straps (TM2.bR), and narrow bands          design review R9, R16
``test_wide_band_split``,           no lane over 30 um or ``max_width_um``,    Free tracks, "Wide straps"
``test_slit_width``                 the fewest straps in a wide band
``test_density_*``,                 no 200 um window past 70% with every       Free tracks, "Density"; design
``test_union_density``,             lane drawn, a lane narrowed or dropped,    review R7, R10
``test_window_density``,            overlaps counted once
``test_stack_density``
``test_lane_pieces``                pieces between crossing straps, with       Free tracks, "Wide straps";
                                    their ``lane`` and vias                    design review R12
``test_check_refuses_widths``,      bad widths refused by ``check`` and by     Data formats, "Block configuration"
``test_max_width_*``                the maps
``test_batch_grows_with_tiles``     3, 5 and 24 candidates a batch for 8, 60   Hot spots and selection, "Selection"
                                    and 400 open tiles
``test_bar_held``,                  views inside and outside each noise band   Timing, "Check loop"; design
``test_past_limit_timing_holds_*``  kept or not; nets past a limit held by     review R19, R4, H5
                                    their start figure and move
``test_current_segment_*``,         the own checks: fillers left out, a        the judge's ir files
``test_drop_*``,                    zigzag or joined segment held to its
``test_current_*``                  wire, bad input fails
``test_case_is_the_dump_of_*``      the blockage case's dump is what dump.tcl  Data formats, "Grid dump"
                                    writes for its block, a TopMetal1 and a
                                    TopVia2 blockage as ``B`` rows
``test_rows_*``,                    ``B`` rows read with their spacing, width  Data formats, "Grid dump"
``test_bad_row_names_*``            and kinds; a short, long or non-integer
                                    row, a negative width or an unknown kind
                                    is refused with the file and line named
``test_no_strap_in_*``,             no strap within 1.64 um of the TopMetal1   Free tracks, "Track maps"
``test_no_via_in_cut_blockage``,    blockage (tracks 25 to 29) and no TopVia2
``test_tracks_free_without_*``      cut within 1.06 um of the cut blockage
                                    (tracks 52 to 55), all offered without
                                    them
``test_rules_pass_names_*``         a strap laid in the blockage is a short    Free tracks, "Rules pass"
                                    to it
``test_blockage_of_other_*``,       fill, slot and signal-only blockages       Free tracks, "Track maps" and "Density"
``test_own_spacing``,               leave the tracks free; ``SPACING 5``
``test_design_rule_width``,         takes tracks 23 and 30 as well; a 6 um
``test_width_on_cut_*``,            design-rule width on TopMetal2 grows it
``test_blockage_holds_no_*``        by 3 um; a width on a cut layer is
                                    refused; a blockage adds no density
==================================  =========================================  ========================================

Seen to fail
------------

Each test file was run on a scratch copy in ``build/tests/mutants`` with one
expectation or input broken, and failed as it should:

==================  ==================================================  ================================
File                Change                                              Result
==================  ==================================================  ================================
test_config.py      the base configuration's SRAM budget set to 70 mV   20 failed (0 before)
test_config.py      the over-limit budget case set to 59.5 mV            1 failed (0 before)
test_padplan.py     VDD_T moved one slot left in the worked plan         3 failed (1 before)
test_padplan.py     ``T0 [d] [c]`` made a legal pad                      3 failed (1 before)
test_feeds.py       the top VDD ring wire moved up 1 um                  3 failed (0 before)
test_power_spef.py  a negative power made positive                       1 failed (0 before)
test_grid.py        the strap rail widened to 2 um                       14 failed (8 before)
test_grid.py        u_a's pin moved 10 um along its rail                 1 failed (0 before)
test_lef.py         Metal2 pitch expected at 420                         1 failed (0 before)
test_agreement.py   OpenROAD given 1.2 times the power                   4 failed (0 before)
test_selection.py   the share target expected at 9.0 mV                  1 failed (0 before)
test_timing.py      the D1 floor expected at 20 ps                       2 failed (1 before)
test_tracks.py      the signal wire n1 widened 4 um to the left          2 failed (0 before)
test_tracks.py      the stack's lower vias expected as 1 by 4            1 failed (0 before)
test_tracks.py      the adjacent-cut array spaced at 0.30 um             1 failed (0 before)
test_changes.py     the strap rectangle expected 0.2 um narrower         2 failed (1 before)
test_cli.py         ``--help`` given as a usage fault                    1 failed (0 before)
test_selection.py   m_b's tight budget raised to 3.5 mV                  1 failed (0 before)
test_selection.py   the D6 target share raised to 0.60                   1 failed (0 before)
test_selection.py   S4's dependence on S3 dropped                        1 failed (0 before)
test_selection.py   the crossing case's share raised to 0.30             1 failed (0 before)
test_fix.py         drop after the pass compared with the drop before    1 failed (0 before)
test_changes.py     the Metal9 wire of a refused list made TopMetal1     1 failed (0 before)
test_padplan.py     the outline test's plan left as the block's own      1 failed (0 before)
test_fix.py         the clock cut to 1.5 ns after the start views        1 failed (0 before)
==================  ==================================================  ================================

The checks of the TNS band, of nets past a limit, of the timer's copy, of
the learned clock nets, of routing blockages and of reopened hot spots were
also run with the code broken instead of the test:

==================  ==================================================  ================================
File                Change in the code                                  Result
==================  ==================================================  ================================
test_timing.py      the check's 2 fs kept in each share of the band      2 failed (0 before)
test_timing.py      the band ignored, the full allowance for each        4 failed (0 before)
test_timing.py      a passing endpoint's floor allowed below zero        1 failed (0 before)
test_timing.py      the check holding a past net to its start margin     4 failed (0 before)
test_timing.py      admission ignoring a net's capacitance floor         1 failed (0 before)
test_timing.py      the hash of the timer's copy left unchecked          2 failed (0 before)
test_fix.py         the path's clock nets left out of what is learned    2 failed (0 before)
test_config.py      a negative ``timing_tns_noise_ns`` accepted          2 failed (0 before)
test_blockages.py   a blockage's own spacing and width not grown        3 failed (0 before)
test_blockages.py   fill, slot and signal-only blockages kept           4 failed (0 before)
test_blockages.py   blockages left out of the track maps                5 failed (0 before)
test_blockages.py   blockages counted as metal in density               1 failed (0 before)
test_reopen.py      changes made before the leaving batch counted       1 failed (0 before)
test_reopen.py      reopenings not capped                               2 failed (0 before)
test_reopen.py      any release reopens a hot spot left for room        2 failed (0 before)
test_reopen.py      a lifted refusal left barred                        3 failed (0 before)
test_reopen.py      a lifted refusal kept in the hot spot's record      2 failed (0 before)
test_reopen.py      a retime not counted as a change                    1 failed (0 before)
test_reopen.py      the timing reasons never reopened                   6 failed (0 before)
==================  ==================================================  ================================

The ``needs_build`` tests were also run on a scratch copy whose built block
was the flow's gcd design (with a power table whose names carry the
database's escapes, and two SDCs with a 10 ns clock so that timing admits a
strap). Of the fifteen written by then, thirteen passed there, and two
failed only at the ``check`` step noted below. The replay gave identical
SPECIALNETS, and the R2 run injected four offenders, went to five timing
rounds and left the hot spot of the last with the removal reason. The last
four rows of the table above were seen on that copy.

Failures mended
---------------

``test_r2_written_drop_matches_report`` was an expected failure until we
found its cause. ``grid.add`` left free the nodes of added shapes that fall
in a feed square, and it landed an added Via1 array on the nearest Metal1
node, where a fresh build of the written database holds the first and places
the second as the judge does (Grid model and solver, sections "Feeds" and
"Metal1 as the judge builds it"). On the reduced block the report's worst
drop after CI's pass read 0.50 uV (VDD) and 0.78 uV (VSS) above ``analyze``
of the written database. With both mended, the test's own pass (five timing
rounds, 361 shapes, nine Via1 arrays on VSS) gives 3.4746 and 2.5796 mV both
ways, and the test passes.

The first run of the ``needs_build`` tests on the reduced block had three
failures, and each was mended in the code, not in the test:

* ``test_replay_matches_fix``: the fix pass wrote no shape, so there was
  nothing to replay. Its candidates were all removed after the timing check.
  The pass now reaches the feed span and keeps the nets that lost slack clear
  of later candidates, and it writes 253 shapes on that block.
* ``test_unknown_corner_refused`` and ``test_sdc_without_derate_refused``:
  ``fix`` refused both inputs only after the dump and both solves, and
  ``pardalote check`` passed them. The configuration now refuses a corner
  other than slow and fast, and ``check`` refuses an SDC without the 5%
  derate, before the database is read.

Remedies after the first release
--------------------------------

These tests come from the plan's section on the second round of remedies
and from design review rows E1 to E5 and I1 to I9, written by someone who
did not write the code. Each was seen to fail on a copy of the code with the
fault it names planted.

==========================================  =========================================  ==================================
Test                                        Pins                                       Source
==========================================  =========================================  ==================================
``test_batches_not_seconds``,               the selection ends on its batch budget     Selection, "Budget"
``test_hard_stop_leaves_open_hot_spots``    whatever the clock reads, and a hard stop
                                            leaves open hot spots with its reason
``test_same_change_list_twice``             two passes on the reduced block, the       Selection, "Budget"; Data formats,
                                            second from a copy of the checkout in      "Change list" (``needs_build``)
                                            another folder, write the same change
                                            list byte for byte
``test_rules_pass_*``,                      a candidate that the rules pass removes    Selection, "Budget"
``test_checked_selection_records_figures``  reopens its hot spot, and the solver's
                                            figures are kept after each pass
``test_pattern_*``, ``test_refused_*``,     one batch lays the whole pattern with one  Selection, "Dense pattern";
``test_tile_moves_on_after_poor_yield``     solve, refused pieces are counted, a tile  design review E1, I4
                                            gets it once, and a poor yield moves on
``test_variant*``                           narrower, moved and split variants, none   Selection, "Variants of a refused
                                            of a variant, at most 24 a batch           strap"; design review E3, I7
``test_no_rip_*``, ``test_net_margin``,     rip-ups only with reroute on, a margin in  Selection, "Stacks behind signal
``test_rip_*``                              every view and room in the count; blame    wires"; design review E2, E4, I2
                                            of the candidate whose rerouted net lies
                                            on a failing path, in either spelling
``test_e4_rip_up_on_failing_path_dropped``  with a stand-in guard that fails a path   Selection, "Rerouting"; design
                                            through a rerouted net, the candidate     review E4, E5 (``needs_build``)
                                            that ripped it is dropped and each route
                                            starts from a fresh replay
``test_reroute.py``                         a route of a ripped net with no marker,    Selection, "Rerouting"; design
                                            every pin connected and no clock net      review E5 (``needs_build`` for the
                                            moved; a planted moved clock wire, open,  block's cases)
                                            antenna and short are caught; the replay
                                            of a list with rip-ups routes alike
``test_route_blame.py``                     a failed route takes out the rip-ups of    Selection, "Rerouting"; design
                                            the failed net, else those within 10 µm    review I5
                                            of a net moved unasked, else the later
                                            half; the third failure takes every
                                            rip-up; failed routes and timing rounds
                                            counted apart
``test_own_net_claims.py``                  a claim or a built strap is refused when   Tracks, "Claims"; the rules
                                            a claimed piece would end within spacing   pass's own-net removals of the
                                            of its via pads (the 1.01 and 1.81 um      full memory controller
                                            gaps of the full block's rules pass)
``test_beside_blame.py``                    a rerouted net within 2.52 µm of a         Selection, "Rerouting"; design
                                            failing path's wire on its layer, or       review I3
                                            crossing one on a neighbouring layer,
                                            blames its ripper; a net moved unasked
                                            beside the path blames the rip-ups
                                            within 10 µm
``test_critical_clear.py``                  the data side of every setup path to an    Timing, "Critical paths kept
                                            endpoint within the guard of its view's    clear"
                                            WNS is kept clear before the selection,
                                            per view, never hold paths or the
                                            capture clock
``test_density_check.py``                   a marker of the density deck on the        the bars (density deck)
                                            result that the start lacks fails, new
                                            measured figures alone do not, an
                                            unreadable report fails
``test_rip_limits.py``                       a net held to a limit with under 5 fF or   Selection, "Stacks behind signal
                                            20 ps of room above its floor at any       wires"
                                            corner is never ripped; a net that
                                            follows timing alone past its limit is
                                            not held back
``test_mean_arrival.py``                     a delay on a clock net charges a port      Timing, "Port paths and the mean
                                            endpoint its share; shares from a small    clock arrival"
                                            built design, through a clock mux by the
                                            selected input or by both, the token on
                                            the right side of port paths only and
                                            named for the port's own clock; a port
                                            delay on a reference pin of its own
                                            charged whole, as the timer moves it, a
                                            picked pin reused both ways, and one
                                            without a clock or inside the design
                                            refused with the SDC named
``test_limit_band.py``                      with ``past_limit = "timing"``, a net      Timing, limits at the typical
                                            past its limit by at most the band is      corner
                                            held by the noise allowance, one further
                                            past by the unedited round's move
``test_past_limit_move.py``                 attempt 3's 2.622 to 2.641 ns and 306.3    Timing, "Nets past a limit";
                                            to 310.4 fF refused in admission and the   design review H5
                                            check, the unedited start's 5.4 aF either
                                            way accepted; bad moves refused
``test_tracked_links.py``                   a link of an earlier ledger is kept when   Timing, "The estimate near the
                                            a retime's paths drop it, with its share   WNS endpoints"
                                            below one; attempt 3's strap on
                                            ``_09616_`` is refused once kept
``test_near_wns.py``                        the nets of the setup paths to endpoints   Timing, "The estimate near the
                                            within the guard of each view's WNS, the   WNS endpoints"
                                            admission estimate and the extracted
                                            change on each; a missing check or net
                                            fails
``test_judge.py``                           a judge run that is killed, exits 2 or     the judge's record check and the
                                            leaves no report, or whose tool was        full-size targets
                                            killed, fails with one line and leaves
                                            no folder under its name; a result
                                            failing a check that its start passes
                                            fails; slots are waited for; record rows
                                            copied, refused on a bad file, and the
                                            fix rows equal the starts'
==========================================  =========================================  ==================================


Reset crossings of the test blocks
----------------------------------

``checks/reset_crossings.py`` looks for reset assertions that a zero-delay
simulation cannot show. It reads a block's RTL with yosys (``read_slang``,
``proc``, ``flatten``, memories mapped to flip-flops, the SRAM macros as black
boxes) and, for each reset named on its command line, finds the registers
that the reset clears asynchronously, directly or through a reset
synchronizer. Every other register and memory word is kept through that
reset, and must not take, through logic alone, the reset's net or the output
of a register that it clears. An assertion inside the setup and hold window
of such a register leaves each of its bits with its old or its new value.
The first stage of a synchronizer (a module whose name ends in ``_sync``) is
exempt, since it is built to sample such a change. At an SRAM whose contents
the reset keeps, the flip-flops on A_WEN, A_ADDR, A_DIN and A_BM count as
kept. Those on A_MEN and A_REN do not, because with A_WEN clean they can only
drop a write or make a read. Where the reset clears the A_WEN flip-flop to 0,
A_WEN itself does not count, and neither do the A_ADDR, A_DIN and A_BM
flip-flops. A write that meets the assertion is then dropped or done with
the address, data and mask loaded an edge earlier, and no write uses what
those flip-flops take after it. That needs the flip-flops on the macro's own
clock, and any that are not still count.

A reset can also be taken at a clock edge. The memory controller passes
``rst_ctl_n`` and ``rst_mem_n`` into clk_ctl, and ``rst_reg_n`` into clk_reg,
through two-flop synchronizers that have no reset of their own, and the
synchronized resets drive the clear pins of the controller's and the bus
side's registers. Such a register is cleared by the reset at an edge of the
synchronizer's clock, so it is not kept through that reset. The check
accepts this from a synchronizer of two or more flip-flops whose input is the
reset's pin, alone or ANDed with other reset pins, and it follows each bit of
a synchronizer on its own. As a source, a register cleared at an edge moves
just after an edge of that clock, and so does the synchronizer's output. A
kept register on the same clock net and edge never samples it in mid-change,
but one on any other clock or edge gives a finding. A reset that clears one
of the synchronizer's own flip-flops reaches the registers behind it between
edges, as through a reset synchronizer.

A clock input counts only where the assertion can give it an active edge. The
check follows each path from the reset's net or a cleared register to the
clock through inverters, buffers, AND and OR gates and the data inputs of
muxes, which is what the kit's inverter and mux become once flattened. A
cleared register moves towards its reset value and the reset's net either
way. The filter bank's register clock is an example: ``rst_n`` sets the
divider flip-flop ``half_n``, so clk_half can only fall, and the registers
on it take nothing. A path through any other logic, the select of a mux
written in the RTL among it, cannot be classified.

Storage without a reset counts as kept through every reset unless a
``--discard`` names it. ``mk/rdc.mk`` takes those lists from the reset tables
of the block specifications (the memory controller's queues, ROB and epoch,
the filter bank's history and unsent results). For each finding the check
prints the reset, the kept register, the source and the named nets between
them. It exits with 1 on a finding, and with 2 on a yosys failure or on
anything that it cannot classify: a latch, an asynchronous load of data, an
asynchronous reset from an input that is not named or from logic other than
a reset synchronizer or a synchronizer of reset pins (a synchronizer of data,
one of resets through logic other than AND gates, or a single flip-flop), an
unknown cell, a combinational loop, a clock path of no known polarity, or a
discard or waiver that matches nothing. ``make
memctl-rdc``, ``dsp-rdc`` and ``ecc-rdc`` run it on the full-size RTL in 4 s
together.

A ``--waive`` names a reset, a pattern for the kept register, one for the
source, and a written reason. The findings that it matches are printed under
the reason and do not fail the check. A waiver without a reason, or one that
matches no finding, exits with 2, so that no waiver outlives its cause.
``mk/rdc.mk`` waives the filter bank's register bus under both resets. Its
access words have no reset, and their loads depend on the frame state and
the synchronized acknowledge, which either reset clears. The words are held
from the request until the acknowledge has fallen, and a reset leaves
``reg_ready`` low until then, so no beat loads a word that the register file
can still read.

The check follows structure, not values. Any dependence through logic
counts, even one that the logic masks at the moment of the assertion, and
word operators (comparisons, shifts, reductions) tie every input bit to every
output bit. It sees the assertion only, not the release, and not a value
that a register captures in the window and passes on a cycle later. It
trusts the discard lists and the names of the synchronizers, and it does not
look past the output ports. It takes an A_WEN that falls inside the macro's
setup and hold window as dropping or doing the whole write, which the
datasheet does not state. A clock edge of the inactive polarity counts as
harmless, so a clock phase cut shorter than a flip-flop's minimum pulse
width is not seen. Nor does it model a glitch, such as a state decode that
passes through a third state while its flip-flops clear, and the waivers
assume none. Clocks are compared by net, so a register whose clock comes
through a buffer or a mux, or that takes the other edge, counts as on
another clock than the synchronizer, although its path is timed. What takes
a synchronizer's first stage outside the synchronizer is not looked at.

==================================================  =========================================
Test (``test_reset_crossings.py``)                  Pins
==================================================  =========================================
``test_kept_register_from_cleared_register_fails``  a total kept through one reset that adds
                                                    a count the reset clears
``test_pointer_stepped_through_flush_gate_fails``,  a FIFO's write pointer, kept through the
``test_pointer_stepped_through_reset_pin_fails``    controller reset, stepped by a push gated
                                                    by the flush or by the reset pin
``test_pointer_stepped_through_synchronized_*``     passes with the flush taken through a
                                                    synchronizer
``test_synchronizer_first_stage_passes``,           a request that one reset clears, sampled
``test_first_stage_outside_a_synchronizer_fails``,  in another domain by a synchronizer, by
``test_second_stage_from_cleared_first_stage_*``    two flip-flops of the module itself, and
                                                    by a synchronizer whose first stage the
                                                    same reset clears
``test_kept_sram_written_from_cleared_*``,          an SRAM's address and data flip-flops
``test_sram_that_the_reset_loses_passes``           loaded from cleared registers, and the
                                                    same SRAM discarded
``test_sram_write_flop_cleared_by_the_reset_*``,    the same with the write flip-flop
``test_sram_write_flop_set_by_the_reset_fails``,    cleared by the reset (passes), set by
``test_sram_word_flops_on_another_clock_fail``      it, and cleared with the address and
                                                    data flip-flops on another clock
``test_clock_pulled_low_by_the_assertion_passes``,  a word on a divided clock whose divider
``test_clock_raised_by_the_assertion_fails``,       flip-flop the reset sets, so that the
``test_falling_edge_on_a_clock_pulled_low_fails``,  clock can only fall, or clears, the
``test_clock_through_an_xor_is_refused``            word taken on the falling edge, and the
                                                    clock through an XOR (status 2)
``test_count_cleared_at_an_edge_on_the_same_*``,    a count cleared through a synchronizer of
``test_count_cleared_at_an_edge_of_another_*``,     two reset pins and added into a total
``test_count_cleared_at_the_other_edge_fails``,     that one of them keeps, on the
``test_count_cleared_through_a_synchronizer_*``,    synchronizer's clock (passes), on another
``test_count_cleared_between_edges_fails``          clock or edge, with the synchronizer
                                                    cleared by the same reset, and cleared
                                                    by the reset synchronizers at once
``test_synchronizer_bits_carry_their_own_resets``   a two-bit synchronizer with a reset on
                                                    each bit, one bit clearing the count and
                                                    the other taken on clk_b
``test_clear_from_a_synchronizer_of_data_*``,       status 2 for a clear from a synchronizer
``test_clear_from_a_synchronizer_of_ored_*``,       of a data bit and a reset, of two resets
``test_clear_from_a_single_flip_flop_is_refused``   through an OR, or of one flip-flop
``test_waived_finding_is_printed_with_reason``,     a waived finding printed with its
``test_waiver_leaves_findings_it_does_not_name``,   reason, a waiver that covers one
``test_waiver_matching_no_finding_is_refused``,     finding of two, and status 2 for a
``test_waiver_without_a_reason_is_refused``         waiver that matches nothing or has no
                                                    reason
``test_discard_matching_nothing_is_refused``,       status 2 with one line for a stale
``test_reset_left_unnamed_is_refused``,             discard, a reset left off the command
``test_macro_not_listed_is_refused``,               line, a macro missing from the design
``test_yosys_failure_fails``                        file and RTL that yosys cannot read
==================================================  =========================================

The cases are in ``tests/cases/reset_crossings`` and use the filter bank's
synchronizers and SRAM wrapper, and a wrapper of their own for a write
flip-flop that the reset sets and for address and data flip-flops on
another clock, and synchronizers of their own with two bits and with one
flip-flop. The tests were run against eight faults planted in
the check one at a time, and each fault failed at least one of them: the
synchronizer exemption dropped or given to every register of a
synchronizer, a first stage told from a second one without regard to the
instance, the SRAM write pins ignored, the cleared registers or the reset
pin left out of the sources, a mux's select left out, and the clearing
through reset synchronizers dropped. Twelve more faults, planted the same
way, each failed at least one test too: the A_WEN flip-flop's reset value
or its reset ignored, A_WEN always passed, the word pins kept whatever
A_WEN does or whatever their clock, an inverter taken as a buffer, the reset value or the clock
polarity ignored at a clock, an unknown cell on a clock path taken as a
buffer, a stale waiver passed, a waiver's source pattern ignored, and an
empty reason accepted. Eight more in the clearing at an edge each failed at
least one test: a source cleared at an edge taken as harmless on every clock
or on none, the clock edge ignored, the synchronizer's own clears ignored,
the bits of a synchronizer given one leaf, its output bits left out of the
sources, and any logic or a single flip-flop accepted before it.
