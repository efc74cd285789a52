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
# vertical wires ran out (run record Full image, second routed run). With the
# post-mortem buffer and the recorder in the image, stripes of eight rows with
# guards of two left the c fences, whose stripes each hold a DSP or EBR row, at
# 52 and 54 % of their sites, and the strict legaliser had not finished after
# 40 minutes. Nine rows and guards of one give every fence more sites.
STRIPE = 9
GUARD = 1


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
# the other two. With stripes of six rows the strict legaliser did not finish. A
# cell fenced into a union of stripes made nextpnr's annealer about forty times
# slower, so every fence is one rectangle.
#
# Each group of copies sits next to its own I/O or hard blocks. The control
# domain (register path, register bank, event and error counters) takes group
# 2 at the bottom beside the RGMII pins of bank 4, and that group holds no DSP
# row. The bunch-domain units take group 1 in the middle of the datapath rows,
# except the equalizer and the synthesizer, whose coefficient copies would
# fill that group to about 70 %. They take group 0 at the top, with the
# recorder, whose SDRAM controller drives banks 0 and 1. The event toggles of
# the error counters sit with the clock that flips them, and so do the
# corrected totals of the bunch and sdram domains, which left group 2 at 54 %
# of its sites in the control group. The per-copy read addresses of the SDRAM
# controller then took group 0 to 55 %, so the recorder's control-domain parts
# (request control and stream) join group 2 and its writer, on the bunch
# clock, joins group 1. With the coefficient words behind clock enables group 0
# came to 51 % of the a and c sites, so the recorder's request crossing from the
# control domain joins group 2 too. Fences narrower than the die
# (a unit's copies over its own multiplier columns) left the static placer's
# strict legalisation unfinished after 30 minutes, so every fence spans the
# whole width (run record Full image, fourth routed run).
GROUP_OF_UNIT = {
    "register_path": 2,
    "register_bank": 2,
    "frozen_reader": 2,
    "lo_lock_sync": 2,
    "double_error_count": 2,
    "bunch_corrected_count": 1,
    "rx_corrected_count": 2,
    "tx_corrected_count": 2,
    "sdram_corrected_count": 0,
    "corrected_total": 2,
    "double_error_total": 2,
    "post_mortem_status_sync": 2,
    "error_counters": 2,
    "rx_error_events": 2,
    "tx_error_events": 2,
    "equalizer": 0,
    "synthesizer": 0,
    "recorder": 0,
    "recorder.control": 2,
    "recorder.stream": 2,
    "recorder.crossing": 2,
    "recorder.writer": 1,
    "sdram_error_events": 0,
}
DEFAULT_GROUP = 1

def unit_of(name):
    return re.split(r"[./\\]", name.lstrip("\\"), maxsplit=1)[0]


def group_of(name):
    """Stripe group of a copy cell, from the first two components of its name or the first."""
    parts = re.split(r"[./\\]", name.lstrip("\\"), maxsplit=2)
    if len(parts) > 1 and parts[0] + "." + parts[1] in GROUP_OF_UNIT:
        return GROUP_OF_UNIT[parts[0] + "." + parts[1]]
    return GROUP_OF_UNIT.get(unit_of(name), DEFAULT_GROUP)


def fence_of(name, letter):
    """Region name and rectangle (x0, y0, x1, y1) of a copy cell's fence."""
    group = group_of(name)
    first_row, last_row = BANDS[letter][group]
    return "band_%s_%d" % (letter, group), (FIRST_COLUMN, first_row, LAST_COLUMN, last_row)

