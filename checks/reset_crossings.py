#!/usr/bin/env python3
"""Reset crossings in a block's RTL: state kept through a reset that the reset's assertion reaches."""

import argparse
import fnmatch
import json
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
STDCELL_LIB = "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_LIB_DIR = "ihp-sg13g2/libs.ref/sg13g2_sram/lib"

# A write of the kit's single-port SRAMs is decided by these pins. With A_WEN
# clean, a wrong A_MEN or A_REN can only drop a write or make a read, and
# neither changes a stored word.
SRAM_WRITE_PINS = {"A_WEN", "A_ADDR", "A_DIN", "A_BM"}
SRAM_WORD_PINS = SRAM_WRITE_PINS - {"A_WEN"}
SRAM_TYPE = re.compile(r"RM_IHPSG13_1P_\w+$")

# Cells through which a synchronizer may take reset pins. With active-low
# resets an AND asserts when any of its resets does.
AND_TYPES = {"$and", "$_AND_", "$reduce_and", "$pos", "$buf", "$_BUF_"}

REGISTER_TYPES = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe"}
IGNORED_TYPES = {"$scopeinfo", "$check", "$print", "$assert", "$assume", "$cover", "$live", "$fair"}
BITWISE_TYPES = {"$and", "$or", "$xor", "$xnor", "$not", "$pos", "$buf"}
PREFIX_TYPES = {"$add", "$sub", "$neg", "$mul"}
WHOLE_TYPES = {
    "$reduce_and", "$reduce_or", "$reduce_xor", "$reduce_xnor", "$reduce_bool",
    "$logic_not", "$logic_and", "$logic_or",
    "$shl", "$shr", "$sshl", "$sshr", "$shift", "$shiftx",
    "$lt", "$le", "$eq", "$ne", "$eqx", "$nex", "$ge", "$gt",
    "$div", "$mod", "$divfloor", "$modfloor", "$pow", "$lut", "$sop", "$alu", "$lcu", "$macc",
    "$_BUF_", "$_NOT_", "$_AND_", "$_NAND_", "$_OR_", "$_NOR_", "$_XOR_", "$_XNOR_",
    "$_ANDNOT_", "$_ORNOT_", "$_MUX_", "$_NMUX_", "$_MUX4_", "$_MUX8_", "$_MUX16_",
    "$_AOI3_", "$_OAI3_", "$_AOI4_", "$_OAI4_",
}

# How an edge at an input shows at the output: as itself (1) or inverted (-1).
# These are the cells that a clock path may take, the kit's inverters, buffers
# and mux among them once flattened. A mux's select is left out, since it can
# give either edge.
UNATE_PINS = {
    "$pos": {"A": 1}, "$buf": {"A": 1}, "$not": {"A": -1}, "$and": {"A": 1, "B": 1}, "$or": {"A": 1, "B": 1},
    "$mux": {"A": 1, "B": 1}, "$_BUF_": {"A": 1}, "$_NOT_": {"A": -1}, "$_AND_": {"A": 1, "B": 1},
    "$_OR_": {"A": 1, "B": 1}, "$_MUX_": {"A": 1, "B": 1},
}


class Unclassified(Exception):
    pass


def read_design(path, root):
    with open(path) as handle:
        design = json.load(handle)
    for key in ("top", "files"):
        if key not in design:
            raise Unclassified(f"{path}: no '{key}'")
    design["files"] = [os.path.join(root, name) for name in design["files"]]
    design["inc"] = [os.path.join(root, name) for name in design.get("inc") or []]
    design["macros"] = design.get("macros") or []
    design["defines"] = design.get("defines") or []
    for name in design["files"]:
        if not os.path.isfile(name):
            raise Unclassified(f"{path}: {name} is missing")
    return design


def liberty_files(macros):
    files = []
    for variable in ("FLOW_HOME", "PDK_ROOT"):
        if not os.environ.get(variable):
            raise Unclassified(f"${variable} is not set")
    files.append(os.path.join(os.environ["FLOW_HOME"], STDCELL_LIB))
    for macro in macros:
        files.append(os.path.join(os.environ["PDK_ROOT"], SRAM_LIB_DIR, f"{macro}_typ_1p20V_25C.lib"))
    for name in files:
        if not os.path.isfile(name):
            raise Unclassified(f"{name} is missing")
    return files


