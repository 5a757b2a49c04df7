from dataclasses import dataclass, field
from functools import cached_property


@dataclass(frozen=True)
class Wire:
    net: str
    layer: str
    x1: int
    y1: int
    x2: int
    y2: int
    shape: str = "STRIPE"

    @property
    def rect(self):
        return (self.x1, self.y1, self.x2, self.y2)

    @property
    def width(self):
        return min(self.x2 - self.x1, self.y2 - self.y1)

    @property
    def length(self):
        return max(self.x2 - self.x1, self.y2 - self.y1)


@dataclass(frozen=True)
class Via:
    net: str
    cut_layer: str
    bottom: str
    top: str
    x: int
    y: int
    cut_w: int
    cut_h: int
    rows: int
    cols: int
    spacing_x: int
    spacing_y: int
    enclosure_bottom: tuple = (0, 0)
    enclosure_top: tuple = (0, 0)

    @property
    def cuts(self):
        return self.rows * self.cols

    def cut_array(self):
        # width and height of the cut array
        width = self.cols * self.cut_w + (self.cols - 1) * self.spacing_x
        height = self.rows * self.cut_h + (self.rows - 1) * self.spacing_y
        return width, height

    def _pad(self, enclosure):
        width, height = self.cut_array()
        half_w = width // 2 + enclosure[0]
        half_h = height // 2 + enclosure[1]
        return (self.x - half_w, self.y - half_h, self.x + half_w, self.y + half_h)

    # The rule checks ask for the pads and cuts of one via many times, so
    # they are worked out once. A frozen via never changes them.
    @cached_property
    def bottom_rect(self):
        return self._pad(self.enclosure_bottom)

    @cached_property
    def top_rect(self):
        return self._pad(self.enclosure_top)

    @cached_property
    def _cuts(self):
        width, height = self.cut_array()
        x0 = self.x - width // 2
        y0 = self.y - height // 2
        rects = []
        for row in range(self.rows):
            for col in range(self.cols):
                x = x0 + col * (self.cut_w + self.spacing_x)
                y = y0 + row * (self.cut_h + self.spacing_y)
                rects.append((x, y, x + self.cut_w, y + self.cut_h))
        return tuple(rects)

    def cut_rects(self):
        return list(self._cuts)


@dataclass
class Candidate:
    id: int
    net: str
    kind: str                      # strap, stack or vias
    layer: str
    shapes: list = field(default_factory=list)
    depends_on: set = field(default_factory=set)
    hotspot: str = ""
    benefit: float = 0.0           # predicted drop cut at the hot spot, volts
    cost: float = 0.0
    unchecked: object = None       # key of a rules check still to make, or None
    lane: tuple = None             # (layer, centre, start, end) of a lane piece
    rip: frozenset = frozenset()   # signal nets ripped up and rerouted so that it fits

    def bbox(self):
        rects = []
        for shape in self.shapes:
            rects.append(shape.rect if isinstance(shape, Wire) else shape.top_rect)
        return (min(r[0] for r in rects), min(r[1] for r in rects),
                max(r[2] for r in rects), max(r[3] for r in rects))
