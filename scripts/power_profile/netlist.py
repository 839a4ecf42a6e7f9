import re

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out", "rdata_out"}
PHYSICAL = ("FILLER", "TAPCELL", "DECAP")
FLOP = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
BUFFER = re.compile(r"^(BUF|INV|CKINV|HB)")

STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?(.*)$", re.S)


class NetlistError(Exception):
    pass


def net_names(text):
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        return [name for part in text[1:-1].split(",") for name in net_names(part)]
    if re.match(r"^\d+'[bh]", text):
        return []
    return [text.lstrip("\\").strip()]


def cell_base(cell):
    return re.sub(r"_ASAP7_75t_\w+$", "", cell)


class Netlist:
    """One flat module of a gate-level netlist: its cells, nets and ports."""

    def __init__(self, path, top, outputs_of=None):
        self.cells = {}
        self.inputs = set()
        self.outputs = set()
        self.drivers = {}
        self.sinks = {}
        outputs_of = outputs_of or {}
        self.outputs_of = outputs_of
        text = open(path).read()
        body = re.sub(r"//[^\n]*", "", text)
        found = re.search(rf"^module {top}\b(.*?)^endmodule", body, re.S | re.M)
        if not found:
            raise NetlistError(f"{path}: no module {top}")
        body = found.group(1)
        for statement in body.split(";"):
            head = statement.lstrip()[:8]
            if head.startswith(PHYSICAL) or head.startswith(("wire", "module", "endmod", "(")):
                continue
            declared = DECLARATION.match(statement)
            if declared:
                names = [name.strip().lstrip("\\") for name in declared.group(5).split(",")]
                target = self.inputs if declared.group(1) == "input" else self.outputs
                for name in names:
                    if declared.group(2):
                        high, low = int(declared.group(3)), int(declared.group(4))
                        for bit in range(min(high, low), max(high, low) + 1):
                            target.add(f"{name}[{bit}]")
                    else:
                        target.add(name)
                continue
            found = STATEMENT.match(statement)
            if not found:
                if statement.strip():
                    raise NetlistError(f"{path}: unread statement: {statement.strip()[:120]}")
                continue
            cell, name, pins_text = found.group(1), found.group(2).lstrip("\\"), found.group(3)
            if cell.startswith(PHYSICAL):
                continue
            pins = {pin: net_names(nets) for pin, nets in PIN.findall(pins_text)}
            if not pins and pins_text.strip():
                raise NetlistError(f"{path}: unread pins of {name}")
            self.cells[name] = (cell, pins)
            outputs = outputs_of.get(cell, OUTPUT_PINS)
            for pin, nets in pins.items():
                for net in nets:
                    if pin in outputs:
                        self.drivers[net] = (name, pin)
                    else:
                        self.sinks.setdefault(net, []).append((name, pin))
        for port in self.inputs:
            self.drivers.setdefault(port, (None, port))

    def kind(self, name):
        cell = cell_base(self.cells[name][0])
        if cell.startswith("ICG"):
            return "gate"
        if FLOP.match(cell):
            return "flop"
        if cell.startswith(("fakeram", "fakeregfile")):
            return "sram"
        if cell == "eq_lane":
            return "lane"
        if BUFFER.match(cell):
            return "buffer"
        return "logic"

    def output_nets(self, name):
        cell, pins = self.cells[name]
        outputs = self.outputs_of.get(cell, OUTPUT_PINS)
        return [net for pin, nets in pins.items() if pin in outputs for net in nets]


def clock_tree(netlist, ports):
    """Cells of the clock tree traced from the clock ports through buffers, inverters and
    clock gates, with each cell's clock and the sink pins below it."""
    tree = {}
    sinks = []
    queue = [(port, port, None) for port in ports]
    seen = set()
    while queue:
        net, clock, parent = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in netlist.sinks.get(net, []):
            kind = netlist.kind(name)
            if kind == "buffer" or (kind == "gate" and pin == "CLK"):
                tree[name] = (clock, parent)
                for output in netlist.output_nets(name):
                    queue.append((output, clock, name))
            else:
                sinks.append((name, pin, clock, parent))
    return tree, sinks