def netlist(design, yosys):
    """The flat netlist of the design's top, as yosys writes it in JSON."""
    libraries = liberty_files(design["macros"])
    script = [f"read_liberty -lib {name}" for name in libraries[1:]]
    # The standard cells are read with their functions, so that a cell placed
    # in the RTL (the clock muxes) is flattened into logic
    script.append(f"read_liberty -ignore_miss_func {libraries[0]}")
    options = [f"-I{name}" for name in design["inc"]] + [f"-D{name}" for name in design["defines"]]
    script.append(f"read_slang --keep-hierarchy --top {design['top']} {' '.join(options)} {' '.join(design['files'])}")
    script.append(f"hierarchy -top {design['top']}")
    script.append("proc")

    # Mark the synchronizers' cells before their modules disappear
    script.append("setattr -set reset_crossings_sync 1 *_sync/c:* *_sync$*/c:*")
    script.append("setattr -set reset_crossings_reset_sync 1 *_reset_sync/c:* *_reset_sync$*/c:*")
    script.append("flatten")
    script.append("memory_collect")
    script.append("memory_map")

    with tempfile.TemporaryDirectory() as scratch:
        output = os.path.join(scratch, "netlist.json")
        log = os.path.join(scratch, "yosys.log")
        script.append(f"write_json {output}")
        try:
            result = subprocess.run([yosys, "-q", "-l", log, "-p", "; ".join(script)], capture_output=True,
                                    text=True, cwd=scratch, timeout=600)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise Unclassified(f"yosys did not run: {error}")
        if result.returncode != 0 or not os.path.exists(output):
            text = open(log).read() if os.path.exists(log) else result.stderr
            lines = [line for line in text.splitlines() if "error" in line.lower()] or ["no message"]
            raise Unclassified(f"yosys failed on {design['top']}: {lines[0].strip()}")
        with open(output) as handle:
            modules = json.load(handle)["modules"]
    if design["top"] not in modules:
        raise Unclassified(f"yosys wrote no module {design['top']}")
    return modules[design["top"]]


def flag(cell, name):
    return str(cell["attributes"].get(name, "0")).strip("0") != ""


def parameter(cell, name, default=0):
    value = cell["parameters"].get(name)
    if value is None:
        return default
    return int(value, 2) if isinstance(value, str) else int(value)


def cell_name(name, cell):
    """The name of the RTL variable or instance behind a cell."""
    match = re.search(r"\$driver\$(.+)$", name)
    if match:
        instance = name[:match.start()].removeprefix("$flatten").rstrip(".")
        path = [part for part in instance.replace("\\", "").split(".") if part] if instance else []
        return ".".join(path + [match.group(1)])
    match = re.match(r"\$memory\\(.+)\$\d+$", name)
    if match:
        return match.group(1)
    if "hdlname" in cell["attributes"]:
        return ".".join(cell["attributes"]["hdlname"].split())
    return name.removeprefix("$flatten").replace("\\", "")


