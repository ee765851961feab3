"""Picture of a routed database with the standard cells coloured by unit and the SRAM macros outlined.

Usage: unit_image.py DEF LEF_DIR PNG LEF...
"""
import collections
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_path, lef_dir, png_path = sys.argv[1:4]
lef_dir = os.path.abspath(lef_dir)

# units and colours, in the order of the data flow
colours = {
    "window loader": "#1f4fd0",
    "window read": "#40c8e8",
    "lanes": "#2ca02c",
    "prefix accumulator": "#c8c000",
    "split evaluator": "#ff8c1a",
    "sort network": "#d62728",
    "split rank": "#9467bd",
    "selector": "#ff40d0",
    "candidate intake": "#8c564b",
    "control and CSR": "#00806e",
    "clock and scan": "#000000",
    "other and repair": "#a8a8a8",
}

instance_units = {
    "u_window_loader": "window loader",
    "g_window_bank": "window loader",
    "g_template_store": "window loader",
    "u_window_read": "window read",
    "u_lane_array": "lanes",
    "u_prefix_accum": "prefix accumulator",
    "g_edge_cost": "prefix accumulator",
    "u_split_eval": "split evaluator",
    "u_sort_net": "sort network",
    "u_split_rank": "split rank",
    "u_selector": "selector",
    "u_cand_intake": "candidate intake",
    "u_candidate_store": "candidate intake",
    "u_csr": "control and CSR",
    "u_result_store": "control and CSR",
    "u_ref_skid": "control and CSR",
    "u_cand_skid": "control and CSR",
    "u_tmpl_skid": "control and CSR",
    "u_core_reset_sync": "control and CSR",
    "u_ctl_reset_sync": "control and CSR",
}

# flattening names an output register after the top-level net it drives, so
# these registers keep no prefix of their own unit
output_registers = {
    "window loader": "ref_beat_pop tmpl_beat_pop window_write_enable window_write_address window_write_data "
                     "template_write_enable template_write_address template_write_data window_loaded "
                     "window_loaded_half template_loaded template_loaded_page ref_frame_error tmpl_frame_error",
    "window read": "window_read_enable window_read_address template_read_enable template_read_address lane_line "
                   "lane_template lane_phase_along lane_phase_across lane_tag window_released window_released_half "
                   "template_released template_released_page",
    "lanes": "difference difference_tag",
    "prefix accumulator": "edge_cost_write_enable edge_cost_write_address edge_cost_write_data edge_cost_done "
                          "edge_cost_done_page",
    "split evaluator": "edge_cost_read_enable edge_cost_read_address edge_cost_released edge_cost_released_page "
                       "rank_page cost_valid cost_a cost_b",
    "sort network": "order_valid order_a order_b pair_valid pair_cost",
    "split rank": "result_write_enable result_write_address result_write_data rank_lookup_mode result_done "
                  "result_done_page",
    "selector": "syn_ready_q rank_lookup_page rank_lookup_index result_store_busy result_read_address "
                "cand_store_busy cand_read_address blend_load blend_load_data slot_released slot_released_index "
                "result_released result_released_page syntax_seq_error syntax_index_error",
    "candidate intake": "cand_beat_pop cand_write_enable cand_write_address cand_write_data unit_info slot_taken "
                        "slot_taken_index slot_completed slot_completed_index cand_frame_error",
}
register_units = {signal: unit for unit, signals in output_registers.items() for signal in signals.split()}

clock_name = re.compile(r"(clk_|ctl_clk_|clkbuf_|clkload|scan_)")
gate_name = re.compile(r"(.*\.)?u_icg(_clone\d+)?$")
repair_name = re.compile(r"(hold|place|wire|load_slew|rebuffer|split|input|output|max_length|max_cap|fanout)\d+$")
anonymous_name = re.compile(r"_\d+_+$")
skipped_master = re.compile(r"(FILLER|TAPCELL|DECAP)")

# sizes, classes and output pins from the LEFs
sizes = {}
blocks = set()
inputs = collections.defaultdict(set)
outputs = collections.defaultdict(set)
for name in ["asap7_tech_1x_201209.lef"] + sys.argv[4:]:
    macro = None
    pin = None
    with open(f"{lef_dir}/{name}") as lef:
        for line in lef:
            words = line.split()
            if len(words) == 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro is None or not words:
                continue
            elif words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and words[1] == "BLOCK":
                blocks.add(macro)
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin and words[1] == "INPUT":
                inputs[macro].add(pin)
            elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                outputs[macro].add(pin)
            elif words[0] == "END" and len(words) == 2:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None

