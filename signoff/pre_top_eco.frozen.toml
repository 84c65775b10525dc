# written by scripts/eco_frozen.py from the ECO stage's cell record; do not edit
[frozen]
start = "build/pre_top/8_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = [
  "_36741_",
  "_36745_",
  "_36747_",
  "_36748_",
  "_36755_",
  "_36760_",
  "_36765_",
  "_36766_",
  "_36771_",
  "_36772_",
  "_36803_",
  "_36810_",
  "_36811_",
  "_36812_",
  "_36813_",
  "_36832_",
  "_36841_",
  "_36842_",
  "_36843_",
  "_36845_",
  "_36847_",
  "_36852_",
  "_36853_",
  "_36858_",
  "_36859_",
  "_36861_",
  "_36862_",
  "_36864_",
  "_36865_",
  "_36867_",
  "_36868_",
  "_36870_",
  "_36871_",
  "_36876_",
  "_36877_",
  "_36882_",
  "_36883_",
  "_40043_",
  "load_slew10346",
  "rebuffer5842",
  "rebuffer5930"
]
reason = "gates of the register port's old read multiplexer and address decode, and the repair buffers and inverters on those cones, which the new netlist no longer uses; every other cell of the start keeps its place"
