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

    # Only the flip-flops of a copy are constrained. The protected state is
    # the registers, and their LUTs and carry chains are left to the placer,
    # because with every copy cell fenced in at 84 % LUT use no placer
    # legalised the image.
    constrained = {letter: 0 for letter in BANDS}
    for name, cell in ctx.cells:
        letter = copy_of(name)
        if letter is None or cell.type != "TRELLIS_FF":
            continue
        ctx.constrainCellToRegion(name, "band_" + letter)
        constrained[letter] += 1

    print("bands: constrained flip-flops " + ", ".join(
        "%s %d" % (letter, constrained[letter]) for letter in sorted(constrained)))
