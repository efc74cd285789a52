# Band floorplan for the protected copies, run by nextpnr-ecp5 --pre-place
import re

# Rows of the LFE5U-85F fabric (Trellis and nextpnr Y), columns span the die
FIRST_ROW = 2
LAST_ROW = 93
FIRST_COLUMN = 0
LAST_COLUMN = 126

# each band holds 27 slice rows once its DSP and EBR rows are taken out
BANDS = {
    "a": (2, 30),
    "b": (33, 62),
    "c": (65, 93),
}
GUARDS = [(31, 32), (63, 64)]

COPY_PATTERN = re.compile(r"(?:^|[./\\])\\?copy_([abc])(?=[./\\]|$)")


def copy_of(name):
    """Band letter of the first copy component in a hierarchical cell name, or None."""
    match = COPY_PATTERN.search(name)
    return match.group(1) if match else None


if "ctx" in globals():
    for letter, (first, last) in BANDS.items():
        ctx.createRectangularRegion("band_" + letter, FIRST_COLUMN, first, LAST_COLUMN, last)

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
            band_of[name] = letter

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

    constrained = {letter: 0 for letter in BANDS}
    for name, letter in band_of.items():
        ctx.constrainCellToRegion(name, "band_" + letter)
        constrained[letter] += 1

    print("bands: constrained cells " + ", ".join(
        "%s %d" % (letter, constrained[letter]) for letter in sorted(constrained)))