# Multipliers and block RAMs of the datapath, by unit, as (first column, first
# row, last column, last row). Each DSP row holds 13 blocks of four MULT18X18D,
# nine columns wide, starting in columns 4, 13, 22, 31, 40, 49, 58, 69, 78, 87,
# 96, 105 and 114. A synthesizer phase (14 multipliers) takes four blocks of one
# row and the equalizer (34) ten, so each adder tree gathers its products from
# one row. With column fences over rows 2 to 60, or none, the products of one
# phase crossed up to 48 rows to their tree and were the largest share of the
# overuse (run record Full image, ninth routed run).
# A region one row tall left the analytic placer's multiplier overlap at about
# 20 % for thousands of iterations, so each region spans eight rows on either
# side of its DSP row, which still holds no other DSP row. The equalizer's
# complex taps take one block each, in tap order, which is also the order of
# their coefficient slots.
DATAPATH_REGIONS = {
    "phase0": (13, 2, 48, 18),
    "phase1": (49, 2, 85, 18),
    "phase2": (87, 2, 122, 18),
    "equalizer_carrier": (4, 26, 12, 42),
    "equalizer_tap0": (13, 26, 21, 42),
    "equalizer_tap1": (22, 26, 30, 42),
    "equalizer_tap2": (31, 26, 39, 42),
    "equalizer_tap3": (40, 26, 48, 42),
    "equalizer_tap4": (49, 26, 57, 42),
    "equalizer_tap5": (58, 26, 68, 42),
    "equalizer_tap6": (69, 26, 77, 42),
    "equalizer_tap7": (78, 26, 86, 42),
    "filter": (4, 50, 57, 66),
    "phase3": (87, 50, 122, 66),
    "filter_ram": (0, 2, 60, 60),
    "equalizer_ram": (30, 2, 60, 60),
    "synthesizer_ram": (61, 2, 126, 60),
}
DATAPATH_UNITS = {"filter_bank": "filter", "front_end": "filter", "equalizer": "equalizer",
                  "synthesizer": "synthesizer"}
PHASE_PATTERN = re.compile(r"^synthesizer\.phase\[(\d)\]")
TAP_PATTERN = re.compile(r"^equalizer\.tap\[(\d)\]")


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
    tap = TAP_PATTERN.match(name)
    if phase:
        region = "phase" + phase.group(1)
    elif unit == "equalizer":
        # the four multipliers of a complex tap in one block, the taps in
        # order along the row, and the carrier's two products in the first
        region = "equalizer_tap" + tap.group(1) if tap else "equalizer_carrier"
    else:
        region = unit
    # nextpnr stopped with a segmentation fault on a cell bound to a region
    # that was never created
    return region if region in DATAPATH_REGIONS else None


COPY_PATTERN = re.compile(r"(?:^|[./\\])\\?copy_([abc])(?=[./\\]|$)")


def copy_of(name):
    """Band letter of the first copy component in a hierarchical cell name, or None."""
    match = COPY_PATTERN.search(name)
    return match.group(1) if match else None


