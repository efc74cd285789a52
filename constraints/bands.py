# Band floorplan for the protected copies, run by nextpnr-ecp5 --pre-place
import re

# Rows of the LFE5U-85F fabric (Trellis and nextpnr Y), columns span the die
FIRST_ROW = 2
LAST_ROW = 93
FIRST_COLUMN = 0
LAST_COLUMN = 126

# Each copy's band is a set of stripes, and the stripes of the three copies
# take turns down the die. Rows 10, 34 and 58 (DSP) and 22, 46, 70 and 82 (EBR)
# hold no flip-flop, so each of them is the guard between the stripes on either
# side, and each run of eleven slice rows between them is one stripe. The top
# run (rows 2 to 9) is split in two around a guard row of its own, so that
# every band gets three stripes. Stripes of five rows, two to each run, kept
# the copies closer together, but nextpnr's strict legaliser had not placed
# them after more than an hour (run record Full image, fourteenth routed run).
HARD_ROWS = (10, 22, 34, 46, 58, 70, 82)


def layout():
    """Row ranges of each copy's stripes and of the guard rows."""
    bands = {"a": [], "b": [], "c": []}
    guards = [(row, row) for row in HARD_ROWS]
    edges = [FIRST_ROW - 1] + list(HARD_ROWS) + [LAST_ROW + 1]
    turn = 0
    for above, below in zip(edges, edges[1:]):
        first, last = above + 1, below - 1
        if first == FIRST_ROW:
            middle = first + (last - first) // 2
            pieces = ((first, middle - 1), (middle + 1, last))
            guards.append((middle, middle))
        else:
            pieces = ((first, last),)
        for stripe in pieces:
            bands["abc"[turn % 3]].append(stripe)
            turn += 1
    return bands, sorted(guards)


BANDS, GUARDS = layout()

# Each copy cell is fenced into the stripe of its own band nearest to where the
# first placement (without copy fences) put it, so the three copies of a
# register, which sat side by side there, stay close to each other. Fencing
# each unit's copies into one group of stripes next to its own I/O or hard
# blocks moved copies up to 27 rows, and the placed wire length was 1.8 times
# that without copy fences (run records Full image, thirteenth and fourteenth
# routed run). A stripe takes at most half of its flip-flop
# sites, because nextpnr's strict legaliser stalls on fuller fences, and a
# cell whose nearest stripe is full goes to the next nearest. A cell fenced
# into a union of stripes made nextpnr's annealer about forty times slower, so
# every fence is one stripe.
FILL_LIMIT = 0.5


def distance_to(stripe, row):
    first, last = stripe
    return 0 if first <= row <= last else min(abs(row - first), abs(row - last))


