# Flat netlist reader

import re

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT", "B_DOUT"}
FLOP_PREFIXES = ("sg13g2_sdf", "sg13g2_df")
PASS_CELLS = re.compile(r"^sg13g2_(buf|inv|dlygate)")
INVERTERS = re.compile(r"^sg13g2_inv")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxzXZ]+|\d+|[(){},.;=\[\]:]")
RANGE = re.compile(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = {}
        self.aliases = []


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}

    def is_flop(self):
        return self.master.startswith(FLOP_PREFIXES)

    def net(self, pin):
        nets = self.pins.get(pin)
        return nets[0] if nets else None


def pass_output(instance):
    return "Y" if INVERTERS.match(instance.master) else "X"


def clean(name):
    return name[1:] if name.startswith("\\") else name


def escaped(name):
    """An instance name as a hierarchical path element"""
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def net_text(net):
    """A net as the netlist writes it, escaped names ending in a space"""
    return net + " " if net.startswith("\\") else net


def bus_bits(name, msb, lsb):
    step = -1 if msb >= lsb else 1
    return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


def statements(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    current = []
    for token in TOKEN.findall(text):
        current.append(token)
        if token == ";" or token == "endmodule":
            yield current
            current = []


def read(path):
    modules = {}
    module = None
    widths = {}
    with open(path) as handle:
        text = handle.read()
    for words in statements(text):
        if words[0] == "module":
            module = Module(clean(words[1]))
            modules[module.name] = module
            widths = {}
            continue
        if words[-1] == "endmodule" or module is None:
            module = None
            continue
        keyword = words[0]
        if keyword in ("input", "output", "inout", "wire"):
            body = " ".join(words[1:-1])
            match = RANGE.search(body)
            names = [clean(word) for word in words[1:-1] if word not in "[]:,;" and not word.isdigit()]
            for name in names:
                if match:
                    msb, lsb = int(match.group(1)), int(match.group(2))
                    widths[name] = (msb, lsb)
                if keyword != "wire":
                    module.ports[name] = (keyword, widths.get(name))
            continue
        if keyword == "assign":
            equal = words.index("=")
            module.aliases.append((words[1], words[equal + 1]))
            continue
        instance = Instance(clean(words[0]), clean(words[1]))
        index = 2
        while index < len(words):
            if words[index] == "." and index + 2 < len(words) and words[index + 2] == "(":
                pin = words[index + 1]
                depth = 0
                nets = []
                position = index + 2
                while True:
                    word = words[position]
                    if word == "(":
                        depth += 1
                    elif word == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    elif word not in "{},":
                        nets.append(expand(word, widths))
                    position += 1
                instance.pins[pin] = [bit for group in nets for bit in group]
                index = position + 1
            else:
                index += 1
        module.instances[instance.name] = instance
    return modules


def expand(net, widths):
    if net in widths and widths[net] is not None:
        return bus_bits(net, *widths[net])
    return [net]


class Connectivity:
    """Drivers and loads of every net, with assign aliases joined"""

    def __init__(self, module, output_pins_of):
        self.module = module
        self.root = {}
        for left, right in module.aliases:
            self.root[self.find(left)] = self.find(right)
        self.driver = {}
        self.loads = {}
        for instance in module.instances.values():
            outputs = output_pins_of(instance.master)
            for pin, nets in instance.pins.items():
                for bit, net in enumerate(reversed(nets)):
                    key = pin if len(nets) == 1 else f"{pin}[{bit}]"
                    net = self.find(net)
                    if pin in outputs:
                        self.driver[net] = (instance, key)
                    else:
                        self.loads.setdefault(net, []).append((instance, key))

    def find(self, net):
        while net in self.root:
            net = self.root[net]
        return net

    def trace_back(self, net, through_gates=True):
        """Follow a net back through buffers, inverters and clock gates"""
        net = self.find(net)
        for _ in range(256):
            found = self.driver.get(net)
            if found is None:
                return net
            instance, pin = found
            if PASS_CELLS.match(instance.master) and pin == pass_output(instance):
                net = self.find(instance.net("A"))
            elif through_gates and pin == "GCLK":
                net = self.find(instance.net("CLK"))
            else:
                return net
        return net


def output_pins(modules):
    def pins_of(master):
        if master in modules:
            return {name for name, (direction, _) in modules[master].ports.items() if direction == "output"}
        return OUTPUT_PINS
    return pins_of