class Netlist:
    """Bits of the flat netlist, their drivers and the cone of each."""

    def __init__(self, module, design, resets):
        self.module = module
        self.cells = module["cells"]
        self.macro_types = set(design["macros"])
        self.names = {}
        for name, net in module["netnames"].items():
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int) and not net["hide_name"]:
                    label = name if len(net["bits"]) == 1 else f"{name}[{index}]"
                    self.names.setdefault(bit, []).append(label)

        # leaves: input ports, register outputs, macro outputs
        self.leaves = []
        self.leaf_of = {}
        self.ports = {}
        for name, port in module["ports"].items():
            if port["direction"] == "input":
                self.ports[name] = port["bits"]
                self._leaf(("port", name), port["bits"])
            elif port["direction"] != "output":
                raise Unclassified(f"port {name} is {port['direction']}")
        for reset in resets:
            if reset not in self.ports or len(self.ports[reset]) != 1:
                raise Unclassified(f"{reset} is not a one-bit input of {design['top']}")

        self.registers = {}
        self.register_of_leaf = {}
        self.bit_of_leaf = {}
        self.macros = {}
        self.depends = {}
        self.drivers = {}
        for name, cell in self.cells.items():
            kind = cell["type"]
            if kind in IGNORED_TYPES:
                continue
            if kind in REGISTER_TYPES:
                self._register(name, cell)
            elif kind in self.macro_types:
                self._macro(name, cell)
            elif kind.startswith("$"):
                self._combinational(name, cell)
            else:
                raise Unclassified(f"cell {cell_name(name, cell)} of type {kind} is neither logic, "
                                   "a register nor a listed macro")
        self.masks = {}

    def _leaf(self, key, bits):
        index = len(self.leaves)
        self.leaves.append(key)
        for bit in bits:
            if isinstance(bit, int):
                self.leaf_of[bit] = index
        return index

    def _register(self, name, cell):
        kind = cell["type"]
        pins = cell["connections"]
        if kind.startswith("$ald"):
            if any(bit not in ("0", "1", "x") for bit in pins["AD"]):
                raise Unclassified(f"register {cell_name(name, cell)} loads a signal asynchronously")
            asynchronous = pins["ALOAD"]
        elif kind.startswith("$ad"):
            asynchronous = pins["ARST"]
        else:
            asynchronous = []
        if kind.startswith("$ald"):
            reset_value = pins["AD"]
        elif kind.startswith("$ad"):
            reset_value = list(reversed(str(cell["parameters"]["ARST_VALUE"])))
        else:
            reset_value = []
        entry = {
            "cell": name,
            "name": cell_name(name, cell),
            "inputs": {"D": pins["D"], "clock": pins["CLK"], "enable": pins.get("EN", [])},
            "asynchronous": asynchronous,
            "output": pins["Q"],
            "reset_value": reset_value,
            "rising": parameter(cell, "CLK_POLARITY", 1) == 1,
            "sync": flag(cell, "reset_crossings_sync"),
            "reset_sync": flag(cell, "reset_crossings_reset_sync"),
        }

        # Each bit of a synchronizer may carry a reset of its own
        if entry["sync"] and not entry["reset_sync"] and len(pins["Q"]) > 1:
            entry["leaves"] = [self._leaf(("register", name), [bit]) for bit in pins["Q"]]
            self.bit_of_leaf.update((index, position) for position, index in enumerate(entry["leaves"]))
        else:
            entry["leaves"] = [self._leaf(("register", name), pins["Q"])]
        entry["mask"] = 0
        for index in entry["leaves"]:
            entry["mask"] |= 1 << index
            self.register_of_leaf[index] = entry
        self.registers[name] = entry

    def _macro(self, name, cell):
        if not SRAM_TYPE.match(cell["type"]):
            raise Unclassified(f"macro {cell_name(name, cell)} of type {cell['type']} has no known write pins")
        directions = cell.get("port_directions") or {}
        inputs, outputs = {}, []
        for pin, bits in cell["connections"].items():
            if pin not in directions:
                raise Unclassified(f"macro {cell_name(name, cell)}: pin {pin} has no direction")
            if directions[pin] == "output":
                outputs.extend(bits)
            else:
                inputs[pin] = bits
        self.macros[name] = {"cell": name, "name": cell_name(name, cell), "inputs": inputs}
        self.macros[name]["leaf"] = self._leaf(("macro", name), outputs)

    def _combinational(self, name, cell):
        kind = cell["type"]
        pins = cell["connections"]
        directions = cell.get("port_directions") or {}
        outputs = [pin for pin in pins if directions.get(pin) == "output"]
        inputs = [pin for pin in pins if directions.get(pin) == "input"]
        if not outputs or len(outputs) + len(inputs) != len(pins):
            raise Unclassified(f"cell {cell_name(name, cell)} of type {kind} has pins of no direction")

        def extended(pin, index):
            bits = pins.get(pin, [])
            if index < len(bits):
                return [bits[index]]
            if bits and parameter(cell, f"{pin}_SIGNED"):
                return [bits[-1]]
            return []

        every = [bit for pin in inputs for bit in pins[pin]]
        for output in outputs:
            width = len(pins[output])
            for index, bit in enumerate(pins[output]):
                if not isinstance(bit, int):
                    continue
                if kind in BITWISE_TYPES:
                    sources = extended("A", index) + extended("B", index)
                elif kind == "$mux":
                    sources = [pins["A"][index], pins["B"][index]] + pins["S"]
                elif kind == "$bwmux":
                    sources = [pins["A"][index], pins["B"][index], pins["S"][index]]
                elif kind == "$pmux":
                    sources = [pins["A"][index]] + pins["B"][index::width] + pins["S"]
                elif kind == "$bmux":
                    sources = pins["A"][index::width] + pins["S"]
                elif kind == "$demux":
                    sources = [pins["A"][index % len(pins["A"])]] + pins["S"]
                elif kind in PREFIX_TYPES:
                    sources = pins["A"][:index + 1] + pins.get("B", [])[:index + 1]
                    if parameter(cell, "A_SIGNED") or parameter(cell, "B_SIGNED"):
                        sources += pins["A"][-1:] + pins.get("B", [])[-1:]
                elif kind in WHOLE_TYPES:
                    sources = every
                else:
                    raise Unclassified(f"cell {cell_name(name, cell)} of type {kind} is not known logic")
                if bit in self.depends or bit in self.leaf_of:
                    raise Unclassified(f"net {self.label(bit)} has more than one driver")
                self.depends[bit] = [source for source in sources if isinstance(source, int)]
                self.drivers[bit] = name

    def label(self, bit, near=()):
        """A net's name, from the instances of the given names if it has one there."""
        if bit not in self.names:
            return f"bit {bit}"

        def shared(label):
            parts = label.split(".")[:-1]
            best = 0
            for other in near:
                common = 0
                for mine, theirs in zip(parts, other.split(".")):
                    if mine != theirs:
                        break
                    common += 1
                best = max(best, common)
            return (-best, label.count("."), label)

        return min(self.names[bit], key=shared)

    def mask(self, bit):
        """The leaves that reach a bit through logic alone, as a bit mask."""
        if not isinstance(bit, int):
            return 0
        if bit in self.masks:
            return self.masks[bit]
        stack = [bit]
        open_bits = set()
        while stack:
            top = stack[-1]
            if top in self.masks:
                stack.pop()
                continue
            if top in self.leaf_of:
                self.masks[top] = 1 << self.leaf_of[top]
                stack.pop()
                continue
            if top not in self.depends:
                # undriven or constant
                self.masks[top] = 0
                stack.pop()
                continue
            pending = [source for source in self.depends[top] if source not in self.masks]
            if pending and top not in open_bits:
                open_bits.add(top)
                for source in pending:
                    if source in open_bits:
                        raise Unclassified(f"combinational loop through {self.label(source)}")
                    stack.append(source)
                continue
            if pending:
                raise Unclassified(f"combinational loop through {self.label(top)}")
            value = 0
            for source in self.depends[top]:
                value |= self.masks[source]
            self.masks[top] = value
            open_bits.discard(top)
            stack.pop()
        return self.masks[bit]

    def parities(self, bit, sources, memo, clocked):
        """The parities of the paths to a bit from each leaf bit in sources."""
        if not self.mask(bit) & sources:
            return {}
        if bit in self.leaf_of:
            return {bit: {1}}
        if bit not in memo:
            found = {}
            cell = self.cells[self.drivers[bit]]
            unate = UNATE_PINS.get(cell["type"], {})
            for source in self.depends[bit]:
                if not self.mask(source) & sources:
                    continue
                signs = {unate.get(pin) for pin, bits in cell["connections"].items()
                         if cell["port_directions"][pin] == "input" and source in bits}
                sign = signs.pop() if len(signs) == 1 else None
                if sign is None:
                    raise Unclassified(f"the clock of {clocked} takes {self.label(source)} "
                                       f"through a {cell['type']} cell, whose edges the check does not follow")
                for leaf, parities in self.parities(source, sources, memo, clocked).items():
                    found.setdefault(leaf, set()).update(sign * parity for parity in parities)
            memo[bit] = found
        return memo[bit]

    def reset_pins(self, entry, bit, resets):
        """The reset pins that an output bit of a synchronizer takes through AND gates alone, with
        the synchronizer's flip-flops on the way, or None if the bit takes anything else."""
        def instance(register):
            return register["name"].rpartition(".")[0]

        chain = {entry["cell"]: entry}
        pins = set()
        stack = [(entry, bit)]
        while stack:
            register, bit = stack.pop()
            if register is not None:
                if register["inputs"]["enable"]:
                    return None
                stack.append((None, register["inputs"]["D"][register["output"].index(bit)]))
                continue
            if bit == "1":
                continue
            if not isinstance(bit, int):
                return None
            if bit in self.leaf_of:
                kind, name = self.leaves[self.leaf_of[bit]]
                stage = self.registers.get(name) if kind == "register" else None
                if kind == "port" and name in resets:
                    pins.add(name)
                elif stage is not None and stage["sync"] and not stage["reset_sync"] \
                        and instance(stage) == instance(entry) and name not in chain:
                    chain[name] = stage
                    stack.append((stage, bit))
                else:
                    return None
                continue
            cell = self.cells.get(self.drivers.get(bit), {})
            if cell.get("type") not in AND_TYPES:
                return None
            for pin, bits in cell["connections"].items():
                if cell["port_directions"][pin] == "input" and any(not isinstance(one, int) and one != "1"
                                                                     for one in bits):
                    return None
            stack.extend((None, source) for source in self.depends[bit])
        # A first stage alone samples the pins between edges
        return (frozenset(pins), list(chain.values())) if pins and len(chain) > 1 else None

    def mask_of(self, bits):
        value = 0
        for bit in bits:
            value |= self.mask(bit)
        return value

    def leaf_indices(self, mask):
        index = 0
        while mask:
            if mask & 1:
                yield index
            mask >>= 1
            index += 1

    def path(self, bits, leaf, near=()):
        """Named nets on one path from a leaf to any of the bits."""
        target = 1 << leaf
        for bit in bits:
            if not self.mask(bit) & target:
                continue
            trail = []
            while bit not in self.leaf_of:
                trail.append(bit)
                bit = next(source for source in self.depends[bit] if self.mask(source) & target)
            names = []
            for step in reversed(trail):
                if step in self.names:
                    name = self.label(step, near)
                    if not names or names[-1] != name:
                        names.append(name)
            return names
        return []


