# Layout picture with flops coloured by unit: klayout -zz -r tools/layout_picture.py -rd txt=CELLS -rd png=OUT
import pya
colors = {"logic": 0xc8c8c8, "macro": 0x404040, "pin": 0x000000, "g_lane": 0xe6194b, "u_front": 0xf58231,
          "u_corr.u_x_bank": 0x3cb44b, "u_corr.u_y_bank": 0x4363d8, "u_corr": 0x42d4f4, "u_doppler": 0x911eb4,
          "u_track": 0xf032e6, "u_regs": 0xbfef45, "u_ahb": 0xffe119}
ly = pya.Layout()
ly.dbu = 0.001
top = ly.create_cell("top")
layers = {}
order = ["logic"] + [k for k in colors if k not in ("logic", "macro", "pin")] + ["macro", "pin", "die"]
for i, k in enumerate(order):
    layers[k] = ly.layer(i + 1, 0, k)
for line in open(txt):
    unit, *c = line.split()
    x0, y0, x1, y1 = (int(float(v) * 1000) for v in c)
    key = unit if unit in layers else "logic"
    top.shapes(layers[key]).insert(pya.Box(x0, y0, x1, y1))
ly.write(png + ".oas")
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(png + ".oas", True)
it = view.begin_layers()
while not it.at_end():
    lp = it.current().dup()
    name = lp.source_name
    col = colors.get(name, 0x000000)
    lp.fill_color = col
    lp.frame_color = col
    lp.dither_pattern = 0 if name not in ("macro", "die") else (5 if name == "macro" else 1)
    if name == "die":
        lp.fill_color = 0xffffff
        lp.frame_color = 0x000000
    view.set_layer_properties(it, lp)
    it.next()
view.max_hier()
view.zoom_fit()
view.save_image(png, 1600, 820)
