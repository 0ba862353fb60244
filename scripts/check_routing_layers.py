#!/usr/bin/env python3
import argparse
import re
import sys

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
NET_KEYWORDS = {
    "SHIELDNET": 1, "XTALK": 1, "NONDEFAULTRULE": 1, "SOURCE": 1, "FREQUENCY": 1, "ORIGINAL": 1,
    "USE": 1, "PATTERN": 1, "ESTCAP": 1, "WEIGHT": 1, "FIXEDBUMP": 0, "VOLTAGE": 1,
}
ROUTE_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"}
SUPPLY_USES = {"POWER", "GROUND"}


class ParseError(Exception):
    pass


def read_lef(path, layers, vias, pin_layers):
    macro = None
    pin = None
    via = None
    in_layer = None
    skip_to = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            key = words[0].upper()
            if skip_to is not None:
                if key == "END" and len(words) >= 2 and words[1] == skip_to:
                    skip_to = None
                continue
            if macro is None and via is None and in_layer is None:
                if key in ("VIARULE", "SITE", "NONDEFAULTRULE") and len(words) >= 2:
                    skip_to = words[1]
                elif key in ("PROPERTYDEFINITIONS", "UNITS"):
                    skip_to = words[0]
                elif key == "LAYER" and len(words) >= 2:
                    in_layer = words[1]
                elif key == "VIA" and len(words) >= 2:
                    via = words[1]
                    vias[via] = set()
                elif key == "MACRO" and len(words) >= 2:
                    macro = words[1]
                    pin_layers.setdefault(macro, {})
                continue
            if in_layer is not None:
                if key == "TYPE" and len(words) >= 2 and words[1].rstrip(";").upper() in ("ROUTING", "CUT"):
                    if in_layer not in layers:
                        layers.append(in_layer)
                elif key == "END" and len(words) >= 2 and words[1] == in_layer:
                    in_layer = None
                continue
            if via is not None:
                if key == "LAYER" and len(words) >= 2:
                    vias[via].add(words[1].rstrip(";"))
                elif key == "END" and len(words) >= 2 and words[1] == via:
                    via = None
                continue
            if key == "PIN" and len(words) >= 2 and pin is None:
                pin = words[1]
                pin_layers[macro].setdefault(pin, set())
            elif key == "LAYER" and pin is not None and len(words) >= 2:
                pin_layers[macro][pin].add(words[1].rstrip(";"))
            elif key == "END" and len(words) >= 2:
                if pin is not None and words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None


def tokens_of(lines):
    # DEF separates every token by white space, quoted property values aside
    for number, line in lines:
        if '"' not in line:
            for word in line.split():
                yield number, word
            continue
        for match in re.finditer(r'"[^"]*"|\S+', line):
            yield number, match.group(0)


def statements(tokens):
    current = []
    for number, word in tokens:
        if word == ";":
            yield current
            current = []
        elif word.endswith(";") and not word.startswith('"'):
            raise ParseError(f"line {number}: ';' joined to '{word}'")
        else:
            current.append((number, word))
    if current:
        raise ParseError(f"line {current[0][0]}: statement without ';'")


class Net:
    def __init__(self, name, line):
        self.name = name
        self.line = line
        self.use = None
        self.connections = []
        self.high = []
        self.wires = 0
        self.vias = 0
        self.patches = 0


