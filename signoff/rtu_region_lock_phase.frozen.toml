# Written by make lock-phase-frozen: the released cells that the patch removes
[frozen]
except = [
  "_07510_",
  "_07622_",
  "_07623_",
  "_07625_",
  "_07663_",
  "_07667_",
  "_07675_",
  "_07769_",
  "_07771_",
  "_07774_",
  "_07776_",
  "_07783_",
  "_07784_",
  "_07788_",
  "_07799_",
  "_07808_",
  "_08949_",
  "_08950_",
  "_08953_",
  "_08963_",
  "_08975_",
  "_08976_",
  "_08977_",
  "_08984_",
  "_08985_",
  "fanout13861",
  "fanout13862",
  "fanout13863",
  "fanout13864",
  "fanout13865",
  "fanout13866",
  "fanout13867",
  "fanout13868",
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
  "rebuffer10282",
  "rebuffer10430",
  "rebuffer10539",
  "rebuffer3129",
  "rebuffer3137",
  "rebuffer3138",
  "rebuffer5544",
  "rebuffer5605",
  "rebuffer5627",
  "rebuffer5628",
  "rebuffer5629",
  "rebuffer7280",
  "rebuffer7487",
  "rebuffer7589",
  "rebuffer7598",
  "rebuffer7758",
  "rebuffer7847",
  "rebuffer8067",
  "rebuffer8121",
  "rebuffer8173",
  "rebuffer8444",
  "rebuffer8688",
  "rebuffer8727",
  "rebuffer8914",
  "rebuffer8916",
  "rebuffer8917",
  "rebuffer9936",
  "remap10508",
  "remap10509",
  "tower_mask_1018",
  "tower_mask_1019",
  "tower_mask_1020",
  "tower_mask_1021",
  "tower_mask_1022",
  "tower_mask_15",
  "tower_mask_16",
  "tower_mask_18",
  "tower_mask_19",
  "tower_mask_20",
  "tower_mask_21",
  "tower_mask_22",
  "tower_mask_23",
  "tower_mask_24",
  "tower_mask_25",
  "tower_mask_26",
  "tower_mask_27",
  "tower_mask_28",
  "tower_mask_29",
  "tower_mask_30",
  "tower_mask_31",
  "tower_mask_32",
  "tower_mask_33",
  "tower_mask_34",
  "tower_mask_35",
  "tower_mask_36",
  "tower_mask_37",
  "tower_mask_38",
  "tower_mask_39",
  "tower_mask_40",
  "tower_mask_41",
  "tower_mask_42",
  "tower_mask_43",
  "tower_mask_44",
  "tower_mask_45",
  "tower_mask_46",
  "tower_mask_47",
  "tower_mask_48",
]
