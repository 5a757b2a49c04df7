Code structure
==============

pardalote is a Python package (Python 3.11, numpy and scipy) with Tcl scripts
that run inside OpenROAD. Python holds the grid model, the solver and every
decision. Each module below has one owner of its interface, and the other
modules call it only through the functions listed here.

Modules
-------

=====================  ===========================================================
Module                 Interface
=====================  ===========================================================
``errors``             ``InputError(path, fault)``: bad or unsupported input
``shapes``             ``Wire``, ``Via`` (DBU) and ``Candidate``
``names``              ``timer_name(name)``: a name as the timer spells it
``config``             ``load(path) -> Config``
``padplan``            ``read(path)``, ``die_size``, ``outline``, ``pads``, ``feed_spans``
``feeds``              ``points(config, dump)``, ``write_sources(points, path)``
``lef``                ``read_tech(path) -> Tech``
``dump``               ``write(config, folder)``, ``read(folder) -> Dump``
``grid``               ``build(tech, dump, net, feed_points, inst_current) -> Grid``
``solve``              ``solve(grid) -> Solution``, ``adjoint(grid, node)``
``hotspots``           targets, tiles and causes
``tracks``             ``TrackMaps``: free tracks, candidates, claims, rules pass
``timing``             ``Guard``: views, floors, admission, check loop
``changes``            change list read, write and ``apply`` (with rip-ups, the route too)
``reroute``            ``Router(config, folder, protected).route(pre_route_odb, rips, out_odb)``,
                       ``RouteFailed``, ``ProtectedNetMoved``
``select``             ``Selector(design, tracks, guard).run(batches, hard_stop, label)``
``budget``             ``size(hotspots) -> Sizing``, ``figure(setting, sized)``,
                       ``record(sizing, policy, off)``
``fix``                the whole pass
``report``             ``report.json`` and ``report.txt``
``cli``                ``pardalote check|analyze|fix|apply|feeds``
=====================  ===========================================================

Config
------

``load(path)`` returns a ``Config`` whose attributes follow the TOML
sections: ``block`` (``name``, ``odb``, ``tech_lef``, ``lefs``,
``rcx_rules``, ``supply``, ``route_settings``), ``corners`` (``slow``,
``fast`` and an optional ``typ``, each to ``liberty`` and ``spef``),
``modes`` (list of ``name`` and ``sdc``), ``power`` (``instances``,
``workload``), ``pads`` (``plan``, ``domain``, ``feed_step_um``), ``ring``
and ``policy`` (``target_mv``, ``target_share``, ``timing_guard_ns``,
``dont_touch``, ``keepout_um``, ``max_pass_minutes``, ``layers``,
``budgets``). Paths are absolute after loading. ``budget_for(master, net)``
gives the first matching budget, and ``sha256`` hashes the resolved
settings with each path made folder-free by ``portable_path``.

Dump
----

``read(folder)`` returns a ``Dump`` with ``dbu``, ``die`` and ``core``
(DBU tuples), ``fill_count``, ``tracks`` (``(layer, axis, origin, step,
count)``), ``nets`` (name to ``NetInfo(sigtype, clock, dont_touch)``),
``all_nets`` (a set), ``pg_wires`` and ``pg_vias`` (lists of ``Wire`` and
``Via``), ``insts`` (name to ``Inst(name, master, kind, bbox, orient,
status)``), ``pins`` (list of ``(inst, net, layer, rect)``), ``shapes``
(layer to an ``(k, 4)`` integer array of rectangles with a parallel list of
owners, net names for ``S`` rows and ``inst:NAME`` for ``O`` rows),
``blockage_rows`` (every ``B`` row as ``Blockage(layer, rect, spacing,
width, kinds)``, with -1 for a spacing or width not given), and
``blockages`` and ``blockage_rules`` (layer to arrays of the rectangles,
and of their spacing and width, of the blockages that bar supply shapes).

Tech
----

``read_tech(path)`` returns a ``Tech`` with ``dbu``, ``routing`` (routing
layer names bottom up), ``layers`` (name to ``Layer``) and
``cut_between(lower, upper)``. A ``Layer`` has ``name``, ``kind``
(``routing`` or ``cut``), ``index``, ``direction``, ``pitch``, ``width``,
``min_width``, ``max_width``, ``rpersq``, ``cut_resistance``, ``current``
(mA per um, or mA per cut), ``min_area``, ``spacing(width, prl)``,
``below`` and ``above``. Lengths are DBU. Via rules (cut size, cut spacing,
enclosure on each metal) are in ``Tech.via_rules``.

Grid and solver
---------------

