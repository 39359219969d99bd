#!/usr/bin/env python3
"""Clock network cells by the flow step that added them, with their master.

Two uses:
  openroad -python -exit runs/clock_buffers.py DB.odb
      counts the instances whose names the tree steps give (clock tree builder, delay buffers,
      placement and global-route balancing, clock splits, SRAM clock taps) in a database;
  python3 runs/clock_buffers.py --power SIGNOFF_POWER_FOLDER
      sums the sign-off power report's per-instance figures (instances.tsv) over the instances
      that its clock listing (clocks.log, 'GROUP clock' lines) names, by the same kinds.
Instances of no listed kind are summed as 'other'. Used for run records; not a flow step.
"""
import collections
import sys

KINDS = ("delaybuf_", "route_balance_", "clock_balance_", "clock_split_", "sram_clock_tap",
         "clkbuf_", "clock_drive_")


def kind_of(name):
    leaf = name.split("/")[-1]
    for kind in KINDS:
        if leaf.startswith(kind):
            return kind.rstrip("_")
    return "other"


def count_db(path):
    import odb
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    counts = collections.Counter()
    for inst in db.getChip().getBlock().getInsts():
        kind = kind_of(inst.getName())
        if kind != "other":
            counts[(kind, inst.getMaster().getName())] += 1
    if not counts:
        sys.exit(f"no clock tree cells found in {path}")
    for (kind, master), count in sorted(counts.items()):
        print(f"{kind:16s} {master:16s} {count:6d}")


def power_folder(folder):
    clock = set()
    with open(f"{folder}/clocks.log") as stream:
        for line in stream:
            fields = line.split()
            if len(fields) == 3 and fields[:2] == ["GROUP", "clock"]:
                clock.add(fields[2])
    if not clock:
        sys.exit(f"{folder}/clocks.log lists no clock instance")
    sums = collections.defaultdict(lambda: [0, 0.0])
    found = 0
    with open(f"{folder}/instances.tsv") as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            sys.exit(f"{folder}/instances.tsv: unexpected header {header}")
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0] not in clock:
                continue
            found += 1
            entry = sums[(kind_of(fields[0]), fields[1])]
            entry[0] += 1
            entry[1] += float(fields[-1])
    if found != len(clock):
        sys.exit(f"{len(clock) - found} clock instances of clocks.log are not in instances.tsv")
    total = 0.0
    for (kind, master), (count, watts) in sorted(sums.items()):
        total += watts
        print(f"{kind:16s} {master:16s} {count:6d} {watts * 1e3:9.3f} mW")
    print(f"{'clock network':16s} {'':16s} {found:6d} {total * 1e3:9.3f} mW")


if __name__ == "__main__":
    if len(sys.argv) == 3 and sys.argv[1] == "--power":
        power_folder(sys.argv[2])
    elif len(sys.argv) == 2:
        count_db(sys.argv[1])
    else:
        sys.exit(__doc__)
