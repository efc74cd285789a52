# Band floorplan for the protected copies, run by nextpnr-ecp5 --pre-place
import re

# Rows of the LFE5U-85F fabric (Trellis and nextpnr Y), columns span the die
FIRST_ROW = 2
LAST_ROW = 93
FIRST_COLUMN = 0
LAST_COLUMN = 126

# Each copy's band is a set of stripes of STRIPE rows, and the stripes of the
# three copies take turns down the die with GUARD rows between any two of them.
# Whole-die bands left every voter and repair path tens of rows long, and the
# vertical wires ran out (run record Full image, second routed run).
STRIPE = 8
GUARD = 2


def layout():
    """Row ranges of each copy's stripes and of the guard rows."""
    bands = {"a": [], "b": [], "c": []}
    guards = []
    row, turn = FIRST_ROW, 0
    while row <= LAST_ROW:
        last = min(row + STRIPE - 1, LAST_ROW)
        bands["abc"[turn % 3]].append((row, last))
        row, turn = last + 1, turn + 1
        if row <= LAST_ROW:
            guards.append((row, min(row + GUARD - 1, LAST_ROW)))
            row += GUARD
    return bands, guards


BANDS, GUARDS = layout()

# Each unit's three copies take one stripe of each band side by side (a group
# of stripes counted from the top), so a copy is never more than 27 rows from
# the other two. With stripes of six rows the strict legaliser did not finish. A cell fenced into a union of stripes made nextpnr's annealer
# about forty times slower, so every fence is one rectangle.
GROUP_OF_UNIT = {
    "register_bank": 0,
    "double_error_count": 0,
    "bunch_corrected_count": 0,
    "rx_corrected_count": 0,
    "tx_corrected_count": 0,
    "register_path": 2,
}
DEFAULT_GROUP = 1


def group_of(name):
    """Stripe group of a copy cell, from the first component of its name."""
    unit = re.split(r"[./\\]", name.lstrip("\\"), maxsplit=1)[0]
    return GROUP_OF_UNIT.get(unit, DEFAULT_GROUP)

COPY_PATTERN = re.compile(r"(?:^|[./\\])\\?copy_([abc])(?=[./\\]|$)")


def copy_of(name):
    """Band letter of the first copy component in a hierarchical cell name, or None."""
    match = COPY_PATTERN.search(name)
    return match.group(1) if match else None


if "ctx" in globals():
    for letter, stripes in BANDS.items():
        for group, (first, last) in enumerate(stripes):
            ctx.createRectangularRegion("band_%s_%d" % (letter, group), FIRST_COLUMN, first,
                                        LAST_COLUMN, last)

    def carry_neighbours(cell):
        for port_name, port in cell.ports:
            if port_name not in ("FCO", "FCI") or port.net is None:
                continue
            net = port.net
            if net.driver.cell is not None:
                yield net.driver.cell.name
            users = net.users
            for index in range(len(users)):
                yield users[index].cell.name

    # The flip-flops of a copy and its carry chains are fenced in. Other LUTs
    # are left to the placer, because with every copy cell fenced in at 84 %
    # LUT use no placer legalised the image. A chain moves as one block, so
    # the packer's feed-in carry cells ($nextpnr_CCU2C_*), which carry no copy
    # name, follow the chain they head.
    band_of = {}
    for name, cell in ctx.cells:
        letter = copy_of(name)
        if letter is None:
            continue
        if cell.type == "TRELLIS_FF" or any(True for _ in carry_neighbours(cell)):
            band_of[name] = "band_%s_%d" % (letter, group_of(name))

    changed = True
    while changed:
        changed = False
        for name, cell in ctx.cells:
            if name in band_of or not name.startswith("$nextpnr_CCU2C"):
                continue
            for neighbour in carry_neighbours(cell):
                if neighbour in band_of:
                    band_of[name] = band_of[neighbour]
                    changed = True
                    break

    constrained = {}
    for name, region in band_of.items():
        ctx.constrainCellToRegion(name, region)
        constrained[region] = constrained.get(region, 0) + 1

    print("bands: constrained cells " + ", ".join(
        "%s %d" % (region, constrained[region]) for region in sorted(constrained)))
