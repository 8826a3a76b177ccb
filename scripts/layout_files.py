# ===========================================================================
# layout_files.py  Readers for LEF sizes, DEF placement and netlists
# ===========================================================================

import re
import sys

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class CannotRead(Exception):
    pass


def lef_sizes(paths):
    """{master: (width, height, class)} in microns."""
    sizes = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise CannotRead(f"cannot read LEF {path}: {error}")
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            if size:
                sizes[name] = (float(size[1]), float(size[2]), kind[1].strip() if kind else "CORE")
    if not sizes:
        raise CannotRead("the LEF files give no cell sizes")
    return sizes


def read_def(path):
    """Outline, core (the rows' extent) and components [(name, master)] of a DEF."""
    units, die, rows, components = None, None, [], []
    section = None
    try:
        handle = open(path)
    except OSError as error:
        raise CannotRead(f"cannot read DEF {path}: {error}")
    statement = ""
    with handle:
        for line in handle:
            if section == "COMPONENTS":
                statement += line
                if ";" not in line:
                    continue
                words = statement.split()
                statement = ""
                if words[:2] == ["END", "COMPONENTS"]:
                    break
                if words[0] == "-":
                    components.append((words[1], words[2]))
                continue
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", line)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] == "ROW":
                rows.append(words)
            elif words[0] == "COMPONENTS":
                section = "COMPONENTS"
    if units is None or die is None or not components:
        raise CannotRead(f"{path} lacks its units, outline or components")
    return {"units": units, "die": tuple(value / units for value in die), "rows": rows, "components": components}


def core_box(layout, sizes):
    """The extent of the rows, in microns."""
    boxes = []
    for words in layout["rows"]:
        site, x, y = words[2], float(words[3]), float(words[4])
        count_x, count_y = int(words[7]), int(words[9])
        step_x, step_y = float(words[11]), float(words[12])
        width, height, _ = sizes.get(site, (0.054, 0.27, "SITE"))
        units = layout["units"]
        boxes.append((x / units, y / units,
                      x / units + max(count_x - 1, 0) * step_x / units + width,
                      y / units + max(count_y - 1, 0) * step_y / units + height))
    if not boxes:
        raise CannotRead("the DEF has no rows, so it has no core")
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def netlist_masters(path, sizes):
    """The master of every instance in a flat structural Verilog netlist."""
    keywords = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
    try:
        text = open(path).read()
    except OSError as error:
        raise CannotRead(f"cannot read netlist {path}: {error}")
    text = re.sub(r"//.*|/\*.*?\*/", "", text, flags=re.S)
    masters = []
    for statement in text.split(";"):
        words = statement.split()
        if not words or words[0] in keywords or words[0].startswith("`"):
            continue
        if words[0] not in sizes:
            raise CannotRead(f"unknown cell {words[0]} in {path}")
        masters.append(words[0])
    if not masters:
        raise CannotRead(f"{path} holds no cells")
    return masters


def fail(text):
    print(f"FAIL: {text}")
    sys.exit(1)
