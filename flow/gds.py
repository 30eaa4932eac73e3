# GDS of a routed level: its DEF streamed with the flow platform's layer map, each cell's layout taken
# from the kit's GDS. Pins go to the kit's pin datatype, as the map gives it.
import os
import sys
import pya

env = os.environ
platform = os.path.join(env["FLOW_HOME"], "platforms", "ihp-sg13g2")
kit = os.path.join(env["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
masters = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"]

config = pya.LEFDEFReaderConfiguration()
config.map_file = os.path.join(platform, "sg13g2.map")
config.lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef"), os.path.join(platform, "lef", "sg13g2_stdcell.lef")] + [
    os.path.join(kit, "sg13g2_sram", "lef", master + ".lef") for master in masters]
# The DEF's cells come in empty and are filled by name from the kit's GDS
config.macro_resolution_mode = 2
options = pya.LoadLayoutOptions()
options.lefdef_config = config

layout = pya.Layout()
layout.read(env["FLOW_DEF"], options)
top = layout.top_cell()
for gds in [os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")] + [
        os.path.join(kit, "sg13g2_sram", "gds", master + ".gds") for master in masters]:
    layout.read(gds)

# A cell that no GDS filled would stream as nothing
empty = sorted({layout.cell(inst.cell_index).name for inst in top.each_inst() if layout.cell(inst.cell_index).is_empty()})
if empty:
    print("cells without a layout: " + " ".join(empty[:10]), file=sys.stderr)
    sys.exit(1)

save = pya.SaveLayoutOptions()
save.select_cell(top.cell_index())
layout.write(env["FLOW_GDS"], save)
print(f"gds {env['FLOW_GDS']}: top {top.name}, {layout.cells()} cells, {sum(1 for _ in top.each_inst())} instances")