def clock_of(entry):
    return (tuple(entry["inputs"]["clock"]), entry["rising"])


def classify(netlist, resets):
    """The resets that clear each register asynchronously, those that clear it at an edge of a
    synchronizer's clock, with the clocks, and the same for the synchronizer bits that carry them."""
    cleared, at_edge, carried = {}, {}, {}

    def merge(edges, more):
        for reset, clocks in more.items():
            edges[reset] = edges.get(reset, frozenset()) | clocks

    # A synchronizer's output moves at its own clock edge, unless a reset
    # clears one of its flip-flops between edges
    def carrying(entry, bit, seen):
        if bit not in carried:
            chain = netlist.reset_pins(entry, bit, resets)
            if chain is None:
                carried[bit] = None
                return None
            pins, stages = chain
            clock = frozenset({clock_of(entry)})
            found, edges = set(), {reset: clock for reset in pins}
            for stage in stages:
                if stage["cell"] in seen:
                    raise Unclassified(f"synchronizer {stage['name']} and {netlist.registers[seen[-1]]['name']} "
                                       "reset each other")
                more, more_edges = clearing(stage, seen)
                found |= more
                merge(edges, more_edges if stage is entry else {reset: clock for reset in more_edges})
            carried[bit] = (frozenset(found), {reset: clocks for reset, clocks in edges.items() if reset not in found})
        return carried[bit]

    def clearing(entry, seen=()):
        if entry["cell"] in cleared:
            return cleared[entry["cell"]], at_edge[entry["cell"]]
        found, edges = set(), {}
        for index in netlist.leaf_indices(netlist.mask_of(entry["asynchronous"])):
            kind, name = netlist.leaves[index]
            source = netlist.register_of_leaf.get(index)
            if kind == "port":
                if name not in resets:
                    raise Unclassified(f"the asynchronous reset of {entry['name']} comes from input {name}, "
                                       "which is not a named reset")
                found.add(name)
            elif source is not None and source["reset_sync"]:
                if source["cell"] in seen:
                    raise Unclassified(f"reset synchronizers {source['name']} and {entry['name']} reset each other")
                more, more_edges = clearing(source, seen + (entry["cell"],))
                found |= more
                merge(edges, more_edges)
            else:
                through = None
                if source is not None and source["sync"]:
                    bit = source["output"][netlist.bit_of_leaf.get(index, 0)]
                    through = carrying(source, bit, seen + (entry["cell"],))
                if through is None:
                    raise Unclassified(f"the asynchronous reset of {entry['name']} comes from "
                                       f"{kind} {describe(netlist, index)}, which is neither a reset synchronizer "
                                       "nor a synchronizer of reset pins")
                found |= through[0]
                merge(edges, through[1])
        edges = {reset: clocks for reset, clocks in edges.items() if reset not in found}
        if entry["asynchronous"] and not found and not edges \
                and any(bit not in ("0", "1") for bit in entry["asynchronous"]):
            raise Unclassified(f"the asynchronous reset of {entry['name']} comes from no input")
        cleared[entry["cell"]] = frozenset(found)
        at_edge[entry["cell"]] = edges
        return cleared[entry["cell"]], at_edge[entry["cell"]]

    for entry in netlist.registers.values():
        clearing(entry)
        if entry["sync"] and not entry["reset_sync"]:
            for bit in entry["output"]:
                if isinstance(bit, int):
                    carrying(entry, bit, ())
    for reset in resets:
        if not any(reset in cleared[name] or reset in at_edge[name] for name in cleared):
            raise Unclassified(f"{reset} clears no register")
    carriers = {netlist.leaf_of[bit]: value for bit, value in carried.items() if value}
    return cleared, at_edge, carriers


