# GDS merge of the final layout

import os
import re

import klayout.db as db

platform = f"{os.environ['FLOW_HOME']}/platforms/ihp-sg13g2"
kit = f"{os.environ['PDK_ROOT']}/ihp-sg13g2/libs.ref"
sram_master = "RM_IHPSG13_1P_256x64_c2_bm_bist"
top_name = "irec"
source = f"{build}/6_final.def"
target = f"{build}/6_final.gds"

# Write a copy of the technology with absolute LEF and map paths
# The platform's .lyt counts LEF paths from the DEF's folder, and a DEF read
# from anywhere else loses its vias with only a warning.
lefs = [f"{platform}/lef/sg13g2_tech.lef", f"{platform}/lef/sg13g2_stdcell.lef", f"{kit}/sg13g2_sram/lef/{sram_master}.lef"]
with open(f"{platform}/sg13g2.lyt") as file:
    text = file.read()
text, lef_count = re.subn(r"<lef-files>.*?</lef-files>", "".join(f"<lef-files>{lef}</lef-files>" for lef in lefs), text)
text, map_count = re.subn(r"<map-file>.*?</map-file>", f"<map-file>{platform}/sg13g2.map</map-file>", text)
if (lef_count, map_count) != (1, 1):
    raise RuntimeError("gds: the platform's .lyt no longer has one LEF list and one map file")
technology_file = f"{build}/klayout.lyt"
with open(technology_file, "w") as file:
    file.write(text)
technology = db.Technology()
technology.load(technology_file)

# Read the routed DEF with the listed LEF files only
# The reader would otherwise also take any LEF file lying beside the DEF.
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.read_lef_with_def = False
options.lefdef_config = lefdef
print(f"gds: reading {source}")
layout = db.Layout()
layout.read(source, options)
top = layout.cell(top_name)

# Replace the cells' abstracts with their layouts
# The vias that the DEF reader built from the LEFs are kept.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in [f"{kit}/sg13g2_stdcell/gds/sg13g2_stdcell.gds", f"{kit}/sg13g2_sram/gds/{sram_master}.gds"]:
    print(f"gds: reading {gds}")
    layout.read(gds)

# Keep only the top cell's tree
merged = db.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(top_name)
merged_top.copy_tree(top)

# Stop on a cell without layout
# A few cells of the SRAM's bit-cell kit are empty in its own GDS.
kit_empty = re.compile(r"RM_IHPSG13_1P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr)$")
empty = sorted(cell.name for cell in merged.each_cell() if cell.is_empty() and not kit_empty.match(cell.name))
if empty:
    raise RuntimeError(f"gds: {len(empty)} cells have no layout, among them {', '.join(empty[:5])}")

# Stop on shapes on TopMetal2, which is left to the chip
for layer in merged.layer_indexes():
    if merged.get_info(layer).layer == 134 and not merged_top.bbox(layer).empty():
        raise RuntimeError(f"gds: the layout has shapes on TopMetal2 ({merged.get_info(layer)})")

# Stop on a via that the DEF uses and the layout lacks
with open(source) as file:
    def_text = file.read()
with open(lefs[0]) as file:
    known_vias = set(re.findall(r"^VIA\s+(\S+)", file.read(), re.M | re.I))
known_vias.update(re.findall(r"^\s*- (\S+)", def_text[def_text.find("\nVIAS "):def_text.find("\nEND VIAS")], re.M))
used_vias = known_vias.intersection(re.findall(r"\) (\w+)", def_text[def_text.find("\nSPECIALNETS "):]))
drawn_vias = {cell.name[4:] for cell in merged.each_cell() if cell.name.startswith("VIA_") and not cell.is_empty()}
missing = sorted(used_vias - drawn_vias)
if missing:
    raise RuntimeError(f"gds: {len(missing)} vias of the DEF are not drawn, among them {', '.join(missing[:5])}")

# Stop on a port without its label
# LVS finds each port by a text of the port's name on the pin's metal.
pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", def_text, re.M | re.S)[1]
ports = {name.replace("\\", "") for name in re.findall(r"^\s*- (\S+) \+ NET", pins, re.M)}
labels = set()
for layer in merged.layer_indexes():
    labels.update(shape.text_string.replace("\\", "") for shape in merged_top.shapes(layer).each(db.Shapes.STexts))
unlabelled = sorted(ports - labels)
if unlabelled:
    raise RuntimeError(f"gds: {len(unlabelled)} ports have no label, among them {', '.join(unlabelled[:5])}")
print(f"gds: {len(used_vias)} via types drawn, {len(ports)} ports labelled, {merged.cells()} cells")

# Write the merged layout
merged.write(target)
print(f"gds: wrote {target}")
