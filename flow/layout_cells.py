import collections
import os
import re
import struct
import zlib

import klayout.db as db
import klayout.lay as lay

Pin = collections.namedtuple("Pin", "direction x y")
Cell = collections.namedtuple("Cell", "name master x y width height orientation")


def require_files(paths):
    missing = [path for path in paths if path and not os.path.isfile(path)]
    if missing:
        raise SystemExit(f"input file not found: {', '.join(missing)}")


def is_fill_master(master_name):
    return re.match(r"sg13g2_(fill|decap)_", master_name) is not None


def centre(cell):
    return cell.x + cell.width / 2, cell.y + cell.height / 2


# cell views
def read_lef(paths):
    masters = {}
    for path in paths:
        with open(path) as lef:
            master = None
            pin = None
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = {"size": (0.0, 0.0), "pins": {}, "block": False}
                    masters[words[1]] = master
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    master["block"] = words[1] == "BLOCK"
                elif words[0] == "SIZE":
                    master["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = {"name": words[1], "direction": "INPUT", "use": "SIGNAL", "rect": None}
                elif pin is not None and words[0] == "DIRECTION":
                    pin["direction"] = words[1]
                elif pin is not None and words[0] == "USE":
                    pin["use"] = words[1]
                elif pin is not None and words[0] == "RECT" and pin["rect"] is None:
                    pin["rect"] = [float(word) for word in words[1:5]]
                elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] == pin["name"]:
                    if pin["use"] in ("SIGNAL", "CLOCK"):
                        left, bottom, right, top = pin["rect"] or (0.0, 0.0, 0.0, 0.0)
                        master["pins"][pin["name"]] = Pin(pin["direction"], (left + right) / 2, (bottom + top) / 2)
                    pin = None
                elif words[0] == "END" and len(words) > 1 and masters.get(words[1]) is master:
                    master = None
    return masters


class Design:
    def __init__(self, path, masters):
        self.masters = masters
        with open(path) as source:
            text = source.read()
        scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        corners = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()
        self.die = db.DBox(*[int(value) / scale for value in corners])

        def section(name):
            start = text.index(f"\n{name} ")
            return text[start:text.index(f"\nEND {name}", start)]

        # components
        self.cells = {}
        placement = re.compile(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)")
        for statement in section("COMPONENTS").split(";")[1:]:
            words = statement.split()
            if len(words) < 3 or words[0] != "-":
                continue
            found = placement.search(statement)
            if found is None:
                continue
            name = words[1].replace("\\", "")
            width, height = masters[words[2]]["size"]
            orientation = found.group(3)
            if orientation in ("E", "W", "FE", "FW"):
                width, height = height, width
            self.cells[name] = Cell(name, words[2], int(found.group(1)) / scale, int(found.group(2)) / scale,
                                    width, height, orientation)

        # ports
        self.ports = {}
        for statement in section("PINS").split(";")[1:]:
            words = statement.split()
            if len(words) < 2 or words[0] != "-":
                continue
            found = placement.search(statement)
            direction = re.search(r"DIRECTION (\w+)", statement)
            if found and direction:
                self.ports[words[1].replace("\\", "")] = (int(found.group(1)) / scale, int(found.group(2)) / scale,
                                                         direction.group(1))

        # nets without routing
        self.nets = {}
        connection = re.compile(r"\( (\S+) (\S+) \)")
        for statement in section("NETS").split(";")[1:]:
            head = statement.split("+", 1)[0]
            words = head.split()
            if len(words) < 2 or words[0] != "-":
                continue
            self.nets[words[1]] = [(cell.replace("\\", ""), pin.replace("\\", ""))
                                   for cell, pin in connection.findall(head)]

    def is_output(self, master_name, pin_name):
        pin = self.masters[master_name]["pins"].get(pin_name)
        return pin is not None and pin.direction == "OUTPUT"

    # A cell pin that is neither an output nor accepted by takes_input goes into none of the tables.
    def connect(self, takes_input):
        driver = {}
        loads = collections.defaultdict(list)
        inputs_of = collections.defaultdict(list)
        outputs_of = collections.defaultdict(list)
        for net, pins in self.nets.items():
            for cell_name, pin_name in pins:
                if cell_name == "PIN":
                    if self.ports.get(pin_name, (0, 0, "INPUT"))[2] == "INPUT":
                        driver[net] = ("PIN", pin_name)
                    else:
                        loads[net].append(("PIN", pin_name))
                elif cell_name in self.cells:
                    master_name = self.cells[cell_name].master
                    if self.is_output(master_name, pin_name):
                        driver[net] = (cell_name, pin_name)
                        outputs_of[cell_name].append(net)
                    elif takes_input(master_name, pin_name):
                        loads[net].append((cell_name, pin_name))
                        inputs_of[cell_name].append(net)
        return driver, loads, inputs_of, outputs_of

    def pin_position(self, cell_name, pin_name):
        if cell_name == "PIN":
            x, y, _ = self.ports.get(pin_name, (self.die.center().x, self.die.center().y, ""))
            return x, y
        cell = self.cells[cell_name]
        pin = self.masters[cell.master]["pins"].get(pin_name)
        if pin is None or cell.orientation not in ("N", "S", "FN", "FS"):
            return centre(cell)
        width, height = self.masters[cell.master]["size"]
        mirror_x = cell.orientation in ("S", "FN")
        mirror_y = cell.orientation in ("S", "FS")
        return cell.x + (width - pin.x if mirror_x else pin.x), cell.y + (height - pin.y if mirror_y else pin.y)

    def half_perimeter(self, net):
        points = [self.pin_position(cell_name, pin_name) for cell_name, pin_name in self.nets[net]
                  if cell_name == "PIN" or cell_name in self.cells]
        if len(points) < 2:
            return 0.0
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        return max(xs) - min(xs) + max(ys) - min(ys)

    def bounding_box(self, names):
        box = db.DBox()
        for name in names:
            cell = self.cells[name]
            box += db.DBox(cell.x, cell.y, cell.x + cell.width, cell.y + cell.height)
        return box


