#!/usr/bin/env python3
"""Writes the test inputs of checks/view_corners.py into DIR: the slow, typ and fast views of a small
block with two registered outputs, q and ready, whose delays scale with the corner, and a bad fast view
that carries the slow corner's clock-to-output on q and no arc on ready.

usage: make_views.py DIR
"""
import os
import sys


def table(scale):
    rows = [[round(scale * (1.0 + 0.5 * transition + 4.0 * load), 5) for load in (0.001, 0.02, 0.2)]
            for transition in (0.0, 0.2, 1.0)]
    return ",\\\n".join('"' + ",".join(str(value) for value in row) + '"' for row in rows)


def view(name, scale, q_scale=None, drop_ready=False):
    q_scale = scale if q_scale is None else q_scale
    arcs = [("q", q_scale)] + ([] if drop_ready else [("ready", scale)])
    pins = ""
    for pin, arc_scale in arcs:
        pins += f'''    pin("{pin}") {{
      direction : output;
      timing() {{
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(delay_3x3) {{
 values({table(arc_scale)});
        }}
        cell_fall(delay_3x3) {{
 values({table(arc_scale * 0.9)});
        }}
      }}
    }}
'''
    return f'''/* Written by tests/cases/view_corners/make_views.py */
library (part_{name}) {{
  time_unit : "1ns";
  capacitive_load_unit (1,pf);
  lu_table_template(delay_3x3) {{
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,0.2,1");
    index_2("0.001,0.02,0.2");
  }}
  cell (part) {{
    pin("clk") {{
      direction : input;
      clock : true;
    }}
{pins}  }}
}}
'''


def main():
    if len(sys.argv) != 2:
        print(__doc__.strip().splitlines()[-1])
        return 2
    os.makedirs(sys.argv[1], exist_ok=True)
    for name, text in (("slow", view("slow", 2.0)), ("typ", view("typ", 1.3)), ("fast", view("fast", 0.85)),
                       ("fast_bad", view("fast", 0.85, q_scale=2.0, drop_ready=True))):
        with open(os.path.join(sys.argv[1], name + ".lib"), "w") as handle:
            handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
