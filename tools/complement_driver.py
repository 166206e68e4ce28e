# Copy of a netlist in which the gate before one register's D pin gives the complement
import re
import sys

# Gates of the kit with the same inputs and the complementary output
complements = {
    "inv": "buf", "nand2": "and2", "nand3": "and3", "nand4": "and4",
    "nor2": "or2", "nor3": "or3", "nor4": "or4", "xnor2": "xor2", "a21oi": "a21o",
}
complements.update({plain: inverting for inverting, plain in complements.items()})
inverting_gates = {"inv", "nand2", "nand3", "nand4", "nor2", "nor3", "nor4", "xnor2", "a21oi"}

instance_pattern = re.compile(r"^ (sg13g2_(\w+?)_(\d+)) (\\\S+ |\S+) \((.*?)\);", re.M | re.S)
pin_pattern = re.compile(r"\.(\w+)\(([^()]*)\)")


def main():
    # The register is named by the start of its instance name, such as u_buffer.rd_rsp_data[0]
    netlist_path, register, output_path = sys.argv[1:]
    text = open(netlist_path).read()
    instances = list(instance_pattern.finditer(text))

    # Net on the register's D pin
    registers = [m for m in instances if m.group(4).lstrip("\\").startswith(register)]
    if len(registers) != 1:
        sys.exit(f"{len(registers)} instances start with {register}")
    data_net = dict(pin_pattern.findall(registers[0].group(5))).get("D")
    if data_net is None:
        sys.exit(f"{registers[0].group(4).strip()} has no D pin")

    # The gate that drives it
    drivers = [m for m in instances if dict(pin_pattern.findall(m.group(5))).get(
        "Y" if m.group(2) in inverting_gates else "X") == data_net]
    if len(drivers) != 1 or drivers[0].group(2) not in complements:
        sys.exit(f"no gate of a known complement drives {data_net}")
    driver = drivers[0]

    gate = driver.group(2)
    complement = complements[gate]
    old_pin, new_pin = ("Y", "X") if gate in inverting_gates else ("X", "Y")
    body = driver.group(5).replace(f".{old_pin}(", f".{new_pin}(")
    replacement = f" sg13g2_{complement}_{driver.group(3)} {driver.group(4).rstrip()} ({body});"
    open(output_path, "w").write(text[:driver.start()] + replacement + text[driver.end():])
    print(f"{driver.group(4).strip()}: {driver.group(1)} is now sg13g2_{complement}_{driver.group(3)}, "
          f"driving D of {registers[0].group(4).strip()}")


main()