# pictures
base_colours = {"fill": 0xf0f0f0, "text": 0x000000, "outline": 0x000000}


class Picture:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.font = db.TextGenerator.default_generator()
        self.clear()

    def clear(self):
        self.layout.clear()
        self.top = self.layout.create_cell("picture")
        self.layers = {}

    def layer(self, key):
        if key not in self.layers:
            self.layers[key] = self.layout.layer(len(self.layers) + 1, 0)
        return self.layers[key]

    def add(self, key, shape):
        self.top.shapes(self.layer(key)).insert(shape.to_itype(self.layout.dbu))

    def label(self, string, x, y, height, key="text"):
        glyphs = self.font.text(string, self.layout.dbu, height / 0.7)
        box = glyphs.bbox()
        shift = db.Trans(round(x / self.layout.dbu) - box.left, round(y / self.layout.dbu) - box.bottom)
        self.top.shapes(self.layer(key)).insert(glyphs.transformed(shift))

    def frame(self, box, width, key):
        outer = db.Region(box.to_itype(self.layout.dbu))
        inner = db.Region(box.enlarged(-width, -width).to_itype(self.layout.dbu))
        self.top.shapes(self.layer(key)).insert(outer - inner)

    def legend_entry(self, key, string, x, y, swatch, height):
        self.add(key, db.DBox(x, y, x + swatch, y + swatch))
        self.label(string, x + 1.6 * swatch, y + 0.1 * swatch, height)

    # Layers are drawn in the order given by order((key, index)), each filled in its colour.
    # The PNG gets a tEXt chunk after its header that names the script and the source file.
    def render(self, path, width, sheet, colours, order, script, note):
        colours = {**base_colours, **colours}
        view = lay.LayoutView()
        view.show_layout(self.layout.dup(), False)
        view.clear_layers()
        for key, index in sorted(self.layers.items(), key=order):
            properties = lay.LayerPropertiesNode()
            properties.source = f"{self.layout.get_info(index).layer}/0@1"
            properties.fill_color = colours[key]
            properties.frame_color = colours[key]
            properties.dither_pattern = 0
            properties.width = 0
            view.insert_layer(view.end_layers(), properties)
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "false")
        view.max_hier()
        height = round(width * sheet.height() / sheet.width())
        pixels = view.get_pixels_with_options(width, height, 1, 2, 0, sheet)
        png = pixels.to_png_data()
        comment = f"Comment\0generated by {script} from {note}".encode()
        chunk = struct.pack(">I", len(comment)) + b"tEXt" + comment + struct.pack(">I", zlib.crc32(b"tEXt" + comment))
        with open(path, "wb") as output:
            output.write(png[:33] + chunk + png[33:])
        print(f"{path}: {width} x {height} pixels")
