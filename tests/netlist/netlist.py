"""Reader for the flat gate-level netlist that layout writes"""

import re

STATEMENT = re.compile(r"\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
ASSIGN = re.compile(r"\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*$", re.S)
PORT = re.compile(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*$")


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def cell_base(master):
    """Cell name without its threshold voltage suffix, e.g. SDFHx1"""
    return re.sub(r"_ASAP7_75t_[A-Z]+$", "", master)


class Instance:
    __slots__ = ("name", "master", "pins", "start", "end")

    def __init__(self, name, master, pins, start, end):
        self.name = name
        self.master = master
        self.pins = pins
        self.start = start
        self.end = end


class Netlist:
    def __init__(self, path, top):
        with open(path) as handle:
            self.text = handle.read()
        header = re.search(r"^module\s+%s\s*\(" % re.escape(top), self.text, re.M)
        if header is None:
            raise SystemExit(f"{path}: no module {top}")
        finish = self.text.find("endmodule", header.end())
        if finish < 0:
            raise SystemExit(f"{path}: module {top} has no end")
        body_start = self.text.find(");", header.end()) + 2

        self.inputs = {}
        self.outputs = {}
        self.aliases = {}
        self.instances = {}
        self.driver = {}
        self.loads = {}

        position = body_start
        for match in re.finditer(r";", self.text[body_start:finish]):
            end = body_start + match.end()
            statement = self.text[position:end - 1]
            start = position
            position = end
            keyword = statement.split(None, 1)[0] if statement.strip() else ""
            if keyword in ("wire", ""):
                continue
            if keyword in ("input", "output", "inout"):
                port = PORT.match(statement)
                if port is None:
                    raise SystemExit(f"unparsed port line: {statement.strip()}")
                kind, msb, lsb, name = port.groups()
                bits = [name] if msb is None else [f"{name}[{bit}]" for bit in range(int(lsb), int(msb) + 1)]
                for bit in bits:
                    (self.inputs if kind == "input" else self.outputs)[bit] = name
                continue
            if keyword == "assign":
                assign = ASSIGN.match(statement)
                if assign is None:
                    raise SystemExit(f"unparsed assignment: {statement.strip()}")
                self.aliases[net_name(assign.group(1))] = net_name(assign.group(2))
                continue
            cell = STATEMENT.match(statement)
            if cell is None:
                raise SystemExit(f"unparsed statement: {statement.strip()[:200]}")
            master, name, connections = cell.groups()
            pins = {pin: net_name(net) for pin, net in PIN.findall(connections)}
            instance = Instance(net_name(name), master, pins, start, end)
            self.instances[instance.name] = instance

        for instance in self.instances.values():
            for pin, net in instance.pins.items():
                if not net or net.startswith("{"):
                    continue
                if pin in OUTPUT_PINS.get(cell_base(instance.master), ("Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN")):
                    self.driver[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))

    def source(self, net):
        """Net after following assignments toward its driver"""
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net


OUTPUT_PINS = {
    "FAx1": ("CON", "SN"),
    "HAxp5": ("CON", "SN"),
}
