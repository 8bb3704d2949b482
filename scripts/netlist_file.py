"""Reader of a flat gate-level Verilog netlist: ports, cell instances and their connections."""

import re

import layout_files as lf


def plain(name):
    """An escaped identifier without its backslash, as the layout tools name it."""
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, top=None):
        self.path = path
        self.top = None
        self.ports = {}          # bit name -> INPUT or OUTPUT
        self.instances = {}      # instance -> master
        self.connections = {}    # instance -> {pin: net}
        self.aliases = {}        # net -> net, from assign statements
        self._read(top)

    def _read(self, top):
        with lf.open_text(self.path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        modules = [(name, body) for name, header, body in
                   re.findall(r"\bmodule\s+([^\s(;]+)\s*(\([^;]*\))?\s*;(.*?)\bendmodule\b", text, flags=re.S)]
        if not modules:
            raise lf.FileError(f"{self.path} holds no module")
        names = [name for name, _ in modules]
        if top is None:
            if len(modules) != 1:
                raise lf.FileError(f"{self.path} holds modules {names[:5]}: name the top")
            top = names[0]
        if top not in names:
            raise lf.FileError(f"{self.path} has no module {top}")
        self.top = top
        body = dict(modules)[top]
        for statement in self._statements(body):
            self._statement(statement)
        if not self.ports:
            raise lf.FileError(f"module {top} of {self.path} has no ports")

    @staticmethod
    def _statements(body):
        # Escaped names end at white space and may hold any other character.
        statement = []
        for token in re.finditer(r"\\\S+\s|[^;\\]+|;|\\", body):
            if token.group(0) == ";":
                yield "".join(statement).strip()
                statement = []
            else:
                statement.append(token.group(0))

    def _bits(self, declaration):
        match = re.match(r"(?:wire|reg|logic)?\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)", declaration, re.S)
        high, low, names = match.groups()
        result = []
        for name in re.findall(r"\\\S+|[A-Za-z_][\w$]*", names):
            name = plain(name)
            if high is None:
                result.append(name)
            else:
                step = 1 if int(high) >= int(low) else -1
                result += [f"{name}[{i}]" for i in range(int(low), int(high) + step, step)]
        return result

    def _statement(self, text):
        if not text:
            return
        keyword = text.split(None, 1)[0]
        rest = text[len(keyword):]
        if keyword in ("input", "output"):
            for bit in self._bits(rest):
                self.ports[bit] = keyword.upper()
        elif keyword == "inout":
            raise lf.FileError(f"inout ports are not read: {text[:60]}")
        elif keyword in ("wire", "reg", "supply0", "supply1", "tri", "parameter", "localparam", "timeunit",
                         "timeprecision", "`timescale"):
            return
        elif keyword == "assign":
            left, _, right = rest.partition("=")
            left, right = self.net(left), self.net(right)
            if left is None or right is None:
                raise lf.FileError(f"unread assignment: {text[:80]}")
            self.aliases[left] = right
        else:
            match = re.match(r"\s*(\\\S+|[A-Za-z_][\w$]*)\s*(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$",
                             text, re.S)
            if not match:
                raise lf.FileError(f"unread statement: {text[:80]}")
            master, instance, body = match.groups()
            instance = plain(instance)
            pins = {}
            for pin, net in re.findall(r"\.\s*(\w+)\s*\(\s*((?:\\\S+\s|[^()])*?)\s*\)", body):
                pins[pin] = self.net(net) if net.strip() else None
            self.instances[instance] = plain(master)
            self.connections[instance] = pins

    @staticmethod
    def net(text):
        text = text.strip()
        if not text:
            return None
        if re.fullmatch(r"\d*'[bhd][0-9a-fA-FxXzZ_]+|[01]", text):
            return f"const:{text}"
        if text.startswith("{"):
            return None
        return plain(text)

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net

    def nets(self):
        """Connections by net, in the DEF's form: (instance or PIN, pin)."""
        result = {}
        for instance, pins in self.connections.items():
            for pin, net in pins.items():
                if net is None or net.startswith("const:"):
                    continue
                result.setdefault(self.resolve(net), []).append((instance, pin))
        for port in self.ports:
            result.setdefault(self.resolve(port), []).append(("PIN", port))
        return result