if "ctx" in globals():
    import json
    import os

    # The first of the two placements (flow.mk) is made with the datapath
    # fences alone, and the second binds the copies from its positions.
    FENCES = os.environ.get("LFB_FENCES", "1") == "1"
    SEED_FILE = os.environ.get("LFB_SEED_POSITIONS")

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
    rectangles = {}
    for name, cell in ctx.cells:
        letter = copy_of(name) if FENCES else None
        if letter is None:
            continue
        if cell.type == "TRELLIS_FF" or any(True for _ in carry_neighbours(cell)):
            region, rectangle = fence_of(name, letter)
            band_of[name] = region
            rectangles[region] = rectangle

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

    for region, (x0, y0, x1, y1) in sorted(rectangles.items()):
        ctx.createRectangularRegion(region, x0, y0, x1, y1)

    constrained = {}
    flip_flops = {}
    for name, region in band_of.items():
        ctx.constrainCellToRegion(name, region)
        constrained[region] = constrained.get(region, 0) + 1
        if ctx.cells[name].type == "TRELLIS_FF":
            flip_flops[region] = flip_flops.get(region, 0) + 1

    for region, (x0, y0, x1, y1) in DATAPATH_REGIONS.items():
        ctx.createRectangularRegion("datapath_" + region, x0, y0, x1, y1)

    for name, cell in ctx.cells:
        region = datapath_region(name, cell.type)
        if region is not None and name not in band_of:
            ctx.constrainCellToRegion(name, "datapath_" + region)
            constrained["datapath_" + region] = constrained.get("datapath_" + region, 0) + 1

    print("bands: constrained cells " + ", ".join(
        "%s %d" % (region, constrained[region]) for region in sorted(constrained)))

    # Fill of every stripe against its flip-flop sites. The strict legaliser
    # stalled on fuller fences, so more than about half is marked.
    sites = {region: 0 for region in rectangles}
    for bel in ctx.getBels():
        if ctx.getBelType(bel) != "TRELLIS_FF":
            continue
        location = ctx.getBelLocation(bel)
        for region, (x0, y0, x1, y1) in rectangles.items():
            if x0 <= location.x <= x1 and y0 <= location.y <= y1:
                sites[region] += 1

    print("bands: protected flip-flops %d" % sum(flip_flops.values()))
    for region, (x0, y0, x1, y1) in sorted(rectangles.items()):
        count = flip_flops.get(region, 0)
        fill = count / sites[region] if sites[region] else 1.0
        print("bands: fence %s rows %d to %d, %d flip-flops, %d sites, fill %.0f %%%s"
              % (region, y0, y1, count, sites[region], 100 * fill,
                 ", above half" if fill > 0.5 else ""))

    # Seeded copies. With every copy flip-flop left to the strict legaliser,
    # no placement with the fences finished (run records Full image, eighth
    # and ninth routed run), while a placement with the datapath fences alone
    # legalises. Each copy flip-flop fed through M is therefore bound, before
    # the placer runs, to the free site nearest to its position in that first
    # placement, moved vertically into its own stripe, and the placer keeps it
    # there. The three copies of a bit sat side by side in the first placement,
    # so they land in the same columns of their three stripes. Flip-flops fed
    # by a LUT of their own slice and the carry chains stay with the legaliser.
    if SEED_FILE:
        seeds = json.load(open(SEED_FILE))
        flip_flop_sites = ["SLICE%s.FF%d" % (slice_letter, index)
                           for slice_letter in "ABCD" for index in (0, 1)]
        taken = set()
        order = []
        for name, region in band_of.items():
            cell = ctx.cells[name]
            if cell.type != "TRELLIS_FF" or name not in seeds:
                continue
            fed_by_lut = False
            for port_name, port in cell.ports:
                if port_name == "DI" and port.net is not None:
                    fed_by_lut = True
            if fed_by_lut:
                continue
            first, last = BANDS[copy_of(name)][group_of(name)]
            x, y = seeds[name]
            row = min(max(y, first), last)
            order.append((abs(row - y), name, x, row, first, last))

        def bind_nearest(cell, x, y, first, last):
            for radius in range(0, 60):
                for dy in range(-radius, radius + 1):
                    row = y + dy
                    if row < first or row > last:
                        continue
                    span = radius - abs(dy)
                    for column in sorted({x - span, x + span}):
                        if column < FIRST_COLUMN or column > LAST_COLUMN:
                            continue
                        for site in flip_flop_sites:
                            bel = "X%d/Y%d/%s" % (column, row, site)
                            if bel in taken:
                                continue
                            try:
                                free = ctx.checkBelAvail(bel)
                            except Exception:
                                free = False
                            if not free:
                                taken.add(bel)
                                continue
                            ctx.bindBel(bel, cell, STRENGTH_STRONG)
                            if ctx.isBelLocationValid(bel, False):
                                taken.add(bel)
                                return True
                            ctx.unbindBel(bel)
            return False

        order.sort()
        seeded = sum(1 for _, name, x, y, first, last in order
                     if bind_nearest(ctx.cells[name], x, y, first, last))
        print("bands: seeded %d of %d copy flip-flops fed through M from %s"
              % (seeded, len(order), SEED_FILE))
        if seeded < len(order):
            raise RuntimeError("bands: %d copy flip-flops found no site in their stripe"
                               % (len(order) - seeded))
