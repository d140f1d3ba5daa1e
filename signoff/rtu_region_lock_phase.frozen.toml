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
  "hold13032",
  "hold13047",
  "hold13049",
  "hold13075",
  "hold13082",
  "hold13084",
  "hold13670",
  "rebuffer10430",
  "rebuffer7847",
  "rebuffer8121",
  "rebuffer8173",
  "rebuffer8727",
  "rebuffer9936",
  "remap10508",
  "remap10509",
]