def describe(netlist, index):
    kind, name = netlist.leaves[index]
    if kind == "port":
        return name
    if kind == "register" and index in netlist.bit_of_leaf:
        return f"{netlist.registers[name]['name']}[{netlist.bit_of_leaf[index]}]"
    if kind == "register":
        return netlist.registers[name]["name"]
    return netlist.macros[name]["name"]


def pin_registers(netlist):
    """Registers whose outputs reach macro inputs and nothing else, with the pins that they reach."""
    reached = {name: set() for name in netlist.registers}
    elsewhere = set()
    register_of_leaf = {index: entry["cell"] for index, entry in netlist.register_of_leaf.items()}

    for entry in netlist.registers.values():
        for bits in list(entry["inputs"].values()) + [entry["asynchronous"]]:
            for index in netlist.leaf_indices(netlist.mask_of(bits)):
                if index in register_of_leaf:
                    elsewhere.add(register_of_leaf[index])
    for name, port in netlist.module["ports"].items():
        if port["direction"] == "output":
            for index in netlist.leaf_indices(netlist.mask_of(port["bits"])):
                if index in register_of_leaf:
                    elsewhere.add(register_of_leaf[index])
    for macro in netlist.macros.values():
        for pin, bits in macro["inputs"].items():
            for index in netlist.leaf_indices(netlist.mask_of(bits)):
                if index in register_of_leaf:
                    reached[register_of_leaf[index]].add((macro["cell"], pin))
    return {name: pins for name, pins in reached.items() if pins and name not in elsewhere}


