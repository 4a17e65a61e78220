# Two inverters joined by a 500 um Metal2 wire whose driver is reached only
# through a Metal3 jumper, so the kit's deck counts the driver as a diode and
# passes the net. With diode=1 an sg13g2_antennanp abuts the load and joins
# its input on Metal1, and the stricter deck must pass the net too.
import pya

layout = pya.Layout()
layout.read(f"{kit}/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")
top_cell = layout.create_cell(top)

metal1 = layout.layer(8, 0)
via1 = layout.layer(19, 0)
metal2 = layout.layer(10, 0)
via2 = layout.layer(29, 0)
metal3 = layout.layer(30, 0)


def place(name, x):
    cell = layout.cell(name)
    if cell is None:
        raise SystemExit(f"{name} is not in the kit's cell GDS")
    top_cell.insert(pya.DCellInstArray(cell.cell_index(), pya.DTrans(x, 0)))


def box(layer, x1, y1, x2, y2):
    top_cell.shapes(layer).insert(pya.DBox(x1, y1, x2, y2))


def stack(x, y, upper):
    # via1 up to Metal2, and on to Metal3 where asked
    box(via1, x - 0.095, y - 0.095, x + 0.095, y + 0.095)
    box(metal2, x - 0.145, y - 0.145, x + 0.145, y + 0.145)
    if upper:
        box(via2, x - 0.095, y - 0.095, x + 0.095, y + 0.095)
        box(metal3, x - 0.145, y - 0.145, x + 0.145, y + 0.145)


load_x = 0.0
driver_x = 520.0
wire_end = 500.0
place("sg13g2_inv_1", load_x)
place("sg13g2_inv_1", driver_x)

# load input A to the long wire
pin_a = (load_x + 0.4675, 1.685)
stack(*pin_a, upper=False)
box(metal2, pin_a[0] - 0.145, pin_a[1] - 0.1, wire_end + 0.145, pin_a[1] + 0.1)

# jumper on Metal3 over to the driver's output Y
pin_y = (driver_x + 0.97, 1.9)
box(via2, wire_end - 0.095, pin_a[1] - 0.095, wire_end + 0.095, pin_a[1] + 0.095)
box(metal3, wire_end - 0.145, pin_a[1] - 0.145, pin_y[0] + 0.145, pin_a[1] + 0.145)
box(metal3, pin_y[0] - 0.145, pin_a[1] - 0.145, pin_y[0] + 0.145, pin_y[1] + 0.145)
stack(*pin_y, upper=True)

if int(diode):
    place("sg13g2_antennanp", load_x - 1.44)
    box(metal1, load_x - 1.06, 1.52, load_x + 0.625, 1.85)

options = pya.SaveLayoutOptions()
options.select_cell(top_cell.cell_index())
layout.write(out, options)
print(f"{out}: {top} with diode={diode}")
