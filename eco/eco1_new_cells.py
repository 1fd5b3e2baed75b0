"""List the cells that change 1.1 added to the 1.0 final database.

Run in OpenROAD's Python: openroad -python eco/eco1_new_cells.py OLD.odb NEW.odb OUT.txt
A cell counts as added when its name is not in the 1.0 database. Fill, tap and
decap cells are left out, since the ECO removes and places the fill again.
"""

import sys

import odb


def instances(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    return {inst.getName(): inst.getMaster().getName() for inst in block.getInsts()}


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: eco1_new_cells.py OLD.odb NEW.odb OUT.txt")
    old = instances(sys.argv[1])
    new = instances(sys.argv[2])
    physical = ("FILLER", "TAPCELL", "DECAP")
    added = sorted(name for name, master in new.items() if name not in old and not master.startswith(physical))
    removed = [name for name, master in old.items() if name not in new and not master.startswith(physical)]
    if not added:
        raise SystemExit("eco1_new_cells: no added cell; are the databases those of 1.0 and 1.1?")
    with open(sys.argv[3], "w") as handle:
        handle.write("".join(name + "\n" for name in added))
    print(f"eco1_new_cells: {len(added)} cells added, {len(removed)} removed, written to {sys.argv[3]}")


main()
