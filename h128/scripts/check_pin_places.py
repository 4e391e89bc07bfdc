import sys

import odb

# Every pin keeps release 1.2.1's edge, layer and place along its edge. On
# the north and south edges that is x. On the west and east edges it is the
# distance from the north edge, since the exchange pins hang from the top
# corner and the outline is shorter. Side pins sit on the nearest track,
# and the new height shifts the tracks against the north edge, so a side pin
# may move by less than its layer's pitch. Supply pins are the grid's and
# are left out.
checked_path, reference_path = sys.argv[1:3]
skipped = set(sys.argv[3:])


def fail(message):
    print(f"check_pin_places: FAIL: {message}")
    sys.exit(1)


def pin_places(path):
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None:
        fail(f"{path} does not read")
    block = db.getChip().getBlock()
    die = block.getDieArea()
    places = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if len(boxes) != 1:
            fail(f"{bterm.getName()} has {len(boxes)} pin shapes in {path}, not 1")
        box = boxes[0]
        if box.yMax() == die.yMax():
            edge, along = "north", (box.xMin() + box.xMax()) // 2
        elif box.yMin() == die.yMin():
            edge, along = "south", (box.xMin() + box.xMax()) // 2
        elif box.xMin() == die.xMin():
            edge, along = "west", die.yMax() - (box.yMin() + box.yMax()) // 2
        elif box.xMax() == die.xMax():
            edge, along = "east", die.yMax() - (box.yMin() + box.yMax()) // 2
        else:
            fail(f"{bterm.getName()} is on no edge of {path}")
        layer = box.getTechLayer()
        places[bterm.getName()] = (edge, layer.getName(), along, layer.getPitch())
    return block.getName(), block.getDbUnitsPerMicron(), places


design, units, checked = pin_places(checked_path)
_, _, reference = pin_places(reference_path)

missing = sorted(set(reference) - set(checked) - skipped)
added = sorted(set(checked) - set(reference))
if missing:
    fail(f"{len(missing)} of release 1.2.1's pins missing: {' '.join(missing[:6])}")
if added:
    fail(f"{len(added)} pins that release 1.2.1 lacks: {' '.join(added[:6])}")

moved = []
for name in sorted(checked):
    edge, layer, along, pitch = checked[name]
    reference_edge, reference_layer, reference_along, _ = reference[name]
    tolerance = pitch - 1 if edge in ("west", "east") else 0
    if (edge, layer) != (reference_edge, reference_layer) or abs(along - reference_along) > tolerance:
        moved.append(f"{name} {edge} {layer} {along / units:.3f} um, "
                     f"not {reference_edge} {reference_layer} {reference_along / units:.3f} um")
if moved:
    print("\n".join(moved[:20]))
    fail(f"{len(moved)} pins of {design} are not at release 1.2.1's place")
empty = sorted(skipped & set(reference))
print(f"check_pin_places: {len(checked)} pins of {design} at release 1.2.1's places"
      + (f", its slot of {' '.join(empty)} left empty" if empty else ""))
