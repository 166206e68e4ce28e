#!/usr/bin/env python3
"""Writes a copy of the frame parser with one length check's load enable changed, under the module name
gvsp_parser_mutant, for the parser's equivalence miter.

usage: checks/parser_mutant.py REGISTER ENABLE SOURCE OUTPUT

REGISTER is one of the four length checks that load while length_checked is high, and ENABLE the condition
that takes the place of length_checked for that register alone: inverted (!length_checked), always (1'b1)
or never (1'b0).
"""
import sys

ENABLES = {
    "inverted": "!length_checked",
    "always": "1'b1",
    "never": "1'b0",
}
REGISTERS = ("total_length_ok", "udp_length_ok", "gvsp_length_ok", "leader_length_ok")


def fail(message):
    sys.exit(f"parser_mutant: {message}")


def main():
    if len(sys.argv) != 5 or sys.argv[1] not in REGISTERS or sys.argv[2] not in ENABLES:
        fail(__doc__.split("\n\n")[1])
    register, enable, source, output = sys.argv[1:]
    lines = open(source).read().split("\n")

    header = [index for index, line in enumerate(lines) if line == "module gvsp_parser"]
    if len(header) != 1:
        fail(f"{len(header)} lines 'module gvsp_parser' in {source}")
    lines[header[0]] = "module gvsp_parser_mutant"

    # The length checks' block: its enable, the register's load and the block's end
    starts = [index for index, line in enumerate(lines)
              if line == "    if (length_checked) begin" and "total_length_ok <=" in lines[index + 1]]
    if len(starts) != 1:
        fail(f"{len(starts)} blocks of length checks in {source}")
    start = starts[0]
    if lines[start - 1] != "  always_ff @(posedge clock) begin":
        fail("the length checks' enable is not the first line of its always_ff")
    end = lines.index("  end", start)
    loads = [index for index in range(start, end) if lines[index].lstrip().startswith(register + " <=")]
    if len(loads) != 1:
        fail(f"{len(loads)} loads of {register} in the length checks' block")
    load = lines.pop(loads[0])
    end -= 1

    # The register gets an always_ff of its own after the block, with the new enable
    block = ["",
             "  always_ff @(posedge clock) begin",
             f"    if ({ENABLES[enable]}) begin",
             load,
             "    end",
             "  end"]
    lines[end + 1:end + 1] = block

    with open(output, "w") as handle:
        handle.write("\n".join(lines))


if __name__ == "__main__":
    main()