def check(netlist, resets, discards):
    """Findings and counts for each reset."""
    cleared, at_edge, carriers = classify(netlist, resets)
    at_pins = pin_registers(netlist)
    register_of_leaf = netlist.register_of_leaf

    # Storage without a reset is kept unless the reset table says the reset loses it
    unreset = {name for name in netlist.registers if not cleared[name] and not at_edge[name]}
    for reset, pattern in discards:
        if not any(fnmatch.fnmatchcase(netlist.registers[name]["name"], pattern) for name in unreset) \
                and not any(fnmatch.fnmatchcase(macro["name"], pattern) for macro in netlist.macros.values()):
            raise Unclassified(f"--discard {reset}={pattern} matches no register without a reset and no macro")

    def discarded(reset, name):
        return any(fnmatch.fnmatchcase(name, pattern) for owner, pattern in discards if owner == reset)

    # A synchronizer's first stage takes no register of its own instance
    def instance(entry):
        return entry["name"].rpartition(".")[0]

    first_stages = set()
    for name, entry in netlist.registers.items():
        if entry["sync"]:
            sources = [register_of_leaf[index] for index in netlist.leaf_indices(netlist.mask_of(entry["inputs"]["D"]))
                       if index in register_of_leaf]
            if not any(source["sync"] and instance(source) == instance(entry) for source in sources):
                first_stages.add(name)

    # A macro whose A_WEN flop the reset clears to 0 loses at most the write
    # that meets the assertion, because its address, data and mask flops were
    # loaded an edge before it. What they take later, no write uses. Both
    # hold only for flops on the macro's own clock.
    def on_macro_clock(entry, macro):
        return entry["inputs"]["clock"] == netlist.macros[macro]["inputs"].get("A_CLK")

    def drops_write(reset, macro):
        pin = netlist.macros[macro]["inputs"].get("A_WEN", [])
        if len(pin) != 1 or pin[0] not in netlist.leaf_of:
            return False
        entry = register_of_leaf.get(netlist.leaf_of[pin[0]])
        if entry is None or reset not in cleared[entry["cell"]] or not on_macro_clock(entry, macro):
            return False
        return entry["reset_value"][entry["output"].index(pin[0])] == "0"

    # A register that the reset clears moves towards its reset value, and the
    # reset's own net and a synchronizer of it may move either way
    def assertion_edges(bit):
        entry = register_of_leaf.get(netlist.leaf_of[bit])
        if entry is None or netlist.leaf_of[bit] in carriers:
            return (1, -1)
        value = entry["reset_value"][entry["output"].index(bit)]
        return {"1": (1,), "0": (-1,)}.get(value, (1, -1))

    def clock_name(clock):
        bits, rising = clock
        if not bits or not isinstance(bits[0], int):
            return "no clock"
        return netlist.label(bits[0]) + ("" if rising else " (falling)")

    results = []
    for reset in resets:
        # Sources that move between edges, and those that move just after an
        # edge of a synchronizer's clock, with the clocks
        sources = 1 << netlist.leaf_of[netlist.ports[reset][0]]
        edge_clocks = {}
        for name, entry in netlist.registers.items():
            if reset in cleared[name]:
                sources |= entry["mask"]
            elif reset in at_edge[name]:
                edge_clocks.update((index, at_edge[name][reset]) for index in entry["leaves"])
        for index, (asynchronous, edges) in carriers.items():
            if reset in asynchronous:
                sources |= 1 << index
            elif reset in edges:
                edge_clocks[index] = edges[reset]
        moving = sources
        for index in edge_clocks:
            moving |= 1 << index
        dropping = {name for name in netlist.macros if drops_write(reset, name)}
        findings, kept, memo, among = [], 0, {}, {}

        # A register on the synchronizer's clock never samples a source
        # cleared at its edge in mid-change, and one on any other clock can
        def report(destination, pin, bits, clock):
            if clock not in among:
                among[clock] = sources
                for index, clocks in edge_clocks.items():
                    if clocks != {clock}:
                        among[clock] |= 1 << index
            for index in netlist.leaf_indices(netlist.mask_of(bits) & among[clock]):
                source = describe(netlist, index)
                note = ""
                if index in edge_clocks:
                    note = "cleared at an edge of " + " and ".join(sorted(map(clock_name, edge_clocks[index])))
                findings.append((destination, source, pin, netlist.path(bits, index, (destination, source)), note))

        # A clock counts only where the assertion can give it an active edge
        def report_clock(entry, bits):
            active = 1 if entry["rising"] else -1
            edging = 0
            for bit in bits:
                for source, parities in netlist.parities(bit, moving, memo, entry["name"]).items():
                    if any(edge * parity == active for edge in assertion_edges(source) for parity in parities):
                        edging |= 1 << netlist.leaf_of[source]
            for index in netlist.leaf_indices(edging):
                source = describe(netlist, index)
                path = netlist.path(bits, index, (entry["name"], source))
                findings.append((entry["name"], source, "clock", path, ""))

        for name, entry in netlist.registers.items():
            if reset in cleared[name] or reset in at_edge[name]:
                continue
            if name in unreset:
                if discarded(reset, entry["name"]):
                    continue
                if name in at_pins and not any(
                        pin in SRAM_WRITE_PINS and not discarded(reset, netlist.macros[macro]["name"])
                        and not (pin in SRAM_WORD_PINS and macro in dropping and on_macro_clock(entry, macro))
                        for macro, pin in at_pins[name]):
                    continue
            if name in first_stages:
                continue
            kept += 1
            for pin, bits in entry["inputs"].items():
                if pin == "clock":
                    report_clock(entry, bits)
                else:
                    report(entry["name"], pin, bits, clock_of(entry))
        for name, macro in netlist.macros.items():
            if discarded(reset, macro["name"]):
                continue
            kept += 1
            macro_clock = (tuple(macro["inputs"].get("A_CLK", [])), True)
            for pin in sorted(SRAM_WRITE_PINS & set(macro["inputs"])):
                if pin == "A_WEN" and name in dropping:
                    continue
                report(f"{macro['name']}.{pin}", "D", macro["inputs"][pin], macro_clock)
        count = sum(1 for name in netlist.registers if reset in cleared[name] or reset in at_edge[name])
        at_edges = sum(1 for name in netlist.registers if reset in at_edge[name])
        results.append((reset, kept, (count, at_edges), findings))
    return results


