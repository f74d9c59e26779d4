# ==============================================================================
# floorplan_picture.py : placed units, macros and pin edges as PNG
# ==============================================================================
# Run in KLayout: klayout -zz -r scripts/floorplan_picture.py
#   -rd def_file=PLACED.def -rd lef_dir=DIR -rd png_file=OUT.png

import re

import klayout.db as db
import klayout.lay as lay

# ------------------------------------------------------------------------------
# Units and colours
# ------------------------------------------------------------------------------
# Registers keep their module path in the flat netlist, combinational cells do
# not, so a unit shows as the spread of its registers.
UNITS = [
    ("client slices", r"^\\?g_client", 0x3b7dd8),
    ("arbiters", r"^\\?g_bank\\?\[\d\\?\]\.u_bank\.u_arbiter", 0xe8a317),
    ("banks", r"^\\?g_bank", 0xd83b3b),
    ("miss queue", r"^\\?u_missq", 0x8b3bd8),
    ("walker", r"^\\?u_walker", 0x2fa84f),
    ("registers and ring", r"^\\?u_(regs|ring_node)", 0xd8c63b),
    ("BIST", r"^\\?u_bist", 0x3bd8c6),
]
OTHER_COLOUR = 0xc8c8c8
MACRO_COLOUR = 0x505050
PIN_COLOUR = 0x000000


def lef_sizes(lef_dir):
    """Cell and macro sizes in um from the LEF files of a folder."""
    import glob
    sizes = {}
    for path in glob.glob(f"{lef_dir}/*.lef"):
        macro = None
        with open(path, encoding="utf-8") as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def main():
    sizes = lef_sizes(lef_dir)
    with open(def_file, encoding="utf-8") as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("floorplan")
    layers = {}

    def layer(colour):
        if colour not in layers:
            layers[colour] = (len(layers) + 1, layout.layer(len(layers) + 1, 0))
        return layers[colour][1]

    top.shapes(layer(0xffffff)).insert(db.Box(*die))

    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    placed = re.compile(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", re.S)
    for match in placed.finditer(components):
        name, master, x, y, orient = match.groups()
        if master not in sizes or master.startswith(("FILLER", "TAPCELL", "DECAP")):
            continue
        width, height = sizes[master]
        w, h = round(width * units), round(height * units)
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        x, y = int(x), int(y)
        if master.startswith("fake"):
            colour = MACRO_COLOUR
        else:
            colour = next((c for _, pattern, c in UNITS if re.search(pattern, name)), OTHER_COLOUR)
        top.shapes(layer(colour)).insert(db.Box(x, y, x + w, y + h))

    pins = text[text.index("\nPINS"):text.index("END PINS")]
    for match in re.finditer(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", pins):
        x, y = int(match.group(1)), int(match.group(2))
        size = units
        top.shapes(layer(PIN_COLOUR)).insert(db.Box(x - size, y - size, x + size, y + size))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell = view.cellview(index).layout().top_cell()
    for colour, (number, _) in layers.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@1"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        properties.width = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    view.save_image(png_file, 1400, int(1400 * (die[3] - die[1]) / (die[2] - die[0])))


main()
