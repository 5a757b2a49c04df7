"""Instance power of the agreement case: 0.05 uW a square micron of cell area."""

import sys

from pardalote import dump

WATTS_PER_UM2 = 0.05e-6


def main(folder, path):
    block = dump.read(folder)
    with open(path, "w") as stream:
        stream.write("instance\tcell\ttotal_w\n")
        for name, inst in sorted(block.insts.items()):
            x1, y1, x2, y2 = inst.bbox
            area = (x2 - x1) * (y2 - y1) / block.dbu ** 2
            stream.write(f"{name}\t{inst.master}\t{WATTS_PER_UM2 * area:.6e}\n")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
