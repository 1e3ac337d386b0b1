# -----------------------------------------------------------------------------
# gds.py  GDS of a routed DEF merged with the kit's cells
# -----------------------------------------------------------------------------

import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--allow-empty", default="")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
arguments = parser.parse_args()


# -----------------------------------------------------------------------------
# Wire ends
# -----------------------------------------------------------------------------

# The router ends some wires with a stub a few nm long whose end point has
# an extension of its own, such as '( 176700 * ) ( 176697 * 0 )'. The
# database extends every segment by half its width at an inner point, so
# the segment before the stub reaches past the stub's end. KLayout's DEF
# reader joins such a stub into the path ("short-edged begin or end
# segments") and ends the path at the stub, which loses that overhang. So
# a run of two or more segments on one layer whose first or last point
# carries an extension is split there, and the end segment becomes a path
# of its own. The split draws the same metal as the database in any case.

KEYWORDS = ("TAPERRULE", "STYLE", "MASK", "VIRTUAL", "SHAPE")


def via_layers(lef_files, def_text):
    """The two routing layers of each via, from the LEFs and the DEF."""
    routing, vias = set(), {}
    for lef in lef_files:
        text = open(lef).read()
        for name, body in re.findall(r"^\s*LAYER\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            if re.search(r"\bTYPE\s+ROUTING\b", body):
                routing.add(name)
        for name, body in re.findall(r"^\s*VIA\s+(\S+)[^\n]*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            vias[name] = [layer for layer in re.findall(r"^\s*LAYER\s+(\S+)", body, re.M) if layer in routing]
    section = re.search(r"^VIAS\b.*?^END VIAS", def_text, re.M | re.S)
    for entry in re.findall(r"^\s*-\s+(.*?);", section.group(0) if section else "", re.M | re.S):
        name = entry.split()[0]
        found = re.search(r"\+\s*LAYERS\s+(\S+)\s+\S+\s+(\S+)", entry)
        if found:
            vias[name] = [found.group(1), found.group(2)]
        else:
            vias[name] = sorted({layer for layer in re.findall(r"\+\s*RECT\s+(\S+)", entry) if layer in routing})
    return vias


def split_statement(tokens, vias):
    """A routing statement's tokens as one or more statements."""
    layer = tokens[0]
    index = 1
    flags = []
    while index < len(tokens) and tokens[index] == "TAPER":
        flags.append("TAPER")
        index += 1
    # Runs of points joined by segments on one layer, with each point's
    # token span and absolute position. A via ends a run, and the next one
    # starts at the via, on the via's other layer.
    runs, run = [], []
    x = y = None
    while index < len(tokens):
        token = tokens[index]
        if token in KEYWORDS or token == "TAPER":
            sys.exit(f"gds.py: routing keyword {token} is not handled: {' '.join(tokens)}")
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            x = x if values[0] == "*" else int(values[0])
            y = y if values[1] == "*" else int(values[1])
            run.append({"start": index, "end": close + 1, "x": x, "y": y,
                        "ext": len(values) > 2, "layer": layer})
            index = close + 1
        elif token == "RECT":
            index = tokens.index(")", index) + 1
        else:
            pair = vias.get(token)
            if not pair or len(pair) != 2 or layer not in pair:
                sys.exit(f"gds.py: via {token} does not leave {layer}: {' '.join(tokens)}")
            layer = pair[1] if layer == pair[0] else pair[0]
            runs.append(run)
            run = [{"start": None, "end": None, "x": x, "y": y, "ext": False, "layer": layer}]
            index += 1
    runs.append(run)

    def point_text(point):
        return ["(", str(point["x"]), str(point["y"]), ")"]

    for run in runs:
        if len(run) < 3:
            continue
        if run[-1]["ext"]:
            cut, resume = run[-2], run[-1]
        elif run[0]["ext"]:
            cut, resume = run[1], run[2]
        else:
            continue
        if cut["start"] is None:
            continue
        head = tokens[:cut["end"]]
        tail = [cut["layer"]] + flags + point_text(cut) + tokens[resume["start"]:]
        return [head] + split_statement(tail, vias)
    return [tokens]


def split_wire_ends(def_text, vias):
    """The DEF text with its regular wires' end segments apart."""
    section = re.search(r"^NETS\b.*?^END NETS", def_text, re.M | re.S)
    if not section:
        return def_text, 0
    splits = 0
    out = []
    for entry in re.split(r"(?<=;)\n", section.group(0)):
        if "+ ROUTED" not in entry:
            out.append(entry)
            continue
        before, routing = entry.split("+ ROUTED", 1)
        tokens = routing.replace("(", " ( ").replace(")", " ) ").split()
        if tokens[-1] != ";" or "+" in tokens:
            sys.exit(f"gds.py: a net's routing is not the entry's last part: {entry[:200]}")
        statements = []
        current = []
        for token in tokens[:-1]:
            if token == "NEW":
                statements.append(current)
                current = []
            else:
                current.append(token)
        statements.append(current)
        written = []
        for statement in statements:
            pieces = split_statement(statement, vias)
            splits += len(pieces) - 1
            written.extend(" ".join(piece) for piece in pieces)
        out.append(before + "+ ROUTED " + "\n      NEW ".join(written) + " ;")
    text = def_text[:section.start()] + "\n".join(out) + def_text[section.end():]
    return text, splits


# The platform's technology gives the layer map. Its LEF paths are relative
# to the folder of the DEF, so the LEFs are named here instead, as absolute
# paths: a relative one would be looked up beside the DEF, and a macro whose
# LEF is not found is placed without its size, so that mirrored copies land
# one height too low, with only a warning.
lef_files = [os.path.abspath(lef) for lef in arguments.lef]
missing = [lef for lef in lef_files if not os.path.isfile(lef)]
if missing:
    sys.exit(f"gds.py: LEF files not found: {' '.join(missing)}")
technology = db.Technology()
technology.load(arguments.tech)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False
options.lefdef_config = lefdef

with open(arguments.def_file) as file:
    def_text = file.read()
def_text, splits = split_wire_ends(def_text, via_layers(lef_files, def_text))
print(f"gds.py: {splits} wire ends drawn as segments of their own")
split_def = arguments.def_file + ".split.def"
with open(split_def, "w") as file:
    file.write(def_text)

layout = db.Layout()
layout.read(split_def, options)
os.remove(split_def)
top = layout.cell(arguments.top)
if top is None:
    sys.exit(f"gds.py: no cell {arguments.top} in {arguments.def_file}")

# Cells keep only their name from the LEF, and take their layout from the
# kit's GDS. Vias that the DEF defines stay as read.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for gds in arguments.gds:
    layout.read(gds)

merged = db.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(arguments.top)
merged_top.copy_tree(top)

# A cell left empty is an error, except the SRAMs, which have no layout in
# the kit and stay black boxes
allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
errors = 0
for cell in merged.each_cell():
    if cell.is_empty():
        if allowed and allowed.match(cell.name):
            print(f"gds.py: {cell.name} left empty, as allowed")
        else:
            print(f"gds.py: {cell.name} has no layout")
            errors += 1
for cell in merged.top_cells():
    if cell.name != arguments.top:
        print(f"gds.py: orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(f"gds.py: {errors} errors")

merged.write(arguments.out)
print(f"gds.py: {arguments.out}, {merged.cells()} cells")
