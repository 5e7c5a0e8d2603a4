#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# scan_chains.py  Trace scan chains of a netlist from scan_out
# -----------------------------------------------------------------------------
"""Usage: scan_chains.py NETLIST_JSON LEVEL CHAIN_FILE

NETLIST_JSON is the level's netlist as Yosys writes it (write_json), with the
cells read as library modules so that every pin has a direction.
"""

import json
import re
import sys

# Clock port of every chain, from the chain table of the specification.
CHAIN_CLOCKS = {
    "mvs_top": ["clk"] * 7 + ["pt_clk"] * 2 + ["ring_clk"],
    "mvs_lane": ["clk"] * 2,
}

BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(L|R|SL)$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_(L|R|SL)$")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d_ASAP7_75t_(L|R|SL)$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_(L|R|SL)$")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL)\w*_ASAP7_75t_(L|R|SL)$")


class ChainError(Exception):
    pass


class Module:
    def __init__(self, name, body):
        self.name = name
        self.cells = body["cells"]
        self.ports = body["ports"]
        self.names = {}
        for net, info in sorted(body["netnames"].items(), key=lambda item: item[1]["hide_name"]):
            for index, bit in enumerate(info["bits"]):
                if isinstance(bit, int) and bit not in self.names:
                    self.names[bit] = net if len(info["bits"]) == 1 else f"{net}[{index}]"

        # Driver of every bit: an input port or a cell output pin
        self.drivers = {}
        for port, info in self.ports.items():
            if info["direction"] == "input":
                for index, bit in enumerate(info["bits"]):
                    self.drivers.setdefault(bit, []).append(("port", port, index))
        for cell, info in self.cells.items():
            directions = info.get("port_directions", {})
            for pin, bits in info["connections"].items():
                if pin not in directions:
                    raise ChainError(f"{name}: pin {pin} of {cell} ({info['type']}) has no direction")
                if directions[pin] != "input":
                    for index, bit in enumerate(bits):
                        if isinstance(bit, int):
                            self.drivers.setdefault(bit, []).append(("cell", cell, pin, index))

    def net(self, bit):
        return self.names.get(bit, str(bit))

    def driver(self, bit, chain):
        if not isinstance(bit, int):
            raise ChainError(f"chain {chain} is tied to constant {bit}")
        drivers = self.drivers.get(bit, [])
        if len(drivers) != 1:
            raise ChainError(f"chain {chain}: net {self.net(bit)} has {len(drivers)} drivers")
        return drivers[0]

    def pin(self, cell, pin):
        return self.cells[cell]["connections"][pin][0]

    def clock_root(self, bit, cache):
        """Input port that a clock pin's net comes from, through buffers and gates."""
        path = []
        while bit not in cache:
            path.append(bit)
            drivers = self.drivers.get(bit, []) if isinstance(bit, int) else []
            if len(drivers) != 1:
                cache[bit] = f"?{self.net(bit)}"
                break
            driver = drivers[0]
            if driver[0] == "port":
                cache[bit] = driver[1]
                break
            cell_type = self.cells[driver[1]]["type"]
            if BUFFER.match(cell_type) or INVERTER.match(cell_type):
                bit = self.pin(driver[1], "A")
            elif CLOCK_GATE.match(cell_type):
                bit = self.pin(driver[1], "CLK")
            else:
                cache[bit] = f"?{driver[1]}"
                break
        for step in path:
            cache[step] = cache[bit]
        return cache[bit]


class Chain:
    def __init__(self):
        self.length = 0
        self.inversions = 0
        self.stages = []
        self.clocks = set()


def trace(modules, module, index, lane_chains, clock_cache):
    """Walk from scan_out[index] back to scan_in[index] through SI and QN."""
    chain = Chain()
    bit = module.ports["scan_out"]["bits"][index]
    seen = set()
    while True:
        if bit in seen:
            raise ChainError(f"chain {index} closes a loop at net {module.net(bit)}")
        seen.add(bit)
        driver = module.driver(bit, index)
        if driver[0] == "port":
            if driver[1:] == ("scan_in", index):
                break
            raise ChainError(f"chain {index} starts at port {driver[1]}[{driver[2]}], not scan_in[{index}]")
        _, cell, pin, pin_index = driver
        cell_type = module.cells[cell]["type"]
        if BUFFER.match(cell_type):
            bit = module.pin(cell, "A")
        elif INVERTER.match(cell_type):
            chain.inversions += 1
            bit = module.pin(cell, "A")
        elif SCAN_FLOP.match(cell_type) and pin == "QN":
            chain.length += 1
            chain.inversions += 1
            chain.stages.append(cell)
            chain.clocks.add(module.clock_root(module.pin(cell, "CLK"), clock_cache))
            bit = module.pin(cell, "SI")
        elif cell_type in modules and cell_type in lane_chains and pin == "scan_out":
            inner = lane_chains[cell_type][pin_index]
            chain.length += inner.length
            chain.inversions += inner.inversions
            chain.stages.extend(f"{cell}/{stage}" for stage in inner.stages)
            for clock in inner.clocks:
                if clock.startswith("?"):
                    chain.clocks.add(clock)
                else:
                    inner_bit = module.cells[cell]["connections"][clock][0]
                    chain.clocks.add(module.clock_root(inner_bit, clock_cache))
            bit = module.cells[cell]["connections"]["scan_in"][pin_index]
        else:
            raise ChainError(f"chain {index} passes through {cell} ({cell_type}) at pin {pin}"
                             f", net {module.net(bit)}")
    chain.stages.reverse()
    return chain


