#!/usr/bin/env python3
"""Each corner's timing view of a level must carry that corner's delays.

A timing view written with several corners loaded can give the fast view the slow corner's
clock-to-output, which hides hold misses in the level above. This check reads a level's three
Liberty views (slow, typ, fast) and holds the delay of every clock-to-output and clock tree arc
to fast < typ < slow at each reference point below. The corners' tables have their own index
points, so each table is interpolated (bilinear, linear beyond its last points) at the same clock
transition and load. Arcs are matched by pin, related pin, timing type and their place among arcs
of that kind.

It fails on a missing or unreadable file, a view with no such arc, an arc or table that one view
lacks, a table whose template or values cannot be read, and a delay out of order.

usage: checks/view_corners.py SLOW.lib TYP.lib FAST.lib
"""
import re
import sys

DELAY_TYPES = {"rising_edge", "falling_edge", "max_clock_tree_path", "min_clock_tree_path"}
DELAY_TABLES = {"cell_rise", "cell_fall"}
# (transition ns, load pF): a sharp clock into a light load, and a slow one into a heavy load
REFERENCE_POINTS = ((0.05, 0.005), (0.5, 0.1))


def numbers(text):
    return [float(value) for item in re.findall(r'"([^"]*)"', text) for value in item.split(",") if value.strip()]


def interpolate(index, values, point):
    """Piecewise-linear value of values over index at point, linear beyond the ends."""
    if len(index) == 1:
        return values[0]
    upper = 1
    while upper < len(index) - 1 and index[upper] < point:
        upper += 1
    lower = upper - 1
    span = index[upper] - index[lower]
    if span <= 0:
        raise ValueError("index not rising")
    weight = (point - index[lower]) / span
    return values[lower] + weight * (values[upper] - values[lower])


def evaluate(template, values, point):
    """A table's delay at (transition, load), with the template's variables and indices."""
    transition, load = point
    wanted = {"input_net_transition": transition, "related_pin_transition": transition,
              "total_output_net_capacitance": load}
    variables = template["variables"]
    if not variables or any(variable not in wanted for variable in variables):
        raise ValueError(f"variables {variables}")
    index_1 = template["index_1"]
    if len(variables) == 1:
        if len(values) != len(index_1):
            raise ValueError("values do not fit the index")
        return interpolate(index_1, values, wanted[variables[0]])
    index_2 = template["index_2"]
    if len(values) != len(index_1) * len(index_2):
        raise ValueError("values do not fit the indices")
    rows = [values[row * len(index_2):(row + 1) * len(index_2)] for row in range(len(index_1))]
    across = [interpolate(index_2, row, wanted[variables[1]]) for row in rows]
    return interpolate(index_1, across, wanted[variables[0]])


def read_view(path):
    """Returns {(pin, related_pin, timing_type, n, table): [delay at each reference point]}."""
    with open(path) as handle:
        text = handle.read()
    templates = {}
    for match in re.finditer(r'\blu_table_template\s*\(\s*(\w+)\s*\)\s*\{([^}]*)\}', text):
        body = match.group(2)
        templates[match.group(1)] = {
            "variables": [re.search(r'variable_%d\s*:\s*(\w+)' % n, body).group(1)
                          for n in (1, 2, 3) if re.search(r'variable_%d\s*:' % n, body)],
            "index_1": numbers(re.search(r'index_1\s*\(([^)]*)\)', body).group(1))
            if re.search(r'index_1\s*\(', body) else [],
            "index_2": numbers(re.search(r'index_2\s*\(([^)]*)\)', body).group(1))
            if re.search(r'index_2\s*\(', body) else [],
        }
    tables = {}
    seen = {}
    pin = None
    for match in re.finditer(r'\bpin\s*\(\s*"?([^")]+)"?\s*\)\s*\{|\btiming\s*\(\s*\)\s*\{', text):
        if match.group(1) is not None:
            pin = match.group(1)
            continue
        # The timing group runs to its closing brace
        depth = 0
        end = match.end() - 1
        for index in range(match.end() - 1, len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    end = index
                    break
        body = text[match.end():end]
        related = re.search(r'related_pin\s*:\s*"?([^";]+)"?\s*;', body)
        kind = re.search(r'timing_type\s*:\s*"?([^";]+)"?\s*;', body)
        if not related or not kind or kind.group(1).strip() not in DELAY_TYPES:
            continue
        key = (pin, related.group(1).strip(), kind.group(1).strip())
        seen[key] = seen.get(key, 0) + 1
        for table in re.finditer(r'\b(\w+)\s*\(\s*(\w*)\s*\)\s*\{\s*values\s*\(([^;]*)\)\s*;', body):
            if table.group(1) not in DELAY_TABLES:
                continue
            name = key + (seen[key], table.group(1))
            try:
                if table.group(2) not in templates:
                    raise ValueError(f"no template {table.group(2)!r}")
                values = numbers(table.group(3))
                tables[name] = [evaluate(templates[table.group(2)], values, point) for point in REFERENCE_POINTS]
            except ValueError as error:
                tables[name] = f"unreadable table: {error}"
    return tables


def main():
    if len(sys.argv) != 4:
        print(__doc__.strip().splitlines()[-1])
        return 2
    names = ("slow", "typ", "fast")
    views = {}
    failures = []
    for name, path in zip(names, sys.argv[1:]):
        try:
            views[name] = read_view(path)
        except OSError as error:
            print(f"FAIL: {name} view {path} cannot be read: {error}")
            return 1
        print(f"{name}: {path}, {len(views[name])} delay tables")
        if not views[name]:
            failures.append(f"{name} view has no clock-to-output or clock tree arc")
    keys = set()
    for name in names:
        keys |= set(views[name])
    checked = 0
    worst = None
    for key in sorted(keys, key=str):
        label = f"{key[0]} from {key[1]} ({key[2]} #{key[3]}, {key[4]})"
        missing = [name for name in names if key not in views[name]]
        if missing:
            failures.append(f"{label}: missing in the {', '.join(missing)} view")
            continue
        rows = [views[name][key] for name in names]
        unreadable = [row for row in rows if isinstance(row, str)]
        if unreadable:
            failures.append(f"{label}: {unreadable[0]}")
            continue
        for point, slow, typ, fast in zip(REFERENCE_POINTS, *rows):
            checked += 1
            if not fast < typ < slow:
                failures.append(f"{label}: at {point[0]} ns and {point[1]} pF fast {fast:.4f}, "
                                f"typ {typ:.4f}, slow {slow:.4f}, out of order")
                break
            ratio = fast / slow if slow else 0.0
            if worst is None or ratio > worst[0]:
                worst = (ratio, f"{label} at {point[0]} ns and {point[1]} pF: fast {fast:.3f}, slow {slow:.3f}")
    print(f"{checked} delays compared at {len(REFERENCE_POINTS)} reference points")
    if worst:
        print(f"highest fast/slow ratio {worst[0]:.3f}: {worst[1]}")
    for failure in failures[:20]:
        print(f"FAIL: {failure}")
    if len(failures) > 20:
        print(f"FAIL: and {len(failures) - 20} more")
    if failures or not checked:
        if not checked:
            print("FAIL: no delay compared")
        return 1
    print("PASS: every delay is ordered fast < typ < slow")
    return 0


if __name__ == "__main__":
    sys.exit(main())