# die, components and nets from the DEF
units_per_micron = 1000
die = []
masters = {}
boxes = {}
nets = []
connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
section = None
pending = ""
pins = None
with open(def_path) as def_file:
    for line in def_file:
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                units_per_micron = int(words[3])
            elif words[0] == "DIEAREA":
                die = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
            elif words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
            continue
        if words[:2] == ["END", section]:
            section = None
            continue

        if section == "COMPONENTS":
            pending += line
            if not line.rstrip().endswith(";"):
                continue
            text = pending.split()
            pending = ""
            name, master = text[1], text[2]
            if skipped_master.match(master):
                continue
            place = re.search(r"\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", " ".join(text))
            if place is None:
                continue
            x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            width, height = (round(size * units_per_micron) for size in sizes[master])
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            masters[name] = master
            boxes[name] = db.Box(x, y, x + width, y + height)
            continue

        if words[0] == "-":
            pins = []
            nets.append(pins)
            line = line.split(None, 2)[2] if len(words) > 2 else ""
        elif words[0] == "NEW" or words[0].startswith("+"):
            pins = None
        if pins is not None:
            pins.extend(connection.findall(line.split("+")[0]))

# named cells
def unescaped(name):
    return name.replace("\\", "")


def named_unit(name):
    prefix = name.split(".")[0].split("[")[0]
    if prefix in instance_units:
        return instance_units[prefix]
    if "." in name:
        return None
    signal = re.sub(r"\[\d+\]", "", name)
    if signal.endswith("_reg"):
        return register_units.get(signal[:-4], "control and CSR")
    return None


classes = {}
traced = {}
repairs = set()
unknown = set()
for name in masters:
    plain = unescaped(name)
    if clock_name.match(plain):
        classes[name] = "clock and scan"
        traced[name] = "clock and scan"
    elif gate_name.match(plain):
        classes[name] = "clock and scan"
        traced[name] = named_unit(plain) or "control and CSR"
    elif repair_name.match(plain):
        repairs.add(name)
    elif named_unit(plain) is not None:
        classes[name] = named_unit(plain)
        traced[name] = classes[name]
    elif anonymous_name.match(plain) or not inputs[masters[name]]:
        pass
    else:
        # a name that no rule knows stays out of the trace, so a renamed unit
        # shows in the unclassified count instead of taking a neighbour's colour
        unknown.add(name)
named = dict(classes)

# drivers and loads of every cell
fanin = collections.defaultdict(set)
fanout = collections.defaultdict(set)
for pins in nets:
    drivers = [cell for cell, pin in pins if cell in masters and pin in outputs[masters[cell]]]
    loads = [cell for cell, pin in pins if cell in masters and pin not in outputs[masters[cell]]]
    for driver in drivers:
        fanout[driver].update(loads)
    for load in loads:
        fanin[load].update(drivers)

# logic takes the unit of the nearest register or macro that it feeds, and
# whatever feeds none (port drivers) takes the unit of what drives it
open_cells = {name for name in masters if name not in classes and name not in unknown}


def trace(neighbours):
    frontier = list(traced)
    while frontier:
        votes = collections.defaultdict(collections.Counter)
        for name in frontier:
            for neighbour in neighbours[name]:
                if neighbour in open_cells:
                    votes[neighbour][traced[name]] += 1
        frontier = []
        for name, counts in votes.items():
            unit = max(sorted(counts), key=counts.get)
            classes[name] = unit
            traced[name] = unit
            open_cells.discard(name)
            frontier.append(name)


trace(fanin)
trace(fanout)
for name in open_cells & repairs:
    classes[name] = "other and repair"

# counts
cells = [name for name in masters if masters[name] not in blocks]
unclassified = [name for name in cells if name not in classes]
print(f"{'class':<20} {'named':>7} {'traced':>7} {'total':>7}")
for unit in colours:
    members = [name for name in cells if classes.get(name) == unit]
    direct = sum(1 for name in members if name in named)
    print(f"{unit:<20} {direct:>7} {len(members) - direct:>7} {len(members):>7}")
