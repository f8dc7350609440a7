"""Renders a placed or routed DEF of the block to a PNG with KLayout.

    klayout -zz -r flow/layout_image.py -rd layout=DEF -rd png=PNG -rd platform=DIR
"""
import klayout.db as db
import klayout.lay as lay

lef_dir = f"{platform}/lef"
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [f"{lef_dir}/sg13g2_tech.lef", f"{lef_dir}/sg13g2_stdcell.lef",
                    f"{lef_dir}/RM_IHPSG13_1P_512x64_c2_bm_bist.lef"]
config.map_file = f"{platform}/sg13g2.map"
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (189/0)"

view = lay.LayoutView()
view.load_layout(layout, options, True)
view.load_layer_props(f"{platform}/sg13g2.lyp")
# the block's own TopMetal1 straps would hide the floorplan
iterator = view.begin_layers()
while not iterator.at_end():
    props = iterator.current()
    if props.source_layer in (126, 125, 134, 133):
        props.visible = False
    iterator.next()
view.max_hier()
view.zoom_fit()
view.save_image(png, 1600, 1010)