class Parser:
    def __init__(self, layers, vias, top_layer, special):
        self.layers = layers
        self.order = {layer: index for index, layer in enumerate(layers)}
        self.vias = vias
        self.top = self.order[top_layer]
        self.special = special

    def is_high(self, layer, number):
        if layer not in self.order:
            raise ParseError(f"line {number}: unknown layer {layer}")
        return self.order[layer] > self.top

    def via_layers(self, name, number):
        if name not in self.vias:
            raise ParseError(f"line {number}: unknown via {name}")
        routing = [layer for layer in self.vias[name] if layer in self.layers]
        if len(routing) < 2:
            raise ParseError(f"line {number}: via {name} has no layers")
        return sorted(routing, key=self.order.get)

    def parse(self, statement):
        self.items = statement
        self.position = 0
        number, dash = self.take()
        if dash != "-":
            raise ParseError(f"line {number}: net statement starts with '{dash}'")
        number, name = self.take()
        net = Net(name, number)
        while self.position < len(self.items):
            number, word = self.peek()
            if word == "(":
                net.connections.append(self.connection())
            elif word == "+":
                self.take()
                self.keyword(net)
            else:
                raise ParseError(f"line {number}: unexpected '{word}' in net {name}")
        return net

    def peek(self):
        if self.position >= len(self.items):
            number = self.items[-1][0] if self.items else 0
            raise ParseError(f"line {number}: statement ends too early")
        return self.items[self.position]

    def take(self):
        item = self.peek()
        self.position += 1
        return item

    def at_end(self):
        return self.position >= len(self.items)

    def number(self):
        number, word = self.take()
        try:
            return float(word)
        except ValueError:
            raise ParseError(f"line {number}: '{word}' is not a number")

    def point(self):
        number, word = self.take()
        if word != "(":
            raise ParseError(f"line {number}: '(' expected, found '{word}'")
        values = []
        while True:
            number, word = self.take()
            if word == ")":
                break
            if word != "*":
                try:
                    float(word)
                except ValueError:
                    raise ParseError(f"line {number}: '{word}' in a point")
            values.append(word)
        if len(values) not in (2, 3, 4):
            raise ParseError(f"line {number}: point of {len(values)} values")
        return values

    def connection(self):
        self.take()
        _, instance = self.take()
        _, pin = self.take()
        if self.peek()[1] == "+":
            self.take()
            number, word = self.take()
            if word != "SYNTHESIZED":
                raise ParseError(f"line {number}: '{word}' in a connection")
        number, word = self.take()
        if word != ")":
            raise ParseError(f"line {number}: ')' expected, found '{word}'")
        return instance, pin

    def keyword(self, net):
        number, word = self.take()
        key = word.upper()
        if key in ROUTE_KEYWORDS:
            if key == "SHIELD":
                self.take()
                if self.peek()[1] == "+":
                    self.take()
                    number, word = self.take()
                    if word.upper() not in ROUTE_KEYWORDS - {"SHIELD"}:
                        raise ParseError(f"line {number}: '{word}' after SHIELD")
            self.route(net)
        elif key in NET_KEYWORDS:
            for _ in range(NET_KEYWORDS[key]):
                _, value = self.take()
                if key == "USE":
                    net.use = value.upper()
        elif key == "PROPERTY":
            while not self.at_end() and self.peek()[1] != "+":
                self.take()
        elif key == "SUBNET":
            self.take()
            while not self.at_end() and self.peek()[1] == "(":
                net.connections.append(self.connection())
            if not self.at_end() and self.peek()[1] == "NONDEFAULTRULE":
                self.take()
                self.take()
            if not self.at_end() and self.peek()[1] in ROUTE_KEYWORDS:
                self.take()
                self.route(net)
        elif key == "VPIN":
            self.take()
            layer = None
            if self.peek()[1] == "LAYER":
                self.take()
                layer = self.take()[1]
            self.point()
            self.point()
            if not self.at_end() and self.peek()[1] in ("PLACED", "FIXED", "COVER"):
                self.take()
                self.point()
                self.take()
            if layer is not None and self.is_high(layer, number):
                net.high.append((number, f"virtual pin on {layer}"))
        elif self.special and key in ("RECT", "POLYGON"):
            layer = self.take()[1]
            self.mask()
            points = 0
            while not self.at_end() and self.peek()[1] == "(":
                self.point()
                points += 1
            if points < 2:
                raise ParseError(f"line {number}: {key} with {points} points")
            net.patches += 1
            if self.is_high(layer, number):
                net.high.append((number, f"{key.lower()} on {layer}"))
        elif self.special and key == "VIA":
            name = self.take()[1]
            self.mask()
            if self.peek()[1] in ORIENTS:
                self.take()
            points = 0
            while not self.at_end() and self.peek()[1] == "(":
                self.point()
                points += 1
            if points == 0:
                raise ParseError(f"line {number}: VIA {name} without a point")
            net.vias += points
            if any(self.is_high(layer, number) for layer in self.via_layers(name, number)):
                net.high.append((number, f"via {name}"))
        else:
            raise ParseError(f"line {number}: unknown keyword '+ {word}' in net {net.name}")

    def mask(self):
        if not self.at_end() and self.peek()[1] == "+" and self.position + 1 < len(self.items) \
                and self.items[self.position + 1][1] == "MASK":
            self.take()
            self.take()
            self.number()

    def route(self, net):
        while True:
            number, layer = self.take()
            self.is_high(layer, number)
            if self.special:
                self.number()
                while not self.at_end() and self.peek()[1] == "+" and self.position + 1 < len(self.items) \
                        and self.items[self.position + 1][1] in ("SHAPE", "STYLE"):
                    self.take()
                    self.take()
                    self.take()
            else:
                while not self.at_end() and self.peek()[1] in ("TAPER", "TAPERRULE", "STYLE"):
                    if self.take()[1] != "TAPER":
                        self.take()
            self.points(net, layer, number)
            if self.at_end() or self.peek()[1] != "NEW":
                return
            self.take()

    def points(self, net, layer, start):
        previous = False
        seen = 0
        while not self.at_end():
            number, word = self.peek()
            if word in ("+", "NEW"):
                break
            if word == "MASK":
                self.take()
                self.number()
                continue
            if word == "(":
                self.point()
                if previous:
                    net.wires += 1
                    if self.is_high(layer, number):
                        net.high.append((number, f"wire on {layer}"))
                previous = True
                seen += 1
                continue
            if word == "VIRTUAL":
                self.take()
                self.point()
                previous = True
                seen += 1
                continue
            if word == "RECT":
                self.take()
                self.point()
                net.patches += 1
                if self.is_high(layer, number):
                    net.high.append((number, f"patch on {layer}"))
                seen += 1
                continue
            self.take()
            if not re.match(r"^[A-Za-z_]", word) or word in ORIENTS:
                raise ParseError(f"line {number}: unexpected '{word}' in the routing of {net.name}")
            routing = self.via_layers(word, number)
            if not self.at_end() and self.peek()[1] in ORIENTS:
                self.take()
            if self.special and not self.at_end() and self.peek()[1] == "DO":
                self.take()
                self.number()
                self.take()
                self.number()
                self.take()
                self.number()
                self.number()
            net.vias += 1
            if any(self.is_high(name, number) for name in routing):
                net.high.append((number, f"via {word}"))
            if layer == routing[0]:
                layer = routing[-1]
            elif layer == routing[-1]:
                layer = routing[0]
            else:
                raise ParseError(f"line {number}: via {word} does not land on {layer}")
            previous = True
            seen += 1
        if seen == 0:
            raise ParseError(f"line {start}: routing on {layer} without points")


