"""Figures of the hand-off timing models that the integration notes quote, read from the views.

Usage: python3 scripts/model_figures.py palpa_pcs_slow.lib palpa_pcs_fast.lib

For each model: the forwarded clock's rising edge after clk_core at 10 fF on its pin and its rise per
fF there, the clock tree arcs of clk_core and clk_reg (rising edge), and for each port group the worst
setup and hold constraints against its clock and the range of clock-to-output delays at 10 fF. Times
in ps, as the models give them. The script stops on a model in which a figure is missing.
"""

import re
import sys

OUTPUT_LOAD = 10.0  # fF, the SDC's load on every output
GROUPS = [  # (label, port pattern, related clock, direction)
    ("gasket_*", r"gasket_", "clk_core", "input"),
    ("timer_*", r"timer_", "clk_core", "input"),
    ("reg_* inputs", r"reg_", "clk_reg", "input"),
    ("reg_* outputs", r"reg_", "clk_reg", "output"),
    ("mac_*", r"mac_", "clk_div4_out", "output"),
    ("scan_out (func)", r"scan_out", "clk_core", "output"),
]


def pins(text):
    """Pin name -> (direction, list of timing groups as dicts)."""
    found = {}
    for match in re.finditer(r'^    pin\("([^"]+)"\) \{\n(.*?)^    \}', text, re.S | re.M):
        name, body = match.group(1), match.group(2)
        direction = re.search(r"direction : (\w+);", body)
        if not direction:
            raise SystemExit(f"model_figures: pin {name} has no direction")
        arcs = []
        for chunk in body.split("      timing() {")[1:]:
            arc = {}
            for key in ("related_pin", "timing_type"):
                value = re.search(key + r' : "?([^";]+)"?;', chunk)
                arc[key] = value.group(1) if value else ""
            for kind in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint"):
                table = re.search(kind + r'\(\w+\) \{\s*(?:index_1\("([^"]*)"\);\s*)?values\("([^"]*)"\);', chunk)
                if table:
                    index = [float(v) for v in table.group(1).split(",")] if table.group(1) else []
                    arc[kind] = (index, [float(v) for v in table.group(2).split(",")])
            arcs.append(arc)
        found[name] = (direction.group(1), arcs)
    if not found:
        raise SystemExit("model_figures: no pin groups in the model")
    return found


def at(table, load):
    """A table's value at a load, linear between its points and beyond its ends."""
    index, values = table
    if len(values) == 1:
        return values[0]
    i = 0
    while i < len(index) - 2 and load > index[i + 1]:
        i += 1
    x0, x1, y0, y1 = index[i], index[i + 1], values[i], values[i + 1]
    return y0 + (y1 - y0) * (load - x0) / (x1 - x0)


def slope(table, load):
    return at(table, load + 1.0) - at(table, load)


def one(arcs, name, timing_type, related=None):
    chosen = [a for a in arcs if a["timing_type"] == timing_type and (related is None or a["related_pin"] == related)]
    if len(chosen) != 1:
        raise SystemExit(f"model_figures: {name} has {len(chosen)} {timing_type} arcs, not one")
    return chosen[0]


def figures(path):
    with open(path) as stream:
        model = pins(stream.read())
    lines = [f"model {path}"]
    direction, arcs = model["clk_div4_out"]
    edge = one(arcs, "clk_div4_out", "combinational", "clk_core")["cell_rise"]
    lines.append(f"  clk_div4_out rising edge after clk_core at {OUTPUT_LOAD:g} fF: {at(edge, OUTPUT_LOAD):.1f}, "
                 f"{slope(edge, OUTPUT_LOAD):.1f} more per fF")
    for clock in ("clk_core", "clk_reg"):
        arcs = model[clock][1]
        low = one(arcs, clock, "min_clock_tree_path")["cell_rise"][1][0]
        high = one(arcs, clock, "max_clock_tree_path")["cell_rise"][1][0]
        lines.append(f"  {clock} clock tree arcs: {low:.1f} to {high:.1f}")
    for label, prefix, clock, want in GROUPS:
        setup, hold, delays = [], [], []
        for name, (direction, arcs) in model.items():
            if not name.startswith(prefix) or direction != want:
                continue
            for arc in arcs:
                if arc["related_pin"] != clock:
                    continue
                for kind in ("rise_constraint", "fall_constraint"):
                    if kind in arc and arc["timing_type"] == "setup_rising":
                        setup.append(arc[kind][1][0])
                    if kind in arc and arc["timing_type"] == "hold_rising":
                        hold.append(arc[kind][1][0])
                for kind in ("cell_rise", "cell_fall"):
                    if kind in arc and arc["timing_type"] == "rising_edge":
                        delays.append(at(arc[kind], OUTPUT_LOAD))
        if want == "input":
            if not setup or not hold:
                raise SystemExit(f"model_figures: no setup or hold arc of {label} to {clock} in {path}")
            lines.append(f"  {label}: setup {max(setup):.1f}, hold {max(hold):.1f}")
        else:
            if not delays:
                raise SystemExit(f"model_figures: no clock-to-output arc of {label} to {clock} in {path}")
            lines.append(f"  {label}: {min(delays):.1f} to {max(delays):.1f} at {OUTPUT_LOAD:g} fF")
    return lines


def main(paths):
    if not paths:
        raise SystemExit(__doc__)
    for path in paths:
        print("\n".join(figures(path)))


if __name__ == "__main__":
    main(sys.argv[1:])