def stripe_name(letter, stripe):
    return "band_%s_%d" % (letter, BANDS[letter].index(stripe))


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

    # Flip-flop sites of every stripe
    stripes = [(letter, stripe) for letter in "abc" for stripe in BANDS[letter]]
    sites = {stripe: 0 for _, stripe in stripes}
    for bel in ctx.getBels():
        if ctx.getBelType(bel) != "TRELLIS_FF":
            continue
        row = ctx.getBelLocation(bel).y
        for _, stripe in stripes:
            if stripe[0] <= row <= stripe[1]:
                sites[stripe] += 1

    # The flip-flops of a copy and its carry chains are fenced in. Other LUTs
    # are left to the placer, because with every copy cell fenced in at 84 %
    # LUT use no placer legalised the image. A chain moves as one block, so
    # the packer's feed-in carry cells ($nextpnr_CCU2C_*), which carry no copy
    # name, join the chain they head, and the chain goes to the stripe
    # nearest to its cells' mean row.
    fenced = {}
    chain_of = {}
    for name, cell in ctx.cells:
        letter = copy_of(name) if FENCES else None
        if letter is None:
            continue
        if cell.type == "TRELLIS_FF":
            fenced[name] = letter
        elif any(True for _ in carry_neighbours(cell)):
            fenced[name] = letter
            chain_of[name] = name

    def chain_root(name):
        while chain_of[name] != name:
            chain_of[name] = chain_of[chain_of[name]]
            name = chain_of[name]
        return name

    changed = True
    while changed:
        changed = False
        for name in list(chain_of):
            for neighbour in carry_neighbours(ctx.cells[name]):
                if neighbour not in chain_of:
                    if not neighbour.startswith("$nextpnr_CCU2C"):
                        continue
                    chain_of[neighbour] = neighbour
                    fenced[neighbour] = fenced[name]
                    changed = True
                first, second = chain_root(name), chain_root(neighbour)
                if first != second:
                    chain_of[second] = first
                    changed = True

    if fenced and not SEED_FILE:
        raise RuntimeError("bands: the copy fences need the first placement's positions (LFB_SEED_POSITIONS)")
    seeds = json.load(open(SEED_FILE)) if fenced else {}

    def seed_row(name):
        if name not in seeds:
            raise RuntimeError("bands: %s has no position in %s" % (name, SEED_FILE))
        return seeds[name][1]

    # Copy cells that must share a stripe move as one group: the cells of a
    # carry chain, the flip-flops that a chain cell feeds through DI (the
    # flip-flop of the same slice, so in the chain's own cluster), and copy
    # flip-flops that feed another of their copy straight through M (the
    # stages of a synchronizer, a delay line), so that a metastable first
    # stage drives a short wire. A flip-flop fed through DI that went to
    # another stripe than its chain could never be legalised, and nextpnr's
    # strict legaliser then searched for it without end (run record Full
    # image, fifteenth routed run).
    group_of = {name: name for name in fenced}

    def group_root(name):
        while group_of[name] != name:
            group_of[name] = group_of[group_of[name]]
            name = group_of[name]
        return name

    def join(first, second):
        first, second = group_root(first), group_root(second)
        if first != second:
            group_of[second] = first

    for name in chain_of:
        join(chain_root(name), name)
    through_m = 0
    through_di = 0
    for name in fenced:
        if ctx.cells[name].type != "TRELLIS_FF":
            continue
        for port_name, port in ctx.cells[name].ports:
            if port.net is None:
                continue
            if port_name == "DI":
                driver = port.net.driver.cell
                if driver is not None and driver.name in chain_of:
                    if fenced[driver.name] != fenced[name]:
                        raise RuntimeError("bands: %s is fed through DI by %s of another copy"
                                           % (name, driver.name))
                    join(driver.name, name)
                    through_di += 1
            elif port_name == "Q":
                users = port.net.users
                for index in range(len(users)):
                    user = users[index]
                    if (str(user.port) == "M" and user.cell.name in fenced
                            and ctx.cells[user.cell.name].type == "TRELLIS_FF"
                            and fenced[user.cell.name] == fenced[name]):
                        join(name, user.cell.name)
                        through_m += 1

    groups = {}
    for name in fenced:
        groups.setdefault(group_root(name), []).append(name)
    print("bands: %d copy cells in %d groups (%d links through M, %d flip-flops fed by a chain through DI)"
          % (len(fenced), len(groups), through_m, through_di))

    # Nearest stripe with room, the groups that move least first
    room = {stripe: int(FILL_LIMIT * sites[stripe]) for _, stripe in stripes}
    band_of = {}
    order = []
    for members in groups.values():
        row = sum(seed_row(member) for member in members) / len(members)
        order.append((fenced[members[0]], members, row))
    ranked = []
    for letter, members, row in order:
        choices = sorted(BANDS[letter], key=lambda stripe: (distance_to(stripe, row), stripe))
        ranked.append((distance_to(choices[0], row), members[0], letter, members, choices))
    ranked.sort()
    for _, _, letter, members, choices in ranked:
        flip_flops_here = sum(1 for member in members if ctx.cells[member].type == "TRELLIS_FF")
        for stripe in choices:
            if room[stripe] >= flip_flops_here:
                break
        else:
            raise RuntimeError("bands: no stripe of band %s has room for %s" % (letter, members[0]))
        room[stripe] -= flip_flops_here
        for member in members:
            band_of[member] = (letter, stripe)

    # Every flip-flop fed through DI shares the stripe of the fenced cell
    # that drives it, or no legal placement exists
    split = []
    for name in fenced:
        if ctx.cells[name].type != "TRELLIS_FF":
            continue
        for port_name, port in ctx.cells[name].ports:
            if port_name != "DI" or port.net is None or port.net.driver.cell is None:
                continue
            driver = port.net.driver.cell.name
            if driver in band_of and band_of[driver] != band_of[name]:
                split.append((name, driver))
    for name, driver in split[:10]:
        print("bands: %s is fed through DI by %s in another stripe" % (name, driver))
    if split:
        raise RuntimeError("bands: %d flip-flops fed through DI lie in another stripe than their driver"
                           % len(split))

    rectangles = {}
    constrained = {}
    flip_flops = {}
    for name, (letter, stripe) in band_of.items():
        region = stripe_name(letter, stripe)
        if region not in rectangles:
            rectangles[region] = (FIRST_COLUMN, stripe[0], LAST_COLUMN, stripe[1])
            ctx.createRectangularRegion(region, FIRST_COLUMN, stripe[0], LAST_COLUMN, stripe[1])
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

    # Fill of every stripe against its flip-flop sites
    print("bands: protected flip-flops %d" % sum(flip_flops.values()))
    for letter, stripe in stripes:
        region = stripe_name(letter, stripe)
        count = flip_flops.get(region, 0)
        print("bands: fence %s rows %d to %d, %d flip-flops, %d sites, fill %.0f %%"
              % (region, stripe[0], stripe[1], count, sites[stripe], 100 * count / sites[stripe]))

    # Seeded copies. With every copy flip-flop left to the strict legaliser,
    # no placement with the fences finished (run records Full image, eighth
    # and ninth routed run), while a placement with the datapath fences alone
    # legalises. Each copy flip-flop fed through M is therefore bound, before
    # the placer runs, to the free site nearest to its position in that first
    # placement, moved vertically into its stripe, and the placer keeps it
    # there. Flip-flops fed by a LUT of their own slice and the carry chains
    # stay with the legaliser.
    if band_of:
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
            first, last = region[1]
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
