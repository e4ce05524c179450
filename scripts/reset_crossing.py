#!/usr/bin/env python3
import json
import re
import sys

GATE = "ICGx1_ASAP7_75t_R"
FLOPS = {"$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$aldff", "$aldffe", "$dffsr", "$dffsre"}
ASYNC_PINS = ("ARST", "ALOAD", "SET", "CLR")
CONTROL_PINS = ("EN", "SRST")


def fail(message):
    print(f"reset crossing: cannot check, {message}")
    sys.exit(2)


def bits(cell, pins):
    return [bit for pin in pins for bit in cell["connections"].get(pin, []) if isinstance(bit, int)]


def spread(start, consumers, outputs):
    reached = set(start)
    queue = list(start)
    while queue:
        for index in consumers.get(queue.pop(), ()):
            for bit in outputs[index]:
                if bit not in reached:
                    reached.add(bit)
                    queue.append(bit)
    return reached


def main():
    if len(sys.argv) != 2:
        print("usage: reset_crossing.py NETLIST_JSON")
        return 2
    try:
        with open(sys.argv[1]) as netlist:
            design = json.load(netlist)["modules"]["artery_xbar"]
        ports = design["ports"]
        reset = set(ports["rst_n"]["bits"])
        pclk = ports["pclk"]["bits"][0]
        clk = ports["clk"]["bits"][0]
    except (OSError, ValueError, KeyError) as error:
        fail(f"no artery_xbar netlist with clk, pclk and rst_n in {sys.argv[1]} ({error})")

    # registers and memory write ports, clock gates, and the logic between them
    registers = []
    gates = []
    consumers = {}
    outputs = []
    for name, cell in design["cells"].items():
        kind = cell["type"]
        directions = cell.get("port_directions", {})
        if kind == "$scopeinfo":
            continue
        if kind == GATE:
            gates.append((name, cell))
        elif kind in FLOPS:
            registers.append((re.sub(r"\$flatten|\\|\$driver\$", "", name), cell))
        elif kind == "$memwr_v2" or (kind == "$memrd_v2" and int(cell["parameters"]["CLK_ENABLE"], 2)):
            registers.append((name, cell))
        elif kind.startswith("$") and not re.search(r"dff|latch|^\$_?sr|^\$mem$|^\$mem_v2$|^\$fsm$", kind, re.I):
            outputs.append(bits(cell, [pin for pin, direction in directions.items() if direction == "output"]))
            for bit in bits(cell, [pin for pin, direction in directions.items() if direction == "input"]):
                consumers.setdefault(bit, []).append(len(outputs) - 1)
        else:
            fail(f"cell {name} of type {kind} is not understood")

    # rst_n and the registers that it clears asynchronously
    reset_cone = spread(reset, consumers, outputs)
    cleared = [cell for _, cell in registers if set(bits(cell, ASYNC_PINS)) & reset_cone]
    if not cleared:
        fail("no register is cleared asynchronously by rst_n")
    tainted = spread(reset | {bit for cell in cleared for bit in bits(cell, ("Q",))}, consumers, outputs)

    # pclk and the gated clocks behind it
    pclk_clocks = {pclk}
    gated = {bit for _, gate in gates for bit in bits(gate, ("GCLK",))}
    while True:
        added = {bit for _, gate in gates if set(bits(gate, ("CLK",))) & pclk_clocks for bit in bits(gate, ("GCLK",))}
        if added <= pclk_clocks:
            break
        pclk_clocks |= added

    # every bit that a register or a clock gate takes in
    taken = set()
    for _, cell in registers:
        taken |= set(bits(cell, CONTROL_PINS + ("D", "DATA", "ADDR")))
    for _, gate in gates:
        taken |= set(bits(gate, ("ENA",)))

    # One bit that resolves the edge alone and feeds only output ports (a status bit read
    # over APB) is no crossing into the state of pclk, so it is reported but not failed.
    # Where several bits take the edge, each may resolve it differently, so all fail.
    findings = []
    read_only = []
    checked = 0
    for name, cell in registers:
        clock = set(bits(cell, ("CLK",)))
        if not clock <= {clk, pclk} | gated:
            fail(f"{name} is clocked by neither clk, pclk nor a gated clock")
        if not clock & pclk_clocks or "synchronizer" in cell["attributes"]:
            continue
        checked += 1
        control = set(bits(cell, CONTROL_PINS)) & tainted
        data = cell["connections"].get("D", cell["connections"].get("DATA", []))
        held = cell["connections"].get("Q", [])
        width = len(data)
        for index, bit in enumerate(data):
            if control or bit in tainted:
                label = f"{name}[{index}]" if width > 1 else name
                output = held[index] if index < len(held) and isinstance(held[index], int) else None
                own = set(bits(cell, CONTROL_PINS)) | {data[index]}
                if output is not None and not spread({output}, consumers, outputs) & (taken - own):
                    read_only.append(label)
                else:
                    findings.append(label)
    for name, gate in gates:
        if set(bits(gate, ("CLK",))) & pclk_clocks:
            checked += 1
            if set(bits(gate, ("ENA",))) & tainted:
                findings.append(f"{name} (enable of a clock gate)")
    if len(findings) + len(read_only) > 1:
        findings += read_only
        read_only = []
    if checked == 0:
        fail("no register on pclk was found")

    for line in findings:
        print(line)
    for line in read_only:
        print(f"note: {line} takes the assertion of rst_n and feeds only output ports")
    verdict = "FAIL" if findings else "PASS"
    print(f"reset crossing: {verdict}, the assertion of rst_n reaches {len(findings)} bit{'' if len(findings) == 1 else 's'} "
          f"of the {checked} registers and clock gates on pclk outside a synchronizer")
    return 1 if findings else 0


if __name__ == "__main__":
    sys.exit(main())
