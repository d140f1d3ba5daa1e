# Written by make lock-phase-frozen: the released cells that the patch removes
[frozen]
except = [
  "_07631_",
  "_07663_",
  "_07667_",
  "_07675_",
  "_07769_",
  "_08963_",
  "_08975_",
  "_08976_",
  "_08977_",
  "fanout9807",
  "hold13032",
  "hold13047",
  "hold13049",
  "hold13075",
  "hold13082",
  "hold13084",
  "load_slew10883",
  "load_slew10884",
  "load_slew10885",
  "load_slew10886",
  "load_slew10909",
  "load_slew13292",
  "load_slew9658",
  "load_slew9704",
  "load_slew9718",
  "max_cap9220",
  "rebuffer10281",
  "rebuffer10430",
  "rebuffer10531",
  "rebuffer10539",
  "rebuffer3127",
  "rebuffer3136",
  "rebuffer3138",
  "rebuffer5605",
  "rebuffer7280",
  "rebuffer7487",
  "rebuffer7589",
  "rebuffer7758",
  "rebuffer7847",
  "rebuffer8067",
  "rebuffer8121",
  "rebuffer8173",
  "rebuffer8688",
  "rebuffer8727",
  "rebuffer8884",
  "rebuffer8914",
  "rebuffer9936",
  "remap10508",
  "remap10509",
]