def section_lines(path, names):
    sections = {name: [] for name in names}
    found = set()
    current = None
    with open(path) as defin:
        for number, line in enumerate(defin, 1):
            words = line.split()
            if not words:
                continue
            if current is None:
                if words[0] in sections and len(words) >= 2:
                    current = words[0]
                    found.add(current)
                    declared = words[1]
                    sections[current].append(("count", declared))
                continue
            if words[0] == "END" and len(words) >= 2 and words[1] == current:
                current = None
                continue
            sections[current].append((number, line))
    return sections, found


def def_vias(lines, vias):
    for statement in statements(tokens_of(lines)):
        words = [word for _, word in statement]
        if len(words) < 2 or words[0] != "-":
            raise ParseError(f"line {statement[0][0]}: via statement starts with '{words[0]}'")
        layers = set()
        for index, word in enumerate(words):
            if word == "LAYERS":
                layers.update(words[index + 1:index + 4])
            elif word in ("RECT", "POLYGON") and index + 1 < len(words):
                layers.add(words[index + 1])
        vias[words[1]] = layers


def main():
    parser = argparse.ArgumentParser(description="signal routing layers of a routed DEF")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cell LEFs")
    parser.add_argument("--top-layer", default="Metal5")
    options = parser.parse_args()

    layers = []
    vias = {}
    pin_layers = {}
    try:
        for path in options.lef:
            read_lef(path, layers, vias, pin_layers)
    except OSError as error:
        print(f"routing-layers FAIL  cannot read a LEF: {error}")
        return 1
    if options.top_layer not in layers:
        print(f"routing-layers FAIL  {options.top_layer} is not a layer of the LEF")
        return 1
    top = layers.index(options.top_layer)

    try:
        sections, found = section_lines(options.def_file, ["VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS"])
    except OSError as error:
        print(f"routing-layers FAIL  cannot read the DEF: {error}")
        return 1
    if "NETS" not in found:
        print(f"routing-layers FAIL  {options.def_file} has no NETS section")
        return 1

    problems = []
    try:
        def_vias(sections["VIAS"][1:], vias)

        masters = {}
        for statement in statements(tokens_of(sections["COMPONENTS"][1:])):
            if len(statement) >= 3 and statement[0][1] == "-":
                masters[statement[1][1]] = statement[2][1]

        port_shapes = 0
        for statement in statements(tokens_of(sections["PINS"][1:])):
            words = [word for _, word in statement]
            for index, word in enumerate(words[:-1]):
                if word == "LAYER" and words[index + 1] in layers and layers.index(words[index + 1]) > top:
                    port_shapes += 1

        totals = {"nets": 0, "routed": 0, "wires": 0, "vias": 0, "patches": 0}
        cell_pins = 0
        unknown_masters = set()
        for section, special in (("SPECIALNETS", True), ("NETS", False)):
            reader = Parser(layers, vias, options.top_layer, special)
            count = 0
            for statement in statements(tokens_of(sections[section][1:])):
                net = reader.parse(statement)
                count += 1
                if net.use in SUPPLY_USES:
                    continue
                if not special:
                    totals["nets"] += 1
                    totals["routed"] += 1 if net.wires + net.vias + net.patches > 0 else 0
                    totals["wires"] += net.wires
                    totals["vias"] += net.vias
                    totals["patches"] += net.patches
                for line, what in net.high:
                    problems.append(f"{net.name} ({section} line {line}): {what}")
                for instance, pin in net.connections:
                    if instance in ("PIN", "*"):
                        continue
                    master = masters.get(instance)
                    if master not in pin_layers:
                        unknown_masters.add(str(master))
                        continue
                    if any(layer in layers and layers.index(layer) > top
                           for layer in pin_layers[master].get(pin, ())):
                        cell_pins += 1
            declared = sections[section][0][1] if sections[section] else None
            if section in found and declared is not None and int(declared) != count:
                raise ParseError(f"{section} declares {declared} nets and holds {count}")
    except ParseError as error:
        print(f"routing-layers FAIL  unparsed DEF: {error}")
        return 1
    except ValueError as error:
        print(f"routing-layers FAIL  unparsed DEF: {error}")
        return 1

    if unknown_masters:
        print(f"routing-layers FAIL  no LEF for {len(unknown_masters)} masters: {' '.join(sorted(unknown_masters)[:5])}")
        return 1
    if totals["wires"] == 0:
        print("routing-layers FAIL  the NETS section holds no routed wire")
        return 1

    for problem in problems[:20]:
        print(f"  {problem}")
    figure = (f"{totals['routed']} of {totals['nets']} signal and clock nets routed, {totals['wires']} wires, "
              f"{totals['vias']} vias, {totals['patches']} patches; {len(problems)} above {options.top_layer}; "
              f"{port_shapes} port shapes and {cell_pins} cell pin connections above {options.top_layer} not counted")
    print(f"routing-layers {'FAIL' if problems else 'pass'}  {figure}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
