import os

import pya

platform = os.environ["PLATFORM_DIR"]
technology = pya.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [f"{platform}/lef/asap7_tech_1x_201209.lef"] + \
    [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")] + \
    [f"{platform}/lef/{macro}.lef" for macro in os.environ["MACROS"].split()]
lefdef.macro_layout_files = [f"{platform}/gds/asap7sc7p5t_28_{vt}_220121a.gds" for vt in ("L", "R", "SL")]
lefdef.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# The SRAM views are abstracts without a layout; their LEF outline is all the GDS holds of them.
empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name != top.name]
print(f"{top.name}: {layout.cells()} cells, {len(empty)} without shapes: {' '.join(sorted(empty)[:10])}")
layout.write(out)
