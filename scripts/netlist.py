# ============================================================================
# netlist.py : structural Verilog and LEF reader for the checks
# ============================================================================

import os
import re

KIT_LEFS = [
    "lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
CONSTANT = re.compile(r"(\d*)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_]+)$")

CONSTANT_NETS = ("1'b0", "1'b1", "1'bx", "1'bz")


class NetlistError(Exception):
    pass


def platform_folder():
    return os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

class Macro:
    def __init__(self, name):
        self.name = name
        self.cls = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}


def read_lef(paths):
    """Macros and sites of the LEF files: class, size and pin directions."""
    macros = {}
    for path in paths:
        if not os.path.exists(path):
            raise NetlistError("no LEF file %s" % path)
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) == 2:
                    macro = Macro(words[1])
                    macro.cls = "SITE" if words[0] == "SITE" else ""
                    macros[macro.name] = macro
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None and macro.cls != "SITE":
                    macro.cls = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    macro.width = float(words[1])
                    macro.height = float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                    macro.pins[pin] = "INPUT"
                elif pin and words[0] == "DIRECTION":
                    macro.pins[pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro.name:
                    macro = None
    return macros


def kit_macros():
    return read_lef([os.path.join(platform_folder(), lef) for lef in KIT_LEFS])


# ----------------------------------------------------------------------------
# Verilog
# ----------------------------------------------------------------------------

class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def port_bits(self, name):
        return expand(name, self.ranges.get(name))


def expand(name, bounds):
    if bounds is None:
        return [name]
    msb, lsb = bounds
    step = -1 if msb >= lsb else 1
    return ["%s[%d]" % (name, bit) for bit in range(msb, lsb + step, step)]


class Reader:
    def __init__(self, text, path):
        self.tokens = TOKEN.findall(COMMENT.sub(" ", text))
        self.position = 0
        self.path = path

    def fail(self, message):
        context = " ".join(self.tokens[max(0, self.position - 6):self.position + 6])
        raise NetlistError("%s: %s near '%s'" % (self.path, message, context))

    def peek(self):
        if self.position >= len(self.tokens):
            return None
        return self.tokens[self.position]

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            self.fail("unexpected end of file")
        if expected is not None and token != expected:
            self.fail("expected '%s', found '%s'" % (expected, token))
        self.position += 1
        return token

    def name(self):
        token = self.take()
        if token.startswith("\\"):
            return token[1:]
        if not re.match(r"[A-Za-z_]", token):
            self.fail("expected a name, found '%s'" % token)
        return token

    def number(self):
        token = self.take()
        if not token.isdigit():
            self.fail("expected a number, found '%s'" % token)
        return int(token)

    def bounds(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.peek() != "module":
                self.fail("expected 'module'")
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        self.take("module")
        module = Module(self.name())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                module.port_order.append(self.name())
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            token = self.peek()
            if token is None:
                self.fail("module %s has no endmodule" % module.name)
            if token == "endmodule":
                self.take()
                return module
            if token in ("input", "output", "inout", "wire"):
                self.declaration(module)
            elif token == "assign":
                self.assign(module)
            else:
                self.instance(module)

    def declaration(self, module):
        kind = self.take()
        bounds = self.bounds()
        while True:
            name = self.name()
            if bounds is not None:
                module.ranges[name] = bounds
            if kind != "wire":
                module.ports[name] = kind
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def assign(self, module):
        self.take("assign")
        left = self.expression(module)
        self.take("=")
        right = self.expression(module)
        self.take(";")
        if len(left) != len(right):
            self.fail("assign of %d bits from %d" % (len(left), len(right)))
        module.assigns.extend(zip(left, right))

    def instance(self, module):
        master = self.name()
        if self.peek() == "#":
            self.fail("parameterized instance")
        instance = Instance(master, self.name())
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.name()
            self.take("(")
            bits = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            instance.pins[pin] = bits
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append(instance)

    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        constant = CONSTANT.match(token or "")
        if constant:
            self.take()
            return constant_bits(*constant.groups())
        name = self.name()
        if self.peek() == "[":
            self.take("[")
            first = self.number()
            if self.peek() == ":":
                self.take(":")
                last = self.number()
                self.take("]")
                return expand(name, (first, last))
            self.take("]")
            return ["%s[%d]" % (name, first)]
        return expand(name, module.ranges.get(name))


def constant_bits(width, base, digits):
    digits = digits.replace("_", "").lower()
    radix = {"b": 1, "o": 3, "h": 4, "d": 0}[base.lower()]
    if radix == 0:
        value = bin(int(digits))[2:]
    else:
        value = "".join(d * radix if d in "xz" else format(int(d, 16), "0%db" % radix)
                        for d in digits)
    size = int(width) if width else len(value)
    value = value.rjust(size, "0")[-size:]
    return ["1'b%s" % bit for bit in value]


def read_verilog(path):
    if not os.path.exists(path):
        raise NetlistError("no netlist %s" % path)
    with open(path) as handle:
        text = handle.read()
    modules = Reader(text, path).modules()
    if not modules:
        raise NetlistError("%s holds no module" % path)
    return modules


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------

class Design:
    """One module with its instances resolved to pin bits and directions."""

    def __init__(self, module, macros, modules=None):
        self.module = module
        self.macros = macros
        self.modules = modules or {}
        self.instances = {}
        self.drivers = {}
        self.loads = {}
        for name, kind in module.ports.items():
            for bit in module.port_bits(name):
                if kind == "input":
                    self.drivers[bit] = ("PORT", bit)
                else:
                    self.loads.setdefault(bit, []).append(("PORT", bit))
        for instance in module.instances:
            self.instances[instance.name] = instance
            for pin, bits in instance.pins.items():
                names = self.pin_bits(instance, pin, len(bits))
                for pin_bit, net in zip(names, bits):
                    if self.direction(instance.master, pin_bit) == "OUTPUT":
                        if net in self.drivers:
                            raise NetlistError("net %s has two drivers, %s and %s"
                                               % (net, self.drivers[net], instance.name))
                        self.drivers[net] = (instance.name, pin_bit)
                    else:
                        self.loads.setdefault(net, []).append((instance.name, pin_bit))
        for left, right in module.assigns:
            self.loads.setdefault(right, []).append(("ASSIGN", left))
            self.drivers[left] = ("ASSIGN", right)

    def pin_bits(self, instance, pin, width):
        child = self.modules.get(instance.master)
        if child is not None and pin in child.ranges:
            names = child.port_bits(pin)
        elif width == 1:
            names = [pin]
        else:
            names = ["%s[%d]" % (pin, bit) for bit in range(width - 1, -1, -1)]
        if len(names) != width:
            raise NetlistError("%s.%s takes %d bits, %d given"
                               % (instance.name, pin, len(names), width))
        return names

    def direction(self, master, pin_bit):
        child = self.modules.get(master)
        if child is not None:
            base = pin_bit.split("[")[0]
            if base not in child.ports:
                raise NetlistError("module %s has no port %s" % (master, base))
            return child.ports[base].upper()
        macro = self.macros.get(master)
        if macro is None:
            raise NetlistError("no LEF or module for cell %s" % master)
        if pin_bit not in macro.pins:
            raise NetlistError("cell %s has no pin %s" % (master, pin_bit))
        return macro.pins[pin_bit]

    def net_of(self, instance_name, pin_bit):
        instance = self.instances[instance_name]
        base = pin_bit.split("[")[0]
        bits = instance.pins.get(base, [])
        names = self.pin_bits(instance, base, len(bits)) if bits else []
        for name, net in zip(names, bits):
            if name == pin_bit:
                return net
        return None

    def master_of(self, instance_name):
        return self.instances[instance_name].master


def is_constant(net):
    return net in CONSTANT_NETS
