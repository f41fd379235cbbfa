"""A flat gate-level netlist as written by the layout tool."""
import re

_INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
_PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
_KEYWORDS = {"module", "input", "output", "wire", "assign", "inout", "endmodule"}


def plain(name):
    """A name without Verilog escaping."""
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, cells):
        text = open(path).read()
        self.cells = cells
        self.instances = {}
        self.driver = {}
        self.loads = {}
        for match in _INSTANCE.finditer(text):
            master, name, body = match.groups()
            if master in _KEYWORDS or master not in cells:
                continue
            name = plain(name)
            pins = {pin: plain(net) for pin, net in _PIN.findall(body) if net}
            self.instances[name] = (master, pins)
            outputs = cells[master]["outputs"]
            for pin, net in pins.items():
                if pin in outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def master(self, name):
        return self.instances[name][0]

    def net(self, name, pin):
        return self.instances[name][1].get(pin)

    def sequential(self, name):
        return self.cells[self.master(name)]["sequential"]

    def function(self, name, pin):
        return self.cells[self.master(name)]["outputs"][pin]
