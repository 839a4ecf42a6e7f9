import os
import sys

# latest first
STAGES = ("6_final", "5_2_route", "5_1_grt", "5_cts", "4_place")


class Report:
    def __init__(self, name):
        self.name = name
        self.items = 0
        self.misses = 0

    def item(self, passed, label, text):
        self.items += 1
        if not passed:
            self.misses += 1
        print(f"{'PASS' if passed else 'FAIL'} {label}: {text}")

    def finish(self):
        if self.items == 0:
            stop(self.name, "no item was measured")
        print(f"{self.name}: {self.items} items, {self.misses} failed")
        leave(1 if self.misses else 0)


def stop(name, reason):
    print(f"FAIL {name}: {reason}")
    leave(2)


# openroad -python turns every SystemExit into status 1, a pass included, so the
# process ends here without one
def leave(status):
    sys.stdout.flush()
    sys.stderr.flush()
    os._exit(status)


# an .odb file as given, or the latest stage in a block's build folder
def database_path(name, path):
    if not os.path.isdir(path):
        if not os.path.isfile(path):
            stop(name, f"{path} is missing")
        return path
    present = [stage for stage in STAGES if os.path.isfile(os.path.join(path, stage + ".odb"))]
    if not present:
        stop(name, f"no {', '.join(STAGES)} database in {path}")
    chosen = os.path.join(path, present[0] + ".odb")
    for entry in sorted(os.listdir(path)):
        other = os.path.join(path, entry)
        if entry.endswith(".odb") and os.path.getmtime(other) > os.path.getmtime(chosen):
            print(f"note: {other} is newer than {chosen}")
    return chosen


def open_block(name, path):
    import odb

    path = database_path(name, path)
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        stop(name, f"{path} holds no block")
    print(f"database {path}")
    return chip.getBlock()


# standard cells without macros, fill, decap, taps and end caps
def is_logic_cell(master):
    kind = master.getType()
    return kind.startswith("CORE") and kind not in ("CORE_SPACER", "CORE_WELLTAP")


# a shape that only touches the area's edge stays outside
def overlaps(box, area):
    return box[0] < area[2] and area[0] < box[2] and box[1] < area[3] and area[1] < box[3]
