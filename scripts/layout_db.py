import re
from collections import defaultdict

CLOCK_PORTS = {"clk_core", "clk_fr", "jtag_tck", "axi_aclk"}


def plain(name):
    return name.replace("\\", "").strip()


def read_lef(paths):
    masters = {}
    for path in paths:
        master = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    masters[master] = {"width": 0.0, "height": 0.0, "pins": {}}
                elif master and words[0] == "SIZE":
                    masters[master]["width"] = float(words[1])
                    masters[master]["height"] = float(words[3])
                elif master and words[0] == "PIN":
                    pin = words[1]
                    masters[master]["pins"][pin] = "INPUT"
                elif master and pin and words[0] == "DIRECTION":
                    masters[master]["pins"][pin] = words[1]
                elif master and words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == master:
                        master = None
    return masters


def read_components(path):
    cells = {}
    scale = 1000.0
    listing = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                listing = True
            elif line.startswith("END COMPONENTS"):
                break
            elif listing and line.lstrip().startswith("- "):
                words = line.split()
                x = y = None
                if "(" in words:
                    at = words.index("(")
                    x = float(words[at + 1]) / scale
                    y = float(words[at + 2]) / scale
                cells[plain(words[1])] = (words[2], x, y)
    return cells


def read_nets(path):
    """Connections of every net: net -> [(instance or PIN, pin)]."""
    nets = {}
    section = connecting = False
    current = None
    with open(path) as handle:
        for line in handle:
            if not section:
                section = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if text.startswith("- "):
                words = text.split()
                current = plain(words[1])
                nets[current] = []
                connecting = True
                words = words[2:]
            elif connecting:
                words = text.split()
            else:
                continue
            for index, word in enumerate(words):
                if word == "+" or word == ";":
                    connecting = False
                    break
                if word == "(":
                    nets[current].append((plain(words[index + 1]), words[index + 2]))
    return nets


def read_verilog(path):
    """Flat netlist: cells {name: (master, {pin: net})} and ports {name: direction}."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    cells = {}
    ports = {}
    assigns = []
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head in ("input", "output", "inout"):
            match = re.match(r"(\w+)\s*(\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
            for name in match.group(5).split(","):
                name = plain(name)
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = head
                else:
                    ports[name] = head
        elif head == "assign":
            left, right = statement[6:].split("=", 1)
            assigns.append((plain(left), plain(right)))
        elif head in ("module", "wire", "endmodule", "reg") or head.startswith("endmodule"):
            continue
        else:
            match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                continue
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()]*?)\s*\)", match.group(3)):
                if net.startswith("{"):
                    bits = [plain(bit) for bit in re.findall(r"\\\S+\s|[^\s,{}]+", net)]
                    for index, bit in enumerate(bits):
                        if "'" not in bit:
                            pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                else:
                    pins[pin] = plain(net)
            cells[plain(match.group(2))] = (match.group(1), pins)
    return cells, ports, assigns


def net_pins(cells, masters):
    """Driver and sink pins of every net of a Verilog netlist."""
    drivers = {}
    sinks = defaultdict(list)
    for name, (master, pins) in cells.items():
        directions = masters[master]["pins"]
        for pin, net in pins.items():
            if not net:
                continue
            if directions.get(pin) == "OUTPUT":
                drivers[net] = (name, pin)
            else:
                sinks[net].append((name, pin))
    return drivers, sinks


ADDED = [
    ("spare", r"^spare_"),
    ("decap", r"^DECAP_"),
    ("fill", r"^FILLER_"),
    ("diode", r"^ANTENNA_"),
    ("clock tree", r"^(clkbuf_|macro_clock_|axi_aclk_tap_(buffer|repeater)|port_b_delay_|port_b_select_buffer)"),
    ("hold", r"^hold\d+$"),
    ("repair", r"^(rebuffer|fanout|load_slew|max_cap|max_length|split|gate_clone)\d+$"),
    ("port", r"^(input\d+|output\d+|scan_in_buffer_\d+)$"),
]


def classify(name, master, synthesized):
    for label, pattern in ADDED:
        if re.match(pattern, name):
            return label
    if master.startswith("sg13g2_tie"):
        return "tie"
    if name in synthesized:
        return "synthesis"
    return "other"


def prefix(name):
    return re.sub(r"\d+$", "", name)


class Layout:
    """Cells, pins and nets of one DEF, with the direction of every pin."""

    def __init__(self, def_path, masters):
        self.cells = read_components(def_path)
        self.nets = read_nets(def_path)
        self.masters = masters
        self.pin_net = defaultdict(dict)
        self.driver = {}
        for net, pins in self.nets.items():
            for inst, pin in pins:
                if inst == "PIN":
                    if self.port_is_input(pin, pins):
                        self.driver[net] = ("PIN", pin)
                    continue
                self.pin_net[inst][pin] = net
                if self.direction(inst, pin) == "OUTPUT":
                    self.driver[net] = (inst, pin)

    def port_is_input(self, port, pins):
        return not any(inst != "PIN" and self.direction(inst, pin) == "OUTPUT" for inst, pin in pins)

    def direction(self, inst, pin):
        return self.masters[self.cells[inst][0]]["pins"].get(pin, "INPUT")

    def area(self, inst):
        master = self.masters[self.cells[inst][0]]
        return master["width"] * master["height"]

    def centre(self, inst):
        master, x, y = self.cells[inst]
        return x + self.masters[master]["width"] / 2, y + self.masters[master]["height"] / 2

    def inputs(self, inst):
        return [pin for pin in self.pin_net[inst] if self.direction(inst, pin) != "OUTPUT"]

    def output_net(self, inst):
        for pin, net in self.pin_net[inst].items():
            if self.direction(inst, pin) == "OUTPUT":
                return net
        return None

    def sinks(self, net):
        return [(inst, pin) for inst, pin in self.nets.get(net, [])
                if inst == "PIN" or self.direction(inst, pin) != "OUTPUT"]