``build(tech, dump, net, feed_points, inst_current)`` makes the resistor
network of one supply net. ``feed_points`` is a list of ``(layer, x, y)`` in
DBU, and ``inst_current`` maps an instance to amperes. A ``Grid`` has numpy
arrays ``xy`` (nodes, DBU), ``layer`` (node layer index), ``edge_a``,
``edge_b``, ``conductance`` (siemens), ``edge_layer``, ``edge_group``
(index into ``GROUPS = ("ring", "strap", "stack", "rail", "macro")``),
``edge_limit`` (amperes) and ``edge_shape`` (index into ``grid.shapes``),
plus ``fixed`` (nodes held at the supply), ``load`` (amperes drawn at each
node) and ``inst_nodes`` (instance to node indices and weights).
``grid.add(shapes)`` returns a new ``Grid`` with the given ``Wire`` and
``Via`` shapes joined to every shape of their net that they touch, as a
fresh build with the shapes in the dump would join them.

``solve(grid)`` returns a ``Solution`` with ``drop`` (volts at each node,
positive for VDD and VSS alike), ``inst_drop`` (instance to its worst node's
drop), ``current`` (amperes in each edge) and ``over_limit`` (edges above
their limit). ``adjoint(grid, node)`` gives the adjoint vector for one node,
and ``cause_shares(grid, solution, node)`` splits that node's drop by edge
group.

Track maps
----------

``TrackMaps(tech, dump, config, protected)`` builds the free tracks of every
permitted layer. ``protected`` is the set of clock and dont-touch nets.

===========================================  ==============================================
Call                                         Returns
===========================================  ==============================================
``straps(net, layer, region)``               legal strap candidates on free stretches in
                                             ``region``, each with its vias to shapes of
                                             its net above and below
``stacks(net, x, y, top)``                   a via stack from ``top`` down to the Metal1
                                             rail at ``(x, y)``, or ``None``
``claim(candidate)``                         reserves its tracks and spacing, or returns
                                             ``False`` and reserves nothing if it now
                                             breaks a rule
``release(candidate)``                       returns them
``check(candidates)``                        ``(shape, fault)`` for every added shape that
                                             is unconnected or breaks a rule
``fits(candidate)``                          ``True`` if no shape of one candidate breaks a
                                             rule against the database and the claims
``free(net, layer, track, span, width)``     free stretches of one track (by index) for a
                                             strap of that width, claims included
``strap(net, wire, check=True)``             one strap along ``wire`` with its vias, or
                                             ``None``; unchecked, ``fits`` must pass
                                             before it is claimed
``lanes(net, layer, span, max_width)``       the widest straps in every free band that
                                             runs the whole span, whole and in pieces,
                                             unchecked (tracks document, "Wide
                                             straps")
===========================================  ==============================================

A candidate's ``depends_on`` names the candidates whose added shapes its vias
land on, ``unchecked`` is set while its rules check is still to come, and
``lane`` gives (layer, centre, start, end) for a lane piece. The selection
uses only these calls, and a track map without ``free``, ``strap`` or
``lanes`` simply offers no span straps, rail straps or lanes.

``check_policy(tech, dump, config)`` refuses a permitted layer that the
maps could not use, as ``check`` does before a pass.

Timing guard
------------

``Guard(config, dump, folder)`` times the eight start views and sets each
endpoint's floor.

=====================================  ==============================================
Call                                   Returns
=====================================  ==============================================
``admit(candidate)``                   ``(True, None)`` or ``(False, reason)``
``commit(candidate)``                  charges its delay to the endpoints it reaches
``remove(candidate)``                  takes the charge back
``verify(odb, candidates)``            ids of candidates to remove after OpenRCX and
                                       the eight views, empty when every endpoint is
                                       at or above its floor
``summary()``                          WNS, TNS and worst hold per mode and corner,
                                       start and last verified result
=====================================  ==============================================

Router
------

``Router(config, work_folder, protected_nets, log=None, cores=4)`` sets up the
router step for the block's start database. ``route(pre_route_odb, rips,
out_odb)`` takes ``rips`` as candidate id to signal net names, never writes
``pre_route_odb``, destroys the ripped nets' wires, routes them with the
flow's incremental global routing and detailed router while clock and
dont-touch nets are held fixed, and writes ``out_odb``. It returns a
``RouteResult`` (``rerouted``: ripped net to candidate ids, ``moved``: nets
changed unasked, ``owners()``, ``seconds``). It raises ``RouteFailed(reason,
folder, nets)`` for a marker, an open or an antenna violation, and
``ProtectedNetMoved(net, difference)`` when a clock or dont-touch net differs
from the start, which stops the pass. ``route_settings()`` gives what a
change list with rip-ups records so that ``apply`` routes alike.

