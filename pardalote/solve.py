"""Static drop of a supply net, its adjoint and the split of a drop by cause."""

from dataclasses import dataclass, field

import numpy as np
from scipy.sparse import coo_matrix
from scipy.sparse.linalg import splu

from .grid import GROUPS


@dataclass
class Solution:
    drop: np.ndarray                # volts at each node, NaN where a node floats
    inst_drop: dict                 # instance to the drop at its worst node
    current: np.ndarray             # amperes in each edge, from edge_a to edge_b
    over_limit: np.ndarray          # edges above their limit
    unconnected: list = field(default_factory=list)

    def worst(self):
        if not self.inst_drop:
            return None, 0.0
        inst = max(self.inst_drop, key=self.inst_drop.get)
        return inst, self.inst_drop[inst]


class _Factor:
    def __init__(self, grid):
        count = len(grid.xy)
        free = np.ones(count, bool)
        free[grid.fixed] = False
        free &= ~grid.floating
        self.free = np.nonzero(free)[0]
        position = np.full(count, -1, np.int64)
        position[self.free] = np.arange(len(self.free))

        a = position[grid.edge_a]
        b = position[grid.edge_b]
        g = grid.conductance
        both = (a >= 0) & (b >= 0)
        rows = np.concatenate([a[a >= 0], b[b >= 0], a[both], b[both]])
        cols = np.concatenate([a[a >= 0], b[b >= 0], b[both], a[both]])
        values = np.concatenate([g[a >= 0], g[b >= 0], -g[both], -g[both]])
        size = len(self.free)
        matrix = coo_matrix((values, (rows, cols)), shape=(size, size)).tocsc()
        self.lu = splu(matrix, permc_spec="MMD_AT_PLUS_A") if size else None
        self.key = (id(grid.conductance), id(grid.edge_a), count)

    def solve(self, vector):
        if self.lu is None:
            return np.zeros(0)
        return self.lu.solve(vector)


def _factor(grid):
    key = (id(grid.conductance), id(grid.edge_a), len(grid.xy))
    if grid.factor is None or grid.factor.key != key:
        grid.factor = _Factor(grid)
    return grid.factor


def solve(grid):
    factor = _factor(grid)
    drop = np.zeros(len(grid.xy))
    drop[factor.free] = factor.solve(np.asarray(grid.load, float)[factor.free])
    drop[grid.floating] = np.nan

    current = grid.conductance * (drop[grid.edge_b] - drop[grid.edge_a])
    over = np.nonzero(np.abs(np.nan_to_num(current)) > grid.edge_limit)[0]

    names, flat, starts = _inst_index(grid)
    inst_drop = {}
    if len(flat):
        values = drop[flat]
        worst = np.maximum.reduceat(np.where(np.isnan(values), -np.inf, values), starts)
        inst_drop = {name: float(value) for name, value in zip(names, worst.tolist()) if value != -np.inf}
    return Solution(drop, inst_drop, current, over, list(grid.unconnected))


def _inst_index(grid):
    """Every instance's nodes in one array, kept on the grid, so that the
    worst node of 100,000 instances is one reduction and not a loop."""
    cached = getattr(grid, "_inst_index", None)
    if cached is not None and cached[0] is grid.inst_nodes:
        return cached[1]
    names = []
    parts = []
    for inst, (nodes, _) in grid.inst_nodes.items():
        if len(nodes):
            names.append(inst)
            parts.append(np.asarray(nodes, dtype=np.int64))
    flat = np.concatenate(parts) if parts else np.zeros(0, np.int64)
    starts = np.cumsum([0] + [len(part) for part in parts[:-1]]).astype(np.int64)
    grid._inst_index = (grid.inst_nodes, (names, flat, starts))
    return grid._inst_index[1]


def adjoint(grid, node):
    """Solution of G la = e_node over the free nodes, zero at fixed and floating nodes."""
    factor = _factor(grid)
    la = np.zeros(len(grid.xy))
    if grid.floating[node]:
        return la
    unit = np.zeros(len(factor.free))
    where = np.searchsorted(factor.free, node)
    if where >= len(factor.free) or factor.free[where] != node:
        return la
    unit[where] = 1.0
    la[factor.free] = factor.solve(unit)
    return la


def edge_terms(grid, solution, la):
    drop = np.nan_to_num(solution.drop)
    a, b = grid.edge_a, grid.edge_b
    return grid.conductance * (la[a] - la[b]) * (drop[a] - drop[b])


def cause_shares(grid, solution, node, la=None):
    """The drop at a node split into volts by edge group, summing to the drop."""
    if la is None:
        la = adjoint(grid, node)
    terms = edge_terms(grid, solution, la)
    sums = np.bincount(grid.edge_group, weights=terms, minlength=len(GROUPS))
    return {name: float(sums[index]) for index, name in enumerate(GROUPS)}
