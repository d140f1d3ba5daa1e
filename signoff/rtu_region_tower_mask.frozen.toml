# Written by make tower-mask-frozen: the released cells that the patch removes
[frozen]
except = [
  "_05899_",
  "_05900_",
  "_05913_",
  "_07509_",
  "_07511_",
  "_07512_",
  "_07513_",
  "_07515_",
  "_07516_",
  "_07517_",
  "_07518_",
  "_07520_",
  "_07521_",
  "_07522_",
  "_07612_",
  "_07613_",
  "_07614_",
  "_07615_",
  "_07624_",
  "_08951_",
  "_08952_",
  "_08954_",
  "_08957_",
  "_08958_",
  "_08969_",
  "load_slew9207",
  "rebuffer10025",
  "rebuffer10026",
  "rebuffer10027",
  "rebuffer10704",
  "rebuffer10705",
  "rebuffer4387",
  "rebuffer5492",
  "rebuffer5529",
  "rebuffer5887",
  "rebuffer5888",
  "rebuffer5890",
  "rebuffer5895",
  "rebuffer5897",
  "rebuffer5902",
  "rebuffer5907",
  "rebuffer5913",
  "rebuffer5914",
  "rebuffer5918",
  "rebuffer8144",
]