def trace_level(modules, name, lane_chains):
    module = modules[name]
    clock_cache = {}
    chains = [trace(modules, module, index, lane_chains, clock_cache)
              for index in range(len(module.ports["scan_out"]["bits"]))]

    # Flops that no chain reaches
    on_chain = {stage for chain in chains for stage in chain.stages}
    off_chain = []
    plain = []
    for cell, info in module.cells.items():
        if SCAN_FLOP.match(info["type"]) and cell not in on_chain:
            off_chain.append(cell)
        elif PLAIN_FLOP.match(info["type"]):
            plain.append(cell)
    return chains, off_chain, plain


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    netlist, level, chain_file = sys.argv[1:]
    if level not in CHAIN_CLOCKS:
        sys.exit(f"unknown level {level}")
    with open(netlist) as handle:
        design = json.load(handle)["modules"]

    problems = []

    # Cells with no model are physical ones (taps, fillers) and get empty
    # modules for the simulation. One with connections has lost its model.
    stubs = set()
    for name in ("mvs_top", "mvs_lane"):
        for cell, info in design.get(name, {}).get("cells", {}).items():
            if info["type"] not in design:
                if info["connections"]:
                    problems.append(f"{name}: no model for {cell} ({info['type']})")
                stubs.add(info["type"])
    with open(chain_file + ".stubs.v", "w") as handle:
        for cell_type in sorted(stubs):
            handle.write(f"module {cell_type};\nendmodule\n")

    try:
        modules = {name: Module(name, body) for name, body in design.items()
                   if name in ("mvs_top", "mvs_lane")}
        if level not in modules:
            raise ChainError(f"no module {level} in the netlist")
        lane_chains = {}
        if level == "mvs_top":
            if "mvs_lane" not in modules:
                raise ChainError("the lane netlist is missing")
            inner, off_chain, _ = trace_level(modules, "mvs_lane", {})
            lane_chains["mvs_lane"] = inner
            if off_chain:
                problems.append(f"mvs_lane: {len(off_chain)} scan flops off every chain, "
                                f"first {off_chain[0]}")
        chains, off_chain, plain = trace_level(modules, level, lane_chains)
    except ChainError as error:
        print(f"scan_chains {level}: {error}")
        for problem in problems:
            print(f"  {problem}")
        return 1

    if off_chain:
        problems.append(f"{level}: {len(off_chain)} scan flops off every chain, first {off_chain[0]}")
    for index, chain in enumerate(chains):
        expected = CHAIN_CLOCKS[level][index] if index < len(CHAIN_CLOCKS[level]) else "?"
        if chain.clocks != {expected}:
            problems.append(f"chain {index} is clocked by {', '.join(sorted(chain.clocks))}, "
                            f"not {expected} alone")
        if chain.length == 0:
            problems.append(f"chain {index} has no flops")
    if len(chains) != len(CHAIN_CLOCKS[level]):
        problems.append(f"{len(chains)} chains, {len(CHAIN_CLOCKS[level])} expected")

    with open(chain_file, "w") as handle:
        handle.write("# chain  length  inversions  clock\n")
        for index, chain in enumerate(chains):
            handle.write(f"{index:<7}  {chain.length:<6}  {chain.inversions:<10}  "
                         f"{','.join(sorted(chain.clocks))}\n")
    with open(chain_file + ".stages", "w") as handle:
        for index, chain in enumerate(chains):
            for position, stage in enumerate(chain.stages):
                handle.write(f"{index} {position} {stage}\n")

    total = sum(chain.length for chain in chains)
    print(f"scan_chains {level}: {len(chains)} chains, {total} scan flops, "
          f"lengths {' '.join(str(chain.length) for chain in chains)}, "
          f"{len(plain)} plain flops outside the chains")
    for problem in problems:
        print(f"  {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
