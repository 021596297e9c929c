import re

INSTANCE = re.compile(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S)
CONNECTION = re.compile(r"\.([A-Za-z_]\w*)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", re.S)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)
WIRE = re.compile(r"^\s*wire\b[^;]*;", re.M)
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


class NetlistError(Exception):
    pass


def net_name(text):
    """The name of a connected net: escaped names lose their trailing blank, bus bits keep their index."""
    text = text.strip()
    if text.startswith("\\"):
        return text.split()[0]
    return re.sub(r"\s+", "", text)


def connections(pin, text):
    """Pin and net pairs of one connection; a concatenation gives one pair a bit, its first element the top bit."""
    text = text.strip()
    if not text.startswith("{"):
        return [(pin, net_name(text))]
    parts = [part for part in text.strip("{}").split(",") if part.strip()]
    return [(f"{pin}[{len(parts) - 1 - k}]", net_name(part)) for k, part in enumerate(parts)]


def plain(name):
    """An instance or net name without the escapes, as the layout's reports print it."""
    return name.replace("\\", "")


def reference(name):
    """An instance name as it can stand in a hierarchical reference."""
    return name + " " if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, top=None):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)

        modules = re.findall(r"\bmodule\s+(\S+?)\s*[(;].*?\bendmodule\b", text, re.S)
        if not modules:
            raise NetlistError(f"{path}: no module")
        if top is None and len(modules) > 1:
            raise NetlistError(f"{path}: {len(modules)} modules, none named as the top")
        self.top = top or modules[0]
        match = re.search(r"\bmodule\s+" + re.escape(self.top) + r"\b(.*?)\bendmodule\b", text, re.S)
        if not match:
            raise NetlistError(f"{path}: no module {self.top}")
        body = match.group(1).split(";", 1)[1]
        if re.search(r"^\s*assign\b", body, re.M):
            raise NetlistError(f"{path}: assign statements are not read")

        # PORTS
        self.ports = {}
        for direction, msb, lsb, names in PORT.findall(body):
            for name in names.split(","):
                name = name.strip()
                if not name:
                    continue
                bits = [f"{name}[{i}]" for i in self._range(msb, lsb)] if msb else [name]
                self.ports[name] = (direction, bits)
        if not self.ports:
            raise NetlistError(f"{path}: {self.top} has no ports")

        # INSTANCES
        self.cells = {}
        self.pins = {}
        body = PORT.sub(" ", body)
        body = WIRE.sub(" ", body)
        for cell, name, text in INSTANCE.findall(body):
            if cell in KEYWORDS:
                continue
            if name in self.cells:
                raise NetlistError(f"{path}: instance {name} twice")
            self.cells[name] = cell
            self.pins[name] = dict(pair for pin, net in CONNECTION.findall(text.strip()) if net
                                   for pair in connections(pin, net))
        if not self.cells:
            raise NetlistError(f"{path}: {self.top} has no instances")

        # LOADS AND DRIVERS
        self.loads = {}
        self.driver = {}
        for direction, bits in self.ports.values():
            for bit in bits:
                if direction == "input":
                    self.driver[bit] = ("PORT", bit)
                else:
                    self.loads.setdefault(bit, []).append(("PORT", bit))
        self.by_plain = {plain(name): name for name in self.cells}

    @staticmethod
    def _range(msb, lsb):
        msb, lsb = int(msb), int(lsb)
        step = -1 if msb >= lsb else 1
        return range(msb, lsb + step, step)

    def connect(self, output_pins):
        """Fills driver and loads; output_pins(cell) gives the output pin names of a cell."""
        for name, pins in self.pins.items():
            outputs = output_pins(self.cells[name])
            for pin, net in pins.items():
                if pin in outputs:
                    if net in self.driver:
                        raise NetlistError(f"net {net} has two drivers: {self.driver[net]} and {name}.{pin}")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