print(f"{'unclassified':<20} {len(unclassified):>23}")
print(f"{'standard cells':<20} {len(cells):>23}")
missing = [unit for unit in colours if unit != "other and repair" and unit not in named.values()]
if missing:
    sys.exit(f"unit_image: no named cell of {', '.join(missing)} in {def_path}")
if len(unclassified) > 0.1 * len(cells):
    sys.exit(f"unit_image: {len(unclassified)} of {len(cells)} standard cells in no class")

# layout
layout = db.Layout()
layout.dbu = 1.0 / units_per_micron
top = layout.create_cell("units")
layers = {}
for index, unit in enumerate(["die", "macro", "text", "unclassified"] + list(colours)):
    layers[unit] = layout.layer(index, 0)

die_polygon = db.Polygon([db.Point(x, y) for x, y in die])
top.shapes(layers["die"]).insert(die_polygon)
for name in cells:
    top.shapes(layers[classes.get(name, "unclassified")]).insert(boxes[name])

# macro outlines and labels
font = db.TextGenerator.default_generator()
glyph_height = font.height() * font.dbu()


def label(text, x, y, height, centred=False):
    region = font.text(text, layout.dbu, height * layout.dbu / glyph_height)
    box = region.bbox()
    if centred:
        region.move(x - box.center().x, y - box.center().y)
    else:
        region.move(x - box.left, y - box.bottom)
    top.shapes(layers["text"]).insert(region)


store_labels = {"g_window_bank": "W", "g_template_store": "T", "g_edge_cost": "E",
                "u_result_store": "R", "u_candidate_store": "C"}
die_box = die_polygon.bbox()
text_height = round(die_box.height() * 0.016)
for name, master in masters.items():
    if master not in blocks:
        continue
    box = boxes[name]
    top.shapes(layers["macro"]).insert(box)
    plain = unescaped(name)
    prefix = plain.split(".")[0].split("[")[0]
    index = re.match(r"[^\[]*\[(\d+)\]", plain)
    text = store_labels.get(prefix, master) + (index.group(1) if index else "")
    label(text, box.center().x, box.center().y, min(text_height * 1.3, box.width() / 3), centred=True)

# legend strip below the die
entries = [unit for unit in colours if unit in classes.values()] + (["unclassified"] if unclassified else [])
columns = 4
row_height = round(text_height * 1.9)
column_width = die_box.width() // columns
legend_top = die_box.bottom - round(text_height * 1.6)
for position, unit in enumerate(entries):
    row, column = divmod(position, columns)
    x = die_box.left + column * column_width
    y = legend_top - (row + 1) * row_height
    top.shapes(layers[unit]).insert(db.Box(x, y, x + text_height * 2, y + text_height))
    label(unit, x + text_height * 3, y, text_height)
rows = (len(entries) + columns - 1) // columns
key_y = legend_top - (rows + 1) * row_height
top.shapes(layers["macro"]).insert(db.Box(die_box.left, key_y, die_box.left + text_height * 2, key_y + text_height))
label("SRAM: W window bank, T template store, E edge-cost store, R result store, C candidate store",
      die_box.left + text_height * 3, key_y, text_height)

# view
view = lay.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.add_missing_layers()
styles = dict(colours, die="#f0f0f0", macro="#ffffff", text="#000000", unclassified="#d8d8d8")
names = {layout.get_info(index).layer: unit for unit, index in layers.items()}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    unit = names[properties.source_layer]
    properties.fill_color = int(styles[unit][1:], 16)
    properties.frame_color = int(styles[unit][1:], 16)
    properties.dither_pattern = 0
    if unit == "die":
        properties.frame_color = 0x404040
    if unit == "macro":
        properties.frame_color = 0x000000
        properties.width = 2
    view.set_layer_properties(layer, properties)
    layer.next()

margin = round(die_box.width() * 0.01)
target = db.Box(die_box.left - margin, key_y - margin, die_box.right + margin, die_box.top + margin)
image_width = 1000
image_height = round(image_width * target.height() / target.width())
view.save_image_with_options(png_path, image_width, image_height, 0, 2, 0, target.to_dtype(layout.dbu), False)
