# ------------------------------------------------------------------------------
# picture_render.py : layout picture from the boxes of picture_dump.tcl
# ------------------------------------------------------------------------------

import os, pya
colors = {"die": 0x000000, "macro": 0x3050d0, "halo": 0xa0b0ff, "cell": 0x909090, "flop": 0x30a030, "tap": 0xff8000,
  "pin_host": 0xd00000, "pin_mem": 0x8000c0, "pin_crypto": 0x00a0a0, "pin_lock": 0xc0a000, "pin_clk": 0xff00ff,
  "pin_cfg": 0x606000, "pin_scan": 0x008000, "pin_reg": 0x804000, "pin_other": 0x000000,
  "hot": 0xff0000, "pwr_M5": 0xe0c040, "pwr_M6": 0xe08040, "pwr_M7": 0x40c0e0, "pwr_M8": 0x40e080, "pwr_M9": 0xc040c0}
order = ["pwr_M5", "pwr_M6", "pwr_M7", "pwr_M8", "pwr_M9", "halo", "cell", "flop", "tap", "macro", "die", "hot"] + [k for k in colors if k.startswith("pin_")]
ly = pya.Layout(); ly.dbu = 0.001
top = ly.create_cell("TOP")
idx = {k: ly.layer(i + 1, 0) for i, k in enumerate(order)}
pinpad = float(os.environ.get("SHOT_PINPAD", "0.3"))
for line in open(os.environ["SHOT_TXT"]):
    k, *c = line.split(); x1, y1, x2, y2 = map(int, c)
    if k.startswith("pin_"):
        p = int(pinpad * 1000); x1 -= p; y1 -= p; x2 += p; y2 += p
    if k in idx:
        top.shapes(idx[k]).insert(pya.Box(x1, y1, x2, y2))
view = pya.LayoutView()
view.set_config("background-color", "#ffffff"); view.set_config("grid-visible", "false")
view.show_layout(ly, False)
view.clear_layers()
for k in order:
    lp = pya.LayerPropertiesNode(); lp.source = f"{order.index(k)+1}/0@1"
    lp.frame_color = colors[k]; lp.fill_color = colors[k]
    lp.dither_pattern = 1 if k in ("die",) else (0 if k.startswith("pin_") or k in ("macro", "tap") else 2)
    if k == "halo": lp.dither_pattern = 5
    if k.startswith("pwr_"): lp.dither_pattern = 0
    if k == "hot": lp.dither_pattern = 0
    if k == "macro" and os.environ.get("SHOT_HOLLOW"): lp.dither_pattern = 1; lp.width = 3
    view.insert_layer(view.end_layers(), lp)
view.max_hier()
view.set_config("cell-box-visible", "false")
print(sum(top.shapes(i).size() for i in idx.values()))
area = os.environ.get("SHOT_AREA")
if area:
    view.zoom_box(pya.DBox(*map(float, area.split())))
else:
    view.zoom_fit()
view.save_image(os.environ["SHOT_PNG"], int(os.environ.get("SHOT_W", "1600")), int(os.environ.get("SHOT_H", "1100")))
print("wrote", os.environ["SHOT_PNG"])
