import os
import re
import sys

CORNERS = ("ss", "tt", "ff")
LOAD_FF = 10.0
LOAD = "total_output_net_capacitance"


def groups(text, keyword):
    """Yield (header argument, body) of every group 'keyword (...) { ... }' at any depth."""
    pattern = re.compile(r"\b" + keyword + r"\s*\(([^)]*)\)\s*\{")
    for match in pattern.finditer(text):
        depth = 1
        position = match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, position)
            depth += 1 if brace.group() == "{" else -1
            position = brace.end()
        yield match.group(1).strip().strip('"'), text[match.end():position - 1]


def numbers(text):
    return [float(value) for value in text.replace("\\", "").replace('"', "").replace("\n", "").split(",")]


def table(body, name, templates):
    """Value of table 'name' at the first input transition and LOAD_FF of external load."""
    for template, content in groups(body, name):
        values = re.search(r"values\s*\((.*?)\);", content, re.S).group(1)
        rows = [numbers(row) for row in re.findall(r'"([^"]*)"', values)]
        variables, indices = templates[template]
        if LOAD not in variables:
            return rows[0][0]
        if variables[0] == LOAD and len(variables) > 1:
            row = [line[0] for line in rows]
        else:
            row = rows[0]
        # the first load of a port's table is its own wire, to which the parent's load adds
        loads = indices[variables.index(LOAD)]
        load = loads[0] + LOAD_FF
        if len(loads) == 1:
            return row[0]
        index = max(i for i in range(len(loads) - 1) if loads[i] <= load or i == 0)
        share = (load - loads[index]) / (loads[index + 1] - loads[index])
        return row[index] + share * (row[index + 1] - row[index])
    return None


def read_liberty(path):
    """{clock: (earliest, latest)} clock-to-output and {clock: (min tree, max tree)} of one view."""
    with open(path) as handle:
        text = handle.read()
    templates = {}
    for name, body in groups(text, "lu_table_template"):
        variables = re.findall(r"variable_\d\s*:\s*(\w+)", body)
        indices = [numbers(index) for index in re.findall(r'index_\d\s*\(\s*"([^"]*)"', body)]
        templates[name] = (variables, indices)
    outputs = {}
    trees = {}
    for pin, body in groups(text, "pin"):
        for _, timing in groups(body, "timing"):
            kind = re.search(r"timing_type\s*:\s*(\w+)", timing)
            kind = kind.group(1) if kind else ""
            delays = [table(timing, name, templates) for name in ("cell_rise", "cell_fall")]
            delays = [delay for delay in delays if delay is not None]
            if kind.endswith("clock_tree_path") and delays:
                low, high = trees.get(pin, (None, None))
                if kind.startswith("min"):
                    trees[pin] = (min(delays), high)
                else:
                    trees[pin] = (low, max(delays))
            elif kind == "rising_edge" and delays and "direction : output" in body:
                clock = re.search(r'related_pin\s*:\s*"([^"]+)"', timing).group(1)
                key = (clock, re.sub(r"\[\d+\]$", "", pin))
                low, high = outputs.get(key, (float("inf"), float("-inf")))
                if "sdf_cond" in timing:
                    low = min(low, min(delays))
                else:
                    high = max(high, max(delays))
                outputs[key] = (low, high)
    return outputs, trees