def waive(results, waivers):
    """Each reset's findings split into those left and those that a waiver covers."""
    used = set()
    split = []
    for reset, kept, cleared, findings in results:
        left, waived = [], {}
        for finding in sorted(findings):
            destination, source = finding[:2]
            matching = [index for index, (owner, destinations, sources, _) in enumerate(waivers)
                        if owner == reset and fnmatch.fnmatchcase(destination, destinations)
                        and fnmatch.fnmatchcase(source, sources)]
            used.update(matching)
            if matching:
                waived.setdefault(matching[0], []).append(finding)
            else:
                left.append(finding)
        split.append((reset, kept, cleared, left, waived))
    return split, [waiver for index, waiver in enumerate(waivers) if index not in used]


def show(reset, finding, indent="  "):
    destination, source, pin, path, note = finding
    via = f" via {', '.join(path)}" if path else ""
    note = f" ({note})" if note else ""
    print(f"{indent}{reset}  {destination} ({pin}) <- {source}{note}{via}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="the block's design file (designs/BLOCK.json)")
    parser.add_argument("resets", nargs="+", help="the block's reset inputs")
    parser.add_argument("--discard", action="append", default=[], metavar="RESET=PATTERN",
                        help="registers without a reset, or macros, whose contents the reset loses")
    parser.add_argument("--waive", action="append", default=[], nargs=4,
                        metavar=("RESET", "DESTINATION", "SOURCE", "REASON"),
                        help="findings that are printed with the reason but do not fail")
    parser.add_argument("--root", default=str(ROOT), help="folder that the design's file names start from")
    parser.add_argument("--yosys", default="yosys")
    arguments = parser.parse_args()

    try:
        discards = []
        for text in arguments.discard:
            reset, _, pattern = text.partition("=")
            if reset not in arguments.resets or not pattern:
                raise Unclassified(f"--discard {text}: expected RESET=PATTERN with a named reset")
            discards.append((reset, pattern))
        for reset, destinations, sources, reason in arguments.waive:
            if reset not in arguments.resets or not destinations or not sources or not reason.strip():
                raise Unclassified(f"--waive {reset} {destinations} {sources}: expected a named reset, "
                                   "two patterns and a reason")
        design = read_design(arguments.design, arguments.root)
        module = netlist(design, arguments.yosys)
        graph = Netlist(module, design, arguments.resets)
        results, stale = waive(check(graph, arguments.resets, discards), arguments.waive)
    except (Unclassified, OSError, json.JSONDecodeError) as error:
        print(f"reset_crossings: {arguments.design}: {error}", file=sys.stderr)
        return 2

    total = waived_total = 0
    for reset, kept, (cleared, at_edges), findings, waived in results:
        count = sum(len(covered) for covered in waived.values())
        print(f"{reset}: {cleared} registers cleared ({at_edges} at a clock edge), "
              f"{kept} kept registers and macros checked, "
              f"{len(findings)} findings, {count} waived")
        for finding in findings:
            show(reset, finding)
        for index, covered in sorted(waived.items()):
            _, destinations, sources, reason = arguments.waive[index]
            print(f"  waived, {destinations} <- {sources}: {reason}")
            for finding in covered:
                show(reset, finding, "    waived  ")
        total += len(findings)
        waived_total += count
    print(f"reset_crossings: {design['top']}: {'FAIL' if total else 'PASS'}, {total} findings, "
          f"{waived_total} waived")

    # A waiver goes with the finding that it was written for
    for reset, destinations, sources, _ in stale:
        print(f"reset_crossings: {arguments.design}: --waive {reset} {destinations} {sources} matches no finding",
              file=sys.stderr)
    if stale:
        return 2
    return 1 if total else 0


if __name__ == "__main__":
    sys.exit(main())
