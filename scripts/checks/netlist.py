# ------------------------------------------------------------------------------
# netlist.py  Flat gate-level Verilog reader for the checks
# ------------------------------------------------------------------------------

import re

PORT = re.compile(r"^\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*([^;]+);", re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*$", re.S)


class NetlistError(Exception):
    pass


def net_name(text):
    """Net name as written, without the escape of an escaped identifier."""
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return text.replace(" ", "")


class Netlist:
    def __init__(self, path, top):
        with open(path) as source:
            text = source.read()
        text = re.sub(r"//[^\n]*", "", text)
        match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
        if not match:
            raise NetlistError(f"{path} has no module {top}")
        body = match.group(1)

        self.ports = {}
        for direction, _, high, low, names in PORT.findall(body):
            for name in names.split(","):
                width = abs(int(high) - int(low)) + 1 if high else 0
                self.ports[name.strip()] = (direction, width)

        self.instances = {}
        self.assigns = []
        header = body.find(";")
        for statement in body[header + 1:].split(";"):
            statement = statement.strip()
            if not statement or re.match(r"(input|output|inout|wire|reg|tri)\b", statement):
                continue
            assign = ASSIGN.match(statement)
            if assign:
                self.assigns.append((net_name(assign.group(1)), net_name(assign.group(2))))
                continue
            instance = INSTANCE.match(statement)
            if not instance:
                raise NetlistError(f"cannot read statement: {statement[:80]}")
            master, name, pins = instance.groups()
            connections = {pin: net_name(net) for pin, net in CONNECTION.findall(pins)}
            self.instances[net_name(name)] = (master, connections)

    def masters(self):
        return {master for master, _ in self.instances.values()}

    def port_bits(self, name):
        direction, width = self.ports[name]
        if width == 0:
            return [name]
        return [f"{name}[{bit}]" for bit in range(width)]
