# Layer by layer comparison of two GDS files of one design: for each layer
# and datatype, the area that the XOR of the flattened shapes leaves, so that
# a metal-only ECO shows which masks it changed.
# klayout -zz -rd base=BASE.gds -rd eco=ECO.gds -rd report=OUT.txt -r eco/gds_layers.py
import pya

base_layout = pya.Layout()
base_layout.read(base)
eco_layout = pya.Layout()
eco_layout.read(eco)
base_top = base_layout.top_cell()
eco_top = eco_layout.top_cell()

layers = {}
for layout in (base_layout, eco_layout):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers[(info.layer, info.datatype)] = True

lines = []
changed = 0
for key in sorted(layers):
    info = pya.LayerInfo(key[0], key[1])
    base_index = base_layout.find_layer(info)
    eco_index = eco_layout.find_layer(info)
    base_region = pya.Region(base_top.begin_shapes_rec(base_index)) if base_index is not None else pya.Region()
    eco_region = pya.Region(eco_top.begin_shapes_rec(eco_index)) if eco_index is not None else pya.Region()
    difference = base_region ^ eco_region
    area = difference.area() * base_layout.dbu * base_layout.dbu
    status = "changed" if not difference.is_empty() else "same"
    if status == "changed":
        changed += 1
    lines.append(f"{key[0]}/{key[1]} {status} {area:.4f} um2 in {difference.count()} polygons")

with open(report, "w") as out:
    out.write("\n".join(lines) + "\n")
    out.write(f"{changed} of {len(layers)} layers changed\n")
print("\n".join(lines))
print(f"{changed} of {len(layers)} layers changed")
