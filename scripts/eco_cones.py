#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco_cones.py: registers that a resynthesized netlist changes
# ----------------------------------------------------------------------

"""Usage: eco_cones.py OLD.json NEW.json

OLD and NEW are flattened Yosys netlists (write_json) of the released and
the patched synthesis. Registers of NEW that OLD lacks are new, and a
register is changed when its next-state cone in NEW reaches a new
register. The report lists both, and the gates that a literal copy of
their cones from NEW would add, with the cones cut at registers, macros,
partitions and ports and passed through buffers.
"""

import json
import re
import sys

SEQUENTIAL = re.compile(r"^sg13g2_(s?dfrbp|dllr|dlh)")
BUFFER = re.compile(r"^sg13g2_buf_\d+$")


def fail(message):
    print(f"eco_cones: {message}", file=sys.stderr)
    sys.exit(1)


def load(path):
    with open(path) as handle:
        top = json.load(handle)["modules"]["vsa_top"]
    scopes = {name for name, cell in top["cells"].items() if cell["type"] == "$scopeinfo"}
    cells = {name: cell for name, cell in top["cells"].items() if cell["type"] != "$scopeinfo"}
    for name, cell in cells.items():
        if "port_directions" not in cell:
            fail(f"cell {name} ({cell['type']}) of {path} has no pin directions")
    return scopes, cells


def database_name(name, scopes):
    """Yosys joins hierarchy with '.', the database with '/' after a unit."""
    head, dot, rest = name.partition(".")
    return f"{head}/{rest}" if dot and head in scopes else name


def registers(scopes, cells):
    return {database_name(n, scopes): n for n, c in cells.items() if SEQUENTIAL.match(c["type"])}


def main():
    if len(sys.argv) != 3:
        fail(__doc__.strip().splitlines()[0])
    old_scopes, old_cells = load(sys.argv[1])
    scopes, cells = load(sys.argv[2])
    driver = {}
    for name, cell in cells.items():
        for pin, way in cell["port_directions"].items():
            if way == "output":
                for bit in cell["connections"][pin]:
                    driver[bit] = name

    new_flops = registers(scopes, cells)
    new_registers = sorted(set(new_flops) - set(registers(old_scopes, old_cells)))
    if not new_registers:
        fail("the new netlist has no register that the released one lacks")

    def cone(register):
        gates, reached, stack = [], set(), [cells[register]["connections"]["D"][0]]
        while stack:
            bit = stack.pop()
            name = driver.get(bit)
            if name is None or bit in ("0", "1"):
                continue
            cell = cells[name]
            if SEQUENTIAL.match(cell["type"]):
                reached.add(database_name(name, scopes))
                continue
            if not cell["type"].startswith("sg13g2_") or name in gates:
                continue
            if not BUFFER.match(cell["type"]):
                gates.append(name)
            stack.extend(cell["connections"][pin][0] for pin, way in cell["port_directions"].items() if way == "input")
        return gates, reached

    changed, copied = [], set()
    for register, cell_name in sorted(new_flops.items()):
        gates, reached = cone(cell_name)
        if register in new_registers or reached & set(new_registers):
            changed.append(register)
            copied.update(gates)
    print(f"new registers: {len(new_registers)}")
    for register in new_registers:
        print(f"  {register}")
    print(f"registers whose next state reaches a new register: {len(changed)}")
    for register in changed:
        print(f"  {register}")
    print(f"gates in their cones, as a literal copy would add them: {len(copied)}")


if __name__ == "__main__":
    main()
