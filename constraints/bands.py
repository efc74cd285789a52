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
# The register bank takes the group without a DSP row (run record Full image,
# third routed run).
GROUP_OF_UNIT = {
    "register_path": 0,
    "register_bank": 2,
    "double_error_count": 2,
    "bunch_corrected_count": 2,
    "rx_corrected_count": 2,
    "tx_corrected_count": 2,
}
DEFAULT_GROUP = 1


def group_of(name):
    """Stripe group of a copy cell, from the first component of its name."""
    unit = re.split(r"[./\\]", name.lstrip("\\"), maxsplit=1)[0]
    return GROUP_OF_UNIT.get(unit, DEFAULT_GROUP)

# Multipliers and block RAMs of the datapath, by unit, as (first column, last
# column), all in rows 2 to 60. The columns follow the datapath from the ADC on
# the left to the DAC on the right, and each synthesizer phase has its own.
# Left to the placer, the multipliers of one unit spread over the whole width of
# their DSP rows.
DATAPATH_ROWS = (2, 60)
DATAPATH_COLUMNS = {
    "filter": (0, 29),
    "equalizer": (30, 60),
    "synthesizer": (61, 126),
    "phase0": (61, 76),
    "phase1": (77, 89),
    "phase2": (90, 103),
    "phase3": (104, 126),
    "filter_ram": (0, 60),
    "equalizer_ram": (30, 60),
    "synthesizer_ram": (61, 126),
}
DATAPATH_UNITS = {"filter_bank": "filter", "front_end": "filter", "equalizer": "equalizer",
                  "synthesizer": "synthesizer"}
PHASE_PATTERN = re.compile(r"^synthesizer\.phase\[(\d)\]")


def datapath_region(name, cell_type):
    """Datapath region of a multiplier or block RAM, or None."""
    if cell_type not in ("MULT18X18D", "DP16KD"):
        return None
    name = name.lstrip("\\")
    unit = DATAPATH_UNITS.get(re.split(r"[./\\]", name, maxsplit=1)[0])
    if unit is None:
        return None
    if cell_type == "DP16KD":
        return unit + "_ram"
    phase = PHASE_PATTERN.match(name)
    return "phase" + phase.group(1) if phase else unit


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

    for region, (first, last) in DATAPATH_COLUMNS.items():
        ctx.createRectangularRegion("datapath_" + region, first, DATAPATH_ROWS[0], last,
                                    DATAPATH_ROWS[1])

    for name, cell in ctx.cells:
        region = datapath_region(name, cell.type)
        if region is not None and name not in band_of:
            ctx.constrainCellToRegion(name, "datapath_" + region)
            constrained["datapath_" + region] = constrained.get("datapath_" + region, 0) + 1

    print("bands: constrained cells " + ", ".join(
        "%s %d" % (region, constrained[region]) for region in sorted(constrained)))
