# GDS merge

import os
import sys

import pya

design_top = os.environ["DESIGN_TOP"]
eco_dir = os.environ["ECO_DIR"]
kit = os.path.join(os.environ["PDK_ROOT"], "sky130A", "libs.ref")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "sky130hd")
def_file = os.path.join(eco_dir, design_top + ".def")
gds_file = os.path.join(eco_dir, design_top + ".gds")
srams = [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_8x1024_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8",
]

# Take the layer map from the platform's technology, with the LEF files named in full
# The technology's own LEF list counts from the DEF's folder, and vias go missing without a warning
# that stops the run when it does not resolve.
technology = pya.Technology()
technology.load(os.path.join(platform, "sky130hd.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [
    os.path.join(kit, "sky130_fd_sc_hd", "techlef", "sky130_fd_sc_hd__nom.tlef"),
    os.path.join(kit, "sky130_fd_sc_hd", "lef", "sky130_fd_sc_hd.lef"),
] + [os.path.join(kit, "sky130_sram_macros", "lef", name + ".lef") for name in srams]
lefdef.read_lef_with_def = False
options.lefdef_config = lefdef

# Read the DEF after the ECO
print(f"[gds] reading {def_file}", flush=True)
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design_top)
if top is None:
    sys.exit(f"[gds] FAIL: no cell {design_top} in {def_file}")

# Empty the abstract cells that the LEF made, so that the GDS files fill them
abstracts = set()
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        abstracts.add(cell.name)
        cell.clear()
print(f"[gds] {len(abstracts)} cells to take from the layouts of the kit", flush=True)

# Read the layouts of the cells and the SRAMs
sources = [os.path.join(kit, "sky130_fd_sc_hd", "gds", "sky130_fd_sc_hd.gds")]
sources += [os.path.join(kit, "sky130_sram_macros", "gds", name + ".gds") for name in srams]
for source in sources:
    print(f"[gds] reading {source}", flush=True)
    layout.read(source)

# Fail on a cell that still has no layout
missing = sorted(name for name in abstracts if layout.cell(name).is_empty() and layout.cell(name).child_cells() == 0)
if missing:
    print(f"[gds] cells without a layout: {' '.join(missing)}")
    sys.exit(f"[gds] FAIL: {len(missing)} cells have no layout")

# Write the top cell and the cells below it
saving = pya.SaveLayoutOptions()
saving.format = "GDS2"
saving.select_cell(top.cell_index())
layout.write(gds_file, saving)
print(f"[gds] wrote {gds_file} with {top.child_cells()} cell types under {design_top}", flush=True)