def read_lef(path):
    with open(path) as handle:
        text = handle.read()
    width, height = (float(value) for value in re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", text).groups())
    pins = []
    for name, body in re.findall(r"\n\s*PIN\s+(\S+)(.*?)\n\s*END\s+\1", text, re.S):
        if re.search(r"USE\s+(POWER|GROUND)", body):
            continue
        layer = re.search(r"LAYER\s+(\S+)", body).group(1)
        x1, y1, x2, y2 = (float(value) for value in re.search(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", body).groups())
        side = {x1 <= 0.0: "west", x2 >= width: "east", y1 <= 0.0: "south", y2 >= height: "north"}.get(True, "inside")
        position = (y1 + y2) / 2 if side in ("west", "east") else (x1 + x2) / 2
        pins.append((side, layer, position, name))
    blockages = {}
    obstruction = re.search(r"\n\s*OBS\b(.*?)\n\s*END\b", text, re.S)
    layer = None
    for line in (obstruction.group(1).splitlines() if obstruction else []):
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
            blockages.setdefault(layer, [])
        elif words[:1] == ["RECT"]:
            blockages[layer].append(tuple(float(value) for value in words[1:5]))
    return width, height, pins, blockages


def union_area(rectangles):
    edges = sorted({x for rectangle in rectangles for x in (rectangle[0], rectangle[2])})
    area = 0.0
    for left, right in zip(edges, edges[1:]):
        spans = sorted((r[1], r[3]) for r in rectangles if r[0] <= left and r[2] >= right)
        covered = 0.0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def main(views, top):
    lines = []
    failures = []

    lines += ["Clock-to-output of the Liberty views, earliest and latest over each port's bits, with %.0f fF beyond" % LOAD_FF,
              "the port's own wire and an ideal clock edge (ps)", ""]
    lines.append("%-10s %-14s %17s %17s %17s" % ("clock", "port", "SS", "TT", "FF"))
    views_by_corner = {corner: read_liberty(os.path.join(views, "%s_%s.lib" % (top, corner))) for corner in CORNERS}
    for key in sorted(views_by_corner["ss"][0]):
        columns = []
        for corner in CORNERS:
            low, high = views_by_corner[corner][0].get(key, (float("inf"), float("-inf")))
            if low == float("inf") or high == float("-inf"):
                failures.append("no clock-to-output of %s from %s in the %s view" % (key[1], key[0], corner))
                columns.append("%17s" % "none")
            else:
                columns.append("%7.1f to %7.1f" % (low, high))
        lines.append("%-10s %-14s %s" % (key[0], key[1], " ".join(columns)))
        fast = views_by_corner["ff"][0].get(key)
        slow = views_by_corner["ss"][0].get(key)
        if fast and slow and (fast[0] >= slow[0] or fast[1] >= slow[1]):
            failures.append("the FF view's clock-to-output of %s is not below the SS view's" % key[1])

    lines += ["", "Clock insertion of the Liberty views, at an ideal clock edge (ps)", ""]
    lines.append("%-10s %17s %17s %17s" % ("clock", "SS", "TT", "FF"))
    for clock in sorted(views_by_corner["ss"][1]):
        columns = []
        for corner in CORNERS:
            low, high = views_by_corner[corner][1].get(clock, (None, None))
            if low is None or high is None:
                failures.append("no clock tree path of %s in the %s view" % (clock, corner))
                columns.append("%17s" % "none")
            else:
                columns.append("%7.1f to %7.1f" % (low, high))
        lines.append("%-10s %s" % (clock, " ".join(columns)))

    width, height, pins, blockages = read_lef(os.path.join(views, top + ".lef"))
    lines += ["", "Pins of the abstract, %.2f um by %.2f um, in order along each edge (west and east from the south," % (width, height),
              "north and south from the west)", ""]
    buses = {}
    for side, layer, position, name in pins:
        bus = re.sub(r"\[\d+\]$", "", name)
        entry = buses.setdefault((side, bus), [layer, position, position, 0])
        entry[1] = min(entry[1], position)
        entry[2] = max(entry[2], position)
        entry[3] += 1
    lines.append("%-6s %-18s %5s %6s %18s" % ("edge", "port", "bits", "layer", "span um"))
    for (side, bus), (layer, first, last, count) in sorted(buses.items(), key=lambda item: (item[0][0], item[1][1])):
        lines.append("%-6s %-18s %5d %6s %8.2f to %6.2f" % (side, bus, count, layer, first, last))
    if any(side == "inside" for side, _, _, _ in pins):
        failures.append("the abstract has pins away from the edge")

    lines += ["", "Blockages of the abstract, share of the outline", ""]
    die = width * height
    for layer in sorted(blockages, key=lambda name: (not name.startswith("M"), len(name), name)):
        lines.append("%-6s %6.1f%% in %d rectangles" % (layer, 100.0 * union_area(blockages[layer]) / die, len(blockages[layer])))

    lines += ["", "Views", ""]
    for name in sorted(os.listdir(views)):
        path = os.path.join(views, name)
        if not os.path.isfile(path) or name.endswith((".part", ".rpt.failed")) or name == top + "_views.rpt":
            continue
        if name.endswith(".gds"):
            note = "generated by flow/gds.py from final.def (make gds), copied"
        else:
            with open(path, errors="replace") as handle:
                note = handle.readline().strip().lstrip("/*# ").rstrip("*/ ")
        if "generated" not in note:
            failures.append("%s does not say how it was generated" % name)
        lines.append("%-26s %12d bytes  %s" % (name, os.path.getsize(path), note))

    verdict = "views: FAIL, " + "; ".join(failures) if failures else "views: PASS"
    lines += ["", verdict]
    with open(os.path.join(views, top + "_views.rpt"), "w") as handle:
        handle.write("generated by flow/views_check.py\n\n" + "\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1], sys.argv[2]))
