# ---------------------------------------------------------------------------
# picture.py    Layout picture of a placed or routed level
# ---------------------------------------------------------------------------

import os

import klayout.db as db
import klayout.lay as lay

level = os.environ["SWB_LEVEL"]
build = os.environ.get("SWB_BUILD", "build/" + level)
stage = os.environ.get("SWB_STAGE", "placed")
platform = "/opt/orfs/flow/platforms/asap7"

options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [
    platform + "/lef/asap7_tech_1x_201209.lef",
    platform + "/lef/asap7sc7p5t_28_R_1x_220121a.lef",
    platform + "/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    platform + "/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    platform + "/lef/fakeregfile_64x64.lef",
    platform + "/lef/fakeram7_128x64.lef",
]
if level == "swb_top":
    lefdef.lef_files += [os.path.abspath("build/swb_slice/views/swb_slice.lef")]
lefdef.macro_resolution_mode = 1

view = lay.LayoutView()
view.load_layout(f"{build}/{stage}.def", options, True)
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()
suffix = "" if stage == "placed" else "_" + stage
view.save_image(f"{build}/{level}{suffix}.png", 1600, 900)
