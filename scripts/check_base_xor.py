"""Base-layer XOR of A1 against A0: check_base_xor.py A0.gds A1.gds"""

import sys

import klayout.db as db

# ASAP7 GDS numbers of V0 and the interconnect above it (M1 to M9, V1 to V9)
INTERCONNECT = {18, 19, 20, 21, 25, 29} | set(range(30, 100, 5))
TILE_UM = 40.0
THREADS = 4


class Counter(db.TileOutputReceiver):
    def __init__(self):
        self.count = 0

    def put(self, ix, iy, tile, obj, dbu, clip):
        self.count += obj.count()


def read(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"BASE XOR FAIL {path} has {len(tops)} top cells")
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in INTERCONNECT:
            layers[(info.layer, info.datatype)] = index
    return layout, tops[0], layers


def differences(first, second, key):
    processor = db.TilingProcessor()
    processor.tile_size(TILE_UM, TILE_UM)
    processor.threads = THREADS
    for name, (layout, top, layers) in (("a", first), ("b", second)):
        if key in layers:
            processor.input(name, layout, top.cell_index(), layers[key])
        else:
            processor.input(name, db.Region())
    counter = Counter()
    processor.output("diff", counter)
    processor.queue("_output(diff, a ^ b)")
    processor.execute(f"XOR {key[0]}/{key[1]}")
    return counter.count


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_base_xor.py A0.gds A1.gds")
    first = read(sys.argv[1])
    second = read(sys.argv[2])
    if first[0].dbu != second[0].dbu:
        sys.exit(f"BASE XOR FAIL database units differ: {first[0].dbu} and {second[0].dbu}")
    keys = sorted(set(first[2]) | set(second[2]))
    if not keys:
        sys.exit("BASE XOR FAIL no layer below V0 in either file")

    failed = []
    for key in keys:
        count = differences(first, second, key)
        print(f"layer {key[0]}/{key[1]}: {count} differences")
        if count:
            failed.append(f"{key[0]}/{key[1]} ({count})")
    if failed:
        print(f"BASE XOR FAIL {len(failed)} of {len(keys)} layers differ: {', '.join(failed)}")
        sys.exit(1)
    print(f"BASE XOR PASS {len(keys)} layers below V0 equal")


if __name__ == "__main__":
    main()
