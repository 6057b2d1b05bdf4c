# ============================================================================
# bru-eco1_frozen.toml  Frozen layout of ECO 1
# ============================================================================

# Written by eco/eco1_frozen.py from the cells that eco/eco1.tcl removed:
# the 104 gates of the replaced cones. The 667 fill and decap cells under
# the new cells are not listed, since the check does not count fill.
[frozen]
start  = "build/bru/results/asap7/bru/base/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
  "_19324_",
  "_19367_",
  "_19373_",
  "_19382_",
  "_19384_",
  "_19408_",
  "_19413_",
  "_19563_",
  "_19569_",
  "_19576_",
  "_19577_",
  "_19580_",
  "_19605_",
  "_19610_",
  "_19671_",
  "_19678_",
  "_19768_",
  "_20095_",
  "_20144_",
  "_20162_",
  "_20168_",
  "_20337_",
  "_20343_",
  "_20344_",
  "_20348_",
  "_20365_",
  "_20437_",
  "_20443_",
  "_20539_",
  "_20707_",
  "_20708_",
  "_20957_",
  "_21006_",
  "_21022_",
  "_21026_",
  "_21564_",
  "_21584_",
  "_21592_",
  "_21650_",
  "_21660_",
  "_21746_",
  "_21752_",
  "_21758_",
  "_21759_",
  "_21761_",
  "_21762_",
  "_21786_",
  "_21791_",
  "_21853_",
  "_21862_",
  "_21863_",
  "_22192_",
  "_22283_",
  "_22474_",
  "_22566_",
  "_22666_",
  "_22757_",
  "_22857_",
  "_22922_",
  "_22929_",
  "_23048_",
  "_23147_",
  "_26291_",
  "_26292_",
  "_26294_",
  "_26295_",
  "_26317_",
  "_26318_",
  "_26329_",
  "_26330_",
  "_26333_",
  "_26334_",
  "_26335_",
  "_26338_",
  "_26339_",
  "_26340_",
  "_26341_",
  "_26342_",
  "_30121_",
  "_33453_",
  "_33462_",
  "_33554_",
  "_33564_",
  "_33592_",
  "hold14707",
  "place3693",
  "place4022",
  "place4023",
  "place4024",
  "place4025",
  "place4026",
  "place4027",
  "place4028",
  "place4029",
  "place4030",
  "place4031",
  "place4033",
  "place4037",
  "place4040",
  "place4041",
  "place4042",
  "place4044",
  "place4045",
  "place4046",
]
reason = "gates of the cones that ECO 1 replaced, left without a load and removed"
