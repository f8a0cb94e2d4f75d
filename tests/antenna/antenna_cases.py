import argparse
import os

import klayout.db as db

parser = argparse.ArgumentParser(description="Write the antenna check's test layouts, one GDS a case.")
parser.add_argument("--output", required=True, help="folder for the GDS files")
arguments = parser.parse_args()

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")

METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)
VIA2 = (29, 0)
METAL3 = (30, 0)

# pin centres from the cells' LEF, in um from the cell origin
INVERTER_INPUT = (0.4675, 1.685)
INVERTER_OUTPUT = (0.97, 1.685)
BUFFER_OUTPUT = (1.505, 1.685)
DIODE_PIN = (0.7275, 0.865)

WIRE = 0.2
VIA = 0.19
PAD = 0.31

# The load's gate of about 0.24 um2 sees 500 um of Metal2, about 100 um2 and a ratio near 400,
# which is over the unprotected limit of 200 and far under the protected one of 20000.
LOAD_X = 720.0
SPLIT_X = 220.0
DRIVER_X = 0.0


class Case:
    def __init__(self, name):
        self.layout = db.Layout()
        self.layout.read(kit)
        self.top = self.layout.create_cell(name)
        self.name = name

    def place(self, cell, x):
        master = self.layout.cell(cell)
        self.top.insert(db.DCellInstArray(master.cell_index(), db.DTrans(x, 0.0)))

    def box(self, layer, x1, y1, x2, y2):
        index = self.layout.layer(*layer)
        self.top.shapes(index).insert(db.DBox(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))

    def wire(self, layer, x1, y1, x2, y2):
        half = WIRE / 2
        self.box(layer, x1 - half, y1 - half, x2 + half, y2 + half)

    def via(self, cut, below, above, x, y):
        self.box(cut, x - VIA / 2, y - VIA / 2, x + VIA / 2, y + VIA / 2)
        for layer in (below, above):
            self.box(layer, x - PAD / 2, y - PAD / 2, x + PAD / 2, y + PAD / 2)

    def write(self, folder):
        for cell in list(self.layout.top_cells()):
            if cell.cell_index() != self.top.cell_index():
                self.layout.prune_cell(cell.cell_index(), -1)
        path = os.path.join(folder, f"{self.name}.gds")
        self.layout.write(path)
        return path


def route(case):
    # driver output up to Metal3 at once, Metal3 to the split, then Metal2 to the load's input
    driver = (DRIVER_X + INVERTER_OUTPUT[0], INVERTER_OUTPUT[1])
    load = (LOAD_X + INVERTER_INPUT[0], INVERTER_INPUT[1])
    y = driver[1]
    case.place("sg13g2_inv_1", DRIVER_X)
    case.place("sg13g2_inv_1", LOAD_X)
    case.via(VIA1, METAL1, METAL2, *driver)
    case.via(VIA2, METAL2, METAL3, *driver)
    case.wire(METAL3, driver[0], y, SPLIT_X, y)
    case.via(VIA2, METAL2, METAL3, SPLIT_X, y)
    case.wire(METAL2, SPLIT_X, y, load[0], y)
    case.via(VIA1, METAL1, METAL2, *load)
    return load


def diode(case, x):
    pin = (x + DIODE_PIN[0], DIODE_PIN[1])
    case.place("sg13g2_antennanp", x)
    case.via(VIA1, METAL1, METAL2, *pin)
    return pin


def load_wire(case):
    # the load's input with 500 um of Metal2 towards the split
    load = (LOAD_X + INVERTER_INPUT[0], INVERTER_INPUT[1])
    case.place("sg13g2_inv_1", LOAD_X)
    case.via(VIA1, METAL1, METAL2, *load)
    case.wire(METAL2, SPLIT_X, load[1], load[0], load[1])
    return load


os.makedirs(arguments.output, exist_ok=True)

# a gate with its wire and nothing else on the net
bare = Case("antenna_bare")
load_wire(bare)
print(bare.write(arguments.output))

# a buffer drives the same wire, joined on Metal1 and Metal2
driven = Case("antenna_driver_low")
load = load_wire(driven)
driven.place("sg13g2_buf_1", SPLIT_X - BUFFER_OUTPUT[0])
driven.via(VIA1, METAL1, METAL2, SPLIT_X, BUFFER_OUTPUT[1])
print(driven.write(arguments.output))

# the driver is joined only through Metal3, so the load's Metal2 is etched unprotected
high = Case("antenna_driver_high")
route(high)
print(high.write(arguments.output))

# a diode beside the load, joined on Metal2
protected = Case("antenna_protected")
load = route(protected)
pin = diode(protected, LOAD_X + 1.44)
protected.wire(METAL2, load[0], load[1], pin[0], load[1])
protected.wire(METAL2, pin[0], pin[1], pin[0], load[1])
print(protected.write(arguments.output))

# a diode beside the driver, joined only on Metal3, which comes too late for the Metal2 below
late = Case("antenna_late_diode")
route(late)
pin = diode(late, DRIVER_X - 3.0)
late.via(VIA2, METAL2, METAL3, *pin)
late.wire(METAL3, pin[0], pin[1], pin[0], INVERTER_OUTPUT[1])
late.wire(METAL3, pin[0], INVERTER_OUTPUT[1], DRIVER_X + INVERTER_OUTPUT[0], INVERTER_OUTPUT[1])
print(late.write(arguments.output))
