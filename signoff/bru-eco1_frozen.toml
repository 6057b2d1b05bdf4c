# ============================================================================
# bru-eco1_frozen.toml  Frozen layout of ECO 1
# ============================================================================

# Written by eco/eco1_frozen.py from the cells that eco/eco1.tcl removed
# (the 120 gates of the replaced cones) and the 8 scan flops that it
# added (the registered counter read, each a new sink of the axi_clk tree
# and a link of one scan chain). The 1313 fill and decap cells under the
# new cells are not listed, since the check does not count fill.
[frozen]
start  = "build/bru/results/asap7/bru/base/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
  "_19369_",
  "_19377_",
  "_19404_",
  "_19413_",
  "_19470_",
  "_19474_",
  "_19476_",
  "_19477_",
  "_19509_",
  "_19540_",
  "_19541_",
  "_19576_",
  "_19577_",
  "_19765_",
  "_19797_",
  "_19856_",
  "_19879_",
  "_19891_",
  "_20343_",
  "_20344_",
  "_20858_",
  "_21003_",
  "_21040_",
  "_21049_",
  "_21050_",
  "_21506_",
  "_21507_",
  "_21618_",
  "_21619_",
  "_21702_",
  "_21703_",
  "_21752_",
  "_21758_",
  "_21759_",
  "_21777_",
  "_21786_",
  "_21791_",
  "_21804_",
  "_21805_",
  "_21904_",
  "_21905_",
  "_21995_",
  "_21996_",
  "_22097_",
  "_22098_",
  "_22249_",
  "_22256_",
  "_22275_",
  "_22321_",
  "_22347_",
  "_22363_",
  "_22372_",
  "_22373_",
  "_22434_",
  "_22441_",
  "_22455_",
  "_22463_",
  "_22472_",
  "_22473_",
  "_22564_",
  "_22565_",
  "_22630_",
  "_22664_",
  "_22665_",
  "_26277_",
  "_26283_",
  "_26284_",
  "_26285_",
  "_26286_",
  "_26287_",
  "_26288_",
  "_26289_",
  "_26291_",
  "_26292_",
  "_26293_",
  "_26294_",
  "_26295_",
  "_26331_",
  "_26332_",
  "_26333_",
  "_26339_",
  "_26340_",
  "_26341_",
  "_26342_",
  "_26343_",
  "_30085_",
  "_30088_",
  "_30098_",
  "_30101_",
  "_30102_",
  "_30106_",
  "_30107_",
  "_33544_",
  "_33592_",
  "_33605_",
  "_33606_",
  "_33645_",
  "_33671_",
  "_33686_",
  "_33696_",
  "_33697_",
  "_33719_",
  "_33720_",
  "hold10897",
  "hold14558",
  "place3693",
  "place4023",
  "place4024",
  "place4025",
  "place4026",
  "place4028",
  "place4029",
  "place4030",
  "place4031",
  "place4032",
  "place4033",
  "place4034",
  "place4037",
  "place4040",
  "place4043",
  "u_axi.read_bank$_DFF_P_",
  "u_axi.read_index*",
  "u_axi.read_taken$_DFF_P_",
  "u_status.read_increment$_DFF_P_",
]
reason = "gates of the cones that ECO 1 replaced, left without a load and removed; and the scan flops of the registered counter read, new sinks of the axi_clk tree stitched into an existing chain (BRU specification, section 12.2)"
